# clk_core
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 40 [get_clocks clk_core]
set_clock_uncertainty -hold 5 [get_clocks clk_core]

# pclk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 40 [get_clocks pclk]
set_clock_uncertainty -hold 5 [get_clocks pclk]

# transitions
set_max_transition -clock_path 70 [all_clocks]
set_max_transition 150 [current_design]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the register files have a typical view only, so their own delays take 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# shift mode: every scan flop shifts, every clock gate is open and the reset pins drive the resets directly
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# port drivers and loads
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set pclk_outside [at_mean_arrival pclk]

# crossings between pclk and clk_core
# no chain crosses between the clocks, and the functional crossings keep their synchronizers, so each direction is
# bounded to 1250 ps as in functional mode and has no hold check
set_max_delay -ignore_clock_latency 1250 -from [get_clocks pclk] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 1250 -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

# ports in the pclk domain
set apb_inputs [get_ports -filter "direction == input" {apb_* presetn scan_in[36]}]
set apb_outputs [get_ports -filter "direction == output" {apb_* scan_out[36]}]
set_input_delay {*}$pclk_outside -max 2000 $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set_output_delay {*}$pclk_outside -max 2000 $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs

# ports in the clk_core domain
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set core_inputs [concat [get_ports -filter "direction == input" {d2d_* mesh_* core_rst_n scan_en scan_mode}] $core_scan_in]
set core_outputs [concat [get_ports -filter "direction == output" {d2d_* mesh_*}] $core_scan_out]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
