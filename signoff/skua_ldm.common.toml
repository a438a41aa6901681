# The top's configuration. skua_ldm.toml includes it and sets the decks.
include = ["signoff/skua_ldm_g125.limits.toml", "signoff/skua_ldm.limits.toml"]
design = "design.json"

# The layout flow's hold ECO times the routed layout before its final stage
# with -D layout=build/skua_ldm/route/skua_ldm_routed.def.
[vars]
layout = "build/skua_ldm/final/skua_ldm.def"

[files]
synth = "build/skua_ldm/synth/skua_ldm.v"
def = "$layout"
gds = "build/skua_ldm/final/skua_ldm_filled.gds"

[timing]
max_fanout = 8                 # the IHP cells' Liberty limit, clock tree included

[decks]
density = true

# The layout flow reads the PDK's own technology LEF, whose via rules its
# grids use and the flow platform's copy lacks.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# BENCH
# A second bench of the top cuts drain frames with core and link resets at
# every word and checks every port in every cycle around them.
[[extra_bench]]
top = "skua_edges_tb"
files = ["tb/skua_ref_pkg.sv", "tests/skua_edges_tb.sv"]
plusargs = ["+test=core_cuts +seed=1", "+test=link_cuts +seed=2", "+test=core_cuts +seed=3"]

# The testbench's runs beyond the twelve of the design description
[[extra_bench]]
top = "skua_tb"
files = ["tb/skua_ref_pkg.sv", "tb/skua_tb.sv"]
plusargs = ["+test=mask_mark +seed=12", "+test=mask_reset +seed=13", "+test=drain_in_clear +seed=14",
            "+test=spacing_460 +seed=15"]

