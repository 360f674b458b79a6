# Deming-BM top level: sign-off configuration
include = "signoff/dbm_top.limits.toml"
design = "design.json"

[files]
synth = "build/dbm_top/synth/netlist.v"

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
