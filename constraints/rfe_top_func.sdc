# rfe_top functional mode

# Load the port budget helper
if {[info commands at_mean_arrival] eq ""} {
    source $::env(RFE_SDC_HELPER)
}

# Core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# Register clock, made from clk outside the block and timed with it
create_clock -name lite_clk -period 1818 -waveform {0 909} [get_ports lite_clk]
set_clock_uncertainty -setup 27 [get_clocks lite_clk]
set_clock_uncertainty -hold 5 [get_clocks lite_clk]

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
set lite [at_mean_arrival lite_clk]

# Request link
set_input_delay {*}$core -max 410 [get_ports {req_valid req_data*}]
set_input_delay {*}$core -min 0 [get_ports {req_valid req_data*}]
set_output_delay {*}$core -max 410 [get_ports req_ready]
set_output_delay {*}$core -min 0 [get_ports req_ready]

# AXI4 read master
set axi_in [get_ports -filter "direction == input" axi_*]
set axi_out [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$core -max 500 $axi_in
set_input_delay {*}$core -min 0 $axi_in
set_output_delay {*}$core -max 500 $axi_out
set_output_delay {*}$core -min 0 $axi_out

# Footprint rows
set_input_delay {*}$core -max 320 [get_ports row_ready*]
set_input_delay {*}$core -min 0 [get_ports row_ready*]
set rows [get_ports {row_valid* row_data* row_tag* row_last*}]
set_output_delay {*}$core -max 320 $rows
set_output_delay {*}$core -min 0 $rows

# Core reset
set_input_delay {*}$core -max 455 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# AXI4-Lite slave and register reset
set lite_in [get_ports -filter "direction == input" {lite_aw* lite_w* lite_b* lite_ar* lite_r*}]
set lite_out [get_ports -filter "direction == output" lite_*]
set_input_delay {*}$lite -max 900 $lite_in
set_input_delay {*}$lite -min 0 $lite_in
set_output_delay {*}$lite -max 900 $lite_out
set_output_delay {*}$lite -min 0 $lite_out

# Scan chains, chain 3 on the register clock
set core_chains {0 1 2 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19}
set scan_core_in [get_ports [lmap bit $core_chains { string cat scan_in\[ $bit \] }]]
set scan_core_out [get_ports [lmap bit $core_chains { string cat scan_out\[ $bit \] }]]
set_input_delay {*}$core -max 455 $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max 455 $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$lite -max 455 [get_ports {scan_in[3]}]
set_input_delay {*}$lite -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$lite -max 455 [get_ports {scan_out[3]}]
set_output_delay {*}$lite -min 0 [get_ports {scan_out[3]}]

# The scan outputs carry each chain's last flop, which has no function while scan_en is low, and the tester
# reads them in shift mode only, where they are timed. Their setup is left out here, and their hold is kept.
set_false_path -setup -to [get_ports scan_out*]

# The bounds tables' write data has two clk cycles from the register block's W register to the SRAMs' data pins
# The W register takes no new beat from before a write's access until its acknowledge, and rfe_bounds writes a
# table only in TAKE, at least three clk cycles after the access began (CLAIM, GAP, TAKE); rfe_bounds asserts
# that the word is steady from CLAIM to TAKE. The path runs from the AXI4-Lite ports at the die's south end to the
# tables at its north end. Hold stays at the capture edge of the single-cycle check.
set bounds_tables [get_cells {u_bounds.u_x_table.u_ram u_bounds.u_y_table.u_ram}]
set write_data [get_cells {u_regs.w_data*}]
set_multicycle_path -setup -end 2 -from $write_data -to $bounds_tables
set_multicycle_path -hold -end 1 -from $write_data -to $bounds_tables
