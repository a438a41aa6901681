kind = "block"
kit = "ihp-sg13g2"
cells = 30000                  # twice the planned 15,000

[timing]
max_slew_ns = 0.8              # data nets, clock nets 0.4 ns by own measurement

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.70               # 115 MHz from the ADC
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0               # scan shift, 25 MHz
uncertainty_ns = [0.05, 0.26]

[limits]
ir_drop_pct = 1.2              # partition share of the 2% per rail

[routing]
top_layer = "Metal5"           # signal layers Metal1 to Metal5
top_supply_layer = "TopMetal1" # partition grid Metal5 and TopMetal1

[[goal]]
figure = "die_area_um2"
max = 1718000.0                # partition outline at 52% utilization, about 3,010 x 571 um
