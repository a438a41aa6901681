net,layer,width_um,length_um,x_um,y_um,rule,check
clknet_leaf_3_clk_core,Metal3,0.200,0.520,3152.205,2107.040,below Metal4 and narrow,pin access
clknet_leaf_3_clk_core,Metal2,0.200,0.520,3152.060,2107.185,below Metal4 and narrow,pin access
clknet_leaf_3_clk_core,Metal5,0.400,81.640,3070.720,2099.800,met,pass
clknet_leaf_3_clk_core,Metal5,0.200,1.140,3069.880,2099.900,narrow,pin access
clknet_leaf_3_clk_core,Metal4,0.400,7.540,3151.960,2099.800,met,pass
clknet_0_clk_core,Metal3,0.200,0.520,3508.365,1298.120,below Metal4 and narrow,pin access
clknet_0_clk_core,Metal2,0.200,0.520,3508.220,1298.265,below Metal4 and narrow,pin access
clknet_0_clk_core,Metal3,0.200,0.520,3167.085,292.640,below Metal4 and narrow,pin access
clknet_0_clk_core,Metal4,0.200,0.520,3166.940,292.785,narrow,pin access
clknet_0_clk_core,Metal2,0.200,0.520,3166.940,292.785,below Metal4 and narrow,pin access
clknet_0_clk_core,Metal3,0.200,0.520,3161.325,897.860,below Metal4 and narrow,pin access
clknet_0_clk_core,Metal3,0.200,0.520,3160.845,2107.040,below Metal4 and narrow,pin access
clknet_0_clk_core,Metal2,0.200,0.520,3160.700,2107.185,below Metal4 and narrow,pin access
clknet_0_clk_core,Metal3,0.200,0.520,3156.525,1498.880,below Metal4 and narrow,pin access
clknet_0_clk_core,Metal2,0.200,0.520,3156.380,1499.025,below Metal4 and narrow,pin access
clknet_0_clk_core,Metal3,0.200,0.520,3074.925,1494.680,below Metal4 and narrow,pin access
clknet_0_clk_core,Metal4,0.200,0.520,3074.780,1494.825,narrow,pin access
clknet_0_clk_core,Metal2,0.200,0.520,3074.780,1494.825,below Metal4 and narrow,pin access
clknet_0_clk_core,Metal5,0.400,4.720,3156.280,1500.040,met,pass
clknet_0_clk_core,Metal5,0.400,86.320,3074.680,1494.580,met,pass
clknet_0_clk_core,Metal5,0.400,333.520,3175.000,1309.780,met,pass
clknet_0_clk_core,Metal5,0.400,14.800,3160.600,1309.780,met,pass
clknet_0_clk_core,Metal5,0.400,14.320,3161.080,1087.180,met,pass
clknet_0_clk_core,Metal5,0.400,5.200,3161.080,897.760,met,pass
clknet_0_clk_core,Metal5,0.400,1.360,3165.880,292.540,met,pass
clknet_0_clk_core,Metal4,0.400,12.160,3508.120,1298.020,met,pass
clknet_0_clk_core,Metal4,0.400,223.000,3175.000,1087.180,met,pass
clknet_0_clk_core,Metal4,0.400,605.620,3165.880,292.540,met,pass
clknet_0_clk_core,Metal4,0.400,189.820,3161.080,897.760,met,pass
clknet_0_clk_core,Metal4,0.400,605.715,3160.600,1500.040,met,pass
clknet_0_clk_core,Metal4,0.400,1.165,3160.600,2106.175,met,pass
clknet_0_clk_core,Metal4,0.400,5.860,3160.600,1494.580,met,pass
clknet_0_clk_core,Metal4,0.400,185.200,3160.600,1309.780,met,pass
clknet_0_clk_core,Metal4,0.400,1.660,3156.280,1498.780,met,pass
clknet_0_clk_core,Metal2,0.200,0.620,3161.180,897.440,below Metal4 and narrow,pin access
clknet_0_clk_core,Metal5,0.400,1.220,3160.600,2105.355,met,pass
clk_core,Metal3,0.200,0.520,3517.485,1298.120,below Metal4 and narrow,pin access
clk_core,Metal2,0.200,0.520,3517.340,1298.265,below Metal4 and narrow,pin access
clk_core,Metal5,0.200,1.040,3528.020,1303.160,narrow,pin access
clk_core,Metal5,0.400,11.080,3517.240,1303.060,met,pass
clk_core,Metal4,0.400,5.440,3517.240,1298.020,met,pass
clknet_leaf_0_clk_core,Metal3,0.200,0.475,3157.965,1498.040,below Metal4 and narrow,pin access
clknet_leaf_0_clk_core,Metal2,0.200,0.520,3157.775,1498.185,below Metal4 and narrow,pin access
clknet_leaf_0_clk_core,Metal5,0.400,87.400,3070.720,1498.780,met,pass
clknet_leaf_0_clk_core,Metal5,0.200,1.140,3069.880,1498.880,narrow,pin access
clknet_leaf_0_clk_core,Metal4,0.200,1.040,3157.820,1498.040,narrow,pin access
clknet_leaf_0_clk_core,Metal3,0.200,0.245,3157.775,1498.040,below Metal4 and narrow,pin access
clknet_leaf_2_clk_core,Metal3,0.200,0.520,3152.205,896.600,below Metal4 and narrow,pin access
clknet_leaf_2_clk_core,Metal2,0.200,0.520,3152.060,896.745,below Metal4 and narrow,pin access
clknet_leaf_2_clk_core,Metal5,0.400,81.640,3070.720,897.760,met,pass
clknet_leaf_2_clk_core,Metal5,0.200,1.140,3069.880,897.860,narrow,pin access
clknet_leaf_2_clk_core,Metal4,0.400,1.660,3151.960,896.500,met,pass
clknet_leaf_1_clk_core,Metal3,0.200,0.520,3159.405,293.060,below Metal4 and narrow,pin access
clknet_leaf_1_clk_core,Metal5,0.400,88.840,3070.720,296.740,met,pass
clknet_leaf_1_clk_core,Metal5,0.200,1.140,3069.880,296.840,narrow,pin access
clknet_leaf_1_clk_core,Metal4,0.400,4.180,3159.160,292.960,met,pass
clknet_leaf_1_clk_core,Metal2,0.200,0.620,3159.260,292.640,below Metal4 and narrow,pin access
