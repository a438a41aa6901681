# spare flip-flops of skua_lane, run placed-2.0-1 (commit d18e862), written by make spare-flops (scripts/checks/spare_flops.tcl, SPARE_REACH 200) on the global route and its slow-corner estimate
name,master,x_um,y_um,orient,clock_net,clock,domain,gated,clock_path,leaf_fanout,worst_transition_ns,nearest_leaf,distance_um,nearest_fanout,nearest_transition_ns,nearest_path,verdict
spare_c00_sdfrbpq_1_0,sg13g2_sdfrbpq_1,380.16,71.82,R0,spare_c00_tie_4_low,tied,,,spare_c00_tie_4_low < spare_c00_tie_4 sg13g2_tielo,,,clknet_leaf_41_clk_core,15.12,7,0.123,clknet_leaf_41_clk_core < clkbuf_leaf_41_clk_core sg13g2_buf_2 < clknet_5_2__f_clk_core < clkbuf_5_2__f_clk_core sg13g2_buf_2 < clknet_leaf_0_clk_core < clkbuf_leaf_0_clk_core sg13g2_buf_8 < clknet_2_0__f_clk_core < clkbuf_2_0__f_clk_core sg13g2_buf_16 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_8 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c00_sdfrbpq_1_1,sg13g2_sdfrbpq_1,362.88,68.04,MX,spare_c00_tie_0_low,tied,,,spare_c00_tie_0_low < spare_c00_tie_0 sg13g2_tielo,,,clknet_leaf_26_clk_core,50.40,7,0.103,clknet_leaf_26_clk_core < clkbuf_leaf_26_clk_core sg13g2_buf_2 < clknet_leaf_18_clk_core < clkbuf_leaf_18_clk_core sg13g2_buf_8 < clknet_leaf_0_clk_core < clkbuf_leaf_0_clk_core sg13g2_buf_8 < clknet_2_0__f_clk_core < clkbuf_2_0__f_clk_core sg13g2_buf_16 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_8 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c01_sdfrbpq_1_0,sg13g2_sdfrbpq_1,1123.20,79.38,R0,spare_c01_tie_3_low,tied,,,spare_c01_tie_3_low < spare_c01_tie_3 sg13g2_tielo,,,clknet_leaf_85_clk_core,133.78,5,0.087,clknet_leaf_85_clk_core < clkbuf_leaf_85_clk_core sg13g2_buf_4 < clknet_5_12__f_clk_core < clkbuf_5_12__f_clk_core sg13g2_buf_8 < clknet_leaf_7_clk_core < clkbuf_leaf_7_clk_core sg13g2_buf_8 < clknet_2_1__f_clk_core < clkbuf_2_1__f_clk_core sg13g2_buf_16 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_8 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c01_sdfrbpq_1_1,sg13g2_sdfrbpq_1,1095.36,75.60,MX,spare_c01_tie_1_low,tied,,,spare_c01_tie_1_low < spare_c01_tie_1 sg13g2_tielo,,,clknet_leaf_85_clk_core,107.25,5,0.087,clknet_leaf_85_clk_core < clkbuf_leaf_85_clk_core sg13g2_buf_4 < clknet_5_12__f_clk_core < clkbuf_5_12__f_clk_core sg13g2_buf_8 < clknet_leaf_7_clk_core < clkbuf_leaf_7_clk_core sg13g2_buf_8 < clknet_2_1__f_clk_core < clkbuf_2_1__f_clk_core sg13g2_buf_16 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_8 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c02_sdfrbpq_1_0,sg13g2_sdfrbpq_1,1886.40,79.38,R0,spare_c02_tie_3_low,tied,,,spare_c02_tie_3_low < spare_c02_tie_3 sg13g2_tielo,,,clknet_leaf_120_clk_core,34.85,6,0.124,clknet_leaf_120_clk_core < clkbuf_leaf_120_clk_core sg13g2_buf_2 < clknet_5_21__f_clk_core < clkbuf_5_21__f_clk_core sg13g2_buf_2 < clknet_leaf_17_clk_core < clkbuf_leaf_17_clk_core sg13g2_buf_8 < clknet_2_2__f_clk_core < clkbuf_2_2__f_clk_core sg13g2_buf_8 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_8 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c02_sdfrbpq_1_1,sg13g2_sdfrbpq_1,1879.68,71.82,R0,spare_c02_tie_1_low,tied,,,spare_c02_tie_1_low < spare_c02_tie_1 sg13g2_tielo,,,clknet_leaf_120_clk_core,34.56,6,0.124,clknet_leaf_120_clk_core < clkbuf_leaf_120_clk_core sg13g2_buf_2 < clknet_5_21__f_clk_core < clkbuf_5_21__f_clk_core sg13g2_buf_2 < clknet_leaf_17_clk_core < clkbuf_leaf_17_clk_core sg13g2_buf_8 < clknet_2_2__f_clk_core < clkbuf_2_2__f_clk_core sg13g2_buf_8 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_8 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c03_sdfrbpq_1_0,sg13g2_sdfrbpq_1,2629.92,79.38,R0,spare_c03_tie_2_low,tied,,,spare_c03_tie_2_low < spare_c03_tie_2 sg13g2_tielo,,,clknet_leaf_181_clk_core,26.25,6,0.122,clknet_leaf_181_clk_core < clkbuf_leaf_181_clk_core sg13g2_buf_2 < clknet_5_33__f_clk_core < clkbuf_5_33__f_clk_core sg13g2_buf_2 < clknet_3_1_0_clk_core < clkbuf_3_1_0_clk_core sg13g2_buf_8 < clknet_2_3_0_clk_core < clkbuf_2_3_0_clk_core sg13g2_buf_8 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_8 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c03_sdfrbpq_1_1,sg13g2_sdfrbpq_1,2629.92,75.60,MX,spare_c03_tie_3_low,tied,,,spare_c03_tie_3_low < spare_c03_tie_3 sg13g2_tielo,,,clknet_leaf_181_clk_core,29.52,6,0.122,clknet_leaf_181_clk_core < clkbuf_leaf_181_clk_core sg13g2_buf_2 < clknet_5_33__f_clk_core < clkbuf_5_33__f_clk_core sg13g2_buf_2 < clknet_3_1_0_clk_core < clkbuf_3_1_0_clk_core sg13g2_buf_8 < clknet_2_3_0_clk_core < clkbuf_2_3_0_clk_core sg13g2_buf_8 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_8 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c04_sdfrbpq_1_0,sg13g2_sdfrbpq_1,379.68,211.68,MX,spare_c04_tie_2_low,tied,,,spare_c04_tie_2_low < spare_c04_tie_2 sg13g2_tielo,,,clknet_leaf_33_clk_core,8.13,7,0.108,clknet_leaf_33_clk_core < clkbuf_leaf_33_clk_core sg13g2_buf_2 < clknet_5_1__f_clk_core < clkbuf_5_1__f_clk_core sg13g2_buf_2 < clknet_leaf_0_clk_core < clkbuf_leaf_0_clk_core sg13g2_buf_8 < clknet_2_0__f_clk_core < clkbuf_2_0__f_clk_core sg13g2_buf_16 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_8 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c04_sdfrbpq_1_1,sg13g2_sdfrbpq_1,379.68,226.80,MX,spare_c04_tie_0_low,tied,,,spare_c04_tie_0_low < spare_c04_tie_0 sg13g2_tielo,,,clknet_leaf_35_clk_core,15.72,7,0.109,clknet_leaf_35_clk_core < clkbuf_leaf_35_clk_core sg13g2_buf_2 < clknet_5_1__f_clk_core < clkbuf_5_1__f_clk_core sg13g2_buf_2 < clknet_leaf_0_clk_core < clkbuf_leaf_0_clk_core sg13g2_buf_8 < clknet_2_0__f_clk_core < clkbuf_2_0__f_clk_core sg13g2_buf_16 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_8 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c05_sdfrbpq_1_0,sg13g2_sdfrbpq_1,1129.92,223.02,R0,spare_c05_tie_0_low,tied,,,spare_c05_tie_0_low < spare_c05_tie_0 sg13g2_tielo,,,clknet_leaf_87_clk_core,76.08,6,0.111,clknet_leaf_87_clk_core < clkbuf_leaf_87_clk_core sg13g2_buf_2 < clknet_5_13__f_clk_core < clkbuf_5_13__f_clk_core sg13g2_buf_4 < clknet_leaf_11_clk_core < clkbuf_leaf_11_clk_core sg13g2_buf_8 < clknet_2_1__f_clk_core < clkbuf_2_1__f_clk_core sg13g2_buf_16 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_8 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c05_sdfrbpq_1_1,sg13g2_sdfrbpq_1,1122.72,207.90,R0,spare_c05_tie_4_low,tied,,,spare_c05_tie_4_low < spare_c05_tie_4 sg13g2_tielo,,,clknet_leaf_87_clk_core,98.39,6,0.111,clknet_leaf_87_clk_core < clkbuf_leaf_87_clk_core sg13g2_buf_2 < clknet_5_13__f_clk_core < clkbuf_5_13__f_clk_core sg13g2_buf_4 < clknet_leaf_11_clk_core < clkbuf_leaf_11_clk_core sg13g2_buf_8 < clknet_2_1__f_clk_core < clkbuf_2_1__f_clk_core sg13g2_buf_16 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_8 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c06_sdfrbpq_1_0,sg13g2_sdfrbpq_1,1875.36,219.24,MX,spare_c06_tie_0_low,tied,,,spare_c06_tie_0_low < spare_c06_tie_0 sg13g2_tielo,,,clknet_leaf_111_clk_core,4.29,6,0.094,clknet_leaf_111_clk_core < clkbuf_leaf_111_clk_core sg13g2_buf_2 < clknet_5_19__f_clk_core < clkbuf_5_19__f_clk_core sg13g2_buf_2 < clknet_leaf_17_clk_core < clkbuf_leaf_17_clk_core sg13g2_buf_8 < clknet_2_2__f_clk_core < clkbuf_2_2__f_clk_core sg13g2_buf_8 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_8 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c06_sdfrbpq_1_1,sg13g2_sdfrbpq_1,1858.56,215.46,R0,spare_c06_tie_4_low,tied,,,spare_c06_tie_4_low < spare_c06_tie_4 sg13g2_tielo,,,clknet_leaf_111_clk_core,16.80,6,0.094,clknet_leaf_111_clk_core < clkbuf_leaf_111_clk_core sg13g2_buf_2 < clknet_5_19__f_clk_core < clkbuf_5_19__f_clk_core sg13g2_buf_2 < clknet_leaf_17_clk_core < clkbuf_leaf_17_clk_core sg13g2_buf_8 < clknet_2_2__f_clk_core < clkbuf_2_2__f_clk_core sg13g2_buf_8 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_8 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c07_sdfrbpq_1_0,sg13g2_sdfrbpq_1,2629.92,219.24,MX,spare_c07_tie_1_low,tied,,,spare_c07_tie_1_low < spare_c07_tie_1 sg13g2_tielo,,,clknet_leaf_165_clk_core,4.23,6,0.094,clknet_leaf_165_clk_core < clkbuf_leaf_165_clk_core sg13g2_buf_2 < clknet_5_30__f_clk_core < clkbuf_5_30__f_clk_core sg13g2_buf_2 < clknet_3_1_0_clk_core < clkbuf_3_1_0_clk_core sg13g2_buf_8 < clknet_2_3_0_clk_core < clkbuf_2_3_0_clk_core sg13g2_buf_8 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_8 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c07_sdfrbpq_1_1,sg13g2_sdfrbpq_1,2619.84,211.68,MX,spare_c07_tie_0_low,tied,,,spare_c07_tie_0_low < spare_c07_tie_0 sg13g2_tielo,,,clknet_leaf_165_clk_core,8.36,6,0.094,clknet_leaf_165_clk_core < clkbuf_leaf_165_clk_core sg13g2_buf_2 < clknet_5_30__f_clk_core < clkbuf_5_30__f_clk_core sg13g2_buf_2 < clknet_3_1_0_clk_core < clkbuf_3_1_0_clk_core sg13g2_buf_8 < clknet_2_3_0_clk_core < clkbuf_2_3_0_clk_core sg13g2_buf_8 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_8 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c08_sdfrbpq_1_0,sg13g2_sdfrbpq_1,1162.08,143.64,MX,spare_c08_tie_1_low,tied,,,spare_c08_tie_1_low < spare_c08_tie_1 sg13g2_tielo,,,clknet_leaf_89_clk_core,152.17,4,0.083,clknet_leaf_89_clk_core < clkbuf_leaf_89_clk_core sg13g2_buf_4 < clknet_5_13__f_clk_core < clkbuf_5_13__f_clk_core sg13g2_buf_4 < clknet_leaf_11_clk_core < clkbuf_leaf_11_clk_core sg13g2_buf_8 < clknet_2_1__f_clk_core < clkbuf_2_1__f_clk_core sg13g2_buf_16 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_8 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c08_sdfrbpq_1_1,sg13g2_sdfrbpq_1,1170.72,124.74,R0,spare_c08_tie_4_low,tied,,,spare_c08_tie_4_low < spare_c08_tie_4 sg13g2_tielo,,,clknet_leaf_89_clk_core,124.12,4,0.083,clknet_leaf_89_clk_core < clkbuf_leaf_89_clk_core sg13g2_buf_4 < clknet_5_13__f_clk_core < clkbuf_5_13__f_clk_core sg13g2_buf_4 < clknet_leaf_11_clk_core < clkbuf_leaf_11_clk_core sg13g2_buf_8 < clknet_2_1__f_clk_core < clkbuf_2_1__f_clk_core sg13g2_buf_16 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_8 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c09_sdfrbpq_1_0,sg13g2_sdfrbpq_1,1253.76,143.64,MX,spare_c09_tie_3_low,tied,,,spare_c09_tie_3_low < spare_c09_tie_3 sg13g2_tielo,,,clknet_leaf_89_clk_core,60.49,4,0.083,clknet_leaf_89_clk_core < clkbuf_leaf_89_clk_core sg13g2_buf_4 < clknet_5_13__f_clk_core < clkbuf_5_13__f_clk_core sg13g2_buf_4 < clknet_leaf_11_clk_core < clkbuf_leaf_11_clk_core sg13g2_buf_8 < clknet_2_1__f_clk_core < clkbuf_2_1__f_clk_core sg13g2_buf_16 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_8 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c09_sdfrbpq_1_1,sg13g2_sdfrbpq_1,1253.76,132.30,R0,spare_c09_tie_4_low,tied,,,spare_c09_tie_4_low < spare_c09_tie_4 sg13g2_tielo,,,clknet_leaf_89_clk_core,48.64,4,0.083,clknet_leaf_89_clk_core < clkbuf_leaf_89_clk_core sg13g2_buf_4 < clknet_5_13__f_clk_core < clkbuf_5_13__f_clk_core sg13g2_buf_4 < clknet_leaf_11_clk_core < clkbuf_leaf_11_clk_core sg13g2_buf_8 < clknet_2_1__f_clk_core < clkbuf_2_1__f_clk_core sg13g2_buf_16 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_8 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c10_sdfrbpq_1_0,sg13g2_sdfrbpq_1,956.16,60.48,MX,spare_c10_tie_1_low,tied,,,spare_c10_tie_1_low < spare_c10_tie_1 sg13g2_tielo,,,clknet_leaf_83_clk_core,78.95,4,0.071,clknet_leaf_83_clk_core < clkbuf_leaf_83_clk_core sg13g2_buf_2 < clknet_5_12__f_clk_core < clkbuf_5_12__f_clk_core sg13g2_buf_8 < clknet_leaf_7_clk_core < clkbuf_leaf_7_clk_core sg13g2_buf_8 < clknet_2_1__f_clk_core < clkbuf_2_1__f_clk_core sg13g2_buf_16 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_8 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c10_sdfrbpq_1_1,sg13g2_sdfrbpq_1,965.28,71.82,R0,spare_c10_tie_3_low,tied,,,spare_c10_tie_3_low < spare_c10_tie_3 sg13g2_tielo,,,clknet_leaf_85_clk_core,73.08,5,0.087,clknet_leaf_85_clk_core < clkbuf_leaf_85_clk_core sg13g2_buf_4 < clknet_5_12__f_clk_core < clkbuf_5_12__f_clk_core sg13g2_buf_8 < clknet_leaf_7_clk_core < clkbuf_leaf_7_clk_core sg13g2_buf_8 < clknet_2_1__f_clk_core < clkbuf_2_1__f_clk_core sg13g2_buf_16 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_8 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
