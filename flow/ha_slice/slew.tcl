source flow/ha_slice/load.tcl
load_stage build/ha_slice/7_eco.odb
set_flow_dont_use

# the ECO stage's extracted parasitics, read before the constraints. Extracting here would drop the router's
# patches from the database that this stage writes.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner build/ha_slice/7_eco.spef
}
set ::clock_tree_built 1
read_constraints
utl::info FLW 191 "after the ECO"
report_stage

# drivers of slow transitions to SLVT
# the ECO's routed wires leave a few data pins over the 150 ps limit. Their drivers are swapped to the SLVT twin,
# which has the same footprint and pins, so that no wire changes.
proc slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set report [utl::teeStringEnd]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin ne ""} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc violating_drivers {pins} {
  set drivers {}
  foreach pin $pins {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set cell [$driver instance]
      if {![get_property $cell is_memory]} {
        dict set drivers [get_full_name $cell] $cell
      }
    }
  }
  return $drivers
}

for {set round 1} {$round <= 3} {incr round} {
  set drivers [violating_drivers [slew_violators]]
  set swaps 0
  dict for {name cell} $drivers {
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [get_property $cell ref_name] -> base]
        || [string match ICG* $base] || [string match clk* $name] || [string match clock_* $name]} {
      continue
    }
    set twin [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_SL] 0]
    if {$twin ne ""} {
      replace_cell $cell $twin
      incr swaps
    }
  }
  utl::info FLW 192 "slew round $round: [dict size $drivers] drivers of pins over the limit, $swaps swapped to SLVT"
  if {$swaps == 0} {
    break
  }
}

utl::info FLW 193 "after the swaps"
report_stage

# drivers of slow transitions one size up
# a pin that stays over the limit after the swaps has an SLVT driver already (six pins up to 158.0 ps in slice route
# run 4). Its driver is replaced by the smallest cell of the same function and threshold voltage that brings every
# pin of its net under 140 ps on the ECO's wires, since the driver moves a little when it is placed again. Such a
# cell is wider, so it is placed again with every other cell locked, the nets of each replaced cell lose their wires,
# and the global and detailed route route those nets alone around the kept wires.
set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# the worst transition on a net's pins, in ps
proc net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

# the smallest cell under 140 ps, else the smallest under the limit, else the one with the lowest transition
set resized {}
for {set round 1} {$round <= 3} {incr round} {
  set drivers [violating_drivers [slew_violators]]
  set edits 0
  dict for {name cell} $drivers {
    set master [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_([A-Z]+)$} $master -> vt] || [regexp {^(SDF|DFF|ICG)} $master]
        || [string match clk* $name] || [string match clock_* $name]} {
      continue
    }
    set current [lindex [get_lib_cells */$master] 0]
    set area [get_property $current area]
    set candidates {}
    sta::make_equiv_cells [$current liberty_library]
    foreach lib_cell [sta::find_equiv_cells $current] {
      if {[string match *_ASAP7_75t_$vt [get_property $lib_cell name]] && ![get_property $lib_cell dont_use]
          && [get_property $lib_cell area] > $area} {
        lappend candidates [list [get_property $lib_cell area] [get_property $lib_cell name]]
      }
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    set slews {}
    foreach candidate [lsort -real -index 0 $candidates] {
      set lib_cell [lindex $candidate 1]
      replace_cell $cell [lindex [get_lib_cells */$lib_cell] 0]
      lappend slews [list $lib_cell [net_slew $net]]
    }
    set choice ""
    foreach bound {140 150} {
      foreach entry $slews {
        if {$choice eq "" && [lindex $entry 1] < $bound} {
          set choice [lindex $entry 0]
        }
      }
    }
    if {$choice eq "" && [llength $slews]} {
      set choice [lindex [lsort -real -index 1 $slews] 0 0]
    }
    if {$choice eq ""} {
      set choice $master
    }
    replace_cell $cell [lindex [get_lib_cells */$choice] 0]
    if {$choice ne $master} {
      if {![dict exists $resized $name]} {
        dict set resized $name $master
      }
      incr edits
    }
  }
  utl::info FLW 194 "resize round $round: [dict size $drivers] drivers of pins over the limit, $edits replaced"
  if {$edits == 0} {
    break
  }
}

# clock drivers
# a clock pin still over 68 ps on the ECO's extraction has its driver grown, and the grown buffer is placed and routed
# again with the data drivers
report_clock_slews
dict for {name master} [grow_clock_drivers 68.0 {}] {
  if {![dict exists $resized $name]} {
    dict set resized $name $master
  }
}

