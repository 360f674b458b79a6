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
