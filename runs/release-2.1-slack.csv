# slack table of release-2.1 (run release-2.1, clean build of commit 945140c; release commit 35e34bf), written by make signoff (checks-eco, check-slack-table) on the partition and the patched top
level,mode,corner,setup fresh,setup TNS fresh,setup aged,setup TNS aged,hold fresh,hold TNS fresh,hold aged,hold TNS aged
skua_lane,func,slow_1p08V_125C,0.297,0.000,0.200,0.000,0.374,0.000,0.292,0.000
skua_lane,func,typ_1p20V_25C,0.681,0.000,0.639,0.000,0.212,0.000,0.167,0.000
skua_lane,func,fast_1p32V_m40C,0.840,0.000,0.802,0.000,0.100,0.000,0.078,0.000
skua_lane,shift,slow_1p08V_125C,15.698,0.000,15.417,0.000,0.374,0.000,0.292,0.000
skua_lane,shift,typ_1p20V_25C,17.220,0.000,17.047,0.000,0.212,0.000,0.167,0.000
skua_lane,shift,fast_1p32V_m40C,18.108,0.000,17.997,0.000,0.100,0.000,0.078,0.000
skua_ldm,func,slow_1p08V_125C,1.221,0.000,1.053,0.000,0.359,0.000,0.305,0.000
skua_ldm,func,typ_1p20V_25C,1.967,0.000,1.864,0.000,0.203,0.000,0.170,0.000
skua_ldm,func,fast_1p32V_m40C,2.387,0.000,2.319,0.000,0.084,0.000,0.072,0.000
skua_ldm,shift,slow_1p08V_125C,23.701,0.000,23.495,0.000,0.359,0.000,0.306,0.000
skua_ldm,shift,typ_1p20V_25C,26.047,0.000,25.922,0.000,0.203,0.000,0.170,0.000
skua_ldm,shift,fast_1p32V_m40C,27.391,0.000,27.313,0.000,0.084,0.000,0.072,0.000
