# spare flip-flops of skua_lane, release-1.3 (commit 4899473), written by make check-spare-flops (scripts/checks/spare_flops.tcl) on the sign-off extraction
name,master,x_um,y_um,orient,clock_net,clock,domain,gated,clock_path,leaf_fanout,worst_transition_ns,nearest_leaf,distance_um,nearest_fanout,nearest_transition_ns,nearest_path,verdict
spare_c00_sdfrbpq_1_0,sg13g2_sdfrbpq_1,381.12,64.26,R0,spare_c00_tie_1_low,tied,,,spare_c00_tie_1_low < spare_c00_tie_1 sg13g2_tielo,,,clknet_leaf_86_clk_core,698.73,7,0.157,clknet_leaf_86_clk_core < clkbuf_leaf_86_clk_core sg13g2_buf_4 < clknet_5_13__f_clk_core < clkbuf_5_13__f_clk_core sg13g2_buf_2 < clknet_leaf_8_clk_core < clkbuf_leaf_8_clk_core sg13g2_buf_8 < clknet_2_1__f_clk_core < clkbuf_2_1__f_clk_core sg13g2_buf_16 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_8 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c00_sdfrbpq_1_1,sg13g2_sdfrbpq_1,319.20,71.82,R0,spare_c00_tie_1_low,tied,,,spare_c00_tie_1_low < spare_c00_tie_1 sg13g2_tielo,,,clknet_leaf_86_clk_core,753.09,7,0.157,clknet_leaf_86_clk_core < clkbuf_leaf_86_clk_core sg13g2_buf_4 < clknet_5_13__f_clk_core < clkbuf_5_13__f_clk_core sg13g2_buf_2 < clknet_leaf_8_clk_core < clkbuf_leaf_8_clk_core sg13g2_buf_8 < clknet_2_1__f_clk_core < clkbuf_2_1__f_clk_core sg13g2_buf_16 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_8 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c01_sdfrbpq_1_0,sg13g2_sdfrbpq_1,1098.24,79.38,R0,spare_c01_tie_0_low,tied,,,spare_c01_tie_0_low < spare_c01_tie_0 sg13g2_tielo,,,clknet_leaf_86_clk_core,25.08,7,0.157,clknet_leaf_86_clk_core < clkbuf_leaf_86_clk_core sg13g2_buf_4 < clknet_5_13__f_clk_core < clkbuf_5_13__f_clk_core sg13g2_buf_2 < clknet_leaf_8_clk_core < clkbuf_leaf_8_clk_core sg13g2_buf_8 < clknet_2_1__f_clk_core < clkbuf_2_1__f_clk_core sg13g2_buf_16 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_8 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c01_sdfrbpq_1_1,sg13g2_sdfrbpq_1,1164.48,71.82,R0,spare_c01_tie_3_low,tied,,,spare_c01_tie_3_low < spare_c01_tie_3 sg13g2_tielo,,,clknet_leaf_86_clk_core,72.48,7,0.157,clknet_leaf_86_clk_core < clkbuf_leaf_86_clk_core sg13g2_buf_4 < clknet_5_13__f_clk_core < clkbuf_5_13__f_clk_core sg13g2_buf_2 < clknet_leaf_8_clk_core < clkbuf_leaf_8_clk_core sg13g2_buf_8 < clknet_2_1__f_clk_core < clkbuf_2_1__f_clk_core sg13g2_buf_16 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_8 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c02_sdfrbpq_1_0,sg13g2_sdfrbpq_1,1934.88,79.38,R0,spare_c02_tie_3_low,tied,,,spare_c02_tie_3_low < spare_c02_tie_3 sg13g2_tielo,,,clknet_leaf_86_clk_core,835.32,7,0.157,clknet_leaf_86_clk_core < clkbuf_leaf_86_clk_core sg13g2_buf_4 < clknet_5_13__f_clk_core < clkbuf_5_13__f_clk_core sg13g2_buf_2 < clknet_leaf_8_clk_core < clkbuf_leaf_8_clk_core sg13g2_buf_8 < clknet_2_1__f_clk_core < clkbuf_2_1__f_clk_core sg13g2_buf_16 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_8 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c02_sdfrbpq_1_1,sg13g2_sdfrbpq_1,1901.76,68.04,MX,spare_c02_tie_4_low,tied,,,spare_c02_tie_4_low < spare_c02_tie_4 sg13g2_tielo,,,clknet_leaf_86_clk_core,813.03,7,0.157,clknet_leaf_86_clk_core < clkbuf_leaf_86_clk_core sg13g2_buf_4 < clknet_5_13__f_clk_core < clkbuf_5_13__f_clk_core sg13g2_buf_2 < clknet_leaf_8_clk_core < clkbuf_leaf_8_clk_core sg13g2_buf_8 < clknet_2_1__f_clk_core < clkbuf_2_1__f_clk_core sg13g2_buf_16 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_8 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c03_sdfrbpq_1_0,sg13g2_sdfrbpq_1,2644.80,75.60,MX,spare_c03_tie_4_low,tied,,,spare_c03_tie_4_low < spare_c03_tie_4 sg13g2_tielo,,,clknet_leaf_86_clk_core,1548.51,7,0.157,clknet_leaf_86_clk_core < clkbuf_leaf_86_clk_core sg13g2_buf_4 < clknet_5_13__f_clk_core < clkbuf_5_13__f_clk_core sg13g2_buf_2 < clknet_leaf_8_clk_core < clkbuf_leaf_8_clk_core sg13g2_buf_8 < clknet_2_1__f_clk_core < clkbuf_2_1__f_clk_core sg13g2_buf_16 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_8 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c03_sdfrbpq_1_1,sg13g2_sdfrbpq_1,2652.96,83.16,MX,spare_c03_tie_2_low,tied,,,spare_c03_tie_2_low < spare_c03_tie_2 sg13g2_tielo,,,clknet_leaf_86_clk_core,1549.11,7,0.157,clknet_leaf_86_clk_core < clkbuf_leaf_86_clk_core sg13g2_buf_4 < clknet_5_13__f_clk_core < clkbuf_5_13__f_clk_core sg13g2_buf_2 < clknet_leaf_8_clk_core < clkbuf_leaf_8_clk_core sg13g2_buf_8 < clknet_2_1__f_clk_core < clkbuf_2_1__f_clk_core sg13g2_buf_16 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_8 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c04_sdfrbpq_1_0,sg13g2_sdfrbpq_1,371.04,223.02,R0,spare_c04_tie_4_low,tied,,,spare_c04_tie_4_low < spare_c04_tie_4 sg13g2_tielo,,,clknet_leaf_86_clk_core,722.07,7,0.157,clknet_leaf_86_clk_core < clkbuf_leaf_86_clk_core sg13g2_buf_4 < clknet_5_13__f_clk_core < clkbuf_5_13__f_clk_core sg13g2_buf_2 < clknet_leaf_8_clk_core < clkbuf_leaf_8_clk_core sg13g2_buf_8 < clknet_2_1__f_clk_core < clkbuf_2_1__f_clk_core sg13g2_buf_16 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_8 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c04_sdfrbpq_1_1,sg13g2_sdfrbpq_1,414.72,219.24,MX,spare_c04_tie_2_low,tied,,,spare_c04_tie_2_low < spare_c04_tie_2 sg13g2_tielo,,,clknet_leaf_86_clk_core,675.12,7,0.157,clknet_leaf_86_clk_core < clkbuf_leaf_86_clk_core sg13g2_buf_4 < clknet_5_13__f_clk_core < clkbuf_5_13__f_clk_core sg13g2_buf_2 < clknet_leaf_8_clk_core < clkbuf_leaf_8_clk_core sg13g2_buf_8 < clknet_2_1__f_clk_core < clkbuf_2_1__f_clk_core sg13g2_buf_16 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_8 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c05_sdfrbpq_1_0,sg13g2_sdfrbpq_1,1075.20,219.24,MX,spare_c05_tie_4_low,tied,,,spare_c05_tie_4_low < spare_c05_tie_4 sg13g2_tielo,,,clknet_leaf_86_clk_core,58.93,7,0.157,clknet_leaf_86_clk_core < clkbuf_leaf_86_clk_core sg13g2_buf_4 < clknet_5_13__f_clk_core < clkbuf_5_13__f_clk_core sg13g2_buf_2 < clknet_leaf_8_clk_core < clkbuf_leaf_8_clk_core sg13g2_buf_8 < clknet_2_1__f_clk_core < clkbuf_2_1__f_clk_core sg13g2_buf_16 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_8 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c05_sdfrbpq_1_1,sg13g2_sdfrbpq_1,1092.00,226.80,MX,spare_c05_tie_3_low,tied,,,spare_c05_tie_3_low < spare_c05_tie_3 sg13g2_tielo,,,clknet_leaf_86_clk_core,49.69,7,0.157,clknet_leaf_86_clk_core < clkbuf_leaf_86_clk_core sg13g2_buf_4 < clknet_5_13__f_clk_core < clkbuf_5_13__f_clk_core sg13g2_buf_2 < clknet_leaf_8_clk_core < clkbuf_leaf_8_clk_core sg13g2_buf_8 < clknet_2_1__f_clk_core < clkbuf_2_1__f_clk_core sg13g2_buf_16 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_8 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c06_sdfrbpq_1_0,sg13g2_sdfrbpq_1,1887.84,215.46,R0,spare_c06_tie_1_low,tied,,,spare_c06_tie_1_low < spare_c06_tie_1 sg13g2_tielo,,,clknet_leaf_86_clk_core,818.52,7,0.157,clknet_leaf_86_clk_core < clkbuf_leaf_86_clk_core sg13g2_buf_4 < clknet_5_13__f_clk_core < clkbuf_5_13__f_clk_core sg13g2_buf_2 < clknet_leaf_8_clk_core < clkbuf_leaf_8_clk_core sg13g2_buf_8 < clknet_2_1__f_clk_core < clkbuf_2_1__f_clk_core sg13g2_buf_16 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_8 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c06_sdfrbpq_1_1,sg13g2_sdfrbpq_1,1901.28,219.24,MX,spare_c06_tie_3_low,tied,,,spare_c06_tie_3_low < spare_c06_tie_3 sg13g2_tielo,,,clknet_leaf_86_clk_core,836.25,7,0.157,clknet_leaf_86_clk_core < clkbuf_leaf_86_clk_core sg13g2_buf_4 < clknet_5_13__f_clk_core < clkbuf_5_13__f_clk_core sg13g2_buf_2 < clknet_leaf_8_clk_core < clkbuf_leaf_8_clk_core sg13g2_buf_8 < clknet_2_1__f_clk_core < clkbuf_2_1__f_clk_core sg13g2_buf_16 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_8 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c07_sdfrbpq_1_0,sg13g2_sdfrbpq_1,2602.56,219.24,MX,spare_c07_tie_1_low,tied,,,spare_c07_tie_1_low < spare_c07_tie_1 sg13g2_tielo,,,clknet_leaf_86_clk_core,1537.53,7,0.157,clknet_leaf_86_clk_core < clkbuf_leaf_86_clk_core sg13g2_buf_4 < clknet_5_13__f_clk_core < clkbuf_5_13__f_clk_core sg13g2_buf_2 < clknet_leaf_8_clk_core < clkbuf_leaf_8_clk_core sg13g2_buf_8 < clknet_2_1__f_clk_core < clkbuf_2_1__f_clk_core sg13g2_buf_16 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_8 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c07_sdfrbpq_1_1,sg13g2_sdfrbpq_1,2650.08,211.68,MX,spare_c07_tie_0_low,tied,,,spare_c07_tie_0_low < spare_c07_tie_0 sg13g2_tielo,,,clknet_leaf_86_clk_core,1577.49,7,0.157,clknet_leaf_86_clk_core < clkbuf_leaf_86_clk_core sg13g2_buf_4 < clknet_5_13__f_clk_core < clkbuf_5_13__f_clk_core sg13g2_buf_2 < clknet_leaf_8_clk_core < clkbuf_leaf_8_clk_core sg13g2_buf_8 < clknet_2_1__f_clk_core < clkbuf_2_1__f_clk_core sg13g2_buf_16 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_8 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c08_sdfrbpq_1_0,sg13g2_sdfrbpq_1,1173.12,139.86,R0,spare_c08_tie_4_low,tied,,,spare_c08_tie_4_low < spare_c08_tie_4 sg13g2_tielo,,,clknet_leaf_86_clk_core,28.20,7,0.157,clknet_leaf_86_clk_core < clkbuf_leaf_86_clk_core sg13g2_buf_4 < clknet_5_13__f_clk_core < clkbuf_5_13__f_clk_core sg13g2_buf_2 < clknet_leaf_8_clk_core < clkbuf_leaf_8_clk_core sg13g2_buf_8 < clknet_2_1__f_clk_core < clkbuf_2_1__f_clk_core sg13g2_buf_16 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_8 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c08_sdfrbpq_1_1,sg13g2_sdfrbpq_1,1154.40,143.64,MX,spare_c08_tie_2_low,tied,,,spare_c08_tie_2_low < spare_c08_tie_2 sg13g2_tielo,,,clknet_leaf_86_clk_core,13.77,7,0.157,clknet_leaf_86_clk_core < clkbuf_leaf_86_clk_core sg13g2_buf_4 < clknet_5_13__f_clk_core < clkbuf_5_13__f_clk_core sg13g2_buf_2 < clknet_leaf_8_clk_core < clkbuf_leaf_8_clk_core sg13g2_buf_8 < clknet_2_1__f_clk_core < clkbuf_2_1__f_clk_core sg13g2_buf_16 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_8 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c09_sdfrbpq_1_0,sg13g2_sdfrbpq_1,1299.36,136.08,MX,spare_c09_tie_2_low,tied,,,spare_c09_tie_2_low < spare_c09_tie_2 sg13g2_tielo,,,clknet_leaf_86_clk_core,151.17,7,0.157,clknet_leaf_86_clk_core < clkbuf_leaf_86_clk_core sg13g2_buf_4 < clknet_5_13__f_clk_core < clkbuf_5_13__f_clk_core sg13g2_buf_2 < clknet_leaf_8_clk_core < clkbuf_leaf_8_clk_core sg13g2_buf_8 < clknet_2_1__f_clk_core < clkbuf_2_1__f_clk_core sg13g2_buf_16 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_8 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c09_sdfrbpq_1_1,sg13g2_sdfrbpq_1,1233.12,151.20,MX,spare_c09_tie_4_low,tied,,,spare_c09_tie_4_low < spare_c09_tie_4 sg13g2_tielo,,,clknet_leaf_86_clk_core,100.05,7,0.157,clknet_leaf_86_clk_core < clkbuf_leaf_86_clk_core sg13g2_buf_4 < clknet_5_13__f_clk_core < clkbuf_5_13__f_clk_core sg13g2_buf_2 < clknet_leaf_8_clk_core < clkbuf_leaf_8_clk_core sg13g2_buf_8 < clknet_2_1__f_clk_core < clkbuf_2_1__f_clk_core sg13g2_buf_16 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_8 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c10_sdfrbpq_1_0,sg13g2_sdfrbpq_1,1026.72,170.10,R0,spare_c10_tie_4_low,tied,,,spare_c10_tie_4_low < spare_c10_tie_4 sg13g2_tielo,,,clknet_leaf_86_clk_core,38.43,7,0.157,clknet_leaf_86_clk_core < clkbuf_leaf_86_clk_core sg13g2_buf_4 < clknet_5_13__f_clk_core < clkbuf_5_13__f_clk_core sg13g2_buf_2 < clknet_leaf_8_clk_core < clkbuf_leaf_8_clk_core sg13g2_buf_8 < clknet_2_1__f_clk_core < clkbuf_2_1__f_clk_core sg13g2_buf_16 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_8 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
spare_c10_sdfrbpq_1_1,sg13g2_sdfrbpq_1,954.24,166.32,MX,spare_c10_tie_2_low,tied,,,spare_c10_tie_2_low < spare_c10_tie_2 sg13g2_tielo,,,clknet_leaf_86_clk_core,82.68,7,0.157,clknet_leaf_86_clk_core < clkbuf_leaf_86_clk_core sg13g2_buf_4 < clknet_5_13__f_clk_core < clkbuf_5_13__f_clk_core sg13g2_buf_2 < clknet_leaf_8_clk_core < clkbuf_leaf_8_clk_core sg13g2_buf_8 < clknet_2_1__f_clk_core < clkbuf_2_1__f_clk_core sg13g2_buf_16 < clknet_1_0_0_clk_core < clkbuf_1_0_0_clk_core sg13g2_buf_8 < clknet_0_clk_core < clkbuf_0_clk_core sg13g2_buf_16 < clk_core < clk_core port,ok