# POWER
# The chip feeds the block from a ring around it, which joins every TopMetal2
# strap at both of its ends, 2 um inside the strap.
[power]
sources.VDD = [
    ["TopMetal2", 12.08, 51.34], ["TopMetal2", 3518.32, 51.34],
    ["TopMetal2", 12.08, 111.34], ["TopMetal2", 3518.32, 111.34],
    ["TopMetal2", 12.08, 171.34], ["TopMetal2", 3518.32, 171.34],
    ["TopMetal2", 12.08, 231.34], ["TopMetal2", 3518.32, 231.34],
    ["TopMetal2", 12.08, 291.34], ["TopMetal2", 3518.32, 291.34],
    ["TopMetal2", 12.08, 351.34], ["TopMetal2", 3518.32, 351.34],
    ["TopMetal2", 12.08, 411.34], ["TopMetal2", 3518.32, 411.34],
    ["TopMetal2", 12.08, 471.34], ["TopMetal2", 3518.32, 471.34],
    ["TopMetal2", 12.08, 531.34], ["TopMetal2", 3518.32, 531.34],
    ["TopMetal2", 12.08, 591.34], ["TopMetal2", 3518.32, 591.34],
    ["TopMetal2", 12.08, 651.34], ["TopMetal2", 3518.32, 651.34],
    ["TopMetal2", 12.08, 711.34], ["TopMetal2", 3518.32, 711.34],
    ["TopMetal2", 12.08, 771.34], ["TopMetal2", 3518.32, 771.34],
    ["TopMetal2", 12.08, 831.34], ["TopMetal2", 3518.32, 831.34],
    ["TopMetal2", 12.08, 891.34], ["TopMetal2", 3518.32, 891.34],
    ["TopMetal2", 12.08, 951.34], ["TopMetal2", 3518.32, 951.34],
    ["TopMetal2", 12.08, 1011.34], ["TopMetal2", 3518.32, 1011.34],
    ["TopMetal2", 12.08, 1071.34], ["TopMetal2", 3518.32, 1071.34],
    ["TopMetal2", 12.08, 1131.34], ["TopMetal2", 3518.32, 1131.34],
    ["TopMetal2", 12.08, 1191.34], ["TopMetal2", 3518.32, 1191.34],
    ["TopMetal2", 12.08, 1251.34], ["TopMetal2", 3518.32, 1251.34],
    ["TopMetal2", 12.08, 1311.34], ["TopMetal2", 3518.32, 1311.34],
    ["TopMetal2", 12.08, 1371.34], ["TopMetal2", 3518.32, 1371.34],
    ["TopMetal2", 12.08, 1431.34], ["TopMetal2", 3518.32, 1431.34],
    ["TopMetal2", 12.08, 1491.34], ["TopMetal2", 3518.32, 1491.34],
    ["TopMetal2", 12.08, 1551.34], ["TopMetal2", 3518.32, 1551.34],
    ["TopMetal2", 12.08, 1611.34], ["TopMetal2", 3518.32, 1611.34],
    ["TopMetal2", 12.08, 1671.34], ["TopMetal2", 3518.32, 1671.34],
    ["TopMetal2", 12.08, 1731.34], ["TopMetal2", 3518.32, 1731.34],
    ["TopMetal2", 12.08, 1791.34], ["TopMetal2", 3518.32, 1791.34],
    ["TopMetal2", 12.08, 1851.34], ["TopMetal2", 3518.32, 1851.34],
    ["TopMetal2", 12.08, 1911.34], ["TopMetal2", 3518.32, 1911.34],
    ["TopMetal2", 12.08, 1971.34], ["TopMetal2", 3518.32, 1971.34],
    ["TopMetal2", 12.08, 2031.34], ["TopMetal2", 3518.32, 2031.34],
    ["TopMetal2", 12.08, 2091.34], ["TopMetal2", 3518.32, 2091.34],
    ["TopMetal2", 12.08, 2151.34], ["TopMetal2", 3518.32, 2151.34],
    ["TopMetal2", 12.08, 2211.34], ["TopMetal2", 3518.32, 2211.34],
    ["TopMetal2", 12.08, 2271.34], ["TopMetal2", 3518.32, 2271.34],
    ["TopMetal2", 12.08, 2331.34], ["TopMetal2", 3518.32, 2331.34]
]
sources.VSS = [
    ["TopMetal2", 12.08, 21.34], ["TopMetal2", 3518.32, 21.34],
    ["TopMetal2", 12.08, 81.34], ["TopMetal2", 3518.32, 81.34],
    ["TopMetal2", 12.08, 141.34], ["TopMetal2", 3518.32, 141.34],
    ["TopMetal2", 12.08, 201.34], ["TopMetal2", 3518.32, 201.34],
    ["TopMetal2", 12.08, 261.34], ["TopMetal2", 3518.32, 261.34],
    ["TopMetal2", 12.08, 321.34], ["TopMetal2", 3518.32, 321.34],
    ["TopMetal2", 12.08, 381.34], ["TopMetal2", 3518.32, 381.34],
    ["TopMetal2", 12.08, 441.34], ["TopMetal2", 3518.32, 441.34],
    ["TopMetal2", 12.08, 501.34], ["TopMetal2", 3518.32, 501.34],
    ["TopMetal2", 12.08, 561.34], ["TopMetal2", 3518.32, 561.34],
    ["TopMetal2", 12.08, 621.34], ["TopMetal2", 3518.32, 621.34],
    ["TopMetal2", 12.08, 681.34], ["TopMetal2", 3518.32, 681.34],
    ["TopMetal2", 12.08, 741.34], ["TopMetal2", 3518.32, 741.34],
    ["TopMetal2", 12.08, 801.34], ["TopMetal2", 3518.32, 801.34],
    ["TopMetal2", 12.08, 861.34], ["TopMetal2", 3518.32, 861.34],
    ["TopMetal2", 12.08, 921.34], ["TopMetal2", 3518.32, 921.34],
    ["TopMetal2", 12.08, 981.34], ["TopMetal2", 3518.32, 981.34],
    ["TopMetal2", 12.08, 1041.34], ["TopMetal2", 3518.32, 1041.34],
    ["TopMetal2", 12.08, 1101.34], ["TopMetal2", 3518.32, 1101.34],
    ["TopMetal2", 12.08, 1161.34], ["TopMetal2", 3518.32, 1161.34],
    ["TopMetal2", 12.08, 1221.34], ["TopMetal2", 3518.32, 1221.34],
    ["TopMetal2", 12.08, 1281.34], ["TopMetal2", 3518.32, 1281.34],
    ["TopMetal2", 12.08, 1341.34], ["TopMetal2", 3518.32, 1341.34],
    ["TopMetal2", 12.08, 1401.34], ["TopMetal2", 3518.32, 1401.34],
    ["TopMetal2", 12.08, 1461.34], ["TopMetal2", 3518.32, 1461.34],
    ["TopMetal2", 12.08, 1521.34], ["TopMetal2", 3518.32, 1521.34],
    ["TopMetal2", 12.08, 1581.34], ["TopMetal2", 3518.32, 1581.34],
    ["TopMetal2", 12.08, 1641.34], ["TopMetal2", 3518.32, 1641.34],
    ["TopMetal2", 12.08, 1701.34], ["TopMetal2", 3518.32, 1701.34],
    ["TopMetal2", 12.08, 1761.34], ["TopMetal2", 3518.32, 1761.34],
    ["TopMetal2", 12.08, 1821.34], ["TopMetal2", 3518.32, 1821.34],
    ["TopMetal2", 12.08, 1881.34], ["TopMetal2", 3518.32, 1881.34],
    ["TopMetal2", 12.08, 1941.34], ["TopMetal2", 3518.32, 1941.34],
    ["TopMetal2", 12.08, 2001.34], ["TopMetal2", 3518.32, 2001.34],
    ["TopMetal2", 12.08, 2061.34], ["TopMetal2", 3518.32, 2061.34],
    ["TopMetal2", 12.08, 2121.34], ["TopMetal2", 3518.32, 2121.34],
    ["TopMetal2", 12.08, 2181.34], ["TopMetal2", 3518.32, 2181.34],
    ["TopMetal2", 12.08, 2241.34], ["TopMetal2", 3518.32, 2241.34],
    ["TopMetal2", 12.08, 2301.34], ["TopMetal2", 3518.32, 2301.34],
    ["TopMetal2", 12.08, 2361.34], ["TopMetal2", 3518.32, 2361.34]
]

