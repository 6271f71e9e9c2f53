source flow/ha_slice/load.tcl
load_stage build/ha_slice_revb/7_revb.odb
source flow/ha_slice/revb_procs.tcl

# threshold swaps on rev B's extracted parasitics
# the repair rounds judge the buffers and sizes that they add on placement estimates, and the route then lays some
# of them longer: in slice rev B run 8 the round's estimate read +7.6 ps and its extraction -28.2 ps, behind two of
# its buffers. This stage reads the extraction of the routed rev B and swaps cells to their SLVT twin, which has the
# same footprint and pins, so that no cell moves and no wire changes, and the parasitics stay those of the route.
# It runs in a session of its own, on the database as the route wrote it, because extraction drops the router's
# patches from the database in memory.
foreach corner $::stage_corners {
  read_spef -corner $corner build/ha_slice_revb/7_revb.spef
}
set ::clock_tree_built 1
read_revb_constraints
utl::info FLW 216 "rev B as routed, extracted"
report_stage

# cells that may be swapped: logic of L or R threshold, neither a register, a latch, a clock gate, a register file
# nor a cell of the clock tree, whose nets the rev B stage holds
proc swap_twin {cell} {
  if {[get_property $cell is_memory]} {
    return ""
  }
  set name [get_full_name $cell]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [get_property $cell ref_name] -> base]
      || [regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} $base] || [string match clk* $name] || [string match clock_* $name]} {
    return ""
  }
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[get_property $pin is_clock]} {
      return ""
    }
  }
  return [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_SL] 0]
}

proc worst {corner side} {
  return [sta::worst_slack_scene [sta::find_scene $corner] $side]
}

# a swap that would take hold at FF below the lower of 0 and its value before the swaps is taken back, and the cell
# is not tried again
set hold_floor [expr {min(0.0, [worst fast min])}]
set refused {}
set swapped {}

proc try_swap {cell} {
  set twin [swap_twin $cell]
  set name [get_full_name $cell]
  if {$twin eq "" || [dict exists $::refused $name] || [dict exists $::swapped $name]} {
    return 0
  }
  set master [get_property $cell ref_name]
  replace_cell $cell $twin
  if {[worst fast min] < $::hold_floor} {
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
    dict set ::refused $name $master
    return 0
  }
  dict set ::swapped $name $master
  return 1
}

# setup
# each path under 1 ps of slack at SS, worst first, has its cells swapped one at a time, the one with the longest
# stage delay first, until the path meets 1 ps. Paths and pin slacks are in the libraries' unit (ps), the worst slack
# of a corner in seconds.
set margin 1.0
for {set round 1} {$round <= 10 && [worst slow max] < $margin * 1e-12} {incr round} {
  # endpoints and stages are read before any swap, since a swap invalidates the paths found
  set paths {}
  foreach path_end [find_timing_paths -path_delay max -sort_by_slack -group_path_count 50 -endpoint_path_count 1 \
                      -slack_max $margin] {
    set stages {}
    set previous ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output"} {
        lappend stages [list [expr {$arrival - $previous}] [$pin instance]]
      }
      set previous $arrival
    }
    set cells {}
    foreach stage [lsort -real -decreasing -index 0 $stages] {
      lappend cells [lindex $stage 1]
    }
    lappend paths [list [get_property $path_end endpoint] $cells]
  }
  set swaps 0
  foreach path $paths {
    lassign $path endpoint cells
    foreach cell $cells {
      if {[get_property $endpoint slack_max] >= $margin} {
        break
      }
      incr swaps [try_swap $cell]
    }
  }
  utl::info FLW 217 [format "setup round %d: %d paths, %d cells swapped to SLVT, setup at SS %.1f ps" $round \
    [llength $paths] $swaps [expr {[worst slow max] * 1e12}]]
  if {$swaps == 0} {
    break
  }
}

# transitions
# the driver of each pin over the limit is swapped
for {set round 1} {$round <= 3 && [sta::max_slew_violation_count] > 0} {incr round} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set report [utl::teeStringEnd]
  set swaps 0
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $name]] \
                      -filter "direction == output"] {
      incr swaps [try_swap [$driver instance]]
    }
  }
  utl::info FLW 218 "transition round $round: $swaps drivers swapped to SLVT, [sta::max_slew_violation_count] pins over"
  if {$swaps == 0} {
    break
  }
}

