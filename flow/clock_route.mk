# Clock tree and routing settings of both levels, read by ORFS through each level's config.mk

# clock tree
# A BUFx12 tree of the flops' Vt, its skew held to 30 ps so that each port's registers stay near
# their mean arrival. The SRAM clock pins join the register tree after it is built (cts_prepare.tcl,
# cts_hang_macros.tcl), and setup and hold are repaired once the constraints have been read again
# behind the tree, since port delays count from the mean clock arrival (cts_repair.tcl).
# How much earlier than the flops each SRAM is clocked at the slow corner, in ps
# (cts_hang_macros.tcl). In the bank an early SRAM clock saves hold buffers on the SRAM inputs,
# but the SRAMs sit on the read command's port paths, whose clock pins must stay within 30 ps
# of their mean. At the top the descriptor SRAMs' address paths need the whole period.
SRAM_CLOCK_LEAD_dbm_bank = 15
SRAM_CLOCK_LEAD_dbm_top = 0
export SRAM_CLOCK_LEAD = $(SRAM_CLOCK_LEAD_$(DESIGN_NAME))
# At the top, trunks get a buffer at least every 60 um: unbuffered trunks of 200 um and more took
# 150 to 270 ps a stage once routed, and clocked the south strip 250 ps after the north strip.
# In the bank the same rule only added clock and hold buffers.
CTS_TRUNK_ARGS_dbm_top = -distance_between_buffers 60
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30 $(CTS_TRUNK_ARGS_$(DESIGN_NAME)) \
  -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(DESIGN_DIR)/../cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/../cts_repair.tcl
export DBM_CONSTRAINTS = $(SDC_FILE)

# timing repair behind the tree and on the global routes
# Hold is repaired 10 ps past zero at the fast corner, for the parasitics that extraction adds
# over the estimates.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100

# global route
# At the top the design repair on the global routes buffers every net into or over the banks for
# sharper edges against crosstalk, which no limit asks for: it added 40,000 buffers, and the
# routes overflowed after them. The top's setup and hold are repaired behind the tree and read
# again on the routes.
SKIP_INCREMENTAL_REPAIR_dbm_bank = 0
SKIP_INCREMENTAL_REPAIR_dbm_top = 1
export SKIP_INCREMENTAL_REPAIR = $(SKIP_INCREMENTAL_REPAIR_$(DESIGN_NAME))
# The bank's hold is repaired 10 ps past zero on its global routes as well, so that its paths keep
# a margin when the top is timed flat. With 4 ps its hold ended at +4.0 ps once routed.
GRT_HOLD_SLACK_MARGIN_dbm_bank = 10
GRT_HOLD_SLACK_MARGIN_dbm_top = 4
export GRT_HOLD_SLACK_MARGIN = $(GRT_HOLD_SLACK_MARGIN_$(DESIGN_NAME))
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/../grt_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/../report_grt.tcl
