level,mode,corner,setup fresh,setup TNS fresh,setup aged,setup TNS aged,hold fresh,hold TNS fresh,hold aged,hold TNS aged
skua_lane,func,slow_1p08V_125C,0.614,0.000,0.489,0.000,0.303,0.000,0.219,0.000
skua_lane,func,typ_1p20V_25C,1.127,0.000,1.056,0.000,0.156,0.000,0.101,0.000
skua_lane,func,fast_1p32V_m40C,1.364,0.000,1.316,0.000,0.065,0.000,0.029,0.000
skua_lane,shift,slow_1p08V_125C,14.985,0.000,14.646,0.000,0.303,0.000,0.219,0.000
skua_lane,shift,typ_1p20V_25C,16.819,0.000,16.615,0.000,0.156,0.000,0.101,0.000
skua_lane,shift,fast_1p32V_m40C,17.861,0.000,17.732,0.000,0.065,0.000,0.029,0.000
skua_ldm,func,slow_1p08V_125C,1.317,0.000,1.057,0.000,0.451,0.000,0.350,0.000
skua_ldm,func,typ_1p20V_25C,2.516,0.000,2.424,0.000,0.255,0.000,0.192,0.000
skua_ldm,func,fast_1p32V_m40C,2.987,0.000,2.930,0.000,0.138,0.000,0.100,0.000
skua_ldm,shift,slow_1p08V_125C,22.609,0.000,22.338,0.000,0.190,0.000,0.162,0.000
skua_ldm,shift,typ_1p20V_25C,25.321,0.000,25.157,0.000,0.087,0.000,0.070,0.000
skua_ldm,shift,fast_1p32V_m40C,26.841,0.000,26.735,0.000,0.038,0.000,0.027,0.000
