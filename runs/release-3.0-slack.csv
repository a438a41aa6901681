# slack table of release-3.0 (run release-3.0, clean build of commit 9c18091; release commit 2ed3bf6), written by make signoff (checks, check-slack-table) on both levels
level,mode,corner,setup fresh,setup TNS fresh,setup aged,setup TNS aged,hold fresh,hold TNS fresh,hold aged,hold TNS aged
skua_lane,func,slow_1p08V_125C,0.330,0.000,0.235,0.000,0.376,0.000,0.323,0.000
skua_lane,func,typ_1p20V_25C,0.658,0.000,0.600,0.000,0.219,0.000,0.184,0.000
skua_lane,func,fast_1p32V_m40C,0.846,0.000,0.808,0.000,0.120,0.000,0.089,0.000
skua_lane,shift,slow_1p08V_125C,15.965,0.000,15.694,0.000,0.376,0.000,0.323,0.000
skua_lane,shift,typ_1p20V_25C,17.371,0.000,17.206,0.000,0.219,0.000,0.184,0.000
skua_lane,shift,fast_1p32V_m40C,18.186,0.000,18.081,0.000,0.120,0.000,0.089,0.000
skua_ldm,func,slow_1p08V_125C,1.085,0.000,0.903,0.000,0.369,0.000,0.301,0.000
skua_ldm,func,typ_1p20V_25C,1.890,0.000,1.780,0.000,0.213,0.000,0.171,0.000
skua_ldm,func,fast_1p32V_m40C,2.325,0.000,2.255,0.000,0.063,0.000,0.052,0.000
skua_ldm,shift,slow_1p08V_125C,23.187,0.000,22.929,0.000,0.344,0.000,0.232,0.000
skua_ldm,shift,typ_1p20V_25C,25.743,0.000,25.588,0.000,0.210,0.000,0.143,0.000
skua_ldm,shift,fast_1p32V_m40C,27.202,0.000,27.105,0.000,0.063,0.000,0.052,0.000
