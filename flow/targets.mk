# Floorplan and scan targets of a placed level, and a deliberately broken copy that must fail

.PHONY: bank-targets top-targets targets-fault

target_lefs = $(foreach name,TECH_LEF SC_LEF ADDITIONAL_LEFS,$(call orfs_variable,$(1),$(name)))

# $(call check_targets,LEVEL,DEF,REPORT[,STAGE])
check_targets = TARGET_LEVEL=$(1) TARGET_LEFS='$(call target_lefs,$(1))' TARGET_DEF=$(2) \
  TARGET_CONFIG=flow/$(1)/config.mk TARGET_BARRED='$(DONT_USE_CELLS)' TARGET_REPORT=$(3) \
  TARGET_STAGE=$(or $(4),placed) $(VIEWER) -no_init -exit flow/check_targets.tcl > $(3:.txt=.log) 2>&1

build/%/targets.txt: build/%/def/3_place.def flow/check_targets.tcl flow/$$*/config.mk flow/common.mk
	$(call check_targets,$*,$<,$@) || { cat $@; exit 1; }
	cat $@

bank-targets: build/dbm_bank/targets.txt
top-targets: build/dbm_top/targets.txt

# layouts of the routed checks
# The checks of the routed levels judge the top's final layout in TOP_FINAL and write under
# CHECKS_DIR. By default that is this build's top after its ECO, which make brings up to date
# first. A TOP_FINAL given to make is read as it stands, and so is the routed bank.
TOP_FINAL ?= $(ECO_RESULTS)
CHECKS_DIR ?= build

# The same targets on the final layouts, the top's after its ECO, but for the bank's utilization,
# which the floorplan sets
ifeq ($(origin TOP_FINAL),file)
ROUTED_DEF_dbm_bank = build/dbm_bank/def/6_final.def
ROUTED_DEF_dbm_top = build/dbm_top/def/7_eco.def
else
ROUTED_DEF_dbm_bank = $(call RESULTS,dbm_bank)/6_final.def
ROUTED_DEF_dbm_top = $(TOP_FINAL)/6_final.def
endif

$(CHECKS_DIR)/%/targets_routed.txt: $$(ROUTED_DEF_$$*) flow/check_targets.tcl flow/$$*/config.mk flow/common.mk
	@mkdir -p $(@D)
	$(call check_targets,$*,$<,$@,routed) || { cat $@; exit 1; }
	cat $@

.PHONY: routed-targets barred-fault
routed-targets: $(CHECKS_DIR)/dbm_bank/targets_routed.txt $(CHECKS_DIR)/dbm_top/targets_routed.txt

# One repeater of the placed bank made a barred HB1xp67 must fail the check.
barred-fault: build/dbm_bank/def/3_place.def flow/check_targets.tcl
	@mkdir -p build/dbm_bank/fault
	awk '!done && sub(/ BUFx2_ASAP7_75t_R \+/, " HB1xp67_ASAP7_75t_R +") {done = 1} {print} \
	  END {exit !done}' $< > build/dbm_bank/fault/barred.def
	@if $(call check_targets,dbm_bank,build/dbm_bank/fault/barred.def,build/dbm_bank/fault/barred.txt); then \
	  echo "FAIL barred-fault: a barred cell passed the floorplan check"; exit 1; \
	else \
	  grep FAIL build/dbm_bank/fault/barred.txt; echo "barred-fault: the barred cell was caught"; \
	fi

# One SRAM turned to face away from its slice must fail the check.
targets-fault: build/dbm_bank/def/3_place.def flow/check_targets.tcl
	@mkdir -p build/dbm_bank/fault
	sed 's/\(u_sram.u_macro fakeram_256x128 + FIXED ( [0-9]* [0-9]* )\) N ;/\1 FN ;/' $< > build/dbm_bank/fault/turned.def
	@if $(call check_targets,dbm_bank,build/dbm_bank/fault/turned.def,build/dbm_bank/fault/targets.txt); then \
	  echo "FAIL targets-fault: a turned SRAM passed the floorplan check"; exit 1; \
	else \
	  grep FAIL build/dbm_bank/fault/targets.txt; echo "targets-fault: the turned SRAM was caught"; \
	fi

# Flat timing of the routed top with its four banks on extracted parasitics, one corner and mode
# a run
.PHONY: flat-timing
flat_libs = $(filter-out %/dbm_bank_slow.lib %/dbm_bank_fast.lib,$(sort \
  $(call orfs_variable,dbm_bank,$(1)) $(call orfs_variable,dbm_top,$(1))))

# $(call flat_corner,CORNER,LIB_VARIABLE,MODE)
flat_corner = FLAT_CORNER=$(1) FLAT_MODE=$(3) FLAT_LIBS='$(call flat_libs,$(2))' \
  FLAT_TOP_NETLIST=$(FLAT_TOP_RESULTS)/6_final.v FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_BANK_NETLIST=$(FLAT_BANK_RESULTS)/6_final.v FLAT_BANK_SPEF=$(FLAT_BANK_SPEF) \
  FLAT_SDC=constraints/dbm_top_$(3).sdc FLAT_REPORT=$(CHECKS_DIR)/flat/$(3)_$(1).rpt \
  FLAT_SUMMARY=$(CHECKS_DIR)/flat/summary.txt $(call layout_script,flow/flat_timing.tcl) \
  > $(CHECKS_DIR)/flat/$(3)_$(1).log 2>&1 || { tail -5 $(CHECKS_DIR)/flat/$(3)_$(1).log; exit 1; }

# Extraction writes one SPEF a level, which serves both corners. The top is read from TOP_FINAL,
# after its ECO unless given. Override the results folders to time another build's layouts.
FLAT_TOP_RESULTS ?= $(TOP_FINAL)
FLAT_BANK_RESULTS ?= $(call RESULTS,dbm_bank)
FLAT_TOP_SPEF ?= $(FLAT_TOP_RESULTS)/6_final.spef
FLAT_BANK_SPEF ?= $(FLAT_BANK_RESULTS)/6_final.spef

flat-timing: flow/flat_timing.tcl
	@rm -rf $(CHECKS_DIR)/flat && mkdir -p $(CHECKS_DIR)/flat
	@$(call flat_corner,slow,SLOW_LIB_FILES,func)
	@$(call flat_corner,fast,FAST_LIB_FILES,func)
	@$(call flat_corner,slow,SLOW_LIB_FILES,shift)
	@$(call flat_corner,fast,FAST_LIB_FILES,shift)
	@cat $(CHECKS_DIR)/flat/summary.txt
