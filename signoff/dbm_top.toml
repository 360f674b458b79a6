# Deming-BM top level: sign-off configuration
include = ["signoff/dbm_top.limits.toml", "signoff/dbm_top.common.toml"]
design = "design.json"
# The constraint audit of the top did not finish within the time-outs of patience 3.
patience = 6

[files]
synth = "build/dbm_top/synth/netlist.v"
# the routed top after its ECO
def = "build/dbm_top/results/asap7/dbm_top/eco/6_final.def"
gds = "build/dbm_top/results/asap7/dbm_top/eco/6_final.gds"

# Directed runs of the whole top: steering by the first cell, trim releases and head-cache refills.
[[extra_bench]]
top = "dbm_top_tb"
files = ["tb/unit/dbm_top_tb.sv"]
plusargs = ["+test=steer +seed=1", "+test=trim_pool +seed=1", "+test=refill +seed=1"]
