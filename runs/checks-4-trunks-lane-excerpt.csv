net,layer,width_um,length_um,x_um,y_um,rule,check
clk_core,Metal3,0.200,0.505,2300.685,40.640,below Metal4 and narrow,pin access
clk_core,Metal2,0.200,0.520,2300.525,40.785,below Metal4 and narrow,pin access
clk_core,Metal3,0.200,0.520,2299.725,35.600,below Metal4 and narrow,pin access
clk_core,Metal4,0.200,0.520,2299.580,35.745,narrow,pin access
clk_core,Metal2,0.200,0.520,2299.580,35.745,below Metal4 and narrow,pin access
clk_core,Metal5,0.200,0.380,3009.020,285.500,narrow,pin access
clk_core,Metal5,0.400,14.320,2995.000,216.520,met,pass
clk_core,Metal5,0.400,94.000,2901.400,129.580,met,pass
clk_core,Metal5,0.400,214.960,2300.440,103.120,met,pass
clk_core,Metal5,0.400,386.800,2515.000,100.600,met,pass
clk_core,Metal5,0.400,1.360,2299.480,35.500,met,pass
clk_core,Metal4,0.200,1.160,3009.020,284.540,narrow,pin access
clk_core,Metal4,0.400,68.320,3008.920,216.520,met,pass
clk_core,Metal4,0.400,87.340,2995.000,129.580,met,pass
clk_core,Metal4,0.400,29.380,2901.400,100.600,met,pass
clk_core,Metal4,0.400,2.920,2515.000,100.600,met,pass
clk_core,Metal4,0.400,62.770,2300.440,40.750,met,pass
clk_core,Metal4,0.200,0.410,2300.540,40.640,narrow,pin access
clk_core,Metal4,0.200,2.090,2300.540,38.750,narrow,pin access
clk_core,Metal4,0.400,3.550,2300.440,35.500,met,pass
