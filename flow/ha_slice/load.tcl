source flow/common/stage.tcl

# libraries of every corner, then a stage's database
proc load_stage {database} {
  uplevel #0 [list source $::env(PLATFORM_TCL)]
  set ::stage_corners $::env(CORNERS)
  define_corners {*}$::stage_corners
  foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
  read_db $database
  uplevel #0 [list source $::env(SET_RC_TCL)]
}

# functional constraints, with every warning while they are read taken as an error so that a name which matches
# nothing stops the flow. scan_en is left free, so that the shift paths get hold repair too.
proc read_constraints {} {
  utl::teeStringBegin
  uplevel #0 {read_sdc constraints/ha_slice.func.sdc}
  set messages [utl::teeStringEnd]
  if {[regexp {WARNING STA} $messages]} {
    utl::error FLW 110 "constraints/ha_slice.func.sdc names objects that do not exist"
  }
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk_core] 0 [get_ports scan_en]

  # scan_en itself is constant in both signed-off modes, so its own paths are left out of the repairs
  set_false_path -from [get_ports scan_en]
}

# register clock arrivals at each corner, and the register files' against their mean
proc report_clock_arrivals {} {
  lassign [::clock_arrival::measure clk_core] name pins means
  set arrivals {}
  dict for {pin corners} $pins {
    dict for {corner arrival} $corners {
      dict lappend arrivals $corner $arrival
    }
  }
  dict for {corner times} $arrivals {
    set times [lsort -real $times]
    utl::info FLW 146 [format "%s register clock arrival %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" $corner \
      [expr {[lindex $times 0] * 1e12}] [expr {[lindex $times end] * 1e12}] [expr {[dict get $means $corner] * 1e12}] \
      [expr {([lindex $times end] - [lindex $times 0]) * 1e12}]]
  }
  foreach pin [get_pins -of_objects [get_cells -filter "is_memory"] -filter "is_clock"] {
    dict for {corner arrival} [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_core] {
      utl::info FLW 145 [format "%s clock at %s, %+.1f ps from the registers' mean" [get_full_name $pin] $corner \
        [expr {($arrival - [dict get $means $corner]) * 1e12}]]
    }
  }
}

proc clock_pin_arrival {iterm} {
  set pin [get_pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
  return [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_core slow]
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return ""
}

# the registers behind a clock net, through buffers and clock gates, or only those on the net itself
proc clock_sinks {net register_pins {direct 0}} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]
      if {[dict exists $register_pins $name]} {
        lappend sinks [dict get $register_pins $name]
      } elseif {!$direct && ![[$inst getMaster] isBlock]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

proc is_buffer {inst} {
  return [get_property [get_lib_cells -of_objects [get_cells [string map {\\ ""} [$inst getName]]]] is_buffer]
}

# mean slow arrival of each group against the target
proc clock_group_offsets {groups target} {
  sta::worst_slack_cmd max
  set offsets {}
  dict for {input pins} $groups {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_core slow]}]
    }
    dict set offsets $input [expr {$sum / [llength $pins] - $target}]
  }
  return $offsets
}

