source $::env(PLATFORM_TCL)
source flow/common/scan.tcl
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db build/ha_slice/3_pdn.odb
source $::env(SET_RC_TCL)

# constraints
# every warning while the SDC is read is an error, so that a name which matches nothing stops the flow
utl::teeStringBegin
read_sdc constraints/ha_slice.func.sdc
set sdc_messages [utl::teeStringEnd]
if {[regexp {WARNING STA} $sdc_messages]} {
  utl::error FLW 110 "constraints/ha_slice.func.sdc names objects that do not exist"
}

# scan_en is left free while the flow repairs, so that its net is buffered like any other. Its functional value is
# set again for the reports below.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk_core 0 [get_ports scan_en]

# the scan flops may be sized once they replace the plain ones
set_dont_use [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) SDF*]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# scan flops
# DFFHQNxN becomes SDFHxN of the same threshold voltage. The swap is made in odb because scan_replace stops on
# ASAP7, and swapMaster refuses a master with more pins.
set start_cells [llength [$block getInsts]]
set scan_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$suffix] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  lappend scan_flops $scan_flop
}
utl::info FLW 111 "[llength $scan_flops] flops replaced by scan flops"

# transmit gates
# each flit output is a queue head AND-ed with the top's grant in the cycle of the grant, which leaves 250 ps inside
# the slice from grant pin to flit pin. The gates and the grant's fan-out of each port are fenced into a band at the
# port's own end of the slice, beside its pins, sized for 35% density east of the register-file column. The heads
# stay outside, since they have the cycle. The fences steer global placement only and are taken away after it, so
# that port and repair buffers stay free.
set core [$block getCoreArea]
set column_edge [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set column_edge [expr {max($column_edge, [[$inst getBBox] xMax] + int($::env(MACRO_HALO_X) * [$block getDbUnitsPerMicron]))}]
  }
}
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
foreach port {mesh d2d} {
  set pin_y 0
  set nets {}
  set flits 0
  foreach bterm [$block getBTerms] {
    if {[regexp "^${port}_tx_(req_flit|rsp_flit|dat_data|dat_tag)" [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      set pin_y [expr {$pin_y + [[[lindex [$bterm getBPins] 0] getBBox] yCenter]}]
      lappend nets [$bterm getNet]
      incr flits
    }
  }
  set pin_y [expr {$pin_y / $flits}]

  # the flits' fan-in cone, up to the head registers
  set region [odb::dbRegion_create $block ${port}_transmit]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region ${port}_transmit]
  set area 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] getGroup] ne "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      continue
    }
    $group addInst $inst
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  set rows [expr {int(ceil($area / 0.35 / ([$core xMax] - $column_edge) / $row_height))}]
  if {$pin_y > [$core yCenter]} {
    odb::dbBox_create $region $column_edge [expr {[$core yMax] - $rows * $row_height}] [$core xMax] [$core yMax]
  } else {
    odb::dbBox_create $region $column_edge [$core yMin] [$core xMax] [expr {[$core yMin] + $rows * $row_height}]
  }
  utl::info FLW 125 "[llength [$group getInsts]] cells of the $port transmit gates in a band of $rows rows"
}

# global placement
# the target density spreads the cells over the core, leaving room for the scan flops and repair buffers
global_placement -density 0.68 -timing_driven -routability_driven
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# scan chains
# the flops are split by height into chains of equal length, and each chain snakes through bands of ten rows. A
# synchronizer's first stage never ends a chain.
set chain_count $::env(SCAN_CHAINS)
set band [expr {10 * 270}]
set ordered {}
foreach flop $scan_flops {
  lassign [$flop getLocation] x y
  lappend ordered [list $flop $x $y]
}
set ordered [lsort -integer -index 2 $ordered]
set per_chain [expr {int(ceil([llength $ordered] / double($chain_count)))}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $ordered [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set snake {}
  foreach member $members {
    lassign $member flop x y
    set row [expr {$y / $band}]
    lappend snake [list $flop [expr {$row % 2 ? -$x : $x}] $row]
  }
  set snake [lsort -integer -index 1 $snake]
  set snake [lsort -integer -index 2 $snake]
  set flops {}
  foreach member $snake {
    lappend flops [lindex $member 0]
  }
  if {[string match *u_sync.stage1* [[lindex $flops end] getName]]} {
    set flops [linsert [lrange $flops 0 end-1] end-1 [lindex $flops end]]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $previous
    }
  }

  connect_scan_out $block $chain $previous
  utl::info FLW 112 "scan chain $chain: [llength $flops] flops"
}

# port buffers
# buffer_ports passes over the clock, which the tree will drive
buffer_ports -inputs -outputs

# repair
# repair_timing may take out buffers that repair_design put in, so slew and load are repaired once more after it
estimate_parasitics -placement
repair_design
utl::info FLW 119 [format "worst slack before timing repair %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
repair_timing -setup
repair_design

# legalization
# legalizing moves cells by up to a few rows, so timing, slew and load are repaired once more on the legal placement
detailed_placement
optimize_mirroring
estimate_parasitics -placement
repair_timing -setup
repair_design
detailed_placement
set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 113 "$violations placement violations"
}

# supply connections
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 114 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

# register files
set core [$block getCoreArea]
set grid [[$db getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 115 "[$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    utl::error FLW 116 "[$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 117 "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# unconstrained endpoints
# checked in the functional mode as signed off, with scan_en held low again
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose
set setup_messages [utl::teeStringEnd]
if {[string trim $setup_messages] ne ""} {
  utl::error FLW 118 "check_setup found unconstrained or unclocked timing"
}

# reports
report_worst_slack -max -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format full -digits 1
proc report_paths {label path_ends} {
  foreach path_end $path_ends {
    set path [$path_end path]
    set start [[$path start_path] pin]
    set pins [lreverse [$path pins]]
    set depth 0
    foreach pin [lrange $pins [expr {[lsearch -exact $pins $start] + 1}] end] {
      if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
        incr depth
      }
    }
    utl::info FLW 120 [format "%s %s -> %s slack %.1f ps depth %d" $label [get_full_name $start] \
      [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}] $depth]
  }
}
report_paths worst [find_timing_paths -path_delay max -group_path_count 5 -sort_by_slack]
report_paths registers [find_timing_paths -path_delay max -group_path_count 5 -sort_by_slack \
  -from [all_registers -clock_pins] -to [all_registers -data_pins]]
report_checks -path_delay max -format full -digits 1 -fields {fanout} \
  -from [all_registers -clock_pins] -to [all_registers -data_pins]
utl::info FLW 123 "max slew violations [sta::max_slew_violation_count], max capacitance violations\
 [sta::max_capacitance_violation_count], max fanout violations [sta::max_fanout_violation_count]"
report_design_area
report_cell_usage
set vt_count [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> vt]} {
    dict incr vt_count $vt
    incr cells
  }
}
utl::info FLW 121 "instances at the start $start_cells, placed [llength [$block getInsts]], taps and tie cells included"
dict for {vt count} $vt_count {
  utl::info FLW 122 [format "%s cells %d (%.1f%%)" ${vt}VT $count [expr {100.0 * $count / $cells}]]
}

write_db build/ha_slice/4_place.odb
