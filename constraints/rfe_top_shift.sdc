# rfe_top scan shift mode

# Load the port budget helper
if {[info commands at_mean_arrival] eq ""} {
    source $::env(RFE_SDC_HELPER)
}

# Shift clocks, both at 10 ns and in phase
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name lite_clk -period 10000 [get_ports lite_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk lite_clk}]
set_clock_uncertainty -hold 5 [get_clocks {clk lite_clk}]

# Hold every flop in shift, so that each scan input feeds the next flop of its chain.
set_case_analysis 1 [get_ports scan_en]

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
set lite [at_mean_arrival lite_clk]

# Core ports at 40% of the shift period
set core_chains {0 1 2 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19}
set core_in [concat [get_ports -filter "direction == input" {rst_n req_* axi_* row_*}] \
    [get_ports [lmap bit $core_chains { string cat scan_in\[ $bit \] }]]]
set core_out [concat [get_ports -filter "direction == output" {req_* axi_* row_*}] \
    [get_ports [lmap bit $core_chains { string cat scan_out\[ $bit \] }]]]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out

# Register ports and chain 3 at 40% of the shift period
set lite_in [get_ports -filter "direction == input" {lite_aw* lite_w* lite_b* lite_ar* lite_r* scan_in[3]}]
set lite_out [get_ports -filter "direction == output" {lite_* scan_out[3]}]
set_input_delay {*}$lite -max 4000 $lite_in
set_input_delay {*}$lite -min 0 $lite_in
set_output_delay {*}$lite -max 4000 $lite_out
set_output_delay {*}$lite -min 0 $lite_out
