source $::env(PLATFORM_TCL)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# slice abstract
# the global router halves the capacity of M7 wherever an obstruction on M6 spans more than one gcell, to leave room
# for the wide vias from M7 to M8, so over a slice, whose abstract blocks the whole of M6, the top kept 4 of the 8
# M7 tracks in a gcell and sent the west arm's crossings into the channels (top placement run 15). The top carries
# no signal on M8, so the slice is read without its M6 obstruction, the global route stage takes M6 over the slices
# away by a region adjustment, and the detailed route stage blocks M6 there again.
set abstract [open build/ha_slice/views/ha_slice.lef]
set text [read $abstract]
close $abstract
if {![regsub {(\n  OBS\n.*?)    LAYER M6 ;\n     RECT [^\n]*\n(  END\n)} $text {\1\2} text]} {
  utl::error FLW 190 "no M6 obstruction in the slice abstract"
}
set abstract [open build/djembe_ha/ha_slice.lef w]
puts -nonewline $abstract $text
close $abstract
read_lef build/djembe_ha/ha_slice.lef
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog build/djembe_ha/synth.v
link_design djembe_ha
read_sdc constraints/djembe_ha.func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# slices
# instances of ha_slice in name order, 0 to 7 from the west, in one row. Every slice is unmirrored, with its mesh pins
# on its north end and its die-to-die pins on its south end, and a channel stands between every two neighbours.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ha_slice"} {
    lappend slices [$inst getName]
  }
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != 8} {
  utl::error FLW 110 "expected 8 ha_slice instances, found [llength $slices]"
}
set master [[$block findInst [lindex $slices 0]] getMaster]
set slice_width [expr {double([$master getWidth]) / $dbu}]
set slice_height [expr {double([$master getHeight]) / $dbu}]

# band sizes
# horizontal tracks (platform tracks): M2 7 per 0.27 um row (25.9/um), M4 0.048 um (20.8/um), M6 0.064 um (15.6/um).
# M2 holds the rails and the cells' own wiring, so through traffic gets M4 and M6, 36.5 tracks/um. The router keeps
# 75% of them, and a band is planned to 70% of that, 19.1 wires/um.
# vertical tracks: M3 0.036 um (27.8/um), M5 0.048 um (20.8/um), M7 0.064 um (15.6/um, 14.6 between power straps).
# one port to a group of slices: broadcast 78 + 20 + 256 + 11 = 365, merged return 91 + 27 + 256 + 28 = 402, and per
# slice 6 valids and credits and 9 counts and grants, so 827 wires for four slices.
# every slice pin lies on a short end that faces a band, so no top signal crosses a slice. A wire there can take no
# repeater, and the crossings of make signoff run 1, with two slices in a west arm below the first two, ran
# unbuffered for a slice's length and reached 0.8 ns of transition against the 150 ps limit.
# the returns of slices 0 to 3 and of 4 to 7 are merged apart (an OR4 for each group and a gate that joins them), so
# a cut through channel 1 or 5 carries a group's returns twice, once each way.
# north band (mesh port): 1,249 wires at channel 1, 65.4 um (1,056 at the centre line), 67.5 um.
# middle band (die-to-die port): 1,384 wires at channel 1, 72.5 um (1,108 at the centre line), 72.9 um. At 51.3 um
# each, the global route overflowed by 631, 599 of it on M6 (top placement run 21).
# the ports hold about 2,200 um2 of cells and the register block about 300 um2, under 10% of any band, so the cut
# sets every band. The west arm takes the register block, and the west edge the clocks, resets, APB and scan (161
# pins).
set channel 11.88
set west_band 10.8
set east_margin 5.4
set middle_band 72.9
set north_band 67.5
set west_arm 54.0

