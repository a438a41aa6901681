# slack table of release-1.4 (commit da6b466), written by make checks-eco (check-slack-table on the patched top)
level,mode,corner,setup fresh,setup TNS fresh,setup aged,setup TNS aged,hold fresh,hold TNS fresh,hold aged,hold TNS aged
skua_lane,func,slow_1p08V_125C,0.826,0.000,0.716,0.000,0.400,0.000,0.350,0.000
skua_lane,func,typ_1p20V_25C,1.263,0.000,1.196,0.000,0.223,0.000,0.187,0.000
skua_lane,func,fast_1p32V_m40C,1.505,0.000,1.463,0.000,0.110,0.000,0.086,0.000
skua_lane,shift,slow_1p08V_125C,14.904,0.000,14.568,0.000,0.400,0.000,0.350,0.000
skua_lane,shift,typ_1p20V_25C,16.734,0.000,16.528,0.000,0.223,0.000,0.187,0.000
skua_lane,shift,fast_1p32V_m40C,17.757,0.000,17.624,0.000,0.110,0.000,0.086,0.000
skua_ldm,func,slow_1p08V_125C,1.032,0.000,0.841,0.000,0.340,0.000,0.299,0.000
skua_ldm,func,typ_1p20V_25C,2.117,0.000,2.002,0.000,0.211,0.000,0.184,0.000
skua_ldm,func,fast_1p32V_m40C,2.717,0.000,2.642,0.000,0.073,0.000,0.064,0.000
skua_ldm,shift,slow_1p08V_125C,22.369,0.000,22.124,0.000,0.268,0.000,0.225,0.000
skua_ldm,shift,typ_1p20V_25C,25.216,0.000,25.068,0.000,0.164,0.000,0.138,0.000
skua_ldm,shift,fast_1p32V_m40C,26.798,0.000,26.702,0.000,0.073,0.000,0.064,0.000
