# CLOCK DOMAIN CROSSINGS
set crossing_bound [expr {min([get_property [get_clocks clk_core] period], [get_property [get_clocks clk_link] period])}]

# clk_core and clk_link are asynchronous. Every path between them keeps a
# bound of one period of the faster clock, so the bits of a Gray pointer, and
# the FIFO word that it announces, settle within one cycle of either clock.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_link]
# same bound from the link side
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_core]

# Hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_link]
# likewise from the link side
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_core]
