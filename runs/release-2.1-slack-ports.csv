# slack table of the ports, release-2.1 (run release-2.1, clean build of commit 945140c), written by make signoff (checks-eco, check-slack-table)
level,mode,corner,inputs,hold fresh,hold aged
skua_ldm,func,slow_1p08V_125C,phase,0.830,0.801
skua_ldm,func,slow_1p08V_125C,adc,0.714,0.685
skua_ldm,func,typ_1p20V_25C,phase,0.406,0.388
skua_ldm,func,typ_1p20V_25C,adc,0.322,0.304
skua_ldm,func,fast_1p32V_m40C,phase,0.185,0.173
skua_ldm,func,fast_1p32V_m40C,adc,0.110,0.098
skua_ldm,shift,slow_1p08V_125C,phase,0.830,0.801
skua_ldm,shift,slow_1p08V_125C,adc,0.714,0.685
skua_ldm,shift,typ_1p20V_25C,phase,0.406,0.388
skua_ldm,shift,typ_1p20V_25C,adc,0.322,0.304
skua_ldm,shift,fast_1p32V_m40C,phase,0.185,0.173
skua_ldm,shift,fast_1p32V_m40C,adc,0.110,0.098