dict for {name master} $swapped {
  utl::info FLW 219 "$name: $master to [get_property [get_cells $name] ref_name]"
}
dict for {name master} $refused {
  utl::info FLW 220 "$name: left at $master, since its SLVT twin took hold at FF below [format %.1f \
    [expr {$::hold_floor * 1e12}]] ps"
}
utl::info FLW 221 "[dict size $swapped] cells swapped to SLVT, [dict size $refused] left for hold"
report_stage

# drivers of slow transitions one size up
# a pin that stays over the limit has a driver with no faster twin, such as _48751_ of slice rev B run 8, an AND5x1
# of the tracker's match whose net the route led 12 um aside (105 ps at its load). The driver gets the smallest cell
# of its function and threshold that brings its net under 95 ps on the routed wire. It is placed again with every
# other cell locked, the nets of each cell that changes or moves are routed again around the kept wires, as in the
# rev B stage, and the slice is extracted again once written.
set block [ord::get_db_block]

proc net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

proc grow_slow_drivers {} {
  set grown {}
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set report [utl::teeStringEnd]
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $name]] \
                      -filter "direction == output"] {
      set cell [$driver instance]
      set cell_name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if {[dict exists $grown $cell_name] || [get_property $cell is_memory]
          || ![regexp {_ASAP7_75t_([A-Z]+)$} $master -> vt] || [regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} $master]
          || [string match clk* $cell_name] || [string match clock_* $cell_name]} {
        continue
      }
      set current [lindex [get_lib_cells */$master] 0]
      set sizes {}
      sta::make_equiv_cells [$current liberty_library]
      foreach lib_cell [sta::find_equiv_cells $current] {
        if {[string match *_ASAP7_75t_$vt [get_property $lib_cell name]] && ![get_property $lib_cell dont_use]
            && [get_property $lib_cell area] > [get_property $current area]} {
          lappend sizes [list [get_property $lib_cell area] $lib_cell]
        }
      }
      set choice $current
      foreach size [lsort -real -index 0 $sizes] {
        replace_cell $cell [lindex $size 1]
        if {[net_slew [get_nets -of_objects $driver]] < 95.0} {
          set choice [lindex $size 1]
          break
        }
      }
      replace_cell $cell $choice
      if {[get_property $choice name] ne $master} {
        dict set grown $cell_name $master
        utl::info FLW 222 "$cell_name: $master to [get_property $choice name]"
      }
    }
  }
  return $grown
}

# fill is taken out first, so that the placement finds room, and put back before the database is written
remove_fillers
set routed {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set grown [grow_slow_drivers]
if {[dict size $grown]} {
  place_changes $block $routed
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-$::env(MAX_ROUTING_LAYER)
  route_changes $block $routed
  route_detail $block $routed
}
utl::info FLW 223 "[dict size $grown] drivers grown"
filler_placement $::env(FILL_CELLS)
global_connect
set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 113 "$violations placement violations"
}

# database, layout and netlist
# written before any extraction, which drops the router's patches. The DEF goes where the platform's GDS merge reads
# it.
write_db build/ha_slice_revb/final.odb
write_def $::env(RESULTS_DIR)/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only build/ha_slice_revb/final.v

# parasitics
# with no wire changed, the route's extraction stands. Otherwise the slice is extracted again, without fill and
# decaps, as the rev B stage does.
if {[dict size $grown]} {
  remove_fillers
  foreach inst [$block getInsts] {
    if {[string match DECAP* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef build/ha_slice_revb/final.spef
  foreach corner $::stage_corners {
    read_spef -corner $corner build/ha_slice_revb/final.spef
  }
  read_revb_constraints
} else {
  file copy -force build/ha_slice_revb/7_revb.spef build/ha_slice_revb/final.spef
}
utl::info FLW 224 "rev B, final"
report_stage
report_clock_slews
report_clock_arrivals
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
report_design_area
