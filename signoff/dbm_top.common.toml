# Deming-BM top level: the sign-off settings that release 1.2 and revision 2 share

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
# from the floorplan: a 43.2 um array, supply and ground alternating, three points on each strap
# of the pad's own net under its 16 um pad.
[power]

sources.VDD = [["M9", 7.780, 80.400], ["M9", 7.780, 86.400], ["M9", 7.780, 92.400], ["M9", 13.180, 80.400], ["M9", 13.180, 86.400], ["M9", 13.180, 92.400], ["M9", 7.780, 166.800], ["M9", 7.780, 172.800], ["M9", 7.780, 178.800], ["M9", 13.180, 166.800], ["M9", 13.180, 172.800], ["M9", 13.180, 178.800], ["M9", 7.780, 253.200], ["M9", 7.780, 259.200], ["M9", 7.780, 265.200], ["M9", 13.180, 253.200], ["M9", 13.180, 259.200], ["M9", 13.180, 265.200], ["M9", 45.580, 37.200], ["M9", 45.580, 43.200], ["M9", 45.580, 49.200], ["M9", 50.980, 37.200], ["M9", 50.980, 43.200], ["M9", 50.980, 49.200], ["M9", 56.380, 37.200], ["M9", 56.380, 43.200], ["M9", 56.380, 49.200], ["M9", 45.580, 123.600], ["M9", 45.580, 129.600], ["M9", 45.580, 135.600], ["M9", 50.980, 123.600], ["M9", 50.980, 129.600], ["M9", 50.980, 135.600], ["M9", 56.380, 123.600], ["M9", 56.380, 129.600], ["M9", 56.380, 135.600], ["M9", 45.580, 210.000], ["M9", 45.580, 216.000], ["M9", 45.580, 222.000], ["M9", 50.980, 210.000], ["M9", 50.980, 216.000], ["M9", 50.980, 222.000], ["M9", 56.380, 210.000], ["M9", 56.380, 216.000], ["M9", 56.380, 222.000], ["M9", 88.780, 80.400], ["M9", 88.780, 86.400], ["M9", 88.780, 92.400], ["M9", 94.180, 80.400], ["M9", 94.180, 86.400], ["M9", 94.180, 92.400], ["M9", 99.580, 80.400], ["M9", 99.580, 86.400], ["M9", 99.580, 92.400], ["M9", 88.780, 166.800], ["M9", 88.780, 172.800], ["M9", 88.780, 178.800], ["M9", 94.180, 166.800], ["M9", 94.180, 172.800], ["M9", 94.180, 178.800], ["M9", 99.580, 166.800], ["M9", 99.580, 172.800], ["M9", 99.580, 178.800], ["M9", 88.780, 253.200], ["M9", 88.780, 259.200], ["M9", 88.780, 265.200], ["M9", 94.180, 253.200], ["M9", 94.180, 259.200], ["M9", 94.180, 265.200], ["M9", 99.580, 253.200], ["M9", 99.580, 259.200], ["M9", 99.580, 265.200], ["M9", 131.980, 37.200], ["M9", 131.980, 43.200], ["M9", 131.980, 49.200], ["M9", 137.380, 37.200], ["M9", 137.380, 43.200], ["M9", 137.380, 49.200], ["M9", 142.780, 37.200], ["M9", 142.780, 43.200], ["M9", 142.780, 49.200], ["M9", 131.980, 123.600], ["M9", 131.980, 129.600], ["M9", 131.980, 135.600], ["M9", 137.380, 123.600], ["M9", 137.380, 129.600], ["M9", 137.380, 135.600], ["M9", 142.780, 123.600], ["M9", 142.780, 129.600], ["M9", 142.780, 135.600], ["M9", 131.980, 210.000], ["M9", 131.980, 216.000], ["M9", 131.980, 222.000], ["M9", 137.380, 210.000], ["M9", 137.380, 216.000], ["M9", 137.380, 222.000], ["M9", 142.780, 210.000], ["M9", 142.780, 216.000], ["M9", 142.780, 222.000], ["M9", 175.180, 80.400], ["M9", 175.180, 86.400], ["M9", 175.180, 92.400], ["M9", 180.580, 80.400], ["M9", 180.580, 86.400], ["M9", 180.580, 92.400], ["M9", 185.980, 80.400], ["M9", 185.980, 86.400], ["M9", 185.980, 92.400], ["M9", 175.180, 166.800], ["M9", 175.180, 172.800], ["M9", 175.180, 178.800], ["M9", 180.580, 166.800], ["M9", 180.580, 172.800], ["M9", 180.580, 178.800], ["M9", 185.980, 166.800], ["M9", 185.980, 172.800], ["M9", 185.980, 178.800], ["M9", 175.180, 253.200], ["M9", 175.180, 259.200], ["M9", 175.180, 265.200], ["M9", 180.580, 253.200], ["M9", 180.580, 259.200], ["M9", 180.580, 265.200], ["M9", 185.980, 253.200], ["M9", 185.980, 259.200], ["M9", 185.980, 265.200], ["M9", 218.380, 37.200], ["M9", 218.380, 43.200], ["M9", 218.380, 49.200], ["M9", 223.780, 37.200], ["M9", 223.780, 43.200], ["M9", 223.780, 49.200], ["M9", 229.180, 37.200], ["M9", 229.180, 43.200], ["M9", 229.180, 49.200], ["M9", 218.380, 123.600], ["M9", 218.380, 129.600], ["M9", 218.380, 135.600], ["M9", 223.780, 123.600], ["M9", 223.780, 129.600], ["M9", 223.780, 135.600], ["M9", 229.180, 123.600], ["M9", 229.180, 129.600], ["M9", 229.180, 135.600], ["M9", 218.380, 210.000], ["M9", 218.380, 216.000], ["M9", 218.380, 222.000], ["M9", 223.780, 210.000], ["M9", 223.780, 216.000], ["M9", 223.780, 222.000], ["M9", 229.180, 210.000], ["M9", 229.180, 216.000], ["M9", 229.180, 222.000], ["M9", 261.580, 80.400], ["M9", 261.580, 86.400], ["M9", 261.580, 92.400], ["M9", 266.980, 80.400], ["M9", 266.980, 86.400], ["M9", 266.980, 92.400], ["M9", 272.380, 80.400], ["M9", 272.380, 86.400], ["M9", 272.380, 92.400], ["M9", 261.580, 166.800], ["M9", 261.580, 172.800], ["M9", 261.580, 178.800], ["M9", 266.980, 166.800], ["M9", 266.980, 172.800], ["M9", 266.980, 178.800], ["M9", 272.380, 166.800], ["M9", 272.380, 172.800], ["M9", 272.380, 178.800], ["M9", 261.580, 253.200], ["M9", 261.580, 259.200], ["M9", 261.580, 265.200], ["M9", 266.980, 253.200], ["M9", 266.980, 259.200], ["M9", 266.980, 265.200], ["M9", 272.380, 253.200], ["M9", 272.380, 259.200], ["M9", 272.380, 265.200], ["M9", 304.780, 37.200], ["M9", 304.780, 43.200], ["M9", 304.780, 49.200], ["M9", 310.180, 37.200], ["M9", 310.180, 43.200], ["M9", 310.180, 49.200], ["M9", 315.580, 37.200], ["M9", 315.580, 43.200], ["M9", 315.580, 49.200], ["M9", 304.780, 123.600], ["M9", 304.780, 129.600], ["M9", 304.780, 135.600], ["M9", 310.180, 123.600], ["M9", 310.180, 129.600], ["M9", 310.180, 135.600], ["M9", 315.580, 123.600], ["M9", 315.580, 129.600], ["M9", 315.580, 135.600], ["M9", 304.780, 210.000], ["M9", 304.780, 216.000], ["M9", 304.780, 222.000], ["M9", 310.180, 210.000], ["M9", 310.180, 216.000], ["M9", 310.180, 222.000], ["M9", 315.580, 210.000], ["M9", 315.580, 216.000], ["M9", 315.580, 222.000], ["M9", 347.980, 80.400], ["M9", 347.980, 86.400], ["M9", 347.980, 92.400], ["M9", 353.380, 80.400], ["M9", 353.380, 86.400], ["M9", 353.380, 92.400], ["M9", 358.780, 80.400], ["M9", 358.780, 86.400], ["M9", 358.780, 92.400], ["M9", 347.980, 166.800], ["M9", 347.980, 172.800], ["M9", 347.980, 178.800], ["M9", 353.380, 166.800], ["M9", 353.380, 172.800], ["M9", 353.380, 178.800], ["M9", 358.780, 166.800], ["M9", 358.780, 172.800], ["M9", 358.780, 178.800], ["M9", 391.180, 37.200], ["M9", 391.180, 43.200], ["M9", 391.180, 49.200], ["M9", 396.580, 37.200], ["M9", 396.580, 43.200], ["M9", 396.580, 49.200], ["M9", 401.980, 37.200], ["M9", 401.980, 43.200], ["M9", 401.980, 49.200], ["M9", 391.180, 123.600], ["M9", 391.180, 129.600], ["M9", 391.180, 135.600], ["M9", 396.580, 123.600], ["M9", 396.580, 129.600], ["M9", 396.580, 135.600], ["M9", 401.980, 123.600], ["M9", 401.980, 129.600], ["M9", 401.980, 135.600], ["M9", 391.180, 210.000], ["M9", 391.180, 216.000], ["M9", 391.180, 222.000], ["M9", 396.580, 210.000], ["M9", 396.580, 216.000], ["M9", 396.580, 222.000], ["M9", 401.980, 210.000], ["M9", 401.980, 216.000], ["M9", 401.980, 222.000], ["M9", 434.380, 80.400], ["M9", 434.380, 86.400], ["M9", 434.380, 92.400], ["M9", 439.780, 80.400], ["M9", 439.780, 86.400], ["M9", 439.780, 92.400], ["M9", 445.180, 80.400], ["M9", 445.180, 86.400], ["M9", 445.180, 92.400], ["M9", 434.380, 166.800], ["M9", 434.380, 172.800], ["M9", 434.380, 178.800], ["M9", 439.780, 166.800], ["M9", 439.780, 172.800], ["M9", 439.780, 178.800], ["M9", 445.180, 166.800], ["M9", 445.180, 172.800], ["M9", 445.180, 178.800], ["M9", 477.580, 37.200], ["M9", 477.580, 43.200], ["M9", 477.580, 49.200], ["M9", 482.980, 37.200], ["M9", 482.980, 43.200], ["M9", 482.980, 49.200], ["M9", 488.380, 37.200], ["M9", 488.380, 43.200], ["M9", 488.380, 49.200], ["M9", 477.580, 123.600], ["M9", 477.580, 129.600], ["M9", 477.580, 135.600], ["M9", 482.980, 123.600], ["M9", 482.980, 129.600], ["M9", 482.980, 135.600], ["M9", 488.380, 123.600], ["M9", 488.380, 129.600], ["M9", 488.380, 135.600], ["M9", 477.580, 210.000], ["M9", 477.580, 216.000], ["M9", 477.580, 222.000], ["M9", 482.980, 210.000], ["M9", 482.980, 216.000], ["M9", 482.980, 222.000], ["M9", 488.380, 210.000], ["M9", 488.380, 216.000], ["M9", 488.380, 222.000], ["M9", 520.780, 80.400], ["M9", 520.780, 86.400], ["M9", 520.780, 92.400], ["M9", 526.180, 80.400], ["M9", 526.180, 86.400], ["M9", 526.180, 92.400], ["M9", 531.580, 80.400], ["M9", 531.580, 86.400], ["M9", 531.580, 92.400], ["M9", 520.780, 166.800], ["M9", 520.780, 172.800], ["M9", 520.780, 178.800], ["M9", 526.180, 166.800], ["M9", 526.180, 172.800], ["M9", 526.180, 178.800], ["M9", 531.580, 166.800], ["M9", 531.580, 172.800], ["M9", 531.580, 178.800], ["M9", 563.980, 37.200], ["M9", 563.980, 43.200], ["M9", 563.980, 49.200], ["M9", 569.380, 37.200], ["M9", 569.380, 43.200], ["M9", 569.380, 49.200], ["M9", 574.780, 37.200], ["M9", 574.780, 43.200], ["M9", 574.780, 49.200], ["M9", 563.980, 123.600], ["M9", 563.980, 129.600], ["M9", 563.980, 135.600], ["M9", 569.380, 123.600], ["M9", 569.380, 129.600], ["M9", 569.380, 135.600], ["M9", 574.780, 123.600], ["M9", 574.780, 129.600], ["M9", 574.780, 135.600], ["M9", 563.980, 210.000], ["M9", 563.980, 216.000], ["M9", 563.980, 222.000], ["M9", 569.380, 210.000], ["M9", 569.380, 216.000], ["M9", 569.380, 222.000], ["M9", 574.780, 210.000], ["M9", 574.780, 216.000], ["M9", 574.780, 222.000]]
sources.VSS = [["M9", 5.080, 37.200], ["M9", 5.080, 43.200], ["M9", 5.080, 49.200], ["M9", 10.480, 37.200], ["M9", 10.480, 43.200], ["M9", 10.480, 49.200], ["M9", 5.080, 123.600], ["M9", 5.080, 129.600], ["M9", 5.080, 135.600], ["M9", 10.480, 123.600], ["M9", 10.480, 129.600], ["M9", 10.480, 135.600], ["M9", 5.080, 210.000], ["M9", 5.080, 216.000], ["M9", 5.080, 222.000], ["M9", 10.480, 210.000], ["M9", 10.480, 216.000], ["M9", 10.480, 222.000], ["M9", 48.280, 80.400], ["M9", 48.280, 86.400], ["M9", 48.280, 92.400], ["M9", 53.680, 80.400], ["M9", 53.680, 86.400], ["M9", 53.680, 92.400], ["M9", 59.080, 80.400], ["M9", 59.080, 86.400], ["M9", 59.080, 92.400], ["M9", 48.280, 166.800], ["M9", 48.280, 172.800], ["M9", 48.280, 178.800], ["M9", 53.680, 166.800], ["M9", 53.680, 172.800], ["M9", 53.680, 178.800], ["M9", 59.080, 166.800], ["M9", 59.080, 172.800], ["M9", 59.080, 178.800], ["M9", 48.280, 253.200], ["M9", 48.280, 259.200], ["M9", 48.280, 265.200], ["M9", 53.680, 253.200], ["M9", 53.680, 259.200], ["M9", 53.680, 265.200], ["M9", 59.080, 253.200], ["M9", 59.080, 259.200], ["M9", 59.080, 265.200], ["M9", 91.480, 37.200], ["M9", 91.480, 43.200], ["M9", 91.480, 49.200], ["M9", 96.880, 37.200], ["M9", 96.880, 43.200], ["M9", 96.880, 49.200], ["M9", 102.280, 37.200], ["M9", 102.280, 43.200], ["M9", 102.280, 49.200], ["M9", 91.480, 123.600], ["M9", 91.480, 129.600], ["M9", 91.480, 135.600], ["M9", 96.880, 123.600], ["M9", 96.880, 129.600], ["M9", 96.880, 135.600], ["M9", 102.280, 123.600], ["M9", 102.280, 129.600], ["M9", 102.280, 135.600], ["M9", 91.480, 210.000], ["M9", 91.480, 216.000], ["M9", 91.480, 222.000], ["M9", 96.880, 210.000], ["M9", 96.880, 216.000], ["M9", 96.880, 222.000], ["M9", 102.280, 210.000], ["M9", 102.280, 216.000], ["M9", 102.280, 222.000], ["M9", 134.680, 80.400], ["M9", 134.680, 86.400], ["M9", 134.680, 92.400], ["M9", 140.080, 80.400], ["M9", 140.080, 86.400], ["M9", 140.080, 92.400], ["M9", 145.480, 80.400], ["M9", 145.480, 86.400], ["M9", 145.480, 92.400], ["M9", 134.680, 166.800], ["M9", 134.680, 172.800], ["M9", 134.680, 178.800], ["M9", 140.080, 166.800], ["M9", 140.080, 172.800], ["M9", 140.080, 178.800], ["M9", 145.480, 166.800], ["M9", 145.480, 172.800], ["M9", 145.480, 178.800], ["M9", 134.680, 253.200], ["M9", 134.680, 259.200], ["M9", 134.680, 265.200], ["M9", 140.080, 253.200], ["M9", 140.080, 259.200], ["M9", 140.080, 265.200], ["M9", 145.480, 253.200], ["M9", 145.480, 259.200], ["M9", 145.480, 265.200], ["M9", 177.880, 37.200], ["M9", 177.880, 43.200], ["M9", 177.880, 49.200], ["M9", 183.280, 37.200], ["M9", 183.280, 43.200], ["M9", 183.280, 49.200], ["M9", 188.680, 37.200], ["M9", 188.680, 43.200], ["M9", 188.680, 49.200], ["M9", 177.880, 123.600], ["M9", 177.880, 129.600], ["M9", 177.880, 135.600], ["M9", 183.280, 123.600], ["M9", 183.280, 129.600], ["M9", 183.280, 135.600], ["M9", 188.680, 123.600], ["M9", 188.680, 129.600], ["M9", 188.680, 135.600], ["M9", 177.880, 210.000], ["M9", 177.880, 216.000], ["M9", 177.880, 222.000], ["M9", 183.280, 210.000], ["M9", 183.280, 216.000], ["M9", 183.280, 222.000], ["M9", 188.680, 210.000], ["M9", 188.680, 216.000], ["M9", 188.680, 222.000], ["M9", 215.680, 80.400], ["M9", 215.680, 86.400], ["M9", 215.680, 92.400], ["M9", 221.080, 80.400], ["M9", 221.080, 86.400], ["M9", 221.080, 92.400], ["M9", 226.480, 80.400], ["M9", 226.480, 86.400], ["M9", 226.480, 92.400], ["M9", 215.680, 166.800], ["M9", 215.680, 172.800], ["M9", 215.680, 178.800], ["M9", 221.080, 166.800], ["M9", 221.080, 172.800], ["M9", 221.080, 178.800], ["M9", 226.480, 166.800], ["M9", 226.480, 172.800], ["M9", 226.480, 178.800], ["M9", 215.680, 253.200], ["M9", 215.680, 259.200], ["M9", 215.680, 265.200], ["M9", 221.080, 253.200], ["M9", 221.080, 259.200], ["M9", 221.080, 265.200], ["M9", 226.480, 253.200], ["M9", 226.480, 259.200], ["M9", 226.480, 265.200], ["M9", 264.280, 37.200], ["M9", 264.280, 43.200], ["M9", 264.280, 49.200], ["M9", 269.680, 37.200], ["M9", 269.680, 43.200], ["M9", 269.680, 49.200], ["M9", 275.080, 37.200], ["M9", 275.080, 43.200], ["M9", 275.080, 49.200], ["M9", 264.280, 123.600], ["M9", 264.280, 129.600], ["M9", 264.280, 135.600], ["M9", 269.680, 123.600], ["M9", 269.680, 129.600], ["M9", 269.680, 135.600], ["M9", 275.080, 123.600], ["M9", 275.080, 129.600], ["M9", 275.080, 135.600], ["M9", 264.280, 210.000], ["M9", 264.280, 216.000], ["M9", 264.280, 222.000], ["M9", 269.680, 210.000], ["M9", 269.680, 216.000], ["M9", 269.680, 222.000], ["M9", 275.080, 210.000], ["M9", 275.080, 216.000], ["M9", 275.080, 222.000], ["M9", 302.080, 80.400], ["M9", 302.080, 86.400], ["M9", 302.080, 92.400], ["M9", 307.480, 80.400], ["M9", 307.480, 86.400], ["M9", 307.480, 92.400], ["M9", 312.880, 80.400], ["M9", 312.880, 86.400], ["M9", 312.880, 92.400], ["M9", 302.080, 166.800], ["M9", 302.080, 172.800], ["M9", 302.080, 178.800], ["M9", 307.480, 166.800], ["M9", 307.480, 172.800], ["M9", 307.480, 178.800], ["M9", 312.880, 166.800], ["M9", 312.880, 172.800], ["M9", 312.880, 178.800], ["M9", 345.280, 37.200], ["M9", 345.280, 43.200], ["M9", 345.280, 49.200], ["M9", 350.680, 37.200], ["M9", 350.680, 43.200], ["M9", 350.680, 49.200], ["M9", 356.080, 37.200], ["M9", 356.080, 43.200], ["M9", 356.080, 49.200], ["M9", 345.280, 123.600], ["M9", 345.280, 129.600], ["M9", 345.280, 135.600], ["M9", 350.680, 123.600], ["M9", 350.680, 129.600], ["M9", 350.680, 135.600], ["M9", 356.080, 123.600], ["M9", 356.080, 129.600], ["M9", 356.080, 135.600], ["M9", 345.280, 210.000], ["M9", 345.280, 216.000], ["M9", 345.280, 222.000], ["M9", 350.680, 210.000], ["M9", 350.680, 216.000], ["M9", 350.680, 222.000], ["M9", 356.080, 210.000], ["M9", 356.080, 216.000], ["M9", 356.080, 222.000], ["M9", 388.480, 80.400], ["M9", 388.480, 86.400], ["M9", 388.480, 92.400], ["M9", 393.880, 80.400], ["M9", 393.880, 86.400], ["M9", 393.880, 92.400], ["M9", 399.280, 80.400], ["M9", 399.280, 86.400], ["M9", 399.280, 92.400], ["M9", 388.480, 166.800], ["M9", 388.480, 172.800], ["M9", 388.480, 178.800], ["M9", 393.880, 166.800], ["M9", 393.880, 172.800], ["M9", 393.880, 178.800], ["M9", 399.280, 166.800], ["M9", 399.280, 172.800], ["M9", 399.280, 178.800], ["M9", 431.680, 37.200], ["M9", 431.680, 43.200], ["M9", 431.680, 49.200], ["M9", 437.080, 37.200], ["M9", 437.080, 43.200], ["M9", 437.080, 49.200], ["M9", 442.480, 37.200], ["M9", 442.480, 43.200], ["M9", 442.480, 49.200], ["M9", 431.680, 123.600], ["M9", 431.680, 129.600], ["M9", 431.680, 135.600], ["M9", 437.080, 123.600], ["M9", 437.080, 129.600], ["M9", 437.080, 135.600], ["M9", 442.480, 123.600], ["M9", 442.480, 129.600], ["M9", 442.480, 135.600], ["M9", 431.680, 210.000], ["M9", 431.680, 216.000], ["M9", 431.680, 222.000], ["M9", 437.080, 210.000], ["M9", 437.080, 216.000], ["M9", 437.080, 222.000], ["M9", 442.480, 210.000], ["M9", 442.480, 216.000], ["M9", 442.480, 222.000], ["M9", 480.280, 80.400], ["M9", 480.280, 86.400], ["M9", 480.280, 92.400], ["M9", 485.680, 80.400], ["M9", 485.680, 86.400], ["M9", 485.680, 92.400], ["M9", 491.080, 80.400], ["M9", 491.080, 86.400], ["M9", 491.080, 92.400], ["M9", 480.280, 166.800], ["M9", 480.280, 172.800], ["M9", 480.280, 178.800], ["M9", 485.680, 166.800], ["M9", 485.680, 172.800], ["M9", 485.680, 178.800], ["M9", 491.080, 166.800], ["M9", 491.080, 172.800], ["M9", 491.080, 178.800], ["M9", 523.480, 37.200], ["M9", 523.480, 43.200], ["M9", 523.480, 49.200], ["M9", 528.880, 37.200], ["M9", 528.880, 43.200], ["M9", 528.880, 49.200], ["M9", 534.280, 37.200], ["M9", 534.280, 43.200], ["M9", 534.280, 49.200], ["M9", 523.480, 123.600], ["M9", 523.480, 129.600], ["M9", 523.480, 135.600], ["M9", 528.880, 123.600], ["M9", 528.880, 129.600], ["M9", 528.880, 135.600], ["M9", 534.280, 123.600], ["M9", 534.280, 129.600], ["M9", 534.280, 135.600], ["M9", 523.480, 210.000], ["M9", 523.480, 216.000], ["M9", 523.480, 222.000], ["M9", 528.880, 210.000], ["M9", 528.880, 216.000], ["M9", 528.880, 222.000], ["M9", 534.280, 210.000], ["M9", 534.280, 216.000], ["M9", 534.280, 222.000], ["M9", 561.280, 80.400], ["M9", 561.280, 86.400], ["M9", 561.280, 92.400], ["M9", 566.680, 80.400], ["M9", 566.680, 86.400], ["M9", 566.680, 92.400], ["M9", 572.080, 80.400], ["M9", 572.080, 86.400], ["M9", 572.080, 92.400], ["M9", 561.280, 166.800], ["M9", 561.280, 172.800], ["M9", 561.280, 178.800], ["M9", 566.680, 166.800], ["M9", 566.680, 172.800], ["M9", 566.680, 178.800], ["M9", 572.080, 166.800], ["M9", 572.080, 172.800], ["M9", 572.080, 178.800]]
