# Cells by kind at both levels, and the top's hold buffers by the path that each one pads

.PHONY: cell-census power-split setup-groups hold-groups hold-trial grt-middle

# Cells of the routed bank and of the top's final layout in TOP_FINAL, from this checkout's build
# or from the saved build that CENSUS_FROM names
CENSUS_FROM ?= build
census_top_results = $(patsubst build/%,$(CENSUS_FROM)/%,$(TOP_FINAL))
census_db_dbm_bank = $(CENSUS_FROM)/dbm_bank/results/asap7/dbm_bank/base/6_final.odb
census_db_dbm_top = $(census_top_results)/6_final.odb

# $(call census,LEVEL)
census = CENSUS_DB=$(census_db_$(1)) CENSUS_REPORT=$(CHECKS_DIR)/census/$(1).txt \
  CENSUS_KINDS=$(CHECKS_DIR)/census/$(1)_kinds.tsv $(call layout_script,flow/cell_census.tcl) \
  > $(CHECKS_DIR)/census/$(1).log 2>&1 || { tail -5 $(CHECKS_DIR)/census/$(1).log; exit 1; }

cell-census: flow/cell_census.tcl flow/buffer_rules.tcl
	@mkdir -p $(CHECKS_DIR)/census
	@$(call census,dbm_bank)
	@$(call census,dbm_top)
	@cat $(CHECKS_DIR)/census/dbm_bank.txt $(CHECKS_DIR)/census/dbm_top.txt

# The sign-off command's power of each cell on the sustained workload at TT, summed by the kinds
# of the census. The bank's figures are those of its own sign-off, the top's hold its four banks
# and the descriptor SRAMs as macros. POWER_FROM names the top's sign-off run, which must be of
# the layout in TOP_FINAL, and BANK_POWER_FROM the bank's.
POWER_FROM ?= $(CENSUS_FROM)/signoff/dbm_top
BANK_POWER_FROM ?= $(CENSUS_FROM)/signoff/dbm_bank
power_from_dbm_bank = $(BANK_POWER_FROM)
power_from_dbm_top = $(POWER_FROM)

# $(call power_split,LEVEL)
power_split = python3 flow/power_split.py $(1) $(CHECKS_DIR)/census/$(1)_kinds.tsv \
  $(power_from_$(1))/power/instances.tsv $(power_from_$(1))/report.json $(CHECKS_DIR)/census/$(1)_power.txt

power-split: cell-census flow/power_split.py
	@$(call power_split,dbm_bank)
	@$(call power_split,dbm_top)

# Hold buffers of the top in TOP_FINAL, one corner a session. The written constraints name the
# slow library on their driving cells, which a session of the fast corner lacks, so the copy read
# here leaves the library name out.
hold_sdc = $(CHECKS_DIR)/hold/6_final.sdc

# $(call hold_groups,CORNER,LIB_VARIABLE)
hold_groups = HOLD_LIBS='$(call orfs_variable,dbm_top,$(2))' HOLD_DB=$(TOP_FINAL)/6_final.odb \
  HOLD_SDC=$(hold_sdc) HOLD_PARASITICS=$(TOP_FINAL)/6_final.spef HOLD_ROWS=$(CHECKS_DIR)/hold/buffers_$(1).tsv \
  HOLD_REPORT=$(CHECKS_DIR)/hold/groups_$(1).txt $(call layout_script,flow/hold_groups.tcl) \
  > $(CHECKS_DIR)/hold/$(1).log 2>&1 || { tail -5 $(CHECKS_DIR)/hold/$(1).log; exit 1; }

hold-groups: flow/hold_groups.tcl
	@mkdir -p $(CHECKS_DIR)/hold
	@sed 's/-library [^ ]* //' $(TOP_FINAL)/6_final.sdc > $(hold_sdc)
	@$(call hold_groups,fast,FAST_LIB_FILES)
	@$(call hold_groups,slow,SLOW_LIB_FILES)
	@cat $(CHECKS_DIR)/hold/groups_fast.txt

