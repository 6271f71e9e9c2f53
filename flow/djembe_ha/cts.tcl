source flow/djembe_ha/load.tcl
source flow/djembe_ha/crossings.tcl
load_stage build/djembe_ha/4_place.odb
read_constraints
set_flow_dont_use

# the platform estimates clock wires at 51 ohm/um, while the tree is routed on M5 with 19. Long signal wires stay at
# M6, as placement estimated them.
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M6

# clock gates
# each clock gate stands at the middle of the registers that it drives, and one whose registers lie in more than one
# band is cloned, one gate for each band. Placement set the three gates of the die-to-die request queue in the
# channel east of slice 4, 100 um from their registers in the north and the middle bands, and those 234 registers
# were clocked 70 to 80 ps after the top's mean at SS, where the trim cannot reach them, which took about a dozen
# hold buffers on each of their inputs (top route run 2).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_tops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend row_tops [[$inst getBBox] yMax]
  }
}
set ::north_edge [tcl::mathfunc::max {*}$row_tops]

proc band {y} {
  return [expr {$y > $::north_edge ? "north" : "middle"}]
}

proc place_at_middle {inst iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  $inst setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
  $inst setPlacementStatus PLACED
}

set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      dict lappend sinks [band $y] $iterm
    }
  }
  set counts {}
  dict for {name iterms} $sinks {
    lappend counts [list $name [llength $iterms]]
  }
  set bands [lmap count [lsort -index 1 -integer -decreasing $counts] {lindex $count 0}]
  place_at_middle $gate [dict get $sinks [lindex $bands 0]]
  foreach other [lrange $bands 1 end] {
    set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$other]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$output getName]_$other]
    $net setSigType [$output getSigType]
    [$clone findITerm GCLK] connect $net
    foreach iterm [dict get $sinks $other] {
      $iterm disconnect
      $iterm connect $net
    }
    place_at_middle $clone [dict get $sinks $other]
    incr clones
  }
}
global_connect
detailed_placement
utl::info FLW 149 "$clones clock gates cloned for registers in a second band"

# clock trees
# clk_core and pclk get trees of LVT buffers from a BUFx12 root. The tool takes the slices' clock pins, whose
# views give the latency of the slice's own tree, and the clock gates as macro sinks on a tree of their own, and
# balances the top's registers against the slices' registers behind their pins with a chain of delay buffers
# ahead of the register tree.
# the builder buffers its own long wires every 60 um, so that it balances them: the buffers that the repair below
# put on the upper nets of the tree's east branches after the builder had balanced it clocked about 100 registers
# there 60 to 100 ps after the rest (top placement run 21)
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -distance_between_buffers 60 \
  -sink_clustering_enable \
  -repair_clock_nets

# the tree's last level runs from points of an H-tree over the whole L to leaf buffers in the bands, up to 180 um
# away, whose inputs saw 230 to 310 ps of transition against the clock's 70. Clock wires are buffered every 60 um.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 60

# clock input buffers
# the ports are timed with a weak driver, so a BUFx16f at each clock pin drives the wire to the tree's root
foreach clock {clk_core pclk} {
  set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  insert_buffer -net [[[$block findBTerm $port] getNet] getName] -buffer_cell BUFx16f_ASAP7_75t_L \
    -buffer_name clkbuf_port_$port \
    -location [list [expr {double([$pin_box xCenter]) / $dbu + 1.0}] [expr {double([$pin_box yCenter]) / $dbu}]]
}
# clock crossings over the slices
# over a slice the top has only M7, which is vertical, so a clock net that joins two points level with a slice on
# either side of it has no way across. The tree builder sets its points without regard to the slices and the
# legalizer puts each buffer into the nearest channel, which left six upper nets of the tree running across a slice,
# 708 of the 883 overflow at global route (top route run 1a). Each clock buffer so driven is moved into the column of
# its driver at the edge of the nearer band, pass by pass down the tree, so the net climbs in the channel and turns
# in the band. Each pass works on legal places, since the tool's own places lie over the slices. The trim below
# takes up the latency that the moves add.
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend slice_boxes [$inst getBBox]
  }
}

proc level_box {boxes from_x from_y to_x to_y} {
  set margin 2000
  foreach box $boxes {
    if {min($from_y, $to_y) > [$box yMin] + $margin && max($from_y, $to_y) < [$box yMax] - $margin &&
        min($from_x, $to_x) < [$box xMin] && max($from_x, $to_x) > [$box xMax]} {
      return $box
    }
  }
  return ""
}

# the buffers on long clock wires drive nets of signal type, so a net belongs to the tree when its driver is a
# buffer whose input does
proc on_clock_tree {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[$net getSigType] eq "CLOCK"} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

