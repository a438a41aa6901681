# slack table of the ports, release-2.0 (commit 669f5ba), written by make signoff (check-slack-table)
level,mode,corner,inputs,hold fresh,hold aged
skua_ldm,func,slow_1p08V_125C,phase,0.830,0.801
skua_ldm,func,slow_1p08V_125C,adc,0.714,0.686
skua_ldm,func,typ_1p20V_25C,phase,0.407,0.389
skua_ldm,func,typ_1p20V_25C,adc,0.322,0.304
skua_ldm,func,fast_1p32V_m40C,phase,0.185,0.173
skua_ldm,func,fast_1p32V_m40C,adc,0.110,0.098
skua_ldm,shift,slow_1p08V_125C,phase,0.830,0.801
skua_ldm,shift,slow_1p08V_125C,adc,0.714,0.686
skua_ldm,shift,typ_1p20V_25C,phase,0.407,0.389
skua_ldm,shift,typ_1p20V_25C,adc,0.322,0.304
skua_ldm,shift,fast_1p32V_m40C,phase,0.185,0.173
skua_ldm,shift,fast_1p32V_m40C,adc,0.110,0.098
