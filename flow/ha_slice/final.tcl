source flow/ha_slice/load.tcl
load_stage build/ha_slice/8_fill.odb
global_connect

# database, layout and netlist
# written before extraction, which drops the router's patches. The DEF goes where the platform's GDS merge reads it.
write_db build/ha_slice/final.odb
write_def $::env(RESULTS_DIR)/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only build/ha_slice/final.v

# extracted timing
# the constraints are read after the parasitics, so that the port budgets count from the routed clock arrivals
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef build/ha_slice/final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner build/ha_slice/final.spef
}
set ::clock_tree_built 1
read_constraints

# reports
report_stage
report_clock_slews
report_clock_arrivals
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
report_design_area
