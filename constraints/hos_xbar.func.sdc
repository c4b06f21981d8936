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
# 1068 inputs of channels 0 to 3, the longest 188.4 um between pins; 780 of them take more than the base
set_input_delay {*}$outside -min 24 [get_ports {in_data[69] in_data[70] in_data[71] in_data[72] in_data[73] in_data[74] in_data[75] in_data[76] in_data[77] in_data[78] in_data[79] in_data[80] in_data[81] in_data[82] in_data[83] in_data[84] in_data[85] in_data[86] in_data[87] in_data[88] in_data[89] in_data[90] in_data[325] in_data[326] in_data[327] in_data[328] in_data[329] in_data[330] in_data[331] in_data[332] in_data[333] in_data[334] in_data[335] in_data[336] in_data[337] in_data[338] in_data[339] in_data[340] in_data[341] in_data[342] in_data[343] in_data[344] in_data[345] in_data[346] in_data[675] in_data[676] in_data[677] in_data[678] in_data[679] in_data[680] in_data[681] in_data[682] in_data[683] in_data[684] in_data[685] in_data[686] in_data[687] in_data[688] in_data[689] in_data[690] in_data[691] in_data[692] in_data[693] in_data[694] in_data[695] in_data[931] in_data[932] in_data[933] in_data[934] in_data[935] in_data[936] in_data[937] in_data[938] in_data[939] in_data[940] in_data[941] in_data[942] in_data[943] in_data[944] in_data[945] in_data[946] in_data[947] in_data[948] in_data[949] in_data[950] in_data[951] in_group[0] in_group[1] in_group[2] in_group[3] in_group[4] in_group[5] in_lane[0] in_lane[1] in_lane[2] in_lane[3] in_stale[0] in_stale[1] in_tag[0] in_tag[4] in_valid[0] in_valid[1]}]
set_input_delay {*}$outside -min 25 [get_ports {in_data[91] in_data[92] in_data[93] in_data[94] in_data[95] in_data[96] in_data[97] in_data[98] in_data[99] in_data[100] in_data[101] in_data[102] in_data[103] in_data[104] in_data[105] in_data[106] in_data[107] in_data[347] in_data[348] in_data[349] in_data[350] in_data[351] in_data[352] in_data[353] in_data[354] in_data[355] in_data[356] in_data[357] in_data[358] in_data[359] in_data[360] in_data[361] in_data[362] in_data[659] in_data[660] in_data[661] in_data[662] in_data[663] in_data[664] in_data[665] in_data[666] in_data[667] in_data[668] in_data[669] in_data[670] in_data[671] in_data[672] in_data[673] in_data[674] in_data[915] in_data[916] in_data[917] in_data[918] in_data[919] in_data[920] in_data[921] in_data[922] in_data[923] in_data[924] in_data[925] in_data[926] in_data[927] in_data[928] in_data[929] in_data[930]}]
set_input_delay {*}$outside -min 26 [get_ports {in_data[108] in_data[109] in_data[110] in_data[111] in_data[112] in_data[113] in_data[114] in_data[115] in_data[116] in_data[117] in_data[118] in_data[119] in_data[120] in_data[121] in_data[363] in_data[364] in_data[365] in_data[366] in_data[367] in_data[368] in_data[369] in_data[370] in_data[371] in_data[372] in_data[373] in_data[374] in_data[375] in_data[376] in_data[377] in_data[644] in_data[645] in_data[646] in_data[647] in_data[648] in_data[649] in_data[650] in_data[651] in_data[652] in_data[653] in_data[654] in_data[655] in_data[656] in_data[657] in_data[658] in_data[900] in_data[901] in_data[902] in_data[903] in_data[904] in_data[905] in_data[906] in_data[907] in_data[908] in_data[909] in_data[910] in_data[911] in_data[912] in_data[913] in_data[914]}]
set_input_delay {*}$outside -min 27 [get_ports {in_data[122] in_data[123] in_data[124] in_data[125] in_data[126] in_data[378] in_data[379] in_data[380] in_data[381] in_data[382] in_data[635] in_data[636] in_data[637] in_data[638] in_data[639] in_data[640] in_data[641] in_data[642] in_data[643] in_data[891] in_data[892] in_data[893] in_data[894] in_data[895] in_data[896] in_data[897] in_data[898] in_data[899]}]
set_input_delay {*}$outside -min 28 [get_ports {in_data[127] in_data[128] in_data[129] in_data[130] in_data[131] in_data[132] in_data[133] in_data[134] in_data[135] in_data[136] in_data[137] in_data[383] in_data[384] in_data[385] in_data[386] in_data[387] in_data[388] in_data[389] in_data[390] in_data[391] in_data[392] in_data[393] in_data[628] in_data[629] in_data[630] in_data[631] in_data[632] in_data[633] in_data[634] in_data[883] in_data[884] in_data[885] in_data[886] in_data[887] in_data[888] in_data[889] in_data[890]}]
set_input_delay {*}$outside -min 29 [get_ports {in_data[138] in_data[139] in_data[140] in_data[141] in_data[142] in_data[143] in_data[144] in_data[145] in_data[146] in_data[147] in_data[394] in_data[395] in_data[396] in_data[397] in_data[398] in_data[399] in_data[400] in_data[401] in_data[402] in_data[403] in_data[618] in_data[619] in_data[620] in_data[621] in_data[622] in_data[623] in_data[624] in_data[625] in_data[626] in_data[627] in_data[874] in_data[875] in_data[876] in_data[877] in_data[878] in_data[879] in_data[880] in_data[881] in_data[882]}]
set_input_delay {*}$outside -min 30 [get_ports {in_data[148] in_data[149] in_data[150] in_data[151] in_data[152] in_data[153] in_data[154] in_data[155] in_data[156] in_data[157] in_data[404] in_data[405] in_data[406] in_data[407] in_data[408] in_data[409] in_data[410] in_data[411] in_data[412] in_data[413] in_data[608] in_data[609] in_data[610] in_data[611] in_data[612] in_data[613] in_data[614] in_data[615] in_data[616] in_data[617] in_data[864] in_data[865] in_data[866] in_data[867] in_data[868] in_data[869] in_data[870] in_data[871] in_data[872] in_data[873]}]
set_input_delay {*}$outside -min 31 [get_ports {in_data[158] in_data[159] in_data[160] in_data[161] in_data[162] in_data[163] in_data[164] in_data[165] in_data[166] in_data[414] in_data[415] in_data[416] in_data[417] in_data[418] in_data[419] in_data[420] in_data[421] in_data[422] in_data[599] in_data[600] in_data[601] in_data[602] in_data[603] in_data[604] in_data[605] in_data[606] in_data[607] in_data[855] in_data[856] in_data[857] in_data[858] in_data[859] in_data[860] in_data[861] in_data[862] in_data[863]}]
set_input_delay {*}$outside -min 32 [get_ports {in_data[167] in_data[168] in_data[169] in_data[170] in_data[171] in_data[172] in_data[173] in_data[174] in_data[175] in_data[423] in_data[424] in_data[425] in_data[426] in_data[427] in_data[428] in_data[429] in_data[430] in_data[591] in_data[592] in_data[593] in_data[594] in_data[595] in_data[596] in_data[597] in_data[598] in_data[847] in_data[848] in_data[849] in_data[850] in_data[851] in_data[852] in_data[853] in_data[854]}]
set_input_delay {*}$outside -min 33 [get_ports {in_data[176] in_data[177] in_data[178] in_data[179] in_data[180] in_data[181] in_data[182] in_data[431] in_data[432] in_data[433] in_data[434] in_data[435] in_data[436] in_data[437] in_data[438] in_data[583] in_data[584] in_data[585] in_data[586] in_data[587] in_data[588] in_data[589] in_data[590] in_data[838] in_data[839] in_data[840] in_data[841] in_data[842] in_data[843] in_data[844] in_data[845] in_data[846]}]
set_input_delay {*}$outside -min 34 [get_ports {in_data[183] in_data[184] in_data[185] in_data[186] in_data[187] in_data[188] in_data[189] in_data[190] in_data[439] in_data[440] in_data[441] in_data[442] in_data[443] in_data[444] in_data[445] in_data[446] in_data[575] in_data[576] in_data[577] in_data[578] in_data[579] in_data[580] in_data[581] in_data[582] in_data[831] in_data[832] in_data[833] in_data[834] in_data[835] in_data[836] in_data[837]}]
set_input_delay {*}$outside -min 35 [get_ports {in_data[191] in_data[192] in_data[193] in_data[194] in_data[195] in_data[196] in_data[197] in_data[447] in_data[448] in_data[449] in_data[450] in_data[451] in_data[452] in_data[453] in_data[567] in_data[568] in_data[569] in_data[570] in_data[571] in_data[572] in_data[573] in_data[574] in_data[823] in_data[824] in_data[825] in_data[826] in_data[827] in_data[828] in_data[829] in_data[830]}]
set_input_delay {*}$outside -min 36 [get_ports {in_data[198] in_data[199] in_data[200] in_data[201] in_data[202] in_data[203] in_data[204] in_data[454] in_data[455] in_data[456] in_data[457] in_data[458] in_data[459] in_data[460] in_data[560] in_data[561] in_data[562] in_data[563] in_data[564] in_data[565] in_data[566] in_data[816] in_data[817] in_data[818] in_data[819] in_data[820] in_data[821] in_data[822]}]
set_input_delay {*}$outside -min 37 [get_ports {in_data[205] in_data[206] in_data[207] in_data[208] in_data[209] in_data[210] in_data[211] in_data[461] in_data[462] in_data[463] in_data[464] in_data[465] in_data[466] in_data[467] in_data[553] in_data[554] in_data[555] in_data[556] in_data[557] in_data[558] in_data[559] in_data[809] in_data[810] in_data[811] in_data[812] in_data[813] in_data[814] in_data[815]}]
set_input_delay {*}$outside -min 38 [get_ports {in_data[212] in_data[213] in_data[214] in_data[215] in_data[216] in_data[217] in_data[218] in_data[468] in_data[469] in_data[470] in_data[471] in_data[472] in_data[473] in_data[474] in_data[547] in_data[548] in_data[549] in_data[550] in_data[551] in_data[552] in_data[803] in_data[804] in_data[805] in_data[806] in_data[807] in_data[808]}]
set_input_delay {*}$outside -min 39 [get_ports {in_data[219] in_data[220] in_data[221] in_data[222] in_data[223] in_data[224] in_data[475] in_data[476] in_data[477] in_data[478] in_data[479] in_data[540] in_data[541] in_data[542] in_data[543] in_data[544] in_data[545] in_data[546] in_data[796] in_data[797] in_data[798] in_data[799] in_data[800] in_data[801] in_data[802]}]
set_input_delay {*}$outside -min 40 [get_ports {in_data[225] in_data[226] in_data[227] in_data[228] in_data[229] in_data[230] in_data[480] in_data[481] in_data[482] in_data[483] in_data[484] in_data[485] in_data[486] in_data[534] in_data[535] in_data[536] in_data[537] in_data[538] in_data[539] in_data[789] in_data[790] in_data[791] in_data[792] in_data[793] in_data[794] in_data[795]}]
set_input_delay {*}$outside -min 41 [get_ports {in_data[231] in_data[232] in_data[233] in_data[234] in_data[235] in_data[236] in_data[487] in_data[488] in_data[489] in_data[490] in_data[491] in_data[492] in_data[528] in_data[529] in_data[530] in_data[531] in_data[532] in_data[533] in_data[784] in_data[785] in_data[786] in_data[787] in_data[788]}]
set_input_delay {*}$outside -min 42 [get_ports {in_data[237] in_data[238] in_data[239] in_data[240] in_data[241] in_data[242] in_data[493] in_data[494] in_data[495] in_data[496] in_data[497] in_data[498] in_data[522] in_data[523] in_data[524] in_data[525] in_data[526] in_data[527] in_data[778] in_data[779] in_data[780] in_data[781] in_data[782] in_data[783]}]
set_input_delay {*}$outside -min 43 [get_ports {in_data[243] in_data[244] in_data[245] in_data[246] in_data[247] in_data[248] in_data[499] in_data[500] in_data[501] in_data[502] in_data[503] in_data[516] in_data[517] in_data[518] in_data[519] in_data[520] in_data[521] in_data[772] in_data[773] in_data[774] in_data[775] in_data[776] in_data[777]}]
set_input_delay {*}$outside -min 44 [get_ports {in_data[249] in_data[250] in_data[251] in_data[252] in_data[253] in_data[254] in_data[504] in_data[505] in_data[506] in_data[507] in_data[508] in_data[509] in_data[510] in_data[512] in_data[513] in_data[514] in_data[515] in_data[768] in_data[769] in_data[770] in_data[771] in_tag[11] in_tag[15]}]
set_input_delay {*}$outside -min 45 [get_ports {in_data[255] in_data[511] in_group[8] in_group[11] in_lane[4] in_lane[5] in_lane[6] in_lane[7] in_tag[8] in_tag[9] in_tag[10] in_tag[12] in_tag[13] in_tag[14]}]
set_input_delay {*}$outside -min 46 [get_ports {in_group[6] in_group[7] in_group[9] in_group[10] in_stale[2] in_stale[3] in_valid[2] in_valid[3]}]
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
