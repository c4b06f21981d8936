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
# Least delay outside: the banks' channel registers and the top's reset (partition budget file)
set_input_delay {*}$outside -min 23 [get_ports {in_valid* in_stale* in_group* in_lane* in_tag* in_data*}]
set_input_delay {*}$outside -min 4 [get_ports rst]
set_output_delay {*}$outside -max $port_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# The channel inputs keep 300 ps inside, the banks' output channels 160 ps,
# and the top wire between them the other 419 ps, so that the three shares add
# up to the period less the uncertainty (partition budget file)
set_input_delay {*}$outside -max [expr {909 - 30 - 300}] [get_ports {in_valid* in_stale* in_group* in_lane* in_tag* in_data*}]

# The gather outputs take 55% outside, since the top wire to the gather ports
# is a few microns long (partition budget file)
set gather_budget [expr {round(0.55 * 909)}]
set_output_delay {*}$outside -max $gather_budget [get_ports {gather_valid* gather_stale* gather_lane* gather_tag* gather_data*}]
