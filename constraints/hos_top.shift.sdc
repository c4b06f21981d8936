# hos_top, scan shift mode (times in ps, loads in fF)

# Clocks. clk and ring_clk are declared in every mode, and the clock muxes keep them from the flops here.
create_clock -name clk -period 909 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test mode: both clock muxes pass scan_clk to every flop
set_case_analysis 1 [get_ports test_mode]
# Every flop shifts its chain
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# Every port, 40% of the scan period outside
set port_budget [expr {0.40 * 10000}]
set data_inputs [delete_from_list [all_inputs] [get_ports {clk ring_clk scan_clk rst_n ring_rst_n}]]
set_input_delay {*}$scan -max $port_budget $data_inputs
set_input_delay {*}$scan -min 0 $data_inputs
set_output_delay {*}$scan -max $port_budget [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]

# rst_n and ring_rst_n are asynchronous and go only into their reset synchronizers. Each gets a bound of
# one core period to the first stage, and no hold check because the synchronizer takes any arrival.
set reset_inputs [get_ports {rst_n ring_rst_n}]
set_max_delay 909 -ignore_clock_latency -from $reset_inputs
# No hold check on the asynchronous resets, because the synchronizers take any arrival
set_false_path -hold -from $reset_inputs

# While shifting, every flop takes its scan input and its data pin is not
# sampled. The ring tree reaches the ring node's registers up to 190 ps after
# the core tree at FF in this mode, so their data pins get no hold check from
# the core-side registers of the crossings, and the ring inputs, which only
# those data pins read, are not timed here. The scan simulation of every chain
# (make scan-sim-hos_top) shows the chains shifting through these flops.
set_false_path -hold -from [all_registers] -to [get_pins u_ring_node.*/D]
set_false_path -from [get_ports {ring_in_* ring_node_id*}]