[[mode]]
name = "func"
sdc = ["constraints/skua_ldm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/skua_ldm_shift.sdc"]

# MACROS
[[macro]]
name = "skua_lane"
lef = "build/skua_lane/final/skua_lane.lef"
gds = "build/skua_lane/final/skua_lane_filled.gds"
lib = { slow = "build/skua_lane/final/skua_lane_slow.lib", typical = "build/skua_lane/final/skua_lane_typ.lib", fast = "build/skua_lane/final/skua_lane_fast.lib" }
# The partition's whole run, for its power and its verdict
report = "build/signoff/skua_lane/report.json"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# CROSSINGS
# In shift, scan_mode takes both reset pins straight to the registers.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_link_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, and the tester drives both resets against the shift clocks"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n"]
to = ["u_reset_control.u_core_pin_sync.first_stage"]
modes = ["func"]
reason = "the core reset pin is first sampled in clk_link, so that the configuration port closes before the core enters reset"

# A link reset reaches each clock only as data, so the link domain and the
# link sides of the crossings enter reset in step with clk_link, and the core
# sides in step with clk_core, while the other clock's registers run.
[[crossing]]
scheme = "synchroniser"
from = ["rst_link_n"]
to = ["u_reset_control.u_link_reset_sync.first_stage"]
modes = ["func"]
reason = "a link reset sampled in clk_link, so that the link domain and the link sides of the crossings are cleared just after a clk_link edge, and the command FIFO's words, which that reset leaves, never load from them while they clear"

[[crossing]]
scheme = "synchroniser"
from = ["rst_link_n"]
to = ["u_reset_control.u_core_xfifo_sync.first_stage"]
modes = ["func"]
reason = "a link reset sampled in clk_core, so that the core sides of the crossings are cleared just after a clk_core edge and no core register outside them samples them while they clear"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_link_n"]
modes = ["func"]
reason = "reset pins, released through the reset synchronizers. rst_core_n asserts, through the acknowledge, the core domain whole with both sides of the crossings and every FIFO word. While rst_link_n is low too, the core reset request falls at once, and that request is the only clear that rst_link_n reaches outside its two synchronizers"

[[crossing]]
scheme = "reset"
from = ["u_reset_control.core_acknowledge_n"]
modes = ["func"]
reason = "the link side's acknowledge asserts the core reset and is released through the core reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_control.u_core_xfifo_sync.q"]
reason = "the core sides of the crossings have left reset, passed back to clk_link before the port reopens"

[[crossing]]
scheme = "synchroniser"
from = ["u_readout_framer.frame_taken"]
reason = "toggle for each drain frame whose CRC word the link took"

[[crossing]]
scheme = "synchroniser"
from = ["u_command_fifo.write_gray", "u_command_fifo.read_gray",
        "u_drain_fifo.write_gray", "u_drain_fifo.read_gray",
        "u_response_fifo.write_gray", "u_response_fifo.read_gray"]
reason = "Gray-coded FIFO pointers"

[[crossing]]
scheme = "qualified"
from = ["u_command_fifo.gen_word*", "u_drain_fifo.gen_word*", "u_response_fifo.gen_word*"]
reason = "FIFO words, read only once the synchronized write pointer has passed them"

# SCAN
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func"]
reason = "chain inputs carry no data in func, where the tester holds them and scan_en low keeps every scan flop on its functional input"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the top's chains 32 to 39 are stitched by placement, so the RTL leaves their outputs tied low"
