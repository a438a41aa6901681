# The top after a metal-only ECO on the 2.0 base: the same limits as skua_ldm.
kind = "block"
kit = "ihp-sg13g2"
cells = 28000                  # twice the planned 14,000 of the top's own logic

[timing]
max_slew_ns = 0.8              # data nets, clock nets 0.4 ns by own measurement

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.70               # 115 MHz from the ADC
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["clk_link"]
modes = ["func"]
period_ns = 12.5               # 80 MHz, asynchronous
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0               # scan shift, 25 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 3.5]          # the ADC abuts

[[timing.port]]
name = ["phase_*"]
modes = ["func"]
input_ns = [0.0, 4.7]          # the phase detector sits beyond the ADC

[[timing.port]]
name = ["fb_*"]
modes = ["func"]
output_ns = [0.0, 4.3]         # tagged stream

[[timing.port]]
name = ["link_*"]
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]         # scan shift I/O
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[limits]
ir_drop_pct = 0.8              # top grid share of the 2% per rail

[routing]
top_layer = "Metal5"           # signal layers Metal1 to Metal5
top_supply_layer = "TopMetal2" # top grid TopMetal1 and TopMetal2

[[goal]]
figure = "bench_samples_per_cycle"
min = 4.0                      # four samples per core cycle

[[goal]]
figure = "bench_drop_ppm"
max = 999.0                    # dropped updates under 0.1%

[[goal]]
figure = "bench_latency_cycles"
max = 11.0                     # west input to east output register

[[goal]]
figure = "die_area_um2"
max = 8470000.0                # outline at 52% partition utilization, about 3,530 x 2,397 um
