# rfe_lane functional mode

# Load the port budget helper
if {[info commands at_mean_arrival] eq ""} {
    source $::env(RFE_SDC_HELPER)
}

# Core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# Scan shift is off in this mode, so the scan inputs of the flops carry no functional path.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_max_transition 100 [current_design]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

set core [at_mean_arrival clk]

# Dispatch, fill and edge data from the top
set from_top [get_ports {rst_n disp_valid disp_data* ctl_clear miss_ready fill_* edge_req_ready edge_data*}]
set_input_delay {*}$core -max 330 $from_top
set_input_delay {*}$core -min 0 $from_top

# Credits, status, misses and edge requests to the top
set to_top [get_ports {disp_credit ctl_idle ctl_bad_plane miss_* edge_req_*} -filter "direction == output"]
set_output_delay {*}$core -max 330 $to_top
set_output_delay {*}$core -min 0 $to_top

# Footprint rows
set_input_delay {*}$core -max 350 [get_ports row_ready]
set_input_delay {*}$core -min 0 [get_ports row_ready]
set rows [get_ports {row_valid row_data* row_tag* row_last}]
set_output_delay {*}$core -max 350 $rows
set_output_delay {*}$core -min 0 $rows

# Scan chains
set_input_delay {*}$core -max 330 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 330 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
