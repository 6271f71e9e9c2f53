source $::env(PLATFORM_TCL)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog build/ha_slice/synth.v
link_design ha_slice
read_sdc constraints/ha_slice.func.sdc

# outline
# the core height is fixed by the register-file column and the width follows from the synthesized area at the
# starting utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site_width 0.054
set core_height $::env(CORE_HEIGHT)
set core_width [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0) / $core_height}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)
set utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
utl::info FLW 100 [format "cells %.1f um2, register files %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $utilization]

# register files
# one column on the west edge, mirrored so that the pin edge faces the logic. The payload store sits in the middle
# beside the allocator, with two data-buffer banks above it and two below. Each origin is on a multiple of the M4
# pitch, so that the pins fall on M4 tracks.
set banks {}
set payload {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 { lappend banks [$inst getName] }
    fakeregfile_64x64 { lappend payload [$inst getName] }
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4 || [llength $payload] != 1} {
  utl::error FLW 102 "expected 4 fakeregfile_128x64 and 1 fakeregfile_64x64,\
    found [llength $banks] and [llength $payload]"
}
set column [list {*}[lrange $banks 0 1] {*}$payload {*}[lrange $banks 2 3]]
set m4_pitch 0.048
set column_height 0.0
foreach name $column {
  set height [[[$block findInst $name] getMaster] getHeight]
  set column_height [expr {$column_height + ceil($height / ($dbu * $m4_pitch)) * $m4_pitch}]
}
set y [expr {floor(($margin + ($core_height + $column_height) / 2) / $m4_pitch) * $m4_pitch}]
foreach name $column {
  set height [[[$block findInst $name] getMaster] getHeight]
  set y [expr {$y - ceil($height / ($dbu * $m4_pitch)) * $m4_pitch}]
  place_macro -macro_name $name -location [list $margin $y] -orientation MY
}

# rows, keep-outs and taps
# rows are cut a keep-out away from each register file, wider on the pin edge than at the column's ends
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO_X) \
  -halo_width_y $::env(MACRO_HALO_Y)

# signal pins
# each port on one short end, the mesh port on the north edge and the die-to-die port on the south edge, so that the
# top reaches them from its bands and over the slices on M7, and no bus runs along a channel. Configuration, status,
# scan, clock and reset join the mesh port at its east end. Pins on a horizontal edge use the vertical layers M3 and
# M5, and span the logic east of the register-file column, data buses nearest the column.
set mesh_port {
  mesh_rx_dat_valid mesh_rx_dat_tag* mesh_rx_dat_data* mesh_rx_dat_credit
  mesh_tx_dat_count* mesh_tx_dat_grant mesh_tx_dat_tag* mesh_tx_dat_data*
  mesh_rx_rsp_valid mesh_rx_rsp_flit* mesh_rx_rsp_credit
  mesh_tx_rsp_count* mesh_tx_rsp_grant mesh_tx_rsp_flit*
  mesh_rx_req_valid mesh_rx_req_flit* mesh_rx_req_credit
  mesh_tx_req_count* mesh_tx_req_grant mesh_tx_req_flit*
  idle event_* cfg_valid cfg_address* cfg_data* slice_id*
  rst_n clk_core
  scan_en scan_in* scan_out*
}
set d2d_port {
  d2d_rx_dat_valid d2d_rx_dat_tag* d2d_rx_dat_data* d2d_rx_dat_credit
  d2d_tx_dat_count* d2d_tx_dat_grant d2d_tx_dat_tag* d2d_tx_dat_data*
  d2d_rx_rsp_valid d2d_rx_rsp_flit* d2d_rx_rsp_credit
  d2d_tx_rsp_count* d2d_tx_rsp_grant d2d_tx_rsp_flit*
  d2d_rx_req_valid d2d_rx_req_flit* d2d_rx_req_credit
  d2d_tx_req_count* d2d_tx_req_grant d2d_tx_req_flit*
}

proc edge_order {patterns} {
  set pins {}
  foreach pattern $patterns {
    set names {}
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
    foreach name [lsort -dictionary $names] {
      if {$name ni $pins} {
        lappend pins $name
      }
    }
  }
  return $pins
}

set north [edge_order $mesh_port]
set south [edge_order $d2d_port]
if {[llength $north] + [llength $south] != [llength [get_ports *]]} {
  utl::error FLW 101 "[expr {[llength [get_ports *]] - [llength $north] - [llength $south]}] ports have no place\
    on a pin edge"
}

# pin slots
# every other M3 track and every other M5 track, clear of the M5 supply straps (0.3 um offset, 5.4 um pitch, a pair
# 0.312 um wide), from the column's keep-out to the east margin. The slice is placed unmirrored at the top on a
# 0.144 um grid, so every slot stays on the top's tracks.
set logic_x 0.0
foreach name $column {
  set box [[$block findInst $name] getBBox]
  set logic_x [expr {max($logic_x, double([$box xMax]) / $dbu + $::env(MACRO_HALO_X))}]
}
set east_x [expr {$die_width - $margin}]
set slots {}
for {set x [expr {0.009 + 0.072 * ceil(($logic_x - 0.009) / 0.072)}]} {$x < $east_x} {set x [expr {$x + 0.072}]} {
  lappend slots [list $x M3]
}
for {set x [expr {0.012 + 0.096 * ceil(($logic_x - 0.012) / 0.096)}]} {$x < $east_x} {set x [expr {$x + 0.096}]} {
  set strap [expr {fmod($x - $margin - 0.3 + 5.4, 5.4)}]
  if {$strap > 0.45 && $strap < 5.4 - 0.15} {
    lappend slots [list $x M5]
  }
}
set slots [lsort -real -index 0 $slots]
utl::info FLW 103 [format "%d pin slots on each short end from x %.3f to %.3f um, %d pins north, %d south" \
  [llength $slots] $logic_x $east_x [llength $north] [llength $south]]

suppress_message PPL 70

# pins take slots spread evenly along the edge, alternating the layers where the slots allow
foreach {edge pins} [list north $north south $south] {
  set count [llength $pins]
  if {$count > [llength $slots]} {
    utl::error FLW 104 "$count pins for [llength $slots] slots on the $edge edge"
  }
  set index 0
  foreach port $pins {
    lassign [lindex $slots [expr {int(double($index) * [llength $slots] / $count)}]] x layer
    set size [expr {$layer eq "M3" ? {0.018 0.144} : {0.024 0.192}}]
    set y [expr {$edge eq "north" ? $die_height - [lindex $size 1] / 2 : [lindex $size 1] / 2}]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size
    incr index
  }
}

# constant drivers
# synthesis leaves one tie cell of each kind, so every load gets its own
set tie_low [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tie_high [lindex $::env(TIEHI_CELL_AND_PORT) 0]
repair_tie_fanout [get_lib_pins */$tie_low/[lindex $::env(TIELO_CELL_AND_PORT) 1]]
repair_tie_fanout [get_lib_pins */$tie_high/[lindex $::env(TIEHI_CELL_AND_PORT) 1]]

report_design_area
write_db build/ha_slice/2_floorplan.odb
