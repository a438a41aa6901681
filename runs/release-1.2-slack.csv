# slack table of release-1.2 (commit 77c3649), written by make check-slack-table
level,mode,corner,setup fresh,setup TNS fresh,setup aged,setup TNS aged,hold fresh,hold TNS fresh,hold aged,hold TNS aged
skua_lane,func,slow_1p08V_125C,0.825,0.000,0.716,0.000,0.400,0.000,0.351,0.000
skua_lane,func,typ_1p20V_25C,1.262,0.000,1.196,0.000,0.223,0.000,0.188,0.000
skua_lane,func,fast_1p32V_m40C,1.512,0.000,1.471,0.000,0.111,0.000,0.087,0.000
skua_lane,shift,slow_1p08V_125C,14.904,0.000,14.569,0.000,0.400,0.000,0.351,0.000
skua_lane,shift,typ_1p20V_25C,16.734,0.000,16.529,0.000,0.223,0.000,0.188,0.000
skua_lane,shift,fast_1p32V_m40C,17.757,0.000,17.624,0.000,0.111,0.000,0.087,0.000
skua_ldm,func,slow_1p08V_125C,1.043,0.000,0.854,0.000,0.389,0.000,0.316,0.000
skua_ldm,func,typ_1p20V_25C,2.125,0.000,2.008,0.000,0.230,0.000,0.178,0.000
skua_ldm,func,fast_1p32V_m40C,2.721,0.000,2.646,0.000,0.070,0.000,0.061,0.000
skua_ldm,shift,slow_1p08V_125C,22.406,0.000,22.164,0.000,0.266,0.000,0.223,0.000
skua_ldm,shift,typ_1p20V_25C,25.239,0.000,25.091,0.000,0.161,0.000,0.134,0.000
skua_ldm,shift,fast_1p32V_m40C,26.810,0.000,26.716,0.000,0.070,0.000,0.061,0.000
