# Power grid of hos_top

source [file dirname [info script]]/setup.tcl
open_top_stage 1_pins

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. Rails on M1 and M2 feed the strip's cells, M5 joins them to
# M6, and M6 and M7 run over the partitions. M7 carries the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}[dict_options $strap_m5]
add_pdn_stripe -grid core -layer M6 {*}[dict_options $strap_m6]
add_pdn_stripe -grid core -layer M7 {*}[dict_options $strap_m7]
# The drop analysis feeds a bank at the middle of each of its M5 supply pins,
# which the straps above pass 2 to 3 um away. Two more M6 pairs cross that
# middle 0.768 um apart, with the upper VDD strap over it, so that those
# points reach M6 through vias of their own.
set bank [[ord::get_db_block] findInst u_bank0]
set bank_middle [expr {[microns [lindex [$bank getLocation] 1]] + [microns [[$bank getMaster] getHeight]] / 2.0}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 0.768 -number_of_straps 2 \
  -offset [expr {$bank_middle - 0.094 - 0.768 - $top_core_y0}] -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's own V6 arrays stand 34 nm apart, under the 45 nm that the rule deck
# asks for, so the M6 to M7 vias get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08

# Banks bring their supply out on M5, where the top's M6 straps meet them
define_pdn_grid -name bank -macro -cells hos_bank -voltage_domains CORE
add_pdn_connect -grid bank -layers {M5 M6}

# The crossbar brings its supply out on M6, reached from the M7 straps only
define_pdn_grid -name xbar -macro -cells hos_xbar -voltage_domains CORE
add_pdn_connect -grid xbar -layers {M6 M7} -cut_pitch 0.08

pdngen
check_supplies {VDD VSS} 0

save_stage 1_pdn
