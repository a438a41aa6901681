level,mode,corner,setup fresh,setup TNS fresh,setup aged,setup TNS aged,hold fresh,hold TNS fresh,hold aged,hold TNS aged
skua_lane,func,slow_1p08V_125C,0.825,0.000,0.716,0.000,0.400,0.000,0.351,0.000
skua_lane,func,typ_1p20V_25C,1.262,0.000,1.196,0.000,0.223,0.000,0.188,0.000
skua_lane,func,fast_1p32V_m40C,1.512,0.000,1.471,0.000,0.111,0.000,0.087,0.000
skua_lane,shift,slow_1p08V_125C,14.904,0.000,14.569,0.000,0.400,0.000,0.351,0.000
skua_lane,shift,typ_1p20V_25C,16.734,0.000,16.529,0.000,0.223,0.000,0.188,0.000
skua_lane,shift,fast_1p32V_m40C,17.757,0.000,17.624,0.000,0.111,0.000,0.087,0.000
skua_ldm,func,slow_1p08V_125C,1.635,0.000,1.432,0.000,0.387,0.000,0.308,0.000
skua_ldm,func,typ_1p20V_25C,2.645,0.000,2.562,0.000,0.187,0.000,0.171,0.000
skua_ldm,func,fast_1p32V_m40C,3.088,0.000,3.037,0.000,0.027,0.000,0.018,0.000
skua_ldm,shift,slow_1p08V_125C,23.059,0.000,22.855,0.000,0.286,0.000,0.186,0.000
skua_ldm,shift,typ_1p20V_25C,25.663,0.000,25.540,0.000,0.156,0.000,0.085,0.000
skua_ldm,shift,fast_1p32V_m40C,27.107,0.000,27.029,0.000,0.027,0.000,0.018,0.000
