# slack table of the ports, release-3.0 (run release-3.0, clean build of commit 9c18091; release commit 2ed3bf6), written by make signoff (checks, check-slack-table)
level,mode,corner,inputs,hold fresh,hold aged
skua_ldm,func,slow_1p08V_125C,phase,0.964,0.935
skua_ldm,func,slow_1p08V_125C,adc,0.575,0.547
skua_ldm,func,typ_1p20V_25C,phase,0.493,0.476
skua_ldm,func,typ_1p20V_25C,adc,0.244,0.227
skua_ldm,func,fast_1p32V_m40C,phase,0.239,0.227
skua_ldm,func,fast_1p32V_m40C,adc,0.063,0.052
skua_ldm,shift,slow_1p08V_125C,phase,0.964,0.935
skua_ldm,shift,slow_1p08V_125C,adc,0.575,0.547
skua_ldm,shift,typ_1p20V_25C,phase,0.493,0.476
skua_ldm,shift,typ_1p20V_25C,adc,0.244,0.227
skua_ldm,shift,fast_1p32V_m40C,phase,0.239,0.227
skua_ldm,shift,fast_1p32V_m40C,adc,0.063,0.052