# Hold repair tried again on a saved stage with its hold buffers taken out, once padding only the
# ends that miss and once as the flow pads. By default on the top after its ECO; for an earlier
# stage give HOLD_TRIAL_DB, HOLD_TRIAL_SDC, HOLD_TRIAL_PARASITICS (placement or global_routing),
# HOLD_TRIAL_MARGIN and a file of hold buffer numbers to keep in HOLD_TRIAL_KEEP.
HOLD_TRIAL_DB ?= $(TOP_FINAL)/6_final.odb
HOLD_TRIAL_SDC ?= $(TOP_FINAL)/6_final.sdc
HOLD_TRIAL_PARASITICS ?= $(TOP_FINAL)/6_final.spef
HOLD_TRIAL_MARGIN ?= 4
HOLD_TRIAL_KEEP ?=

# $(call hold_trial,MISSED_ONLY)
hold_trial = TRIAL_SLOW_LIBS='$(call orfs_variable,dbm_top,SLOW_LIB_FILES)' \
  TRIAL_FAST_LIBS='$(call orfs_variable,dbm_top,FAST_LIB_FILES)' TRIAL_DB=$(HOLD_TRIAL_DB) \
  TRIAL_SDC=$(HOLD_TRIAL_SDC) TRIAL_PARASITICS=$(HOLD_TRIAL_PARASITICS) TRIAL_MARGIN=$(HOLD_TRIAL_MARGIN) \
  TRIAL_KEEP=$(HOLD_TRIAL_KEEP) TRIAL_MISSED_ONLY=$(1) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  TRIAL_REPORT=$(CHECKS_DIR)/hold/trial.txt $(call layout_script,tools/hold_trial.tcl) \
  > $(CHECKS_DIR)/hold/trial_$(1).log 2>&1 || { tail -5 $(CHECKS_DIR)/hold/trial_$(1).log; exit 1; }

hold-trial: tools/hold_trial.tcl
	@mkdir -p $(CHECKS_DIR)/hold
	@rm -f $(CHECKS_DIR)/hold/trial.txt
	@$(call hold_trial,1)
	@$(call hold_trial,0)
	@cat $(CHECKS_DIR)/hold/trial.txt

# The global route's congestion in the south strip's middle, where the read data of both halves
# crossed before the egress pre-muxes (run r46): x 280 to 320 um, y 20 to 40 um. GRT_REPORTS names
# another build's report folder.
GRT_REPORTS ?= $(call REPORTS,dbm_top)
grt-middle: flow/congestion_window.py
	@python3 flow/congestion_window.py $(GRT_REPORTS)/congestion.rpt 280 20 320 40

# The top's setup repair buffers and repeaters by the class of path that each serves and its
# slack at SS on the extracted database after the ECO, with their power where the build holds
# the sign-off command's power report
setup-groups: cell-census flow/setup_groups.tcl flow/path_sides.tcl
	@SETUP_LIBS='$(patsubst %/dbm_bank_slow.lib,$(abspath $(CENSUS_FROM))/dbm_bank/abstract/dbm_bank_slow.lib,$(call orfs_variable,dbm_top,SLOW_LIB_FILES))' \
	  SETUP_DB=$(census_top_results)/6_final.odb SETUP_SDC=$(census_top_results)/6_final.sdc \
	  SETUP_PARASITICS=$(census_top_results)/6_final.spef SETUP_KINDS=$(CHECKS_DIR)/census/dbm_top_kinds.tsv \
	  SETUP_POWER=$(wildcard $(POWER_FROM)/power/instances.tsv) SETUP_ROWS=$(CHECKS_DIR)/census/setup_buffers.tsv \
	  SETUP_REPORT=$(CHECKS_DIR)/census/setup_groups.txt $(call layout_script,flow/setup_groups.tcl) \
	  > $(CHECKS_DIR)/census/setup_groups.log 2>&1 || { tail -5 $(CHECKS_DIR)/census/setup_groups.log; exit 1; }
	@cat $(CHECKS_DIR)/census/setup_groups.txt
