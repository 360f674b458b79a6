# Deming-BM top level: sign-off configuration
include = "signoff/dbm_top.limits.toml"
design = "design.json"
# The constraint audit of the top did not finish within the time-outs of patience 3.
patience = 6

[files]
synth = "build/dbm_top/synth/netlist.v"
# the routed top after its ECO
def = "build/dbm_top/results/asap7/dbm_top/eco/6_final.def"
gds = "build/dbm_top/results/asap7/dbm_top/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dbm_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dbm_top_shift.sdc"]

# Drivers and loads of every port, and the budgets of the ports that the specification leaves to
# the implementation (scan and test in both modes, every port while the chains shift).
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "dbm_bank"
lef = "build/dbm_bank/abstract/dbm_bank.lef"
gds = "build/dbm_bank/results/asap7/dbm_bank/base/6_final.gds"
lib = { slow = "build/dbm_bank/abstract/dbm_bank_slow.lib", typical = "build/dbm_bank/abstract/dbm_bank_typical.lib", fast = "build/dbm_bank/abstract/dbm_bank_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "asynchronous reset pins, taken only by reset synchronizers"

# Reserved metadata bits and the parts of the AHB transfer that the register map does not use
# (Interface Specification, sections Ingress, Egress and AHB-Lite).
[[allow]]
what = "constant_output"
names = ["eg0_meta[44]", "eg0_meta[45]", "eg0_meta[46]", "eg0_meta[47]", "eg0_meta[48]", "eg0_meta[49]", "eg0_meta[50]", "eg0_meta[51]", "eg0_meta[52]", "eg0_meta[53]", "eg0_meta[54]", "eg0_meta[55]", "eg0_meta[56]", "eg0_meta[57]", "eg0_meta[58]", "eg0_meta[59]", "eg0_meta[60]", "eg0_meta[61]", "eg0_meta[62]", "eg0_meta[63]",
         "eg1_meta[44]", "eg1_meta[45]", "eg1_meta[46]", "eg1_meta[47]", "eg1_meta[48]", "eg1_meta[49]", "eg1_meta[50]", "eg1_meta[51]", "eg1_meta[52]", "eg1_meta[53]", "eg1_meta[54]", "eg1_meta[55]", "eg1_meta[56]", "eg1_meta[57]", "eg1_meta[58]", "eg1_meta[59]", "eg1_meta[60]", "eg1_meta[61]", "eg1_meta[62]", "eg1_meta[63]"]
reason = "reserved egress metadata bits, specified as 0"

[[allow]]
what = "unread_input"
names = ["ig0_meta[40]", "ig0_meta[41]", "ig0_meta[42]", "ig0_meta[43]", "ig0_meta[44]", "ig0_meta[45]", "ig0_meta[46]", "ig0_meta[47]", "ig0_meta[48]", "ig0_meta[49]", "ig0_meta[50]", "ig0_meta[51]", "ig0_meta[52]", "ig0_meta[53]", "ig0_meta[54]", "ig0_meta[55]", "ig0_meta[56]", "ig0_meta[57]", "ig0_meta[58]", "ig0_meta[59]", "ig0_meta[60]", "ig0_meta[61]", "ig0_meta[62]", "ig0_meta[63]",
         "ig1_meta[40]", "ig1_meta[41]", "ig1_meta[42]", "ig1_meta[43]", "ig1_meta[44]", "ig1_meta[45]", "ig1_meta[46]", "ig1_meta[47]", "ig1_meta[48]", "ig1_meta[49]", "ig1_meta[50]", "ig1_meta[51]", "ig1_meta[52]", "ig1_meta[53]", "ig1_meta[54]", "ig1_meta[55]", "ig1_meta[56]", "ig1_meta[57]", "ig1_meta[58]", "ig1_meta[59]", "ig1_meta[60]", "ig1_meta[61]", "ig1_meta[62]", "ig1_meta[63]",
         "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]", "ahb_htrans[0]"]
reason = "reserved ingress metadata bits; write data above the 16-bit registers; SEQ and NONSEQ are served alike"

# The AHB crossing is a four-phase handshake. The request and the acknowledge each pass a
# two-flop synchronizer, and the fields behind them are held from before the strobe rises until
# the other side has answered.
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_slave.req", "u_regs.u_file.ack"]
reason = "AHB request into clk and acknowledge into hclk, four-phase"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_slave.req_write", "u_regs.u_slave.req_addr*", "u_regs.u_slave.req_wdata*"]
reason = "request fields, held while the request is high and read only behind its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_file.ack_error", "u_regs.u_file.ack_rdata*"]
reason = "acknowledge fields, held while the acknowledge is high and read only behind its synchronizer"

