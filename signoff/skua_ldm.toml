include = "signoff/skua_ldm.limits.toml"
design = "design.json"

[files]
synth = "build/skua_ldm/synth/skua_ldm.v"
def = "build/skua_ldm/final/skua_ldm.def"
gds = "build/skua_ldm/final/skua_ldm.gds"

[timing]
max_fanout = 8                 # the IHP cells' Liberty limit, clock tree included

# The layout flow reads the PDK's own technology LEF, whose via rules its
# grids use and the flow platform's copy lacks.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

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
gds = "build/skua_lane/final/skua_lane.gds"
lib = { slow = "build/skua_lane/final/skua_lane_slow.lib", typical = "build/skua_lane/final/skua_lane_typ.lib", fast = "build/skua_lane/final/skua_lane_fast.lib" }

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

# Two single flops of reset_control take rst_link_n on their clear. Neither
# can go metastable at release: the acknowledge's input is still low then,
# and the released flag leaves reset only on the acknowledge's clk_link edge.
[[crossing]]
scheme = "other"
from = ["rst_link_n"]
to = ["u_reset_control.core_acknowledge_n", "u_reset_control.link_xfifo_released"]
modes = ["func"]
reason = "the acknowledge's input is held low for two clk_link edges after rst_link_n rises, and the released flag's clear rises only with the acknowledge, so both releases are safe"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_link_n"]
modes = ["func"]
reason = "reset pins, asserted asynchronously and released through the reset synchronizers"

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
from = ["u_command_fifo.storage*", "u_drain_fifo.storage*", "u_response_fifo.storage*"]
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
