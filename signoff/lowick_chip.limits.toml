kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "tdm_bclk"
modes = ["func", "bist"]
period_ns = 244.14
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["tdm_din*", "tdm_fsync"]
modes = ["func", "bist"]
input_ns = [0.0, 55.0]

[[timing.port]]
name = "tdm_dout*"
modes = ["func", "bist"]
output_ns = [0.0, 60.0]

[[timing.port]]
name = ["ring_din", "ring_frame"]
modes = ["func", "bist"]
input_ns = [0.0, 40.0]

[[timing.port]]
name = ["ring_dout", "irq", "bist_pass"]
modes = ["func", "bist"]
output_ns = [0.0, 50.0]

[[goal]]
figure = "bench_frame_cycles"
max = 1024

[[goal]]
figure = "bench_hop_cycles"
max = 16384

# Outline fixed at RTL freeze: die 2658 x 2658 um, from 53% starting utilization.
[[goal]]
figure = "die_area_um2"
min = 7064000
max = 7066000
