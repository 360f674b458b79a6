# ASAP7 settings of both levels, read by ORFS through each level's config.mk

export PLATFORM = asap7

# Flops and clock buffers come from the first Vt. Synthesis and repair mix in the other two.
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis and the single-corner views take the slow corner (SS, 0.63 V, 100 C). Layout times
# both corners in one session, slow for setup and fast (FF, 0.77 V, 25 C) for hold. The SRAM
# views are typical only and stand in both, as do the level's own macro views of each corner.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_FAST_LIBS)
# the bank's typical view, for power and the top's typical corner
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_SLOW_LIBS)
export ADDITIONAL_LIBS = $(MACRO_SLOW_LIBS)

# Clock nets are estimated on M5, where the tree is routed, instead of the platform's average
# clock wire, which is two and a half times as resistive.
export LAYER_PARASITICS_FILE := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))wire_rc.tcl)

# Plain flops are DFFHQN only, because each has a scan twin SDFH of the same drive and output
# polarity. DFFHQx4 and the other Vts' flops are barred, as are latches and the platform's own list.
# DFFASRHQN stays for the reset synchronizers' clear.
# The platform overwrites this variable, so make passes it on the command line.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* \
  DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL DFFASRHQN*_ASAP7_75t_R DFFASRHQN*_ASAP7_75t_SL

# rows and layers
export PLACE_SITE = asap7sc7p5t
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
