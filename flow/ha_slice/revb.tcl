source flow/ha_slice/load.tcl
load_stage build/ha_slice/final.odb
file mkdir build/ha_slice_revb/logs
source flow/ha_slice/revb_procs.tcl

# fill is taken out before any parasitics are estimated, because the estimator refuses a later repair once the
# database has changed under it (EST-0104)
set block [ord::get_db_block]
remove_fillers
set placed {}
set existing 0
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[regexp {_ASAP7_75t_} [[$inst getMaster] getName]] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    incr existing
  }
}

# rev A parasitics
# read from the final stage's file rather than extracted here, because extraction drops the router's patches from
# the wires that this stage keeps. Placement estimates are made first, so that the resizer estimates each net that
# it changes. Without them it took a changed net for a wire of no length (EST-0027), and the routed slice then
# missed setup by 153.9 ps with pins up to 305 ps.
# the wire values are the platform's times what extraction gave the kept nets of slice rev B run 2 over their
# placement estimates (1.16 for capacitance, 1.32 for resistance, over 39,136 nets that are routed at 1.09 times
# their pin boxes), so that a new net is repaired for the wire it will get
set_wire_rc -signal -resistance 4.266e-02 -capacitance 2.011e-01
estimate_parasitics -placement
foreach corner $::stage_corners {
  read_spef -corner $corner build/ha_slice/final.spef
}
set ::clock_tree_built 1
read_revb_constraints
utl::info FLW 200 "rev A under the rev B limits"
report_stage
report_clock_arrivals

# frozen cells
# flops, latches and clock gates keep their masters, because the flow's list of cells not to use is taken whole with
# the plain flops and latches added. Clock buffers and clock nets are not touched. Flops and the register files are
# left free of the resizer's do-not-touch, since a buffer can't be put in front of a do-not-touch load (RSZ-3006).
set_dont_use [concat $::env(DONT_USE_CELLS) DFF* DHL* DLL* ASYNC*]
proc hold_clock_tree {block} {
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    lappend held $net
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      lappend held [$driver getInst]
    }
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
  return $held
}

proc release_held {held} {
  foreach object $held {
    $object setDoNotTouch 0
  }
}

set held [hold_clock_tree $block]
utl::info FLW 201 "[llength $held] clock nets and clock buffers held"

set bottom $::env(MIN_ROUTING_LAYER)
set top $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $bottom-$top -clock M5-$top

# transitions
# the margin covers the wires that the new buffers still lack
repair_design -slew_margin 10 -verbose
utl::info FLW 202 "after transition repair"
report_stage

# hold
# 3 ps of margin over the 10 ps uncertainty. The routed clock nets of slice rev B run 2 read 2.5% more capacitance
# beside the new wires, and the clock arrivals spread 8 ps wider at FF, which took hold to -5.8 ps from +2.0 ps.
# A wider margin would cost more than the hold buffer budget allows (960 endpoints of rev A lie under 5 ps).
repair_timing -hold -hold_margin 3 -verbose

# setup, only if the buffers took it under 5 ps, which the routed wires of rev A's own ECO cost
# buffers are neither removed nor gates cloned or their pins swapped, so that only buffers and sizes change
if {[sta::worst_slack_scene [sta::find_scene slow] max] < 5e-12} {
  repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
  repair_timing -hold -hold_margin 3 -verbose
}
utl::info FLW 203 "after the rev B repairs, on rev A's routed parasitics and estimates for the new nets"
report_stage

# second round
# the repairs run again on the legal placement, and their cells are placed alike. The resizer keeps its estimates
# for cells that legalization moved, so it would not see such a move itself.
place_changes $block $placed

# grown cells that legalization moved
# a cell that the repairs grew and the legalizer then moved more than 3 um gets its earlier cell, place and
# orientation back (rev A's here), and is held, so that the second round buffers its nets instead. In slice rev B
# run 3 the grown AND4 cells of the tracker's match went up to 15.9 um, which cost its worst path about 80 ps.
# Without its orientation, a cell that the legalizer had moved to a row of the other parity came back upside down,
# with its supply pins on the wrong rails (11 cells in slice rev B run 6, a VDD to VSS short at place10709).
proc keep_grown_cells {block reference} {
  set kept {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $reference $name]} {
      continue
    }
    lassign [dict get $reference $name] master location orient
    lassign $location x y
    lassign [$inst getLocation] new_x new_y
    if {abs($new_x - $x) + abs($new_y - $y) > 3 * [$block getDbUnitsPerMicron]} {
      replace_cell [get_cells [string map {\\ ""} $name]] [lindex [get_lib_cells */$master] 0]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setDoNotTouch 1
      lappend kept $inst
    }
  }
  utl::info FLW 212 "[llength $kept] grown cells kept at their earlier cell and place"
  return $kept
}

set kept [keep_grown_cells $block $placed]

repair_design -slew_margin 10 -verbose
if {[sta::worst_slack_scene [sta::find_scene slow] max] < 5e-12} {
  repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
}
repair_timing -hold -hold_margin 3 -verbose
utl::info FLW 208 "after the second round, on the same parasitics"
report_stage

