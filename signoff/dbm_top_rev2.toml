# Deming-BM top level, revision 2: sign-off of the functional ECO on the routed top of release 1.2
include = ["signoff/dbm_top.limits.toml", "signoff/dbm_top.common.toml"]
design = "designs/dbm_top_rev2.json"
# The constraint audit of the top did not finish within the time-outs of patience 3.
patience = 6

[files]
# the patched RTL's netlist, which the layout is proved against
synth = "build/rev2/synth/netlist.v"
def = "build/dbm_top/results/asap7/dbm_top/rev2/6_final.def"
gds = "build/dbm_top/results/asap7/dbm_top/rev2/6_final.gds"

# The ECO starts from the routed top of release 1.2 and keeps its ports, pins, outline, clock tree
# and every cell's place. The cells that the change leaves without a load are swept.
[frozen]
start = "build/dbm_top/results/asap7/dbm_top/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_57319_", "_57323_", "_57756_", "_57760_", "_57847_", "_57848_"]
reason = "the next state of bits 0 and 1 of DROP_COUNT and NOCREDIT_COUNT is built anew, and these six gates of the old one drive nothing afterwards"

# The ECO's own goals, from its estimate before its first run (run r55): 149 new cells and 8
# removed ones from the gate-level change, no repair, and 315 nets whose pins change, with as
# many neighbours again that the router may move. Each ceiling is twice the estimate.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 298

[[goal]]
figure = "cells_removed"
max = 16

[[goal]]
figure = "nets_rerouted"
max = 1260
