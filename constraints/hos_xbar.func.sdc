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
# The spread inputs of banks 0 and 1 each add the least delay of their own top
# wire (partition budget file)
# Spread inputs: begin of the block that scripts/spread_hold_budget.py writes; do not edit
# 1068 inputs of channels 0 to 3, the longest 182.9 um between pins; 318 of them take more than the base
set_input_delay {*}$outside -min 24 [get_ports {in_data[0] in_data[109] in_data[110] in_data[111] in_data[112] in_data[113] in_data[114] in_data[115] in_data[116] in_data[117] in_data[118] in_data[119] in_data[120] in_data[121] in_data[122] in_data[123] in_data[124] in_data[125] in_data[126] in_data[127] in_data[128] in_data[129] in_data[130] in_data[131] in_data[132] in_data[133] in_data[134] in_data[135] in_data[136] in_data[137] in_data[138] in_data[139] in_data[140] in_data[364] in_data[365] in_data[366] in_data[367] in_data[368] in_data[369] in_data[370] in_data[371] in_data[372] in_data[373] in_data[374] in_data[375] in_data[376] in_data[377] in_data[378] in_data[379] in_data[380] in_data[381] in_data[382] in_data[383] in_data[384] in_data[385] in_data[386] in_data[387] in_data[388] in_data[389] in_data[390] in_data[391] in_data[392] in_data[393] in_data[394] in_data[395] in_data[396] in_group[0] in_group[1] in_group[2] in_group[3] in_group[4] in_group[5] in_lane[0] in_lane[1] in_lane[2] in_lane[3] in_stale[0] in_stale[1] in_tag[0] in_tag[1] in_tag[2] in_tag[3] in_tag[4] in_tag[5] in_tag[6] in_tag[7] in_valid[0] in_valid[1]}]
set_input_delay {*}$outside -min 25 [get_ports {in_data[141] in_data[142] in_data[143] in_data[144] in_data[145] in_data[146] in_data[147] in_data[148] in_data[149] in_data[150] in_data[151] in_data[152] in_data[153] in_data[154] in_data[155] in_data[156] in_data[157] in_data[158] in_data[159] in_data[160] in_data[161] in_data[162] in_data[163] in_data[164] in_data[165] in_data[397] in_data[398] in_data[399] in_data[400] in_data[401] in_data[402] in_data[403] in_data[404] in_data[405] in_data[406] in_data[407] in_data[408] in_data[409] in_data[410] in_data[411] in_data[412] in_data[413] in_data[414] in_data[415] in_data[416] in_data[417] in_data[418] in_data[419] in_data[420] in_data[421]}]
set_input_delay {*}$outside -min 26 [get_ports {in_data[166] in_data[167] in_data[168] in_data[169] in_data[170] in_data[171] in_data[172] in_data[173] in_data[174] in_data[175] in_data[176] in_data[422] in_data[423] in_data[424] in_data[425] in_data[426] in_data[427] in_data[428] in_data[429] in_data[430] in_data[431] in_data[432]}]
set_input_delay {*}$outside -min 27 [get_ports {in_data[177] in_data[178] in_data[179] in_data[180] in_data[181] in_data[182] in_data[183] in_data[184] in_data[185] in_data[186] in_data[187] in_data[188] in_data[189] in_data[190] in_data[191] in_data[192] in_data[193] in_data[194] in_data[195] in_data[433] in_data[434] in_data[435] in_data[436] in_data[437] in_data[438] in_data[439] in_data[440] in_data[441] in_data[442] in_data[443] in_data[444] in_data[445] in_data[446] in_data[447] in_data[448] in_data[449] in_data[450]}]
set_input_delay {*}$outside -min 28 [get_ports {in_data[196] in_data[197] in_data[198] in_data[199] in_data[200] in_data[201] in_data[202] in_data[203] in_data[204] in_data[205] in_data[206] in_data[207] in_data[208] in_data[209] in_data[210] in_data[211] in_data[212] in_data[451] in_data[452] in_data[453] in_data[454] in_data[455] in_data[456] in_data[457] in_data[458] in_data[459] in_data[460] in_data[461] in_data[462] in_data[463] in_data[464] in_data[465] in_data[466] in_data[467] in_data[468]}]
set_input_delay {*}$outside -min 29 [get_ports {in_data[213] in_data[214] in_data[215] in_data[216] in_data[217] in_data[218] in_data[219] in_data[220] in_data[469] in_data[470] in_data[471] in_data[472] in_data[473] in_data[474] in_data[475]}]
set_input_delay {*}$outside -min 41 [get_ports {in_data[221] in_data[222] in_data[223] in_data[224] in_data[225] in_data[226] in_data[476] in_data[477] in_data[478] in_data[479] in_data[480] in_data[481] in_data[482]}]
set_input_delay {*}$outside -min 42 [get_ports {in_data[227] in_data[228] in_data[229] in_data[230] in_data[231] in_data[232] in_data[233] in_data[234] in_data[235] in_data[483] in_data[484] in_data[485] in_data[486] in_data[487] in_data[488] in_data[489] in_data[490]}]
set_input_delay {*}$outside -min 43 [get_ports {in_data[236] in_data[237] in_data[238] in_data[239] in_data[240] in_data[241] in_data[242] in_data[243] in_data[491] in_data[492] in_data[493] in_data[494] in_data[495] in_data[496] in_data[497] in_data[498] in_data[499]}]
set_input_delay {*}$outside -min 44 [get_ports {in_data[244] in_data[245] in_data[246] in_data[247] in_data[248] in_data[249] in_data[250] in_data[251] in_data[252] in_data[253] in_data[500] in_data[501] in_data[502] in_data[503] in_data[504] in_data[505] in_data[506] in_data[507]}]
set_input_delay {*}$outside -min 45 [get_ports {in_data[254] in_data[255] in_data[508] in_data[509] in_data[510] in_data[511]}]
# Spread inputs: end of the generated block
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
