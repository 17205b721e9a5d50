# rfe_lane functional mode, revision B

# Read revision A's constraints
source [file join [file dirname [info script]] ../../constraints/rfe_lane_func.sdc]

# Raise the hold uncertainty from 5 to 10 ps, the margin that library silicon correlation set after the netlist freeze.
set_clock_uncertainty -hold 10 [get_clocks clk]

# Lower the transition limit from 100 to 75 ps, the signal limit that the same correlation set.
set_max_transition 75 [current_design]
