# Gate edits of release 1.4 on the release 1.3 top: LANE_MASK in CONTROL
# bits 7:4 and ID 0x534B4C02. Nets are those of the 1.3 netlist, found in
# the cones of the changed registers. Each gate is a spare of the named kind,
# taken from the nearest cluster that has one free.

# CONTROL DECODE
# _06086_ is low while a read of a top register executes, _01302_ high
# unless the target is the top, net5736 selects CONTROL, net5753 selects ID
# and _14091_ is the CONTROL write enable.
eco_gate nor2_1 eco_top_read   {A _06086_ B _01302_}
eco_gate and2_1 eco_ctrl_read  {A eco_top_read B net5736}
eco_gate and2_1 eco_id_read    {A eco_top_read B net5753}

# ID
# Bit 0 reads 0 and bit 1 reads 1 for the ID. The mux's A1 stays on its tie.
eco_gate mux2_1 eco_resp_d0 {A0 _06134_ S eco_id_read}
eco_gate or2_1  eco_resp_d1 {A _06143_ B eco_id_read}
eco_rewire {u_core_regs.response_data[0]$_DFFE_PP0P_} D eco_resp_d0
eco_rewire {u_core_regs.response_data[1]$_DFFE_PP0P_} D eco_resp_d1

# LANE_MASK
# The register bits reset with control_enable and sit beside held_data.
# Their read-back is ORed into the response bits 7:4, which read 0 for
# CONTROL in release 1.3.
set response_d {_06168_ _06179_ _06201_ _06221_}
set armed_d {net4934 net4934 net4936 net4936}
for {set lane 0} {$lane < 4} {incr lane} {
    set data "u_core_regs.held_data\[[expr {$lane + 4}]\]"
    eco_gate mux2_1 eco_mask_next_$lane [list A0 eco_mask_$lane A1 $data S _14091_]
    eco_flop eco_mask_$lane [list D eco_mask_next_$lane] {u_core_regs.control_enable$_DFFE_PP1P_}
    eco_gate and2_1 eco_mask_read_$lane [list A eco_ctrl_read B eco_mask_$lane]
    eco_gate or2_1 eco_resp_d[expr {$lane + 4}] [list A [lindex $response_d $lane] B eco_mask_read_$lane]
    eco_rewire "u_core_regs.response_data\[[expr {$lane + 4}]\]\$_DFFE_PP0P_" D eco_resp_d[expr {$lane + 4}]

    # ARMED REGISTER
    # The inverted mask runs to the partition's east edge through spare
    # buffers, and the AND stands beside the armed register.
    eco_gate inv_1 eco_mask_n_$lane [list A eco_mask_$lane]
    set far [eco_repeat eco_mask_n_$lane "lane_hist_armed\[$lane\]\$_DFF_PP0_"]
    eco_gate and2_1 eco_armed_next_$lane [list A [lindex $armed_d $lane] B $far] "lane_hist_armed\[$lane\]\$_DFF_PP0_"
    eco_rewire "lane_hist_armed\[$lane\]\$_DFF_PP0_" D eco_armed_next_$lane
}
