# inverter pairs, one a stage column, on compare value registers
insert_inverter_pair _17932_ {gen_stage[0].stage.compare_value[37]$_SDFFE_PP0P_/D} nearest
insert_inverter_pair _16774_ {gen_stage[1].stage.compare_value[93]$_SDFFE_PP0P_/D} nearest
insert_inverter_pair _19133_ {gen_stage[2].stage.compare_value[0]$_SDFFE_PP0P_/D} nearest
insert_inverter_pair _20250_ {gen_stage[3].stage.compare_value[26]$_SDFFE_PP0P_/D} nearest
insert_inverter_pair _21292_ {gen_stage[4].stage.compare_value[26]$_SDFFE_PP0P_/D} nearest
insert_inverter_pair _22159_ {gen_stage[5].stage.compare_value[32]$_SDFFE_PP0P_/D} nearest
insert_inverter_pair _23099_ {gen_stage[6].stage.compare_value[74]$_SDFFE_PP0P_/D} nearest
insert_inverter_pair _24172_ {gen_stage[7].stage.compare_value[79]$_SDFFE_PP0P_/D} nearest

# a register behind stage 4's entry gate
replace_register {gen_stage[4].stage.capture.entry[84]$_SDFF_PP0_} nearest

# a ring node register
replace_register {ring_node.ring_out_data[15]$_SDFF_PP0_} spare_c34_2_ff_ring0
