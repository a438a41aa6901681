# slack table of the ports, release-4.0 (run release-4.0, clean build of commit 6d199ec; release commit 7b5659e), written by make signoff (checks, check-slack-table)
level,mode,corner,inputs,hold fresh,hold aged
skua_ldm,func,slow_1p08V_125C,phase,0.872,0.842
skua_ldm,func,slow_1p08V_125C,adc,0.557,0.527
skua_ldm,func,typ_1p20V_25C,phase,0.454,0.436
skua_ldm,func,typ_1p20V_25C,adc,0.246,0.228
skua_ldm,func,fast_1p32V_m40C,phase,0.239,0.227
skua_ldm,func,fast_1p32V_m40C,adc,0.083,0.071
skua_ldm,shift,slow_1p08V_125C,phase,0.872,0.842
skua_ldm,shift,slow_1p08V_125C,adc,0.557,0.527
skua_ldm,shift,typ_1p20V_25C,phase,0.454,0.436
skua_ldm,shift,typ_1p20V_25C,adc,0.246,0.228
skua_ldm,shift,fast_1p32V_m40C,phase,0.239,0.227
skua_ldm,shift,fast_1p32V_m40C,adc,0.083,0.071
