source flow/ha_slice/load.tcl
load_stage build/ha_slice/4_place.odb
read_constraints
set_flow_dont_use

# the platform estimates clock wires at 51 ohm/um, while the tree is routed on M5 with 19
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set clock_port [get_full_name [lindex [get_property [get_clocks clk_core] sources] 0]]
set clock_net [[$block findBTerm $clock_port] getNet]

# register files off the tree
# the tree builder would give the register files a macro tree of their own, clocked well before the flops. Their
# clock pins are taken off the clock net here and hung on the register tree's leaves below, so that they are
# clocked on time and never late, because a late memory clock adds to the 50 ps hold of its inputs.
set memory_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend memory_clock_pins $iterm
  }
}
foreach iterm $memory_clock_pins {
  $iterm disconnect
}
utl::info FLW 140 "[llength $memory_clock_pins] register-file clock pins taken off $clock_port"

# clock tree
# LVT buffers like the flops and a BUFx12 root. The 65 clock gates drive subtrees of 18 to 281 flops, whose depths
# are balanced against the free-running registers' tree.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -balance_levels \
  -repair_clock_nets

# clock input buffer
# the port is timed with a weak driver, so a BUFx16f at the pin drives the wire to the tree's root
set pin_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set dbu [$block getDbUnitsPerMicron]
insert_buffer -net [$clock_net getName] -buffer_cell BUFx16f_ASAP7_75t_L -buffer_name clkbuf_port_$clock_port \
  -location [list [expr {double([$pin_box xCenter]) / $dbu}] [expr {double([$pin_box yCenter]) / $dbu - 1.0}]]

# clock input repeater
# the port lies on the slice's top edge and the tree's root near its middle, about 110 um apart, and at the end of
# that wire the root's input reached 86 ps at SS on the routed slice of commit c34e088, over the constraints' 70 ps
# clock limit. A second BUFx16f halfway along splits the wire.
set port_buffer [lindex [[[$block findBTerm $clock_port] getNet] getITerms] 0]
set trunk [[$port_buffer getInst] findITerm Y]
foreach iterm [[$trunk getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set root [$iterm getInst]
  }
}
lassign [[$port_buffer getInst] getLocation] port_x port_y
lassign [$root getLocation] root_x root_y
insert_buffer -net [[$trunk getNet] getName] -buffer_cell BUFx16f_ASAP7_75t_L -buffer_name clkbuf_port_repeater \
  -location [list [expr {($port_x + $root_x) / 2.0 / $dbu}] [expr {($port_y + $root_y) / 2.0 / $dbu}]]
utl::info FLW 243 [format "clock input repeater halfway between %s and %s, %.1f um apart" \
  [[$port_buffer getInst] getName] [$root getName] \
  [expr {double(abs($port_x - $root_x) + abs($port_y - $root_y)) / $dbu}]]

# register files on the leaves
# each pair of clock pins gets a leaf buffer of its own, placed at the pins and fed through a tap buffer from the
# parent of the nearest register leaf. Once the constraints are read again, the tap moves up the tree until the
# register file is clocked 5 to 30 ps ahead of the registers' mean, so that it stays early through the repairs.
set register_clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 1
}
# odb escapes the brackets in instance names, which the timer's names lack
set leaves {}
set nets [list $clock_net]
while {[llength $nets]} {
  set nets [lassign $nets net]
  set register_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $register_clock_pins [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]]} {
      incr register_loads
    } elseif {[get_property [get_lib_cells -of_objects [get_cells [$inst getName]]] is_buffer]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  if {$register_loads > 0} {
    lappend leaves $net
  }
}
utl::info FLW 141 "[llength $leaves] leaf nets of the register tree"

# The leaf buffer is fed through a tap buffer of its own, kept halfway between the tap's driver and the leaf buffer,
# because the register files lie at the slice's west edge, up to 70 um from the tree nets that clock them early
# enough, and a branch that long took the leaf buffer's input to 85 ps at SS on the routed slice of commit c34e088,
# over the constraints' 70 ps clock limit.
set memory_leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set memories {}
set memory_buffers {}
set memory_taps {}

proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc place_tap {tap buffer} {
  lassign [[[[[buffer_input $tap] getNet] getFirstOutput] getInst] getLocation] driver_x driver_y
  lassign [$buffer getLocation] x y
  $tap setLocation [expr {($driver_x + $x) / 2}] [expr {($driver_y + $y) / 2}]
  $tap setPlacementStatus PLACED
}
foreach iterm $memory_clock_pins {
  dict lappend memories [[$iterm getInst] getName] $iterm
}
dict for {name pins} $memories {
  set x 0
  set y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]

  set nearest ""
  set best_distance -1
  foreach net $leaves {
    lassign [[[$net getFirstOutput] getInst] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set nearest $net
      set best_distance $distance
    }
  }
  set leaf_buffer [[$nearest getFirstOutput] getInst]
  set parent ""
  foreach iterm [$leaf_buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set parent [$iterm getNet]
    }
  }

  set buffer [odb::dbInst_create $block $memory_leaf_master clkbuf_memory_[regsub -all {[^A-Za-z0-9]} $name _]]
  set leaf [odb::dbNet_create $block [$buffer getName]_net]
  $leaf setSigType CLOCK
  set tap [odb::dbInst_create $block $memory_leaf_master clkbuf_memory_tap_[regsub -all {[^A-Za-z0-9]} $name _]]
  set tap_net [odb::dbNet_create $block [$tap getName]_net]
  $tap_net setSigType CLOCK
  foreach iterm [$tap getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $parent
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $tap_net
    }
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $tap_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $leaf
    }
  }
  foreach iterm $pins {
    $iterm connect $leaf
  }
  dict set memory_buffers $name $buffer
  dict set memory_taps $name $tap
  $buffer setLocation [expr {$x + 2 * [$block getDbUnitsPerMicron]}] $y
  $buffer setPlacementStatus PLACED
  place_tap $tap $buffer
  utl::info FLW 142 [format "%s on leaf %s beside %s, %.1f um away" $name [$leaf getName] [$leaf_buffer getName] \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}
