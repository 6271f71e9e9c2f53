source flow/ha_slice/load.tcl
load_stage build/ha_slice/7_route.odb
set_flow_dont_use

# extracted parasitics
# they are read before the constraints, because the port budgets count from the registers' mean clock arrival,
# which is only right once the routed clock nets are annotated
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef build/ha_slice/logs/7_eco_before.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner build/ha_slice/logs/7_eco_before.spef
}
set ::clock_tree_built 1
read_constraints
utl::info FLW 180 "routed, before the ECO"
report_stage
report_clock_arrivals

set block [ord::get_db_block]

# clock trim by threshold voltage
# the routed clock wires spread the registers wider than the tree stage's trim left them. A leaf buffer whose
# registers all lie early in the window that holds most registers is swapped to RVT (about 10 ps later at SS), and
# one whose registers all lie late to SLVT (about 5 ps earlier). A buffer above two leaves follows when all of its
# registers are early. The twins share the footprint, so the clock wires stay as routed.
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![get_property [$pin instance] is_memory]} {
    dict set register_pins [get_full_name $pin] $pin
  }
}

proc slow_arrival {pin} {
  return [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_core slow]
}

proc threshold_twin {inst vt} {
  regexp {^(.*)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> base
  return [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_$vt] 0]
}

proc register_spread {register_pins} {
  sta::worst_slack_cmd max
  set arrivals {}
  dict for {name pin} $register_pins {
    lappend arrivals [slow_arrival $pin]
  }
  return [lsort -real $arrivals]
}

set window 38e-12
set swapped {}
set arrivals [register_spread $register_pins]
for {set pass 1} {$pass <= 3} {incr pass} {

  # the window's start is the arrival from which it holds the most registers
  set best 0
  set last 0
  for {set first 0} {$first < [llength $arrivals]} {incr first} {
    while {$last < [llength $arrivals] && [lindex $arrivals $last] <= [lindex $arrivals $first] + $window} {
      incr last
    }
    if {$last - $first > $best} {
      set best [expr {$last - $first}]
      set low [lindex $arrivals $first]
    }
  }
  set high [expr {$low + $window}]
  utl::info FLW 188 [format "clock trim pass %d: registers from %.1f to %.1f ps, %d outside %.1f to %.1f ps" $pass \
    [expr {[lindex $arrivals 0] * 1e12}] [expr {[lindex $arrivals end] * 1e12}] \
    [expr {[llength $arrivals] - $best}] [expr {$low * 1e12}] [expr {$high * 1e12}]]
  if {$best == [llength $arrivals]} {
    break
  }

  # leaves in the first pass, and from the second a buffer above early leaves too. No buffer is swapped twice.
  set edits {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![is_buffer [$driver getInst]]
        || [string match clkbuf_port_* [[$driver getInst] getName]] || [dict exists $swapped [$driver getInst]]} {
      continue
    }
    set leaf [llength [clock_sinks $net $register_pins 1]]
    set sinks [clock_sinks $net $register_pins]
    if {![llength $sinks] || (!$leaf && $pass == 1)} {
      continue
    }
    set times [lsort -real [lmap pin $sinks {slow_arrival $pin}]]
    set inst [$driver getInst]
    set vt [lindex [split [[$inst getMaster] getName] _] end]
    set twin ""
    if {[lindex $times 0] < $low && [lindex $times end] < $high - 12e-12} {
      set twin [threshold_twin $inst [dict get {SL L L R R R} $vt]]
    } elseif {$leaf && [lindex $times end] > $high && [lindex $times 0] > $low + 6e-12} {
      set twin [threshold_twin $inst [dict get {R L L SL SL SL} $vt]]
    }
    if {$twin ne "" && [get_property $twin name] ne [[$inst getMaster] getName]} {
      dict set edits $inst [[$inst getMaster] getName]
      replace_cell [get_cells [string map {\\ ""} [$inst getName]]] $twin
    }
  }

  # a pass that widens the spread is taken back
  set trimmed [register_spread $register_pins]
  if {[lindex $trimmed end] - [lindex $trimmed 0] >= [lindex $arrivals end] - [lindex $arrivals 0]} {
    dict for {inst master} $edits {
      replace_cell [get_cells [string map {\\ ""} [$inst getName]]] [lindex [get_lib_cells */$master] 0]
    }
    utl::info FLW 189 "clock trim pass $pass: [dict size $edits] clock buffers swapped and taken back"
    break
  }
  set swapped [dict merge $swapped $edits]
  set arrivals $trimmed
  utl::info FLW 189 "clock trim pass $pass: [dict size $edits] clock buffers swapped"
  if {![dict size $edits]} {
    break
  }
}

# the port budgets follow the registers' new mean arrival
read_constraints
report_clock_arrivals

set bottom $::env(MIN_ROUTING_LAYER)
set top $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $bottom-$top -clock M5-$top
set_global_routing_layer_adjustment $bottom-$top 0.25
global_route -start_incremental

set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}

# clock transitions on the routed wires
# the buffer that drives a clock net with a pin over 64 ps on the extraction grows, as in the tree stage, so that the
# clock path keeps the constraints' 70 ps with room for the route below, which lays every wire again. A grown buffer
# is placed again with the ECO's other cells.
report_clock_slews
set grown [grow_clock_drivers 64.0 {}]
dict for {name master} $grown {
  utl::info FLW 245 "$name: $master to [get_property [get_cells $name] ref_name]"
}
report_clock_slews

