# Deming-BM top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 30000                  # ceiling: twice the top's own estimate of 15,000

[timing]
max_delay_ns = 0.833           # a crossing or asynchronous input is bounded by one core period

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833              # 1.2 GHz core
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5                # 400 MHz AHB fabric, asynchronous to clk
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # 100 MHz scan shift
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["ig*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["eg*"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

[[timing.port]]
name = ["sch*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["pfc*"]
modes = ["func"]
input_ns = [0.0, 0.458]
output_ns = [0.0, 0.458]

[[timing.port]]
name = ["ahb*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[limits]
ir_drop_pct = 2.0              # top share of the 3% per rail; the bank partition takes 1.0%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# The bank partitions' 256x128 and 64x64 SRAMs count in each bank's own run (4.0 and 1.5 mW
# there), which the top takes as the partition's power.
macro_mw.fakeregfile_128x64 = 2.0

[[goal]]
figure = "bench_writes_per_cycle"   # FIGURE writes_per_cycle from the sustained workload, offered at line rate
min = 1.96

[[goal]]
figure = "reads_behind_writes"      # sustained: reads keep pace, at most 10 cells of growth in the 2,000-cycle window
value = "bench_writes_per_cycle - bench_reads_per_cycle"
max = 0.005

[[goal]]
figure = "die_area_um2"             # outline at RTL freeze: 597.24 x 276.48 um bounding box of the L
max = 165130