# long clock wires
# a clock input still over 68 ps sits at the far end of a long wire that no driver size mends. A register so far from
# its leaf buffer, such as one that the tree builder left 74 um from it in slice route run 8 (92.9 ps at SS on the
# ECO's extraction, and 65 ps later than the registers' mean), moves to the nearest leaf net of the same clock, whose
# registers are clocked with it, and both nets are routed again. Any other pin, such as a buffer's input at the end of
# a long branch, gets a BUFx12 halfway between the driver and the far pins, which splits the wire.
set split {}
set reassigned {}
set dbu [$block getDbUnitsPerMicron]
foreach entry [clock_slew_violators 68.0] {
  set pin [get_pins [lindex $entry 1]]
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set db_pin [sta::sta_to_db_pin $pin]
  set db_net [$db_pin getNet]
  if {[regexp {^clknet_leaf_[0-9]+_(.*)$} [$db_net getName] -> clock]
      && ![get_property [get_lib_cells -of_objects [$pin instance]] is_buffer]} {
    lassign [$db_pin getAvgXY] found x y
    set nearest ""
    foreach net [$block getNets] {
      if {$net eq $db_net || ![regexp {^clknet_leaf_[0-9]+_(.*)$} [$net getName] -> other] || $other ne $clock} {
        continue
      }
      lassign [[$net getFirstOutput] getAvgXY] found leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $net
        set best $distance
      }
    }
    if {$nearest ne ""} {
      $db_pin disconnect
      $db_pin connect $nearest
      lappend reassigned $db_net $nearest
      utl::info FLW 227 [format "%s moved from %s to %s, %.1f um from its driver" [lindex $entry 1] [$db_net getName] \
        [$nearest getName] [expr {double($best) / $dbu}]]
      continue
    }
  }
  dict lappend split [get_full_name [get_nets -of_objects $pin]] $pin
}
dict for {net_name pins} $split {
  set db_net [sta::sta_to_db_net [get_nets $net_name]]
  lassign [[$db_net getFirstOutput] getAvgXY] found driver_x driver_y
  set x 0
  set y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {($driver_x + $x / [llength $pins]) / 2.0 / $dbu}]
  set y [expr {($driver_y + $y / [llength $pins]) / 2.0 / $dbu}]
  insert_buffer -net [$db_net getName] -load_pins $pins -buffer_cell BUFx12_ASAP7_75t_L -buffer_name clock_split \
    -location [list $x $y]
  set buffer [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput]
  [$buffer getNet] setSigType CLOCK
  utl::info FLW 225 [format "%s splits %s at (%.1f, %.1f) um for %d pins" [[$buffer getInst] getName] \
    [$db_net getName] $x $y [llength $pins]]
}

# hold
# the ECO's detailed route lays the clock nets again as well, after the ECO's hold repair, and the clock arrivals
# that it leaves differ from those that the repair saw (hold -15.5 ps at FF on the ECO's extraction in slice route
# run 8, a scan path from a gated subtree into the free-running one). Hold is repaired here on the extraction, to 5 ps at FF as in the ECO, and
# the new hold buffers are placed and routed with the other changed cells.
utl::info FLW 226 [format "hold at FF before the repair %.1f ps" [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}]]
repair_timing -hold -hold_margin 5 -verbose
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $placed [$inst getName]]} {
    incr added
  }
}
utl::info FLW 226 [format "hold at FF after the repair %.1f ps, %d cells added in this stage" \
  [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}] $added]

dict for {name master} $resized {
  utl::info FLW 195 "$name: $master to [get_property [get_cells $name] ref_name]"
}
if {[dict size $resized] || $added || [llength $reassigned]} {
  # placement of the replaced and new cells, every other cell locked
  foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]] && ![dict exists $resized [string map {\\ ""} [$inst getName]]]
        && [$inst getPlacementStatus] eq "PLACED"} {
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

  # nets of the replaced and moved cells and the clock nets whose registers moved, routed again
  set rerouted {}
  foreach net $reassigned {
    if {![dict exists $rerouted [$net getName]]} {
      dict set rerouted [$net getName] 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]]} {
      lassign [dict get $placed [$inst getName]] master location
      if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $rerouted [$net getName]]} {
        dict set rerouted [$net getName] 1
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  utl::info FLW 196 "[dict size $rerouted] nets routed again"
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.0
  global_route -allow_congestion -congestion_report_file build/ha_slice/logs/7_slew_congestion.rpt
  detailed_route -output_drc build/ha_slice/logs/7_slew_drc.rpt -droute_end_iter 20 -verbose 1
  if {![design_is_routed]} {
    utl::error FLW 160 "the slice has unrouted nets"
  }
}

# the database is written before extraction, which drops the router's patches
write_db build/ha_slice/7_slew.odb

# reports on the stage's own extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef build/ha_slice/logs/7_slew.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner build/ha_slice/logs/7_slew.spef
}
read_constraints
utl::info FLW 197 "after the slew stage, extracted"
report_stage
report_clock_slews
report_clock_arrivals
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