# long two-pin nets
# the transition repair sizes drivers, so it leaves a pin whose slew comes from the wire alone behind a strong
# driver (place9640/A at 124 ps, 65 um from a BUFx12f). Each such net gets a buffer halfway.
proc add_repeaters {block} {
  set dbu [$block getDbUnitsPerMicron]
  set before $::repeaters
  report_check_types -max_slew -violators > build/ha_slice_revb/logs/slew_left.rpt
  set report [open build/ha_slice_revb/logs/slew_left.rpt]
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} [read $report]] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net getITermCount] != 2} {
      continue
    }
    lassign [[$driver getInst] getLocation] x1 y1
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x2 y2
    insert_buffer -net [$net getName] -buffer_cell BUFx6f_ASAP7_75t_L -buffer_name slew_repeater[incr ::repeaters] \
      -location [list [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}]]
  }
  close $report
  utl::info FLW 209 "[expr {$::repeaters - $before}] repeaters on long two-pin nets"
}

set repeaters 0
add_repeaters $block
report_stage
place_changes $block $placed

# wires of the changed cells, routed again around the kept wires
route_changes $block $placed

release_held [concat $held $kept]

# cells added, resized and moved against rev A
proc report_changes {block placed existing} {
  set added {}
  set resized {}
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} {
      dict set added $name 1
      continue
    }
    lassign [dict get $placed $name] master location
    if {$master ne [[$inst getMaster] getName]} {
      dict set resized $name $master
    }
    if {$location ne [$inst getLocation]} {
      dict set moved $name 1
    }
  }
  utl::info FLW 204 [format "rev B ECO: %d cells added, %d resized, %d moved (%.2f%% of %d existing cells)" \
    [dict size $added] [dict size $resized] [dict size $moved] [expr {100.0 * [dict size $moved] / $existing}] \
    $existing]
}

report_changes $block $placed $existing

# fill, database and extracted timing
# the threshold stage (revb_swap.tcl) writes the layout and netlist from this database
proc write_and_extract {block} {
  # filler
  filler_placement $::env(FILL_CELLS)
  global_connect
  set violations [check_placement -verbose]
  if {$violations > 0} {
    utl::error FLW 113 "$violations placement violations"
  }

  # database, written before extraction, which drops the router's patches
  write_db build/ha_slice_revb/7_revb.odb

  # extracted timing
  # fill and decaps are taken out of the session once the database is written, so that the report counts logic cells
  remove_fillers
  foreach inst [$block getInsts] {
    if {[string match DECAP* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef build/ha_slice_revb/7_revb.spef
  foreach corner $::stage_corners {
    read_spef -corner $corner build/ha_slice_revb/7_revb.spef
  }
  read_revb_constraints
}

destroy_kept_wires $block $placed
route_detail $block $placed
write_and_extract $block
utl::info FLW 207 "rev B, extracted"
report_stage
report_clock_arrivals

# repair round on the extracted slice
# taken only when the extracted slice misses a target. The ECO's own cells are then locked with the rest, and only
# the round's new and resized cells are placed and their nets routed again. The slew margin is the first round's,
# because the round's own buffers are estimated as well. At 5 ps, wire22273 of slice rev B run 6 drove
# wire22272/A at 101.3 ps once routed. A cell that the round grows and its legalization moves far is kept as in the
# first round, and the repairs run once more around it. Without that, the round of slice rev B run 7 grew _49444_
# of the tracker's match and the legalizer moved it 24 um, which took setup to -28.3 ps.
if {[sta::worst_slack_scene [sta::find_scene slow] max] < 0 || [sta::worst_slack_scene [sta::find_scene fast] min] < 0
    || [sta::max_slew_violation_count] > 0} {
  set routed {}
  foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  estimate_parasitics -placement
  foreach corner $::stage_corners {
    read_spef -corner $corner build/ha_slice_revb/7_revb.spef
  }
  read_revb_constraints
  set held [hold_clock_tree $block]
  repair_design -slew_margin 10 -verbose
  if {[sta::worst_slack_scene [sta::find_scene slow] max] < 0} {
    repair_timing -setup -setup_margin 3 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
  }
  repair_timing -hold -hold_margin 2 -verbose
  add_repeaters $block
  utl::info FLW 210 "repair round on the extracted slice"
  report_stage
  place_changes $block $routed
  set kept [keep_grown_cells $block $routed]
  if {[llength $kept]} {
    repair_design -slew_margin 10 -verbose
    if {[sta::worst_slack_scene [sta::find_scene slow] max] < 0} {
      repair_timing -setup -setup_margin 3 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
    }
    repair_timing -hold -hold_margin 2 -verbose
    utl::info FLW 215 "repair round again around the kept cells"
    report_stage
    place_changes $block $routed
  }
  route_changes $block $routed
  release_held [concat $held $kept]
  report_changes $block $placed $existing
  route_detail $block $routed
  write_and_extract $block
  utl::info FLW 211 "rev B after the repair round, extracted"
  report_stage
  report_clock_arrivals
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
report_design_area
