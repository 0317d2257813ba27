# inverter pairs, one a stage column, on compare value registers
insert_inverter_pair _17722_ {gen_stage[0].stage.compare_value[22]$_SDFFE_PP0P_/D} nearest
insert_inverter_pair _16803_ {gen_stage[1].stage.compare_value[10]$_SDFFE_PP0P_/D} nearest
insert_inverter_pair _18597_ {gen_stage[2].stage.compare_value[18]$_SDFFE_PP0P_/D} nearest
insert_inverter_pair _19475_ {gen_stage[3].stage.compare_value[30]$_SDFFE_PP0P_/D} nearest
insert_inverter_pair _20121_ {gen_stage[4].stage.compare_value[79]$_SDFFE_PP0P_/D} nearest
insert_inverter_pair _20970_ {gen_stage[5].stage.compare_value[64]$_SDFFE_PP0P_/D} nearest
insert_inverter_pair _21856_ {gen_stage[6].stage.compare_value[64]$_SDFFE_PP0P_/D} nearest
insert_inverter_pair _22912_ {gen_stage[7].stage.compare_value[14]$_SDFFE_PP0P_/D} nearest

# a register behind stage 7's entry gate
replace_register {gen_stage[7].stage.capture.entry[75]$_SDFF_PP0_} nearest

# a ring node register
replace_register {ring_node.request_data[17]$_DFFE_PP_} spare_c34_2_ff_ring0
