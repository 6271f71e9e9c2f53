# libraries of every corner, then a stage's database
proc load_stage {database} {
  uplevel #0 [list source $::env(PLATFORM_TCL)]
  define_corners {*}$::env(CORNERS)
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

# the scan flops may be sized once they replace the plain ones
proc set_flow_dont_use {} {
  set_dont_use [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) SDF*]
}

# setup and hold at every corner, and the counts the targets need
proc report_stage {} {
  foreach corner $::env(CORNERS) {
    foreach side {max min} {
      set slack [sta::worst_slack_scene [sta::find_scene $corner] $side]
      utl::info FLW 130 [format "%s %s worst slack %.1f ps" $corner [dict get {max setup min hold} $side] \
        [expr {$slack * 1e12}]]
    }
  }
  report_tns -digits 1
  report_wns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  utl::info FLW 123 "max slew violations [sta::max_slew_violation_count], max capacitance violations\
 [sta::max_capacitance_violation_count], max fanout violations [sta::max_fanout_violation_count]"

  set block [ord::get_db_block]
  set vt_count [dict create L 0 R 0 SL 0]
  set cells 0
  set cell_area 0.0
  set hold_count 0
  set hold_area 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt] || [string match TAPCELL* [$master getName]]
        || [string match FILLER* [$master getName]]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    dict incr vt_count $vt
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $area}]
    }
  }
  utl::info FLW 121 [format "standard cells %d, %.1f um2 without taps and fill" $cells $cell_area]
  dict for {vt count} $vt_count {
    utl::info FLW 122 [format "%s cells %d (%.1f%%)" ${vt}VT $count [expr {100.0 * $count / $cells}]]
  }
  utl::info FLW 124 [format "hold buffers %d, %.1f um2 (%.2f%% of cell area)" $hold_count $hold_area \
    [expr {100 * $hold_area / $cell_area}]]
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
