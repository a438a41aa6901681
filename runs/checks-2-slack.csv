level,mode,corner,setup fresh,setup TNS fresh,setup aged,setup TNS aged,hold fresh,hold TNS fresh,hold aged,hold TNS aged
skua_lane,func,slow_1p08V_125C,0.635,0.000,0.510,0.000,0.322,0.000,0.254,0.000
skua_lane,func,typ_1p20V_25C,1.102,0.000,1.026,0.000,0.166,0.000,0.123,0.000
skua_lane,func,fast_1p32V_m40C,1.371,0.000,1.322,0.000,0.078,0.000,0.050,0.000
skua_lane,shift,slow_1p08V_125C,15.154,0.000,14.823,0.000,0.322,0.000,0.254,0.000
skua_lane,shift,typ_1p20V_25C,16.923,0.000,16.724,0.000,0.166,0.000,0.123,0.000
skua_lane,shift,fast_1p32V_m40C,17.938,0.000,17.814,0.000,0.078,0.000,0.050,0.000
skua_ldm,func,slow_1p08V_125C,1.113,0.000,0.837,0.000,0.310,0.000,0.221,0.000
skua_ldm,func,typ_1p20V_25C,2.426,0.000,2.327,0.000,0.176,0.000,0.122,0.000
skua_ldm,func,fast_1p32V_m40C,2.912,0.000,2.849,0.000,0.076,0.000,0.044,0.000
skua_ldm,shift,slow_1p08V_125C,22.585,0.000,22.310,0.000,0.203,0.000,0.096,0.000
skua_ldm,shift,typ_1p20V_25C,25.274,0.000,25.106,0.000,0.093,0.000,0.030,0.000
skua_ldm,shift,fast_1p32V_m40C,26.799,0.000,26.689,0.000,0.038,0.000,0.002,0.000