set clock_moves 0
for {set pass 0} {$pass < 10} {incr pass} {
  detailed_placement
  set moved 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {![on_clock_tree $net]} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] ||
          [$inst getPlacementStatus] ne "PLACED"} {
        continue
      }
      lassign [$iterm getAvgXY] found sink_x sink_y
      set box [level_box $slice_boxes $driver_x $driver_y $sink_x $sink_y]
      if {$box eq ""} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] - 540}]
      } else {
        set y [expr {[$box yMax] + 540}]
      }
      $inst setLocation [expr {$x + $driver_x - $sink_x}] $y
      incr moved
    }
  }
  incr clock_moves $moved
  if {$moved == 0} {
    break
  }
}
utl::info FLW 148 "$clock_moves clock buffers moved off the slices' levels into their driver's column"

global_connect
detailed_placement
estimate_parasitics -placement

# constraints again
# with the tree built, the port budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# clock trim
# the tree builder's register tree spreads the top's registers over about 145 ps at SS, because the points of its
# H-tree lie over the L's middle and the leaves in the bands. Each group of registers, named by the clock input
# of the buffer or clock gate that drives only them, and each slice, whose registers lie its view's latency behind
# its pin, gets a chain of delay buffers in front of that input until it comes within 7 ps of the arrival that
# 90% of the top's registers reach. A register on a net that also drives buffers is a group of its own. Late
# groups are left as they are.
proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return ""
}

proc pin_arrival {pin} {
  return [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_core slow]
}

proc drives_clock_nets {net} {
  foreach iterm [$net getITerms] {
    set output [[$iterm getInst] getFirstOutput]
    if {[$iterm isInputSignal] && $output ne "NULL" && [$output getNet] ne "NULL" &&
        [[$output getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# {clock input {arrival ...}} for the top's register groups and the slices
proc clock_groups {} {
  set block [ord::get_db_block]
  lassign [::clock_arrival::measure clk_core] clock pins means
  set groups {}
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set input [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$input getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && ![drives_clock_nets $net] && [clock_input [$driver getInst]] ne ""} {
      set input [clock_input [$driver getInst]]
    }
    dict lappend groups $input [dict get $corners slow]
  }
  foreach cell [get_cells -filter "ref_name == ha_slice" *] {
    set pin [get_pins [get_full_name $cell]/clk_core]
    set input [[sta::sta_to_db_inst $cell] findITerm clk_core]
    dict lappend groups $input [expr {[pin_arrival $pin] + [slice_latency ss]}]
  }
  return $groups
}

proc insert_clock_delay {input cell} {
  global clock_delay_count
  set block [ord::get_db_block]
  set name clock_delay_[incr clock_delay_count]
  while {[$block findInst $name] ne "NULL"} {
    set name clock_delay_[incr clock_delay_count]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set parent [$input getNet]
  lassign [$input getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $parent
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $input disconnect
  $input connect $net
}

proc trim_clock_groups {tolerance} {
  set cells {BUFx2_ASAP7_75t_R 25e-12 BUFx2_ASAP7_75t_L 18e-12 BUFx2_ASAP7_75t_SL 14e-12}
  for {set pass 1} {$pass <= 2} {incr pass} {
    set groups [clock_groups]
    set registers {}
    dict for {input times} $groups {
      if {![[[$input getInst] getMaster] isBlock]} {
        lappend registers {*}$times
      }
    }
    set registers [lsort -real $registers]
    set target [lindex $registers [expr {int(0.9 * [llength $registers])}]]
    set buffers 0
    set early 0
    dict for {input times} $groups {
      set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $target}]
      if {$offset >= -$tolerance} {
        continue
      }
      incr early
      set left [expr {-$offset}]
      while {$left > $tolerance} {
        set chosen ""
        foreach {cell delay} $cells {
          if {$delay <= $left + $tolerance} {
            set chosen $cell
            break
          }
        }
        if {$chosen eq ""} {
          break
        }
        insert_clock_delay $input $chosen
        set left [expr {$left - [dict get $cells $chosen]}]
        incr buffers
      }
    }
    utl::info FLW 170 [format "clock trim pass %d: target %.1f ps, registers %.1f to %.1f ps, %d of %d groups early,\
 %d delay buffers" $pass [expr {$target * 1e12}] [expr {[lindex $registers 0] * 1e12}] \
      [expr {[lindex $registers end] * 1e12}] $early [dict size $groups] $buffers]
    if {$buffers == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
}

trim_clock_groups 7e-12
detailed_placement
estimate_parasitics -placement

utl::info FLW 143 "before repair"
report_stage
report_clock_arrivals

# timing repair
# repair_design mends the transitions that the hold buffers spoil, and the last pass restores hold after it
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 20 -verbose
repair_hold
repair_design
repair_hold

# crossings beside a slice
# the repairs above put new buffers on long nets without regard to the slices, and three of them left nets across
# slices 1 and 4, which were 366 of the overflow at global route (top route run 2). The nets of the moved buffers
# are repaired once more, as at placement.
align_slice_crossings $block
estimate_parasitics -placement
repair_design
align_slice_crossings $block
set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 113 "$violations placement violations"
}
estimate_parasitics -placement

# reports
utl::info FLW 144 "after repair"
report_stage
report_clock_arrivals
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
report_design_area

write_db build/djembe_ha/5_cts.odb
