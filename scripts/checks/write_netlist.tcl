# a .def is read over the platform's LEFs
if {[string match *.def $::env(CHECK_DATABASE)]} {
  set lef_folder [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7/lef
  read_lef $lef_folder/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $lef_folder/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_def $::env(CHECK_DATABASE)
} else {
  read_db $::env(CHECK_DATABASE)
}
write_verilog $::env(CHECK_NETLIST)
