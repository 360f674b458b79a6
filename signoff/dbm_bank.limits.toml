# Deming-BM bank partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 46000                  # ceiling: twice the partition estimate of 23,000

[timing]
max_delay_ns = 0.833           # a crossing or asynchronous input is bounded by one core period

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833              # 1.2 GHz core
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # 100 MHz scan shift
uncertainty_ns = [0.008, 0.025]

[limits]
ir_drop_pct = 1.0              # partition share of the 3% per rail; the top takes 2.0%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeregfile_64x64 = 1.5

[[goal]]
figure = "die_area_um2"             # outline at RTL freeze: 133.92 um square, 53% utilization
max = 17940
