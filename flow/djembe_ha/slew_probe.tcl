# pins over the transition limit at the slow corner, counted by the kind of their net's driver (a slice's output
# pin, a top cell or a port), by whether the net is held do-not-touch (kept from every repair) and by the net's
# extent (the half-perimeter of its pins' box), on a placed or later database with the placement stage's wire
# estimate (M6 for signal wires, M5 for the clock). A net is counted once, at its worst pin. Nets over 250 ps are
# listed with their driver's cell.
source flow/djembe_ha/load.tcl
load_stage $::env(PROBE_DATABASE)
read_constraints
set_wire_rc -signal -layer M6
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
utl::teeStringBegin
report_check_types -max_slew -violators
set report [utl::teeStringEnd]
set worst {}
set pins 0
set unparsed 0
foreach line [split $report "\n"] {
  if {![regexp {VIOLATED} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name slew]} {
    incr unparsed
    continue
  }
  incr pins
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      incr unparsed
      continue
    }
    set net [$bterm getNet]
  } else {
    set net [$block findNet [string map {[ \\[ ] \\]} [get_full_name [get_nets -of_objects $pin]]]]
    if {$net eq "NULL"} {
      set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    }
  }
  if {$net eq "NULL"} {
    incr unparsed
    continue
  }
  if {![dict exists $worst $net] || [dict get $worst $net] < $slew} {
    dict set worst $net $slew
  }
}
if {$unparsed} {
  utl::error FLW 220 "$unparsed lines of the transition report were not read"
}

set classes {}
dict for {net slew} $worst {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set kind port
    set cell -
  } elseif {[[[$driver getInst] getMaster] isBlock]} {
    set kind slice_output
    set cell [[[$driver getInst] getMaster] getName]
  } else {
    set kind top_cell
    set cell [[[$driver getInst] getMaster] getName]
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  set extent [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set band [expr {$extent < 100 ? "under 100 um" : ($extent < 200 ? "100 to 200 um" : ($extent < 300 ? "200 to 300 um" : "300 um or more"))}]
  dict incr classes "$kind, [expr {[$net isDoNotTouch] ? "do-not-touch" : "free"}], $band"
  if {$slew > 250} {
    utl::info FLW 221 [format "%s %s driven by %s %s, extent %.1f um, %.1f ps" $kind [$net getName] \
      [expr {$driver eq "NULL" ? "a port" : [[$driver getInst] getName]}] $cell $extent $slew]
  }
}
utl::info FLW 222 "$pins pins over the limit on [dict size $worst] nets"
foreach class [lsort [dict keys $classes]] {
  utl::info FLW 223 "$class: [dict get $classes $class] nets"
}
