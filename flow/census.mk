# Cells by kind at both levels, and the top's hold buffers by the path that each one pads

.PHONY: cell-census hold-groups hold-trial grt-middle

# cells of the routed bank and of the top after its ECO
census_db_dbm_bank = $(call RESULTS,dbm_bank)/6_final.odb
census_db_dbm_top = $(ECO_RESULTS)/6_final.odb

# $(call census,LEVEL)
census = CENSUS_DB=$(census_db_$(1)) CENSUS_REPORT=build/census/$(1).txt \
  $(call layout_script,flow/cell_census.tcl) > build/census/$(1).log 2>&1 || { tail -5 build/census/$(1).log; exit 1; }

cell-census: flow/cell_census.tcl flow/buffer_rules.tcl
	@mkdir -p build/census
	@$(call census,dbm_bank)
	@$(call census,dbm_top)
	@cat build/census/dbm_bank.txt build/census/dbm_top.txt

# Hold buffers of the top after its ECO, one corner a session. The written constraints name the
# slow library on their driving cells, which a session of the fast corner lacks, so the copy read
# here leaves the library name out.
hold_sdc = build/hold/6_final.sdc

# $(call hold_groups,CORNER,LIB_VARIABLE)
hold_groups = HOLD_LIBS='$(call orfs_variable,dbm_top,$(2))' HOLD_DB=$(ECO_RESULTS)/6_final.odb \
  HOLD_SDC=$(hold_sdc) HOLD_PARASITICS=$(ECO_RESULTS)/6_final.spef HOLD_ROWS=build/hold/buffers_$(1).tsv \
  HOLD_REPORT=build/hold/groups_$(1).txt $(call layout_script,flow/hold_groups.tcl) > build/hold/$(1).log 2>&1 \
  || { tail -5 build/hold/$(1).log; exit 1; }

hold-groups: flow/hold_groups.tcl
	@mkdir -p build/hold
	@sed 's/-library [^ ]* //' $(ECO_RESULTS)/6_final.sdc > $(hold_sdc)
	@$(call hold_groups,fast,FAST_LIB_FILES)
	@$(call hold_groups,slow,SLOW_LIB_FILES)
	@cat build/hold/groups_fast.txt

# Hold repair tried again on a saved stage with its hold buffers taken out, once padding only the
# ends that miss and once as the flow pads. By default on the top after its ECO; for an earlier
# stage give HOLD_TRIAL_DB, HOLD_TRIAL_SDC, HOLD_TRIAL_PARASITICS (placement or global_routing),
# HOLD_TRIAL_MARGIN and a file of hold buffer numbers to keep in HOLD_TRIAL_KEEP.
HOLD_TRIAL_DB ?= $(ECO_RESULTS)/6_final.odb
HOLD_TRIAL_SDC ?= $(ECO_RESULTS)/6_final.sdc
HOLD_TRIAL_PARASITICS ?= $(ECO_RESULTS)/6_final.spef
HOLD_TRIAL_MARGIN ?= 4
HOLD_TRIAL_KEEP ?=

# $(call hold_trial,MISSED_ONLY)
hold_trial = TRIAL_SLOW_LIBS='$(call orfs_variable,dbm_top,SLOW_LIB_FILES)' \
  TRIAL_FAST_LIBS='$(call orfs_variable,dbm_top,FAST_LIB_FILES)' TRIAL_DB=$(HOLD_TRIAL_DB) \
  TRIAL_SDC=$(HOLD_TRIAL_SDC) TRIAL_PARASITICS=$(HOLD_TRIAL_PARASITICS) TRIAL_MARGIN=$(HOLD_TRIAL_MARGIN) \
  TRIAL_KEEP=$(HOLD_TRIAL_KEEP) TRIAL_MISSED_ONLY=$(1) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  TRIAL_REPORT=build/hold/trial.txt $(call layout_script,tools/hold_trial.tcl) > build/hold/trial_$(1).log 2>&1 \
  || { tail -5 build/hold/trial_$(1).log; exit 1; }

hold-trial: tools/hold_trial.tcl
	@mkdir -p build/hold
	@rm -f build/hold/trial.txt
	@$(call hold_trial,1)
	@$(call hold_trial,0)
	@cat build/hold/trial.txt

# The global route's congestion in the south strip's middle, where the read data of both halves
# crossed before the egress pre-muxes (run r46): x 280 to 320 um, y 20 to 40 um. GRT_REPORTS names
# another build's report folder.
GRT_REPORTS ?= $(call REPORTS,dbm_top)
grt-middle: flow/congestion_window.py
	@python3 flow/congestion_window.py $(GRT_REPORTS)/congestion.rpt 280 20 320 40