# The chip's bump sites on M9 (specification, Power grid), as flow/bump_sites.py prints them
# from the floorplan: a 43.2 um array, supply and ground alternating, three points a pad.
[power]

sources.VDD = [["M9", 7.680, 58.800], ["M9", 7.680, 64.800], ["M9", 7.680, 70.800], ["M9", 7.680, 145.200], ["M9", 7.680, 151.200], ["M9", 7.680, 157.200], ["M9", 7.680, 231.600], ["M9", 7.680, 237.600], ["M9", 7.680, 243.600], ["M9", 50.880, 15.600], ["M9", 50.880, 21.600], ["M9", 50.880, 27.600], ["M9", 50.880, 102.000], ["M9", 50.880, 108.000], ["M9", 50.880, 114.000], ["M9", 50.880, 188.400], ["M9", 50.880, 194.400], ["M9", 50.880, 200.400], ["M9", 94.080, 58.800], ["M9", 94.080, 64.800], ["M9", 94.080, 70.800], ["M9", 94.080, 145.200], ["M9", 94.080, 151.200], ["M9", 94.080, 157.200], ["M9", 94.080, 231.600], ["M9", 94.080, 237.600], ["M9", 94.080, 243.600], ["M9", 137.280, 15.600], ["M9", 137.280, 21.600], ["M9", 137.280, 27.600], ["M9", 137.280, 102.000], ["M9", 137.280, 108.000], ["M9", 137.280, 114.000], ["M9", 137.280, 188.400], ["M9", 137.280, 194.400], ["M9", 137.280, 200.400], ["M9", 180.480, 58.800], ["M9", 180.480, 64.800], ["M9", 180.480, 70.800], ["M9", 180.480, 145.200], ["M9", 180.480, 151.200], ["M9", 180.480, 157.200], ["M9", 180.480, 231.600], ["M9", 180.480, 237.600], ["M9", 180.480, 243.600], ["M9", 223.680, 15.600], ["M9", 223.680, 21.600], ["M9", 223.680, 27.600], ["M9", 223.680, 102.000], ["M9", 223.680, 108.000], ["M9", 223.680, 114.000], ["M9", 223.680, 188.400], ["M9", 223.680, 194.400], ["M9", 223.680, 200.400], ["M9", 266.880, 58.800], ["M9", 266.880, 64.800], ["M9", 266.880, 70.800], ["M9", 266.880, 145.200], ["M9", 266.880, 151.200], ["M9", 266.880, 157.200], ["M9", 266.880, 231.600], ["M9", 266.880, 237.600], ["M9", 266.880, 243.600], ["M9", 310.080, 15.600], ["M9", 310.080, 21.600], ["M9", 310.080, 27.600], ["M9", 310.080, 102.000], ["M9", 310.080, 108.000], ["M9", 310.080, 114.000], ["M9", 310.080, 188.400], ["M9", 310.080, 194.400], ["M9", 310.080, 200.400], ["M9", 353.280, 58.800], ["M9", 353.280, 64.800], ["M9", 353.280, 70.800], ["M9", 353.280, 145.200], ["M9", 353.280, 151.200], ["M9", 353.280, 157.200], ["M9", 396.480, 15.600], ["M9", 396.480, 21.600], ["M9", 396.480, 27.600], ["M9", 396.480, 102.000], ["M9", 396.480, 108.000], ["M9", 396.480, 114.000], ["M9", 396.480, 188.400], ["M9", 396.480, 194.400], ["M9", 396.480, 200.400], ["M9", 439.680, 58.800], ["M9", 439.680, 64.800], ["M9", 439.680, 70.800], ["M9", 439.680, 145.200], ["M9", 439.680, 151.200], ["M9", 439.680, 157.200], ["M9", 482.880, 15.600], ["M9", 482.880, 21.600], ["M9", 482.880, 27.600], ["M9", 482.880, 102.000], ["M9", 482.880, 108.000], ["M9", 482.880, 114.000], ["M9", 482.880, 188.400], ["M9", 482.880, 194.400], ["M9", 482.880, 200.400], ["M9", 526.080, 58.800], ["M9", 526.080, 64.800], ["M9", 526.080, 70.800], ["M9", 526.080, 145.200], ["M9", 526.080, 151.200], ["M9", 526.080, 157.200], ["M9", 569.280, 15.600], ["M9", 569.280, 21.600], ["M9", 569.280, 27.600], ["M9", 569.280, 102.000], ["M9", 569.280, 108.000], ["M9", 569.280, 114.000], ["M9", 569.280, 188.400], ["M9", 569.280, 194.400], ["M9", 569.280, 200.400]]
sources.VSS = [["M9", 5.080, 15.600], ["M9", 5.080, 21.600], ["M9", 5.080, 27.600], ["M9", 5.080, 102.000], ["M9", 5.080, 108.000], ["M9", 5.080, 114.000], ["M9", 5.080, 188.400], ["M9", 5.080, 194.400], ["M9", 5.080, 200.400], ["M9", 48.280, 58.800], ["M9", 48.280, 64.800], ["M9", 48.280, 70.800], ["M9", 48.280, 145.200], ["M9", 48.280, 151.200], ["M9", 48.280, 157.200], ["M9", 48.280, 231.600], ["M9", 48.280, 237.600], ["M9", 48.280, 243.600], ["M9", 91.480, 15.600], ["M9", 91.480, 21.600], ["M9", 91.480, 27.600], ["M9", 91.480, 102.000], ["M9", 91.480, 108.000], ["M9", 91.480, 114.000], ["M9", 91.480, 188.400], ["M9", 91.480, 194.400], ["M9", 91.480, 200.400], ["M9", 134.680, 58.800], ["M9", 134.680, 64.800], ["M9", 134.680, 70.800], ["M9", 134.680, 145.200], ["M9", 134.680, 151.200], ["M9", 134.680, 157.200], ["M9", 134.680, 231.600], ["M9", 134.680, 237.600], ["M9", 134.680, 243.600], ["M9", 177.880, 15.600], ["M9", 177.880, 21.600], ["M9", 177.880, 27.600], ["M9", 177.880, 102.000], ["M9", 177.880, 108.000], ["M9", 177.880, 114.000], ["M9", 177.880, 188.400], ["M9", 177.880, 194.400], ["M9", 177.880, 200.400], ["M9", 221.080, 58.800], ["M9", 221.080, 64.800], ["M9", 221.080, 70.800], ["M9", 221.080, 145.200], ["M9", 221.080, 151.200], ["M9", 221.080, 157.200], ["M9", 221.080, 231.600], ["M9", 221.080, 237.600], ["M9", 221.080, 243.600], ["M9", 264.280, 15.600], ["M9", 264.280, 21.600], ["M9", 264.280, 27.600], ["M9", 264.280, 102.000], ["M9", 264.280, 108.000], ["M9", 264.280, 114.000], ["M9", 264.280, 188.400], ["M9", 264.280, 194.400], ["M9", 264.280, 200.400], ["M9", 307.480, 58.800], ["M9", 307.480, 64.800], ["M9", 307.480, 70.800], ["M9", 307.480, 145.200], ["M9", 307.480, 151.200], ["M9", 307.480, 157.200], ["M9", 350.680, 15.600], ["M9", 350.680, 21.600], ["M9", 350.680, 27.600], ["M9", 350.680, 102.000], ["M9", 350.680, 108.000], ["M9", 350.680, 114.000], ["M9", 350.680, 188.400], ["M9", 350.680, 194.400], ["M9", 350.680, 200.400], ["M9", 393.880, 58.800], ["M9", 393.880, 64.800], ["M9", 393.880, 70.800], ["M9", 393.880, 145.200], ["M9", 393.880, 151.200], ["M9", 393.880, 157.200], ["M9", 437.080, 15.600], ["M9", 437.080, 21.600], ["M9", 437.080, 27.600], ["M9", 437.080, 102.000], ["M9", 437.080, 108.000], ["M9", 437.080, 114.000], ["M9", 437.080, 188.400], ["M9", 437.080, 194.400], ["M9", 437.080, 200.400], ["M9", 480.280, 58.800], ["M9", 480.280, 64.800], ["M9", 480.280, 70.800], ["M9", 480.280, 145.200], ["M9", 480.280, 151.200], ["M9", 480.280, 157.200], ["M9", 523.480, 15.600], ["M9", 523.480, 21.600], ["M9", 523.480, 27.600], ["M9", 523.480, 102.000], ["M9", 523.480, 108.000], ["M9", 523.480, 114.000], ["M9", 523.480, 188.400], ["M9", 523.480, 194.400], ["M9", 523.480, 200.400], ["M9", 566.680, 58.800], ["M9", 566.680, 64.800], ["M9", 566.680, 70.800], ["M9", 566.680, 145.200], ["M9", 566.680, 151.200], ["M9", 566.680, 157.200]]
