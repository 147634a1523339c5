# cierzo_v2: release 1.1's sources with the three change sets, laid out again, held to the same limits as cierzo.
kind = "block"
kit = "ihp-sg13g2"
# Ceiling: twice the planned size of about 100,000 cells, corrected from the first synthesis.
cells = 200000

[limits]
ir_drop_pct = 3.0

# Signals use Metal1 to Metal5, ports included: each port is drawn on its pad cell's pad pin at Metal5
# or below, and the bond pads' TopMetal2 belongs to the kit's cells.
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["afe_clk"]
modes = ["func", "shift"]
period_ns = 27.126

# The AFE's 36.864 MHz reference, received by a digital input pad.
[[timing.clock]]
name = ["afe_ref"]
modes = ["func", "shift"]
period_ns = 27.126
optional = true

[[timing.clock]]
name = ["hclk"]
modes = ["func", "shift"]
period_ns = 40.0

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = ["hi_data*", "hi_valid", "hi_start"]
modes = ["func"]
input_ns = [2.0, 18.0]
against = "pin"

[[timing.port]]
name = ["ho_data*", "ho_valid", "ho_start", "hi_ready"]
modes = ["func"]
output_ns = [0.0, 20.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = ["hi_data*"]
modes = ["shift"]
input_ns = [2.0, 18.0]
against = "pin"

[[timing.port]]
name = ["ho_data*"]
modes = ["shift"]
output_ns = [0.0, 20.0]
load_ff = 10000
against = "pin"

[[goal]]
figure = "bench_pass_cycles"
max = 64

[[goal]]
figure = "bench_payload_kbps"
min = 5696

# Outline fixed at RTL freeze by 53% starting utilization: 3039 x 3039 um.
[[goal]]
figure = "die_area_um2"
max = 9235521
