# hos_xbar, scan shift mode (times in ps, loads in fF)

# Clock
# The top passes scan_clk to the partition's clk pin in this mode.
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Every flop shifts its chain, and the clock gates are held open
set_case_analysis 1 [get_ports scan_en]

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
set outside [at_mean_arrival scan_clk]
set port_budget [expr {round(0.70 * 10000)}]
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$outside -max $port_budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $port_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Least delay outside, as in the functional mode: the banks' channel registers
# and the top's reset register shift on the same trees (partition budget file)
set_input_delay {*}$outside -min 23 [get_ports {in_valid* in_stale* in_group* in_lane* in_tag* in_data*}]
set_input_delay {*}$outside -min 4 [get_ports rst]
