# clk_core
create_clock -name clk_core -period 1250 [get_ports clk_core]
set_clock_uncertainty -setup 40 [get_clocks clk_core]
set_clock_uncertainty -hold 5 [get_clocks clk_core]
set_max_transition -clock_path 70 [get_clocks clk_core]
set_max_transition 150 [current_design]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the register files have a typical view only, so their own delays take 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# functional mode: scan shifting held off at every scan flop and clock gate
set_case_analysis 0 [get_ports scan_en]

# port drivers and loads
# the timing views are written without drivers, because write_timing_model would count the clock port's driver
# into every arc
set_load 4 [all_outputs]
if {![info exists ::ha_timing_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# inputs from the top's crossbar and register block
# each comes from a top register about a cycle away along the channel, so it arrives at 60% of the period
set inputs [get_ports -filter "direction == input" {rst_n slice_id* cfg_* mesh_rx_* d2d_rx_* scan_in*}]
set_input_delay {*}$outside -max 750 $inputs
set_input_delay {*}$outside -min 0 $inputs

# registered outputs to the top's arbiters, counters and credit logic
set registered [get_ports {idle event_* *_rx_*_credit *_tx_*_count* scan_out*}]
set_output_delay {*}$outside -max 625 $registered
set_output_delay {*}$outside -min 0 $registered

# transmit grants and flits
# the queue head is AND-ed with the top's registered grant and leaves in the same cycle through the OR tree to the
# port's transmit register. The grant's hop (400 ps) and the flit's OR tree and channel (560 ps) leave 250 ps
# inside the slice after the 40 ps uncertainty.
set grants [get_ports *_tx_*_grant]
set_input_delay {*}$outside -max 400 $grants
set_input_delay {*}$outside -min 0 $grants

set flits [get_ports {*_tx_req_flit* *_tx_rsp_flit* *_tx_dat_data* *_tx_dat_tag*}]
set_output_delay {*}$outside -max 560 $flits
set_output_delay {*}$outside -min 0 $flits
