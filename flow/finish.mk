# Detailed route, fill and GDS settings of both levels, read by ORFS through each level's config.mk

export POST_FINAL_REPORT_TCL = $(dir $(DESIGN_CONFIG))../report_final.tcl

# The register files have no layout in the kit, so the GDS merge leaves them as empty cells.
export GDS_ALLOW_EMPTY = fake.*

# The top's GDS takes in the routed bank partition's.
ADDITIONAL_GDS_dbm_top = $(dir $(DESIGN_CONFIG))../../build/dbm_bank/results/asap7/dbm_bank/base/6_final.gds
export ADDITIONAL_GDS = $(ADDITIONAL_GDS_$(DESIGN_NAME))
