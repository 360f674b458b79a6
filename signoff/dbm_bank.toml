# Deming-BM bank partition: sign-off configuration
include = "signoff/dbm_bank.limits.toml"
design = "designs/dbm_bank.json"

[files]
synth = "build/dbm_bank/synth/netlist.v"
def = "build/dbm_bank/results/asap7/dbm_bank/base/6_final.def"
gds = "build/dbm_bank/results/asap7/dbm_bank/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dbm_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dbm_bank_shift.sdc"]

# Port budgets of the bank, one set for all four placements (Deming-BM Design Specification, Bank port budgets).
# Every input comes from a register of the top, so none changes earlier than 25 ps after the
# clock; the read commands may change from the bank's mean clock on.
[[timing.port]]
name = ["wr0_data*", "wr1_data*", "wr0_index*", "wr1_index*", "wr0_tag*", "wr1_tag*"]
modes = ["func"]
input_ns = [0.025, 0.645]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = ["lk0_index*", "lk1_index*", "lk0_link*", "lk1_link*", "lk0_tag*", "lk1_tag*"]
modes = ["func"]
input_ns = [0.025, 0.63]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = ["wr0_en", "wr1_en"]
modes = ["func"]
input_ns = [0.025, 0.42]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = ["lk0_en", "lk1_en"]
modes = ["func"]
input_ns = [0.025, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = ["rd_en", "rd_link_en", "rd_index*", "rd_free", "rd_rewrite"]
modes = ["func"]
input_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = ["rst_n", "cfg_trim_dscp*"]
modes = ["func"]
input_ns = [0.025, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = ["rd_link*"]
modes = ["func"]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = ["rd_data*"]
modes = ["func"]
output_ns = [0.0, 0.655]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = ["wr_done*", "wb_free*", "rd_block", "lk_done*", "alloc_*"]
modes = ["func"]
output_ns = [-0.01, 0.63]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = ["clk"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.025, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# The bank is tested where it stands, so the top's descriptor SRAMs need their model too.
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# The bank's power comes from the top's workload run alone, not from the other runs of that bench.
[power]
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The bank's own testbench, checked against the interface specification cycle by cycle.
[[extra_bench]]
top = "dbm_bank_tb"
files = ["tb/unit/dbm_bank_tb.sv"]
plusargs = ["+test=random +seed=1", "+test=exhaust +seed=2", "+test=links +seed=3",
            "+test=starve +seed=4", "+test=rewrite +seed=5"]