# setup paths to SLVT
# the SLVT twin of a cell has the same footprint and pins, so a swap needs no new wires. Registers and the clock
# tree keep their threshold voltage, so that the clock arrivals stay as routed.
proc slvt_twin {cell} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [get_property $cell ref_name] -> base]} {
    return ""
  }
  if {[regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP)} $base]} {
    return ""
  }
  return [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_SL] 0]
}

# the next stronger cell of the same function and threshold voltage, among the cells that the flow may use
proc stronger_cell {cell} {
  if {![regexp {^(.*x)([0-9]+)(f?)_ASAP7_75t_(SL|L|R)$} [get_property $cell ref_name] -> base size suffix vt]} {
    return ""
  }
  if {[regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP)} $base]} {
    return ""
  }
  for {set next [expr {$size + 1}]} {$next <= $size + 4} {incr next} {
    foreach name [list ${base}${next}${suffix}_ASAP7_75t_$vt ${base}${next}_ASAP7_75t_$vt ${base}${next}f_ASAP7_75t_$vt] {
      set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
      if {$lib_cell ne "" && ![get_property $lib_cell dont_use]} {
        return $lib_cell
      }
    }
  }
  return ""
}

# each cell that drives a stage of a path under the margin is replaced by the cell that the command gives
proc replace_path_cells {margin command} {
  set replaced 0
  for {set round 1} {$round <= 10} {incr round} {
    set ends [find_timing_paths -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max $margin]
    set edits 0
    foreach end $ends {
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [$pin is_top_level_port] || [get_property $pin is_clock]} {
          continue
        }
        set cell [$pin instance]
        set net [[[sta::sta_to_db_inst $cell] getFirstOutput] getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          continue
        }
        set lib_cell [$command $cell]
        if {$lib_cell ne ""} {
          replace_cell $cell $lib_cell
          incr edits
        }
      }
    }
    incr replaced $edits
    utl::info FLW 181 [format "%s round %d: %d paths under %.1f ps, %d cells replaced, worst slack %.1f ps" $command \
      $round [llength $ends] $margin $edits [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]]
    if {$edits == 0} {
      break
    }
  }
  return $replaced
}

replace_path_cells 5 slvt_twin

# input ports on failing paths
# a port whose wire to its input buffer is long gets a strong buffer at the pin, because the timing views drive every
# input with a BUFx2
set ports {}
foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 -slack_max 5] {
  set start [get_property $end startpoint]
  if {[$start is_top_level_port] && [get_property $start direction] eq "input"} {
    dict set ports [get_full_name $start] 1
  }
}
set dbu [$block getDbUnitsPerMicron]
foreach name [dict keys $ports] {
  set port [$block findBTerm $name]
  set box [[lindex [$port getBPins] 0] getBBox]
  insert_buffer -net [[$port getNet] getName] -buffer_cell BUFx4f_ASAP7_75t_SL \
    -buffer_name port_buffer_[regsub -all {[^A-Za-z0-9]} $name _] \
    -location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
}
utl::info FLW 182 "[dict size $ports] input ports buffered at the pin"

replace_path_cells 5 stronger_cell

# transitions and hold
# the slew margin covers the wires that the new buffers still lack. Hold keeps 5 ps at the fast corner, because
# flat timing at the top reads hold inside the slice 4 to 6 ps worse than the slice alone.
repair_design -slew_margin 10
repair_timing -hold -hold_margin 5 -verbose
utl::info FLW 183 "after the ECO's edits, on the routed parasitics"
report_stage

# register file straps
# three more M5 straps of each supply cross every register file between the core grid's two, with vias to the
# register files' M4 bars and to the M6 straps. With the core grid alone, a register file is fed through M5
# segments up to 5 um long on either side of it.
define_pdn_grid -name core -existing
define_pdn_grid -name register_file_straps -macro -cells {fakeregfile_64x64 fakeregfile_128x64} -halo {0 0 0 0}
add_pdn_stripe -grid register_file_straps -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.3
add_pdn_connect -grid register_file_straps -layers {M4 M5}
add_pdn_connect -grid register_file_straps -layers {M5 M6}
pdngen
set straps 0
foreach supply {VDD VSS} {
  foreach wire [[$block findNet $supply] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDX] < [$box getDY]
          && [$box getDY] < 40 * $dbu} {
        incr straps
      }
    }
  }
}
utl::info FLW 184 "$straps register file straps"

# placement of new and resized cells
# every other cell is locked, so that only the ECO's own cells move
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} {
    dict set changed $name $inst
    continue
  }
  lassign [dict get $placed $name] master location
  if {[$master getWidth] != [[$inst getMaster] getWidth]} {
    dict set changed $name $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 113 "$violations placement violations"
}
utl::info FLW 185 "[dict size $changed] cells added or resized"

# global route of the changed nets
# the nets of every added or resized cell get new guides, and every other net keeps those of the route stage
global_route -end_incremental -allow_congestion -congestion_report_file build/ha_slice/logs/7_eco_congestion.rpt

# detailed route
# every signal wire is destroyed and the slice is routed again on the guides. The extraction at the start of this
# stage drops the router's patches from the kept wires, and with those wires kept the router found violations
# throughout (735,066 in the first 30% of its first pass) and did not converge.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc build/ha_slice/logs/7_eco_drc.rpt -droute_end_iter 20 -verbose 1
if {![design_is_routed]} {
  utl::error FLW 160 "the slice has unrouted nets"
}

# the database is written before extraction, which drops the router's patches
write_db build/ha_slice/7_eco.odb

# extracted timing after the ECO
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef build/ha_slice/7_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner build/ha_slice/7_eco.spef
}
read_constraints
utl::info FLW 187 "after the ECO, extracted"
report_stage
report_clock_slews
report_clock_arrivals
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
report_design_area
