# Bad case for the hand-off check: a bank SDC that still sources the sign-off helper
current_design hos_bank
create_clock -name clk -period 909.0000 [get_ports {clk}]
set_clock_uncertainty -setup 30.0000 clk
set_clock_uncertainty -hold 8.0000 clk
set_propagated_clock [get_clocks {clk}]
set_case_analysis 0 [get_ports {scan_en}]
set_load -pin_load 20.0000 [get_ports {stale_update}]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 636 [get_ports {commit_alloc}]
set_input_delay 330.866 -clock [get_clocks {clk}] -min -add_delay [get_ports {commit_alloc}]
set_output_delay 305.134 -clock [get_clocks {clk}] -max -add_delay [get_ports {stale_update}]
