# Bank partition dbm_bank
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = dbm_bank
export DESIGN_NICKNAME = dbm_bank
export SDC_FILE = $(DESIGN_DIR)/../../constraints/dbm_bank_func.sdc

# cell SRAMs and link store
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
MACRO_SLOW_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
MACRO_FAST_LIBS = $(MACRO_SLOW_LIBS)

# floorplan
# The die is square and sized from the synthesized netlist for 53% utilization (die.tcl), with
# 1.08 um (4 rows, 20 sites) from the core to the die edge for the pins.
-include $(WORK_HOME)/die.mk
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/../dont_use.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export IO_CONSTRAINTS = $(DESIGN_DIR)/pins.tcl
export MAX_ROUTING_LAYER = M6

# scan
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/scan_stitch.tcl

# placement
export PLACE_DENSITY = 0.60
export POST_DETAIL_PLACE_TCL = $(DESIGN_DIR)/../place_repair.tcl

# clock tree, routing and finishing
include $(dir $(DESIGN_CONFIG))../clock_route.mk
include $(dir $(DESIGN_CONFIG))../finish.mk
