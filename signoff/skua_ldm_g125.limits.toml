kind = "block"
kit = "ihp-sg13g2"

# The 125 MHz grade of a 500 MS/s ADC. Included ahead of skua_ldm.limits.toml,
# whose other limits stand.
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.00               # 125 MHz from the ADC
uncertainty_ns = [0.05, 0.26]

[[goal]]
figure = "power_mw"
max = 110.0                    # block power at the workload, 102 mW scaled by 125/115
