# dunmurry-blerx chip level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# Ceiling of twice the planned 32,000 placed cells
cells = 64000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# 2% (24 mV) at 1.25 times peak power is 1.6% at the workload's peak
[limits]
ir_drop_pct = 1.6

# Every crossing and asynchronous input is bounded by one core period
[timing]
max_delay_ns = 6.944

# Scan shift and capture at 25 MHz on the core clock pad
[[timing.clock]]
name = ["out_clk"]
modes = ["shift", "capture"]
period_ns = 80.0
optional = true

[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 40.0

# Functional and BIST clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 6.944

[[timing.clock]]
name = ["adc_clk"]
modes = ["func", "bist"]
period_ns = 20.833

[[timing.clock]]
name = ["out_clk"]
modes = ["func", "bist"]
period_ns = 13.889

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "bist"]
period_ns = 100.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.2]

# Scan pins share the data pads
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
against = "pin"

# ADC bus, data on both edges of its forwarded clock
[[timing.port]]
name = ["adc_data*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.2]
both_edges = true
against = "pin"

# Output stream against the forwarded 72 MHz clock
[[timing.port]]
name = ["out_data*", "out_valid", "out_sop"]
modes = ["func", "bist"]
output_ns = [0.0, 6.5]
against = "pin"

# Register ring
[[timing.port]]
name = ["ring_sdi", "ring_cs_n"]
modes = ["func", "bist"]
input_ns = [0.0, 45.0]
against = "pin"

[[timing.port]]
name = ["ring_sdo"]
modes = ["func", "bist"]
output_ns = [0.0, 45.0]
against = "pin"

# Board drive and load on every pin
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# Outline fixed at RTL freeze: 53% core utilisation gives a 1968.96 x 2037.42 um
# core in a 2700 x 2770 um die
[[goal]]
figure = "die_area_um2"
max = 7479000

# Twelve SRAMs at their specified sizes
[[goal]]
figure = "macro_area_um2"
min = 691000

# Sustained workload: all 40 channels within 50,000 core cycles
[[goal]]
figure = "bench_workload_packets"
min = 40

[[goal]]
figure = "bench_workload_cycles"
max = 50000

# Latency from the last ADC sample of the access address at the west pads
# (the completing sample) to the match's stamp, on every channel and lane
[[goal]]
figure = "bench_max_latency_cycles"
max = 300

[[goal]]
figure = "bench_max_latency_spread"
max = 1
