# slack table of release-4.0 (run release-4.0, clean build of commit 6d199ec; release commit 7b5659e), written by make signoff (checks, check-slack-table) on both levels
level,mode,corner,setup fresh,setup TNS fresh,setup aged,setup TNS aged,hold fresh,hold TNS fresh,hold aged,hold TNS aged
skua_lane,func,slow_1p08V_125C,0.330,0.000,0.235,0.000,0.376,0.000,0.323,0.000
skua_lane,func,typ_1p20V_25C,0.658,0.000,0.600,0.000,0.219,0.000,0.184,0.000
skua_lane,func,fast_1p32V_m40C,0.846,0.000,0.808,0.000,0.120,0.000,0.089,0.000
skua_lane,shift,slow_1p08V_125C,15.965,0.000,15.694,0.000,0.376,0.000,0.323,0.000
skua_lane,shift,typ_1p20V_25C,17.371,0.000,17.206,0.000,0.219,0.000,0.184,0.000
skua_lane,shift,fast_1p32V_m40C,18.186,0.000,18.081,0.000,0.120,0.000,0.089,0.000
skua_ldm,func,slow_1p08V_125C,0.915,0.000,0.726,0.000,0.371,0.000,0.289,0.000
skua_ldm,func,typ_1p20V_25C,1.775,0.000,1.661,0.000,0.201,0.000,0.151,0.000
skua_ldm,func,fast_1p32V_m40C,2.250,0.000,2.177,0.000,0.083,0.000,0.071,0.000
skua_ldm,shift,slow_1p08V_125C,23.253,0.000,22.897,0.000,0.252,0.000,0.202,0.000
skua_ldm,shift,typ_1p20V_25C,25.820,0.000,25.604,0.000,0.150,0.000,0.120,0.000
skua_ldm,shift,fast_1p32V_m40C,27.271,0.000,27.133,0.000,0.083,0.000,0.068,0.000
