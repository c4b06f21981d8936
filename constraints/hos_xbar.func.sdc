# hos_xbar, functional mode (times in ps, loads in fF)

# Clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan shift off in this mode
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads. The partition's timing views are written with port_drivers set to 0, because the
# view writer would count the input driver into every arc.
if {![info exists ::port_drivers] || $::port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
# The top wire up to its first repeater (partition budget file)
set_load 20 [all_outputs]

# Partition ports, 70% of the period outside
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_budget [expr {round(0.70 * 909)}]
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$outside -max $port_budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $port_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# The gather outputs take 55% outside: their registers sit in the bit slices,
# up to 230 um from the pins, and the top wire to the gather ports is short
# (partition budget file)
set gather_budget [expr {round(0.55 * 909)}]
set_output_delay {*}$outside -max $gather_budget [get_ports {gather_valid* gather_stale* gather_lane* gather_tag* gather_data*}]