# outline
# an L: the eight slices in the north arm, the middle band under them, and the west arm under the middle band from the
# west edge to the middle of the first channel. The notch at the south-east holds the neighbor's die-to-die adapter,
# and its north edge lies along the middle band. Slice origins are on a 0.144 um grid (M3 and M5 pitches), so their
# pins stay on the top's tracks.
set pin_grid 0.144
set margin 1.08
set slice_pitch [expr {ceil($slice_width / $pin_grid) * $pin_grid}]
set channel [expr {floor($channel / $pin_grid) * $pin_grid}]
set step [expr {$slice_pitch + $channel}]
set west_band [expr {ceil($west_band / $pin_grid) * $pin_grid}]
set width [expr {$west_band + 8 * $slice_pitch + 7 * $channel + $east_margin}]
set notch_x [expr {$west_band + $slice_pitch + $channel / 2}]
set notch_y [expr {round($west_arm / 0.27) * 0.27}]
set north_arm_y [expr {ceil(($notch_y + $middle_band) / $pin_grid) * $pin_grid}]
set height [expr {round(($north_arm_y + $slice_height + $north_band) / 0.27) * 0.27}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $notch_x 0 $notch_x $notch_y $width $notch_y $width $height 0 $height] \
  -core_area [list $margin $margin [expr {$notch_x - $margin}] $margin [expr {$notch_x - $margin}] \
    [expr {$notch_y + $margin}] [expr {$width - $margin}] [expr {$notch_y + $margin}] [expr {$width - $margin}] \
    [expr {$height - $margin}] $margin [expr {$height - $margin}]]
source $::env(MAKE_TRACKS)
utl::info FLW 111 [format "die %.2f x %.2f um, notch %.2f x %.2f um, west arm %.2f um wide, north arm %.2f um high" \
  $width $height [expr {$width - $notch_x}] $notch_y $notch_x [expr {$height - $notch_y}]]

