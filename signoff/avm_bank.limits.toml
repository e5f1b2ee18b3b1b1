kind = "block"
kit = "ihp-sg13g2"
cells = 66000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["clk", "pclk"]
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "sv_*"
modes = ["func", "shift"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "step_strobe"
modes = ["func", "shift"]
input_ns = [0.0, 4.4]

[[timing.port]]
name = "inj_*"
modes = ["func", "shift"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "probe_*"
modes = ["func", "shift"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "apb_*"
modes = ["func", "shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_step_channels"
min = 92

[[goal]]
figure = "bench_step_cycles"
max = 600

[[goal]]
figure = "bench_drain_cycles"
max = 48

# Outline at RTL freeze: 1.5:1 at 52% starting utilization. The ten-lane netlist (58,082 cells)
# gives 2458.08 x 1636.74 um (4,023,238 um2); the limit leaves about 2% for the DC link's terms.
[[goal]]
figure = "die_area_um2"
max = 4100000
