# paths into and out of the fb_word<i>[31] registers and the ECO's changed nets, release-2.1 (run release-2.1, clean build of commit 945140c), written by make signoff (checks-eco, check-mark-paths, scripts/checks/mark_paths.tcl); slack in ns, transition in ns
mode,corner,paths,fresh,aged
func,fast_1p32V_m40C,register_setup,5.747,5.615
func,fast_1p32V_m40C,register_hold,0.404,0.389
func,fast_1p32V_m40C,mask_setup,6.968,6.922
func,fast_1p32V_m40C,mask_hold,0.404,0.389
func,fast_1p32V_m40C,port_setup,2.871,2.816
func,fast_1p32V_m40C,port_hold,0.269,0.241
func,fast_1p32V_m40C,eco_transition,0.190,0.190
func,slow_1p08V_125C,register_setup,2.812,2.477
func,slow_1p08V_125C,register_hold,1.103,1.065
func,slow_1p08V_125C,mask_setup,5.651,5.525
func,slow_1p08V_125C,mask_hold,1.103,1.065
func,slow_1p08V_125C,port_setup,1.994,1.850
func,slow_1p08V_125C,port_hold,0.756,0.684
func,slow_1p08V_125C,eco_transition,0.537,0.537
func,typ_1p20V_25C,register_setup,4.701,4.496
func,typ_1p20V_25C,register_hold,0.648,0.624
func,typ_1p20V_25C,mask_setup,6.493,6.418
func,typ_1p20V_25C,mask_hold,0.648,0.624
func,typ_1p20V_25C,port_setup,2.551,2.464
func,typ_1p20V_25C,port_hold,0.447,0.403
func,typ_1p20V_25C,eco_transition,0.321,0.321
shift,fast_1p32V_m40C,register_setup,37.747,37.615
shift,fast_1p32V_m40C,register_hold,0.404,0.389
shift,fast_1p32V_m40C,mask_setup,38.968,38.922
shift,fast_1p32V_m40C,mask_hold,0.404,0.389
shift,fast_1p32V_m40C,port_setup,29.171,29.116
shift,fast_1p32V_m40C,port_hold,0.269,0.241
shift,fast_1p32V_m40C,eco_transition,0.190,0.190
shift,slow_1p08V_125C,register_setup,34.812,34.477
shift,slow_1p08V_125C,register_hold,1.103,1.065
shift,slow_1p08V_125C,mask_setup,37.652,37.525
shift,slow_1p08V_125C,mask_hold,1.103,1.065
shift,slow_1p08V_125C,port_setup,28.294,28.150
shift,slow_1p08V_125C,port_hold,0.756,0.684
shift,slow_1p08V_125C,eco_transition,0.537,0.537
shift,typ_1p20V_25C,register_setup,36.701,36.496
shift,typ_1p20V_25C,register_hold,0.648,0.624
shift,typ_1p20V_25C,mask_setup,38.493,38.417
shift,typ_1p20V_25C,mask_hold,0.648,0.624
shift,typ_1p20V_25C,port_setup,28.851,28.764
shift,typ_1p20V_25C,port_hold,0.447,0.403
shift,typ_1p20V_25C,eco_transition,0.321,0.321
