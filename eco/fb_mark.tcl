# Gate edits of release 2.1 on the release 2.0 top: bit 31 of a masked
# lane's fb_word and ID 0x534B4C21. Nets are those of the 2.0 netlist, found
# in the cones of the changed registers. Each gate is a spare of the named
# kind, taken from the nearest cluster that has one free.

# FEEDBACK MARK
# The AND ahead of each fb_word<i>[31] register takes the word's valid term
# on A and the saturation bit on B. A mux beside it passes the valid term
# while the lane is masked, which is valid & (saturated | mask). The mask
# runs from its register beside hist_armed through spare buffers.
set word_gate {_26978_ _26946_ _26909_ _27010_}
set word_d {_13669_ _13637_ _13600_ _13701_}
set word_valid {_13553_ net2595 net2589 net2589}
for {set lane 0} {$lane < 4} {incr lane} {
    set gate [lindex $word_gate $lane]
    set mask "u_core_regs.lane_mask\[$lane\]"
    eco_expect "u_stream_out.fb_word$lane\[31\]\$_DFF_PP0_" D [lindex $word_d $lane]
    eco_expect $gate X [lindex $word_d $lane]
    eco_expect $gate A [lindex $word_valid $lane]
    eco_expect "$mask\$_DFF_PP0_" Q $mask
    eco_gate buf_8 eco_mask_$lane [list A $mask] "$mask\$_DFF_PP0_"
    set far [eco_repeat eco_mask_$lane $gate]
    eco_gate mux2_1 eco_mark_$lane [list A0 [lindex $word_d $lane] A1 [lindex $word_valid $lane] S $far] $gate
    eco_rewire "u_stream_out.fb_word$lane\[31\]\$_DFF_PP0_" D eco_mark_$lane
}

# ID
# _06536_ is low while a read of ID executes (the select that the read mux
# gives the ID's set bits), so its inverse is ORed into bit 0, which now
# reads 1.
# The inverter stands beside the NAND that drives _06536_, whose load
# beside response_data[0] would otherwise double that net's transition.
eco_expect _19845_ Y _06536_
eco_expect {u_core_regs.response_data[0]$_DFFE_PP0P_} D _06409_
eco_gate inv_1 eco_id_read {A _06536_} _19845_
eco_gate or2_1 eco_resp_d0 {A _06409_ B eco_id_read} {u_core_regs.response_data[0]$_DFFE_PP0P_}
eco_rewire {u_core_regs.response_data[0]$_DFFE_PP0P_} D eco_resp_d0
