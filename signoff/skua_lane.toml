include = ["signoff/skua_lane_g125.limits.toml", "signoff/skua_lane.limits.toml"]
design = "designs/skua_lane.json"

# The layout flow extracts the final partition for its views with this
# path, and another layout with -D layout=FILE.
[vars]
layout = "build/skua_lane/final/skua_lane.def"

[files]
synth = "build/skua_lane/synth/skua_lane.v"
def = "$layout"
gds = "build/skua_lane/final/skua_lane_filled.gds"

[timing]
max_fanout = 8                 # the IHP cells' Liberty limit, clock tree included

# The west inputs come from the top's pins, the east edge is registered on
# both sides within about 150 um. The budgets are fixed in ns, since the
# top's paths to the pins do not shrink with the period.
[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 4.15]

[[timing.port]]
name = ["phase_*"]
modes = ["func"]
input_ns = [0.20, 6.25]

[[timing.port]]
name = ["phase_*"]
modes = ["shift"]
input_ns = [0.20, 20.0]

# The top delivers the synchronized reset early, so that recovery across
# the 3 mm strip keeps most of the cycle.
[[timing.port]]
name = ["rst_core_n"]
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["upd_grant", "hist_armed", "op_*", "cfg_valid", "cfg_write", "cfg_addr", "cfg_wdata", "scan_in"]
modes = ["func"]
input_ns = [0.0, 4.35]

# The top's allocator takes the update straight from the pin.
[[timing.port]]
name = ["stream_word", "stream_valid", "upd_valid", "upd_bin", "upd_charge", "clear_done", "rd_*", "cfg_rvalid", "cfg_rdata", "scan_out"]
modes = ["func"]
output_ns = [0.0, 6.5]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# The spares and decap stand in the layout from placement and from before
# the global route, and the final DEF is the routed one unchanged, so the
# partition has no fix or ECO for a frozen table to compare (the sign-off
# command refuses a start that is the final layout itself).

[decks]
density = true

# The layout flow reads the PDK's own technology LEF, whose via rules its
# grids use and the flow platform's copy lacks.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[mode]]
name = "func"
sdc = ["constraints/skua_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/skua_lane_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[crossing]]
scheme = "static"
from = ["lane_id"]
reason = "lane number, tied off to a constant at each instance in the top"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no lane register is wider than 26 bits (table entries use bits 25:16 and 11:0), so the top bits of the write data are never stored"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the eight chains are stitched by placement, so the RTL leaves scan_out tied low"