# a delay buffer between a clock input and its net
proc insert_clock_delay {input cell} {
  global clock_delay_count
  set block [ord::get_db_block]
  set parent [$input getNet]
  set name clock_delay_[incr clock_delay_count]
  while {[$block findInst $name] ne "NULL"} {
    set name clock_delay_[incr clock_delay_count]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  lassign [[$input getInst] getLocation] x y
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

# clock trim
# each group of registers is named by the clock input that feeds it, a clock gate's, the register tree's root or a
# leaf buffer's. A group that is early gets a delay buffer in front of its input. One that is late sheds a buffer
# that drives it alone, such as a delay buffer of the tree builder, with a smaller delay buffer where that comes
# nearer. Other buffers are never bypassed, because the branch would load a net of the trunk and slow every group
# on it, and neither is a register file's tap buffer, which the tree stage moves up the tree instead. Each pass times the slice once and predicts its edits from the arrivals at the pins and the delays that
# the buffer cells have shown.
proc trim_clock_groups {groups target tolerance refresh} {
  global clock_delay_cells
  set edits_made 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    uplevel #0 $refresh
    set offsets [clock_group_offsets $groups $target]
    if {[info exists last]} {
      dict for {input change} $last {
        lassign $change cell before
        set shown [expr {[dict get $offsets $input] - $before}]
        set expected [dict get $clock_delay_cells $cell]
        if {abs($shown - $expected) < 8e-12} {
          dict set clock_delay_cells $cell [expr {0.5 * ($expected + $shown)}]
        }
      }
    }
    set last {}
    set worst 0.0
    set worst_input ""
    set outside 0
    dict for {input offset} $offsets {
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_input $input
      }
      if {abs($offset) > $tolerance} {
        incr outside
      }
    }
    utl::info FLW 170 [format "clock trim pass %d: %d groups, %d outside %.1f ps, worst %+.1f ps at %s/%s" $pass \
      [dict size $groups] $outside [expr {$tolerance * 1e12}] [expr {$worst * 1e12}] \
      [[$worst_input getInst] getName] [[$worst_input getMTerm] getName]]
    if {$pass == 3 || $outside == 0} {
      break
    }

    set edits 0
    dict for {input offset} $offsets {
      if {abs($offset) <= $tolerance} {
        continue
      }
      set step 0.0
      set driver_inst ""
      set parent [$input getNet]
      if {$offset > 0} {
        set driver [$parent getFirstOutput]
        if {$driver eq "NULL" || [$parent getITermCount] != 2 || ![is_buffer [$driver getInst]]
            || [string match clkbuf_memory_tap_* [[$driver getInst] getName]]} {
          continue
        }
        set driver_inst [$driver getInst]
        set driver_input [clock_input $driver_inst]
        if {$driver_input eq ""} {
          continue
        }
        set step [expr {[clock_pin_arrival $input] - [clock_pin_arrival $driver_input]}]
      }

      # the nearest of no buffer and one of each cell
      set best ""
      set best_offset [expr {$offset - $step}]
      dict for {cell delay} $clock_delay_cells {
        if {abs($offset - $step + $delay) < abs($best_offset)} {
          set best $cell
          set best_offset [expr {$offset - $step + $delay}]
        }
      }
      if {abs($best_offset) > abs($offset) - 3e-12} {
        continue
      }
      if {$driver_inst ne ""} {
        set bypassed [$input getNet]
        $input disconnect
        $input connect [$driver_input getNet]
        odb::dbInst_destroy $driver_inst
        odb::dbNet_destroy $bypassed
      }
      if {$best ne ""} {
        insert_clock_delay $input $best
        if {$driver_inst eq ""} {
          dict set last $input [list $best $offset]
        }
      }
      incr edits
    }
    utl::info FLW 171 "clock trim pass $pass: $edits edits"
    incr edits_made $edits
    if {$edits == 0} {
      break
    }
  }
  return $edits_made
}

# the clock gates with the register tree's root first, then the leaves, both against the slow arrival that 90% of
# the registers reach. A register on a net that also drives buffers is a group of its own. The register files are
# trimmed to 15 ps ahead of that. The refresh script brings the parasitics up to date after edits.
proc trim_clock_tree {refresh} {
  global clock_delay_cells
  set block [ord::get_db_block]
  set register_pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![get_property [$pin instance] is_memory]} {
      dict set register_pins [get_full_name $pin] $pin
    }
  }

  uplevel #0 $refresh
  lassign [::clock_arrival::measure clk_core] clock pins means
  set arrivals {}
  dict for {pin corners} $pins {
    lappend arrivals [dict get $corners slow]
  }
  set arrivals [lsort -real $arrivals]
  set target [lindex $arrivals [expr {int(0.9 * [llength $arrivals])}]]
  utl::info FLW 172 [format "clock trim target %.1f ps, registers from %.1f to %.1f ps" [expr {$target * 1e12}] \
    [expr {[lindex $arrivals 0] * 1e12}] [expr {[lindex $arrivals end] * 1e12}]]

  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      dict set gates [clock_input $inst] [clock_sinks [[$inst getFirstOutput] getNet] $register_pins]
    }
  }
  set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set root [[[$block findNet ${port}_regs] getFirstOutput] getInst]
  dict set gates [clock_input $root] [clock_sinks [[$root getFirstOutput] getNet] $register_pins]
  set edits [trim_clock_groups $gates $target 6e-12 $refresh]

  # the tree builder's dummy loads have no output net and are passed over
  set leaves {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set pins [clock_sinks $net $register_pins 1]
    if {![llength $pins]} {
      continue
    }
    set others 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $register_pins [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]]} {
        continue
      }
      if {[$inst getFirstOutput] ne "NULL" && [[$inst getFirstOutput] getNet] ne "NULL"} {
        incr others
      }
    }
    if {!$others} {
      dict set leaves [clock_input [$driver getInst]] $pins
      continue
    }
    foreach iterm [$net getITerms] {
      set name [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && [dict exists $register_pins $name]} {
        dict set leaves $iterm [list [dict get $register_pins $name]]
      }
    }
  }
  incr edits [trim_clock_groups $leaves $target 7e-12 $refresh]

  set memories {}
  foreach pin [get_pins -of_objects [get_cells -filter "is_memory"] -filter "is_clock"] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [$pin instance]]]]
    }
    set driver [[[$inst findITerm [get_property $pin lib_pin_name]] getNet] getFirstOutput]
    dict lappend memories [clock_input [$driver getInst]] $pin
  }
  incr edits [trim_clock_groups $memories [expr {$target - 15e-12}] 10e-12 $refresh]
  return $edits
}

