foreach library $::env(CHECK_LIBRARIES) {
  read_liberty $library
}
if {[string match *.def $::env(CHECK_DATABASE)]} {
  set lef_folder $::env(CHECK_PLATFORM)/lef
  read_lef $lef_folder/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $lef_folder/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DATABASE)
} else {
  read_db $::env(CHECK_DATABASE)
}

# clock tree
set tree_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    incr tree_buffers
  }
}
if {$tree_buffers == 0} {
  puts "skew cannot run: $::env(CHECK_DATABASE) has no clock tree"
  exit 1
}

# parasitics
# extracted where the level is routed, otherwise estimated from placement
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  source $::env(CHECK_PLATFORM)/setRC.tcl
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# clock arrivals
# the arrival at the port's loads is the level's zero, so that the slice's latencies add to the top's arrival at
# each slice pin
set clock $::env(CHECK_CLOCK)
set entry {}
set clock_net [[[ord::get_db_block] findBTerm $clock] getNet]
foreach pin [get_pins -of_objects [get_nets [$clock_net getName]] -filter "direction == input"] {
  lappend entry [get_property $pin arrival_max_rise]
}
if {[llength $entry] == 0} {
  puts "skew cannot run: nothing loads the port $clock"
  exit 1
}
set zero [tcl::mathfunc::min {*}$entry]
set latencies {}
set blocks 0
foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match *_ASAP7_75t_* $cell]} {
    lappend latencies [expr {[get_property $pin arrival_max_rise] - $zero}]
  }
}
foreach inst [get_cells -filter "ref_name == $::env(CHECK_BLOCK)"] {
  set pin [get_pins [get_full_name $inst]/$clock]
  puts [format "skew block %s %.2f" [get_full_name $inst] [expr {[get_property $pin arrival_max_rise] - $zero}]]
  incr blocks
}
if {[llength $latencies] == 0} {
  puts "skew cannot run: no flop is clocked by $clock"
  exit 1
}
puts [format "skew flops %d %.2f %.2f" [llength $latencies] [tcl::mathfunc::min {*}$latencies] \
  [tcl::mathfunc::max {*}$latencies]]
puts "skew done"
