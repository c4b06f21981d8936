# hos_top, functional mode (times in ps, loads in fF)

# Clocks. scan_clk is declared in every mode, and the clock muxes keep it from the flops here.
create_clock -name clk -period 909 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Functional mode: the clock muxes pass clk and ring_clk, and the flops take their data inputs
set_case_analysis 0 [get_ports test_mode]
# Scan shift off in this mode
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Gather responses to the register file
set gather_outputs [get_ports gather_*]
set_output_delay {*}$core -max 320 $gather_outputs
set_output_delay {*}$core -min 0 $gather_outputs

# Gather requests from the sort unit
set sort_inputs [get_ports -filter "direction == input" sort_*]
set sort_outputs [get_ports -filter "direction == output" sort_*]
set_input_delay {*}$core -max 365 $sort_inputs
set_input_delay {*}$core -min 0 $sort_inputs
set_output_delay {*}$core -max 365 $sort_outputs
set_output_delay {*}$core -min 0 $sort_outputs

# Commit lanes and responses to the traversal unit
set commit_inputs [get_ports -filter "direction == input" commit_*]
set commit_outputs [get_ports -filter "direction == output" commit_*]
set_input_delay {*}$core -max 455 $commit_inputs
set_input_delay {*}$core -min 0 $commit_inputs
set_output_delay {*}$core -max 410 $commit_outputs
set_output_delay {*}$core -min 0 $commit_outputs

# Register ring, 45% of the ring period outside
set ring_inputs [get_ports -filter "direction == input" ring_*]
set ring_outputs [get_ports -filter "direction == output" ring_*]
set ring_inputs [delete_from_list $ring_inputs [get_ports {ring_clk ring_rst_n}]]
set ring_budget [expr {0.45 * 5000}]
set_input_delay {*}$ring -max $ring_budget $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max $ring_budget $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Test ports
set test_inputs [get_ports {scan_in* test_mode scan_en}]
set test_outputs [get_ports scan_out*]
set_input_delay {*}$core -max 455 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max 410 $test_outputs
set_output_delay {*}$core -min 0 $test_outputs

# The chains are not functional paths. With scan_en held at 0 every flop takes its data
# input, and the equivalence proof of each level (scan_en at 0, scan_in free) shows that
# no functional output depends on scan_in. scan_out is read only while shifting, and the
# shift mode times both ends of every chain.
set_false_path -from [get_ports scan_in*]
# scan_out is read only in the shift mode, as above
set_false_path -to [get_ports scan_out*]

# rst_n and ring_rst_n are asynchronous and go only into their reset synchronizers. Each gets a bound of
# one core period to the first stage, and no hold check because the synchronizer takes any arrival.
set reset_inputs [get_ports {rst_n ring_rst_n}]
set_max_delay 909 -ignore_clock_latency -from $reset_inputs
# No hold check on the asynchronous resets, because the synchronizers take any arrival
set_false_path -hold -from $reset_inputs

# clk and ring_clk are asynchronous. Every crossing is held data behind a toggle synchronizer, so its wires
# need only arrive within one core period, and hold across the boundary is not checked.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Core to ring, bounded as above
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Ring to core, bounded like the core to ring direction
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold check from ring to core, as from core to ring
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