# clock transitions
# the constraints limit the clock path to 70 ps (set_max_transition -clock_path), but the timer applies that limit
# only while the clock is ideal: once the tree is propagated, report_check_types holds clock pins to the 150 ps of
# the data paths. The stages therefore measure the clock network's pins themselves against this limit.
set ::clock_slew_limit 70.0

# every pin on the nets from the clock port through buffers, inverters and clock gates to the registers' and the
# register files' clock pins, by the timer's names
proc clock_network_pins {} {
  set block [ord::get_db_block]
  set registers {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set registers [get_full_name $pin] 1
  }
  set port [get_full_name [lindex [get_property [get_clocks clk_core] sources] 0]]
  set nets [list [[$block findBTerm $port] getNet]]
  set seen {}
  set pins {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [string map {\\ ""} [$inst getName]]
      set name $inst_name/[[$iterm getMTerm] getName]
      lappend pins $name
      if {[$iterm isOutputSignal] || [dict exists $registers $name] || [[$inst getMaster] isBlock]} {
        continue
      }
      set lib_cell [get_lib_cells -of_objects [get_cells $inst_name]]
      if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]
          || [string match ICG* [get_property $lib_cell name]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $pins
}

# the clock network's pins over the limit at any loaded corner, worst first, each as {slew pin}, in ps as the
# libraries give it
proc clock_slew_violators {{limit ""}} {
  if {$limit eq ""} {
    set limit $::clock_slew_limit
  }
  set over {}
  foreach name [clock_network_pins] {
    set pin [get_pins $name]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $limit} {
      lappend over [list $slew $name]
    }
  }
  return [lsort -real -decreasing -index 0 $over]
}

# the count of clock pins over the limit, the worst transition on the clock network, and the ten worst pins
proc report_clock_slews {} {
  set pins [clock_network_pins]
  set worst 0.0
  set worst_pin ""
  foreach name $pins {
    set pin [get_pins $name]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
  }
  set over [clock_slew_violators]
  utl::info FLW 241 [format "clock transitions: %d of %d clock network pins over %.0f ps, worst %.1f ps at %s" \
    [llength $over] [llength $pins] $::clock_slew_limit $worst $worst_pin]
  foreach entry [lrange [clock_slew_violators 0.0] 0 9] {
    lassign $entry slew name
    utl::info FLW 242 [format "clock pin %s %.1f ps" $name $slew]
  }
}

# clock buffers from the weakest to the strongest
set ::clock_buffer_ladder {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}

# the buffer that drives each clock net with a pin over the target grows one step on the ladder, in its threshold
# voltage, a round at a time, until no pin is over or no such driver can grow. A driver that grows loads its own input
# net more, which the next round sees. Returns the name and first master of each buffer that grew.
proc grow_clock_drivers {target refresh} {
  set grown {}
  for {set round 1} {$round <= 8} {incr round} {
    set drivers {}
    foreach entry [clock_slew_violators $target] {
      set net [get_nets -of_objects [get_pins [lindex $entry 1]]]
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set drivers [get_full_name [$driver instance]] [$driver instance]
      }
    }
    set edits 0
    dict for {name cell} $drivers {
      set master [get_property $cell ref_name]
      if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(SL|L|R)$} $master -> base vt]} {
        continue
      }
      set step [lsearch -exact $::clock_buffer_ladder $base]
      if {$step < 0 || $step == [llength $::clock_buffer_ladder] - 1} {
        continue
      }
      if {![dict exists $grown $name]} {
        dict set grown $name $master
      }
      replace_cell $cell [lindex [get_lib_cells */[lindex $::clock_buffer_ladder [expr {$step + 1}]]_ASAP7_75t_$vt] 0]
      incr edits
    }
    uplevel #0 $refresh
    if {!$edits} {
      break
    }
  }
  return $grown
}