global_connect
detailed_placement
estimate_parasitics -placement

# constraints again
# with the tree built, the port budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# clock transitions
# the buffer that drives a clock net with a pin over 52 ps on these estimates grows, which leaves room for the
# routed wires: the routed slice of commit c34e088 read its clock pins up to 25 ps slower than this stage's
# estimates of the same tree, on the long nets near the root. This runs ahead of the trim, which balances what it changes, and again after the
# register files are hung higher in the tree.
set clock_slew_target 52.0
set grown [grow_clock_drivers $clock_slew_target {estimate_parasitics -placement}]
utl::info FLW 244 "[dict size $grown] clock buffers grown for transitions"
detailed_placement
estimate_parasitics -placement

# clock trim
# the tree builder balances the 65 gated subtrees against the free-running registers only coarsely, through chains
# of its own delay buffers, and their registers spread over 70 ps at SS. Each subtree and then each leaf is brought
# to within a few ps of the late end of the spread.
set clock_delay_cells [dict create BUFx2_ASAP7_75t_SL 14e-12 BUFx2_ASAP7_75t_L 18e-12 BUFx2_ASAP7_75t_R 25e-12]
utl::info FLW 173 "[trim_clock_tree {estimate_parasitics -placement}] clock trim edits"
detailed_placement
estimate_parasitics -placement

# latest and earliest clock arrival at a register file's pins against the registers' mean, over the corners
proc memory_offsets {name} {
  lassign [::clock_arrival::measure clk_core] clock pins means
  set offsets {}
  foreach pin [get_pins -of_objects [get_cells -filter "is_memory"] -filter "is_clock"] {
    if {[string first $name/ [get_full_name $pin]] != 0} {
      continue
    }
    dict for {corner arrival} [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_core] {
      lappend offsets [expr {$arrival - [dict get $means $corner]}]
    }
  }
  return [list [tcl::mathfunc::max {*}$offsets] [tcl::mathfunc::min {*}$offsets]]
}

# each register file's tap buffer moves up the tree, no higher than the root's input, until the register file is 5
# to 30 ps ahead of the mean
dict for {name buffer} $memory_buffers {
  set tap [dict get $memory_taps $name]
  set name [string map {\\ ""} $name]
  set input [buffer_input $tap]
  lassign [memory_offsets $name] latest earliest
  while {$latest > -5e-12} {
    set parent_net [$input getNet]
    set parent_driver [[$parent_net getFirstOutput] getInst]
    if {![get_property [get_lib_cells -of_objects [get_cells [$parent_driver getName]]] is_buffer]
        || [string match clkbuf_port_* [$parent_driver getName]]} {
      break
    }
    $input disconnect
    $input connect [[buffer_input $parent_driver] getNet]
    place_tap $tap $buffer
    estimate_parasitics -placement
    lassign [memory_offsets $name] latest earliest
    if {$earliest < -30e-12} {
      $input disconnect
      $input connect $parent_net
      place_tap $tap $buffer
      estimate_parasitics -placement
      lassign [memory_offsets $name] latest earliest
      break
    }
  }
  utl::info FLW 147 [format "%s driven from %s, %+.1f to %+.1f ps from the mean" [$tap getName] \
    [[$input getNet] getName] [expr {$earliest * 1e12}] [expr {$latest * 1e12}]]
}

# the clock buffers grown again for what the register files' tap buffers add high in the tree
detailed_placement
estimate_parasitics -placement
set grown [grow_clock_drivers $clock_slew_target {estimate_parasitics -placement}]
utl::info FLW 244 "[dict size $grown] clock buffers grown for transitions"
detailed_placement
estimate_parasitics -placement
dict for {name buffer} $memory_buffers {
  lassign [memory_offsets [string map {\\ ""} $name]] latest earliest
  set tap [dict get $memory_taps $name]
  utl::info FLW 147 [format "%s driven from %s, %+.1f to %+.1f ps from the mean" [$tap getName] \
    [[[buffer_input $tap] getNet] getName] [expr {$earliest * 1e12}] [expr {$latest * 1e12}]]
}
report_clock_slews

utl::info FLW 143 "before repair"
report_stage
report_clock_arrivals
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# timing repair
# hold is repaired to 6 ps, because hold inside the slice reads 4 to 6 ps worse in the top's flat timing than alone.
# repair_design then mends the transitions that the hold buffers spoil, and the last pass restores hold after it.
repair_timing -setup -hold -setup_margin 0 -hold_margin 6 -repair_tns 100 -verbose
repair_design
repair_timing -hold -hold_margin 6 -verbose
detailed_placement
set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 113 "$violations placement violations"
}
estimate_parasitics -placement

# reports
utl::info FLW 144 "after repair"
report_stage
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
report_clock_arrivals
report_clock_slews

write_db build/ha_slice/5_cts.odb