# slice placement
set index 0
foreach name $slices {
  place_macro -macro_name $name -location [list [expr {$west_band + $index * $step}] $north_arm_y] -orientation R0
  incr index
}
foreach name $slices {
  set box [[$block findInst $name] getBBox]
  utl::info FLW 112 [format "%s at %.3f %.3f %s" $name [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [[$block findInst $name] getOrient]]
}
set first_channel [expr {$west_band + ($slice_width + $slice_pitch + $channel) / 2}]
set last_channel [expr {$first_channel + 6 * $step}]

# rows, keep-outs and taps
# rows stop 1.08 um from a slice's long edges and 0.54 um from its pin ends, so 9.72 um of rows remain in each
# channel
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 1.08 \
  -halo_width_y 0.54

foreach name $slices {
  set box [[$block findInst $name] getBBox]
  create_blockage -region [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# port pins
# each port's request pins sit at the middle of its span, its response and data pins on both sides, receive and
# transmit bits alternating, so every register lies beside its pin and each band's cut carries one broadcast and
# one merged return per channel
proc port_order {port before} {
  set lists {}
  foreach channel {req rsp dat} {
    set receive {}
    set transmit {}
    foreach pin [get_ports "${port}_rx_${channel}_*"] {
      lappend receive [get_full_name $pin]
    }
    foreach pin [get_ports "${port}_tx_${channel}_*"] {
      lappend transmit [get_full_name $pin]
    }
    set receive [lsort -dictionary $receive]
    set transmit [lsort -dictionary $transmit]
    set merged {}
    for {set i 0} {$i < max([llength $receive], [llength $transmit])} {incr i} {
      foreach list [list $receive $transmit] {
        if {$i < [llength $list]} {
          lappend merged [lindex $list $i]
        }
      }
    }
    dict set lists $channel $merged
  }
  set request [concat [dict get $lists req] ${port}_link_up ${port}_peer_up]
  set response [dict get $lists rsp]
  set data [dict get $lists dat]
  set total [expr {[llength $request] + [llength $response] + [llength $data]}]
  set before [expr {max(0, min($before - [llength $request] / 2, $total - [llength $request]))}]
  set share [expr {double($before) / ($total - [llength $request])}]
  set response_before [expr {round($share * [llength $response])}]
  set data_before [expr {$before - $response_before}]
  return [concat [lrange $data 0 [expr {$data_before - 1}]] [lrange $response 0 [expr {$response_before - 1}]] \
    $request [lrange $response $response_before end] [lrange $data $data_before end]]
}

# pins on a horizontal edge use M5 and M7, on a vertical edge M4 and M6, alternating, and reach half their length into
# the die from the edge that faces the given way
proc edge_pin {name facing x y index} {
  if {$facing in {north south}} {
    set layer [lindex {M5 M7} [expr {$index % 2}]]
  } else {
    set layer [lindex {M4 M6} [expr {$index % 2}]]
  }
  set side [expr {$layer in {M4 M5} ? 0.024 : 0.032}]
  set length [expr {$layer in {M4 M5} ? 0.192 : 0.256}]
  switch $facing {
    north {
      set location [list $x [expr {$y - $length / 2}]]
      set size [list $side $length]
    }
    south {
      set location [list $x [expr {$y + $length / 2}]]
      set size [list $side $length]
    }
    east {
      set location [list [expr {$x - $length / 2}] $y]
      set size [list $length $side]
    }
    west {
      set location [list [expr {$x + $length / 2}] $y]
      set size [list $length $side]
    }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size
}

suppress_message PPL 70

# mesh port on the north edge, spread from the west channel to the east channel
set mesh [port_order mesh [expr {[llength [get_ports mesh_*]] / 2}]]
set start $first_channel
set step [expr {($last_channel - $start) / ([llength $mesh] - 1)}]
set index 0
foreach name $mesh {
  edge_pin $name north [expr {$start + $index * $step}] $height $index
  incr index
}

# die-to-die port along the notch, up its west edge and east along its north edge, request pins at the die's centre
# line, where the port's queues stand with four slices on each side
set west_length [expr {$notch_y - 2 * $margin}]
set north_length [expr {$width - $notch_x - 2 * $margin}]
set d2d_count [llength [get_ports d2d_*]]
set corner [expr {round($d2d_count * $west_length / ($west_length + $north_length))}]
set centre [expr {round($d2d_count * ($west_length + $width / 2 - $notch_x - $margin) / ($west_length + $north_length))}]
set d2d [port_order d2d $centre]
set step [expr {($west_length + $north_length) / $d2d_count}]
set index 0
foreach name $d2d {
  set along [expr {$margin + ($index + 0.5) * $step}]
  if {$index < $corner} {
    edge_pin $name east $notch_x $along $index
  } else {
    edge_pin $name south [expr {$notch_x + $along - $west_length}] $notch_y $index
  }
  incr index
}

# west edge
# clocks, resets, APB and scan_mode lie level with the middle band and the west arm, clocks and resets at the middle
# band's north edge, where the clock trunk starts. Pins level with slice 0 drew the APB logic into channel 0, and its
# nets then ran across slice 0, where the top has no horizontal layer (top placement run 9). scan_en and the chain
# ends lie level with the north band, where the slices' scan pins are: from the west arm, a functional-mode chain
# end from slice 7 missed its budget by 118.3 ps (top placement run 21).
proc edge_column {patterns y step} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach pin [get_ports $pattern] {
      lappend group [get_full_name $pin]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  set index 0
  foreach name $names {
    edge_pin $name west 0 [expr {$y + $index * $step}] $index
    incr index
  }
}
set step 0.384
edge_column {clk_core core_rst_n pclk presetn apb_p* scan_mode} [expr {$north_arm_y - $margin - 0.5 * $step}] -$step
edge_column {scan_en scan_in* scan_out*} [expr {$north_arm_y + $slice_height + $margin + 0.5 * $step}] $step

set unplaced 0
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND} && [$term getFirstPinPlacementStatus] eq "NONE"} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  utl::error FLW 113 "$unplaced ports have no place on an edge"
}

# constant drivers
set tie_low [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tie_high [lindex $::env(TIEHI_CELL_AND_PORT) 0]
repair_tie_fanout [get_lib_pins */$tie_low/[lindex $::env(TIELO_CELL_AND_PORT) 1]]
repair_tie_fanout [get_lib_pins */$tie_high/[lindex $::env(TIEHI_CELL_AND_PORT) 1]]

report_design_area
write_db build/djembe_ha/2_floorplan.odb
