# spare flip-flops of skua_lane, run release-2.1 (clean build of commit 945140c), written by make signoff (checks-eco, spare-flops, scripts/checks/spare_flops.tcl, SPARE_REACH 200) on the final layout and its sign-off extraction at the slow corner
name,master,x_um,y_um,orient,clock_net,clock,domain,gated,clock_path,leaf_fanout,worst_transition_ns,nearest_leaf,distance_um,nearest_fanout,nearest_transition_ns,nearest_path,verdict
spare_c00_sdfrbpq_1_0,sg13g2_sdfrbpq_1,379.68,79.38,R0,spare_c00_tie_1_low,tied,,,spare_c00_tie_1_low < spare_c00_tie_1 sg13g2_tielo,,,clknet_leaf_34_clk_core,20.79,7,0.118,clknet_leaf_34_clk_core < clkbuf_leaf_34_clk_core sg13g2_buf_2 < clknet_6_2__f_clk_core < clkbuf_6_2__f_clk_core sg13g2_buf_8 < clknet_5_0_0_clk_core < clkbuf_5_0_0_clk_core sg13g2_buf_8 < clknet_leaf_0_clk_core < clkbuf_leaf_0_clk_core sg13g2_buf_16 < clknet_3_0__f_clk_core < clkbuf_3_0__f_clk_core sg13g2_buf_16 < clknet_2_0_0_clk_core < clkbuf_2_0_0_clk_core sg13g2_buf_16 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_16 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c00_sdfrbpq_1_1,sg13g2_sdfrbpq_1,362.88,79.38,R0,spare_c00_tie_0_low,tied,,,spare_c00_tie_0_low < spare_c00_tie_0 sg13g2_tielo,,,clknet_leaf_31_clk_core,15.69,7,0.123,clknet_leaf_31_clk_core < clkbuf_leaf_31_clk_core sg13g2_buf_2 < clknet_6_2__f_clk_core < clkbuf_6_2__f_clk_core sg13g2_buf_8 < clknet_5_0_0_clk_core < clkbuf_5_0_0_clk_core sg13g2_buf_8 < clknet_leaf_0_clk_core < clkbuf_leaf_0_clk_core sg13g2_buf_16 < clknet_3_0__f_clk_core < clkbuf_3_0__f_clk_core sg13g2_buf_16 < clknet_2_0_0_clk_core < clkbuf_2_0_0_clk_core sg13g2_buf_16 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_16 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c01_sdfrbpq_1_0,sg13g2_sdfrbpq_1,1129.92,83.16,MX,spare_c01_tie_4_low,tied,,,spare_c01_tie_4_low < spare_c01_tie_4 sg13g2_tielo,,,clknet_leaf_106_clk_core,67.22,5,0.090,clknet_leaf_106_clk_core < clkbuf_leaf_106_clk_core sg13g2_buf_4 < clknet_6_13__f_clk_core < clkbuf_6_13__f_clk_core sg13g2_buf_8 < clknet_5_2_0_clk_core < clkbuf_5_2_0_clk_core sg13g2_buf_16 < clknet_leaf_5_clk_core < clkbuf_leaf_5_clk_core sg13g2_buf_16 < clknet_3_1__f_clk_core < clkbuf_3_1__f_clk_core sg13g2_buf_16 < clknet_2_0_0_clk_core < clkbuf_2_0_0_clk_core sg13g2_buf_16 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_16 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c01_sdfrbpq_1_1,sg13g2_sdfrbpq_1,1149.12,83.16,MX,spare_c01_tie_2_low,tied,,,spare_c01_tie_2_low < spare_c01_tie_2 sg13g2_tielo,,,clknet_leaf_106_clk_core,72.47,5,0.090,clknet_leaf_106_clk_core < clkbuf_leaf_106_clk_core sg13g2_buf_4 < clknet_6_13__f_clk_core < clkbuf_6_13__f_clk_core sg13g2_buf_8 < clknet_5_2_0_clk_core < clkbuf_5_2_0_clk_core sg13g2_buf_16 < clknet_leaf_5_clk_core < clkbuf_leaf_5_clk_core sg13g2_buf_16 < clknet_3_1__f_clk_core < clkbuf_3_1__f_clk_core sg13g2_buf_16 < clknet_2_0_0_clk_core < clkbuf_2_0_0_clk_core sg13g2_buf_16 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_16 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c02_sdfrbpq_1_0,sg13g2_sdfrbpq_1,1896.96,79.38,R0,spare_c02_tie_2_low,tied,,,spare_c02_tie_2_low < spare_c02_tie_2 sg13g2_tielo,,,clknet_leaf_130_clk_core,35.76,6,0.128,clknet_leaf_130_clk_core < clkbuf_leaf_130_clk_core sg13g2_buf_4 < clknet_6_17__f_clk_core < clkbuf_6_17__f_clk_core sg13g2_buf_8 < clknet_5_4_0_clk_core < clkbuf_5_4_0_clk_core sg13g2_buf_16 < clknet_leaf_14_clk_core < clkbuf_leaf_14_clk_core sg13g2_buf_16 < clknet_3_2__f_clk_core < clkbuf_3_2__f_clk_core sg13g2_buf_16 < clknet_2_0_0_clk_core < clkbuf_2_0_0_clk_core sg13g2_buf_16 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_16 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c02_sdfrbpq_1_1,sg13g2_sdfrbpq_1,1882.08,90.72,MX,spare_c02_tie_4_low,tied,,,spare_c02_tie_4_low < spare_c02_tie_4 sg13g2_tielo,,,clknet_leaf_130_clk_core,9.03,6,0.128,clknet_leaf_130_clk_core < clkbuf_leaf_130_clk_core sg13g2_buf_4 < clknet_6_17__f_clk_core < clkbuf_6_17__f_clk_core sg13g2_buf_8 < clknet_5_4_0_clk_core < clkbuf_5_4_0_clk_core sg13g2_buf_16 < clknet_leaf_14_clk_core < clkbuf_leaf_14_clk_core sg13g2_buf_16 < clknet_3_2__f_clk_core < clkbuf_3_2__f_clk_core sg13g2_buf_16 < clknet_2_0_0_clk_core < clkbuf_2_0_0_clk_core sg13g2_buf_16 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_16 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c03_sdfrbpq_1_0,sg13g2_sdfrbpq_1,2629.92,79.38,R0,spare_c03_tie_2_low,tied,,,spare_c03_tie_2_low < spare_c03_tie_2 sg13g2_tielo,,,clknet_leaf_155_clk_core,30.60,7,0.127,clknet_leaf_155_clk_core < clkbuf_leaf_155_clk_core sg13g2_buf_2 < clknet_6_21__f_clk_core < clkbuf_6_21__f_clk_core sg13g2_buf_8 < clknet_5_5_0_clk_core < clkbuf_5_5_0_clk_core sg13g2_buf_16 < clknet_4_0_0_clk_core < clkbuf_4_0_0_clk_core sg13g2_buf_8 < clknet_3_2__f_clk_core < clkbuf_3_2__f_clk_core sg13g2_buf_16 < clknet_2_0_0_clk_core < clkbuf_2_0_0_clk_core sg13g2_buf_16 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_16 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c03_sdfrbpq_1_1,sg13g2_sdfrbpq_1,2629.92,75.60,MX,spare_c03_tie_3_low,tied,,,spare_c03_tie_3_low < spare_c03_tie_3 sg13g2_tielo,,,clknet_leaf_152_clk_core,47.28,7,0.136,clknet_leaf_152_clk_core < clkbuf_leaf_152_clk_core sg13g2_buf_2 < clknet_6_21__f_clk_core < clkbuf_6_21__f_clk_core sg13g2_buf_8 < clknet_5_5_0_clk_core < clkbuf_5_5_0_clk_core sg13g2_buf_16 < clknet_4_0_0_clk_core < clkbuf_4_0_0_clk_core sg13g2_buf_8 < clknet_3_2__f_clk_core < clkbuf_3_2__f_clk_core sg13g2_buf_16 < clknet_2_0_0_clk_core < clkbuf_2_0_0_clk_core sg13g2_buf_16 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_16 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c04_sdfrbpq_1_0,sg13g2_sdfrbpq_1,364.32,219.24,MX,spare_c04_tie_4_low,tied,,,spare_c04_tie_4_low < spare_c04_tie_4 sg13g2_tielo,,,clknet_leaf_39_clk_core,9.79,7,0.114,clknet_leaf_39_clk_core < clkbuf_leaf_39_clk_core sg13g2_buf_2 < clknet_6_3__f_clk_core < clkbuf_6_3__f_clk_core sg13g2_buf_8 < clknet_leaf_15_clk_core < clkbuf_leaf_15_clk_core sg13g2_buf_16 < clknet_leaf_0_clk_core < clkbuf_leaf_0_clk_core sg13g2_buf_16 < clknet_3_0__f_clk_core < clkbuf_3_0__f_clk_core sg13g2_buf_16 < clknet_2_0_0_clk_core < clkbuf_2_0_0_clk_core sg13g2_buf_16 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_16 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c04_sdfrbpq_1_1,sg13g2_sdfrbpq_1,394.08,215.46,R0,spare_c04_tie_1_low,tied,,,spare_c04_tie_1_low < spare_c04_tie_1 sg13g2_tielo,,,clknet_leaf_41_clk_core,6.21,7,0.110,clknet_leaf_41_clk_core < clkbuf_leaf_41_clk_core sg13g2_buf_2 < clknet_6_3__f_clk_core < clkbuf_6_3__f_clk_core sg13g2_buf_8 < clknet_leaf_15_clk_core < clkbuf_leaf_15_clk_core sg13g2_buf_16 < clknet_leaf_0_clk_core < clkbuf_leaf_0_clk_core sg13g2_buf_16 < clknet_3_0__f_clk_core < clkbuf_3_0__f_clk_core sg13g2_buf_16 < clknet_2_0_0_clk_core < clkbuf_2_0_0_clk_core sg13g2_buf_16 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_16 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c05_sdfrbpq_1_0,sg13g2_sdfrbpq_1,1135.68,215.46,R0,spare_c05_tie_0_low,tied,,,spare_c05_tie_0_low < spare_c05_tie_0 sg13g2_tielo,,,clknet_leaf_106_clk_core,16.80,5,0.090,clknet_leaf_106_clk_core < clkbuf_leaf_106_clk_core sg13g2_buf_4 < clknet_6_13__f_clk_core < clkbuf_6_13__f_clk_core sg13g2_buf_8 < clknet_5_2_0_clk_core < clkbuf_5_2_0_clk_core sg13g2_buf_16 < clknet_leaf_5_clk_core < clkbuf_leaf_5_clk_core sg13g2_buf_16 < clknet_3_1__f_clk_core < clkbuf_3_1__f_clk_core sg13g2_buf_16 < clknet_2_0_0_clk_core < clkbuf_2_0_0_clk_core sg13g2_buf_16 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_16 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c05_sdfrbpq_1_1,sg13g2_sdfrbpq_1,1129.92,226.80,MX,spare_c05_tie_4_low,tied,,,spare_c05_tie_4_low < spare_c05_tie_4 sg13g2_tielo,,,clknet_leaf_102_clk_core,20.31,6,0.094,clknet_leaf_102_clk_core < clkbuf_leaf_102_clk_core sg13g2_buf_2 < clknet_6_12__f_clk_core < clkbuf_6_12__f_clk_core sg13g2_buf_8 < clknet_5_2_0_clk_core < clkbuf_5_2_0_clk_core sg13g2_buf_16 < clknet_leaf_5_clk_core < clkbuf_leaf_5_clk_core sg13g2_buf_16 < clknet_3_1__f_clk_core < clkbuf_3_1__f_clk_core sg13g2_buf_16 < clknet_2_0_0_clk_core < clkbuf_2_0_0_clk_core sg13g2_buf_16 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_16 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c06_sdfrbpq_1_0,sg13g2_sdfrbpq_1,1868.64,219.24,MX,spare_c06_tie_3_low,tied,,,spare_c06_tie_3_low < spare_c06_tie_3 sg13g2_tielo,,,clknet_leaf_125_clk_core,40.45,6,0.164,clknet_leaf_125_clk_core < clkbuf_leaf_125_clk_core sg13g2_buf_2 < clknet_6_17__f_clk_core < clkbuf_6_17__f_clk_core sg13g2_buf_8 < clknet_5_4_0_clk_core < clkbuf_5_4_0_clk_core sg13g2_buf_16 < clknet_leaf_14_clk_core < clkbuf_leaf_14_clk_core sg13g2_buf_16 < clknet_3_2__f_clk_core < clkbuf_3_2__f_clk_core sg13g2_buf_16 < clknet_2_0_0_clk_core < clkbuf_2_0_0_clk_core sg13g2_buf_16 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_16 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c06_sdfrbpq_1_1,sg13g2_sdfrbpq_1,1896.96,223.02,R0,spare_c06_tie_0_low,tied,,,spare_c06_tie_0_low < spare_c06_tie_0 sg13g2_tielo,,,clknet_leaf_134_clk_core,60.84,7,0.151,clknet_leaf_134_clk_core < clkbuf_leaf_134_clk_core sg13g2_buf_2 < clknet_6_18__f_clk_core < clkbuf_6_18__f_clk_core sg13g2_buf_8 < clknet_5_4_0_clk_core < clkbuf_5_4_0_clk_core sg13g2_buf_16 < clknet_leaf_14_clk_core < clkbuf_leaf_14_clk_core sg13g2_buf_16 < clknet_3_2__f_clk_core < clkbuf_3_2__f_clk_core sg13g2_buf_16 < clknet_2_0_0_clk_core < clkbuf_2_0_0_clk_core sg13g2_buf_16 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_16 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c07_sdfrbpq_1_0,sg13g2_sdfrbpq_1,2629.92,219.24,MX,spare_c07_tie_1_low,tied,,,spare_c07_tie_1_low < spare_c07_tie_1 sg13g2_tielo,,,clknet_leaf_154_clk_core,34.32,6,0.129,clknet_leaf_154_clk_core < clkbuf_leaf_154_clk_core sg13g2_buf_2 < clknet_6_21__f_clk_core < clkbuf_6_21__f_clk_core sg13g2_buf_8 < clknet_5_5_0_clk_core < clkbuf_5_5_0_clk_core sg13g2_buf_16 < clknet_4_0_0_clk_core < clkbuf_4_0_0_clk_core sg13g2_buf_8 < clknet_3_2__f_clk_core < clkbuf_3_2__f_clk_core sg13g2_buf_16 < clknet_2_0_0_clk_core < clkbuf_2_0_0_clk_core sg13g2_buf_16 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_16 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c07_sdfrbpq_1_1,sg13g2_sdfrbpq_1,2629.92,215.46,R0,spare_c07_tie_2_low,tied,,,spare_c07_tie_2_low < spare_c07_tie_2 sg13g2_tielo,,,clknet_leaf_154_clk_core,35.95,6,0.129,clknet_leaf_154_clk_core < clkbuf_leaf_154_clk_core sg13g2_buf_2 < clknet_6_21__f_clk_core < clkbuf_6_21__f_clk_core sg13g2_buf_8 < clknet_5_5_0_clk_core < clkbuf_5_5_0_clk_core sg13g2_buf_16 < clknet_4_0_0_clk_core < clkbuf_4_0_0_clk_core sg13g2_buf_8 < clknet_3_2__f_clk_core < clkbuf_3_2__f_clk_core sg13g2_buf_16 < clknet_2_0_0_clk_core < clkbuf_2_0_0_clk_core sg13g2_buf_16 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_16 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c08_sdfrbpq_1_0,sg13g2_sdfrbpq_1,1323.36,132.30,R0,spare_c08_tie_2_low,tied,,,spare_c08_tie_2_low < spare_c08_tie_2 sg13g2_tielo,,,clknet_leaf_107_clk_core,48.27,6,0.127,clknet_leaf_107_clk_core < clkbuf_leaf_107_clk_core sg13g2_buf_2 < clknet_6_13__f_clk_core < clkbuf_6_13__f_clk_core sg13g2_buf_8 < clknet_5_2_0_clk_core < clkbuf_5_2_0_clk_core sg13g2_buf_16 < clknet_leaf_5_clk_core < clkbuf_leaf_5_clk_core sg13g2_buf_16 < clknet_3_1__f_clk_core < clkbuf_3_1__f_clk_core sg13g2_buf_16 < clknet_2_0_0_clk_core < clkbuf_2_0_0_clk_core sg13g2_buf_16 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_16 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c08_sdfrbpq_1_1,sg13g2_sdfrbpq_1,1320.00,124.74,R0,spare_c08_tie_3_low,tied,,,spare_c08_tie_3_low < spare_c08_tie_3 sg13g2_tielo,,,clknet_leaf_107_clk_core,37.35,6,0.127,clknet_leaf_107_clk_core < clkbuf_leaf_107_clk_core sg13g2_buf_2 < clknet_6_13__f_clk_core < clkbuf_6_13__f_clk_core sg13g2_buf_8 < clknet_5_2_0_clk_core < clkbuf_5_2_0_clk_core sg13g2_buf_16 < clknet_leaf_5_clk_core < clkbuf_leaf_5_clk_core sg13g2_buf_16 < clknet_3_1__f_clk_core < clkbuf_3_1__f_clk_core sg13g2_buf_16 < clknet_2_0_0_clk_core < clkbuf_2_0_0_clk_core sg13g2_buf_16 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_16 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c09_sdfrbpq_1_0,sg13g2_sdfrbpq_1,1383.36,124.74,R0,spare_c09_tie_4_low,tied,,,spare_c09_tie_4_low < spare_c09_tie_4 sg13g2_tielo,,,clknet_leaf_113_clk_core,158.76,6,0.109,clknet_leaf_113_clk_core < clkbuf_leaf_113_clk_core sg13g2_buf_2 < clknet_6_14__f_clk_core < clkbuf_6_14__f_clk_core sg13g2_buf_8 < clknet_5_3_0_clk_core < clkbuf_5_3_0_clk_core sg13g2_buf_8 < clknet_leaf_9_clk_core < clkbuf_leaf_9_clk_core sg13g2_buf_8 < clknet_3_1__f_clk_core < clkbuf_3_1__f_clk_core sg13g2_buf_16 < clknet_2_0_0_clk_core < clkbuf_2_0_0_clk_core sg13g2_buf_16 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_16 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c09_sdfrbpq_1_1,sg13g2_sdfrbpq_1,1417.44,136.08,MX,spare_c09_tie_3_low,tied,,,spare_c09_tie_3_low < spare_c09_tie_3 sg13g2_tielo,,,clknet_leaf_113_clk_core,137.76,6,0.109,clknet_leaf_113_clk_core < clkbuf_leaf_113_clk_core sg13g2_buf_2 < clknet_6_14__f_clk_core < clkbuf_6_14__f_clk_core sg13g2_buf_8 < clknet_5_3_0_clk_core < clkbuf_5_3_0_clk_core sg13g2_buf_8 < clknet_leaf_9_clk_core < clkbuf_leaf_9_clk_core sg13g2_buf_8 < clknet_3_1__f_clk_core < clkbuf_3_1__f_clk_core sg13g2_buf_16 < clknet_2_0_0_clk_core < clkbuf_2_0_0_clk_core sg13g2_buf_16 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_16 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c10_sdfrbpq_1_0,sg13g2_sdfrbpq_1,1045.92,147.42,R0,spare_c10_tie_1_low,tied,,,spare_c10_tie_1_low < spare_c10_tie_1 sg13g2_tielo,,,clknet_leaf_102_clk_core,179.73,6,0.094,clknet_leaf_102_clk_core < clkbuf_leaf_102_clk_core sg13g2_buf_2 < clknet_6_12__f_clk_core < clkbuf_6_12__f_clk_core sg13g2_buf_8 < clknet_5_2_0_clk_core < clkbuf_5_2_0_clk_core sg13g2_buf_16 < clknet_leaf_5_clk_core < clkbuf_leaf_5_clk_core sg13g2_buf_16 < clknet_3_1__f_clk_core < clkbuf_3_1__f_clk_core sg13g2_buf_16 < clknet_2_0_0_clk_core < clkbuf_2_0_0_clk_core sg13g2_buf_16 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_16 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c10_sdfrbpq_1_1,sg13g2_sdfrbpq_1,988.32,120.96,MX,spare_c10_tie_3_low,tied,,,spare_c10_tie_3_low < spare_c10_tie_3 sg13g2_tielo,,,clknet_leaf_93_clk_core,96.09,7,0.128,clknet_leaf_93_clk_core < clkbuf_leaf_93_clk_core sg13g2_buf_2 < clknet_6_11__f_clk_core < clkbuf_6_11__f_clk_core sg13g2_buf_8 < clknet_5_2_0_clk_core < clkbuf_5_2_0_clk_core sg13g2_buf_16 < clknet_leaf_5_clk_core < clkbuf_leaf_5_clk_core sg13g2_buf_16 < clknet_3_1__f_clk_core < clkbuf_3_1__f_clk_core sg13g2_buf_16 < clknet_2_0_0_clk_core < clkbuf_2_0_0_clk_core sg13g2_buf_16 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_16 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
