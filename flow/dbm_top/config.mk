# Top level dbm_top with four placements of the bank partition
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = dbm_top
export DESIGN_NICKNAME = dbm_top
export SDC_FILE = $(DESIGN_DIR)/../../constraints/dbm_top_func.sdc

# descriptor SRAMs and the bank partition's early abstract
BANK_VIEWS = $(DESIGN_DIR)/../../build/dbm_bank/abstract
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(BANK_VIEWS)/dbm_bank.lef
MACRO_SLOW_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(BANK_VIEWS)/dbm_bank_slow.lib
MACRO_FAST_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(BANK_VIEWS)/dbm_bank_fast.lib

# floorplan
# An L: the banks sit in a row between the south strip (41.04 um) and the north strip (56.16 um),
# and the core band (43.2 um) lies above the north strip on the west leg only. The notch in the
# northeast quarter, above banks 2 and 3, is left to the egress scheduler. The outline follows the
# bank's size (die.tcl). The core keeps 1.08 um to the die edge, and its inner corner is the die's
# moved in by the same margin.
-include $(WORK_HOME)/die.mk
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export IO_CONSTRAINTS = $(DESIGN_DIR)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export MAX_ROUTING_LAYER = M7
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/../dont_use.tcl

# scan
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/scan_stitch.tcl

# placement
# The top's cells fill under a fifth of its core, and at a density of 0.5 the placer packed the
# queue manager and ingress into the west leg more tightly than their wires can be routed:
# 0.3 halved the global route's overflow.
export PLACE_DENSITY = 0.30
# A site of room on either side of every cell in detailed placement. The egress registers with
# their output inverters and port buffers stood packed along their tiles' upper edge, and the
# router could not reach the M1 pins of 16 port buffers there (run r49).
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/regions.tcl
export POST_DETAIL_PLACE_TCL = $(DESIGN_DIR)/place_repair.tcl

# scan-enable tree (scan_enable_tree.tcl)
# A leaf of 24 flops within 40 um loads its buffer with about 20 fF, and wires of 60 um between
# the tree's buffers kept every enable pin under 0.16 ns of slew at SS on the global routes of
# the layout of run r22, against the limit of 0.32 ns, with the router free to choose their layers.
export SCAN_ENABLE_LEAF_LOADS = 24
export SCAN_ENABLE_LEAF_SPAN = 40
export SCAN_ENABLE_REACH = 60

# clock tree, routing and finishing
include $(dir $(DESIGN_CONFIG))../clock_route.mk
include $(dir $(DESIGN_CONFIG))../finish.mk
export POST_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/../../tools/route_finish.tcl

# Clock gates whose registers spread wider than this many um are copied by region before the
# tree is built (clock_gates.tcl, which also runs cts_prepare.tcl).
export CLOCK_GATE_SQUARE = 40
export PRE_CTS_TCL = $(DESIGN_DIR)/clock_gates.tcl

# The top's tree is built of SLVT buffers. In LVT its registers were clocked at 550 to 590 ps
# behind the tree and 580 to 640 ps on the global routes, over the 595 ps that the flat tree may
# take; SLVT took 80 ps off at the same skew. The banks' own trees stay LVT.
# With a buffer every 60 um of trunk the registers were clocked at up to 573 ps before routing,
# and with 90 um at 479 ps. A tree built for skew alone came at 433 ps, but it clocked the ingress
# registers late against the mean, and 15,000 hold buffers went onto the ingress inputs.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30 -distance_between_buffers 90 \
  -buf_list {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL} -root_buf BUFx12_ASAP7_75t_SL
# Behind the tree the egress registers' leaf nets get delay cells until those registers are
# clocked 15 ps past the mean of all registers at SS (egress_clock.tcl). The delay cell drives
# the whole leaf, up to 42 clock pins and 24 fF: a BUFx2 there took 93 ps and gave 184 ps of
# slew, and the egress registers were clocked 80 to 100 ps past the mean once routed, which set
# the flat clock at 607 ps of insertion and 126 ps of skew and padded every pre-mux path's hold
# (run r50). A BUFx12 in SLVT, the tree's own leaf buffer, adds about 28 ps a step.
export CLOCK_ADJUST_TCL = $(DESIGN_DIR)/egress_clock.tcl
export EGRESS_CLOCK_LEAD = 15
export EGRESS_CLOCK_CELL = BUFx12_ASAP7_75t_SL
# The chains are stitched again behind the tree, one leaf buffer's flops after another
# (scan_leaves.tcl), so that hold repair pads only the hops between leaves.
export SCAN_LEAVES_TCL = $(DESIGN_DIR)/scan_leaves.tcl
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/grt_repair.tcl
# No setup repair on the global routes. On one routed top the routes' estimate read setup 87 ps
# worse than extraction (-76.3 against +11.3 ps, and -76.3 against +37.9 ps on one path from a
# bank's status to steering), and the round there added about 8,000 buffers to paths that kept
# 100 ps and more once extracted (run r52). The ECO repairs setup on extracted wires.
export GRT_SETUP_ROUNDS = 0
# the hold slack that a path keeps when the ECO takes its spare hold buffers out, in ps
export HOLD_TRIM_KEEP = 10
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/grt_channels.tcl
