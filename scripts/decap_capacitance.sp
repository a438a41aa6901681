decap cell capacitance and leakage at the typical corner
* Run from a folder holding the kit's ngspice .spiceinit, with PDK_ROOT and
* PDK=ihp-sg13g2 set: ngspice -b scripts/decap_capacitance.sp
.lib cornerMOSlv.lib mos_tt
.include sg13g2_stdcell.spice
.temp 25

xdecap8 vdd8 0 sg13g2_decap_8
xdecap4 vdd4 0 sg13g2_decap_4
v8 vdd8 0 dc 1.2 ac 1
v4 vdd4 0 dc 1.2 ac 1

.control
op
let leak8 = -i(v8)
let leak4 = -i(v4)
ac lin 1 1e6 1e6
let c8 = -imag(i(v8)) / (2 * pi * 1e6)
let c4 = -imag(i(v4)) / (2 * pi * 1e6)
print c8 c4
print op1.leak8 op1.leak4
.endc
.end
