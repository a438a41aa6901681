kind = "block"
kit = "ihp-sg13g2"

# The 125 MHz grade of a 500 MS/s ADC. Included ahead of skua_lane.limits.toml,
# whose other limits stand.
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.00               # 125 MHz from the ADC
uncertainty_ns = [0.05, 0.26]
