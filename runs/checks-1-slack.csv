level,mode,corner,setup fresh,setup TNS fresh,setup aged,setup TNS aged,hold fresh,hold TNS fresh,hold aged,hold TNS aged
skua_lane,func,slow_1p08V_125C,0.673,0.000,0.550,0.000,0.318,0.000,0.233,0.000
skua_lane,func,typ_1p20V_25C,1.149,0.000,1.088,0.000,0.159,0.000,0.115,0.000
skua_lane,func,fast_1p32V_m40C,1.348,0.000,1.297,0.000,0.068,0.000,0.039,0.000
skua_lane,shift,slow_1p08V_125C,15.248,0.000,14.924,0.000,0.318,0.000,0.233,0.000
skua_lane,shift,typ_1p20V_25C,16.896,0.000,16.694,0.000,0.159,0.000,0.115,0.000
skua_lane,shift,fast_1p32V_m40C,17.862,0.000,17.731,0.000,0.068,0.000,0.039,0.000
skua_ldm,func,slow_1p08V_125C,0.744,0.000,0.190,0.000,0.305,0.000,0.150,0.000
skua_ldm,func,typ_1p20V_25C,2.090,0.000,1.975,0.000,0.173,0.000,0.083,0.000
skua_ldm,func,fast_1p32V_m40C,2.632,0.000,2.557,0.000,0.093,0.000,0.028,0.000
skua_ldm,shift,slow_1p08V_125C,22.414,0.000,22.123,0.000,0.023,0.000,-0.124,-1.150
skua_ldm,shift,typ_1p20V_25C,25.115,0.000,24.934,0.000,-0.017,-0.033,-0.110,-1.249
skua_ldm,shift,fast_1p32V_m40C,26.636,0.000,26.515,0.000,-0.057,-0.315,-0.117,-1.902
