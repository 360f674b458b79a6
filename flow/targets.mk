# Floorplan and scan targets of a placed level, and a deliberately broken copy that must fail

.PHONY: bank-targets top-targets targets-fault

target_lefs = $(foreach name,TECH_LEF SC_LEF ADDITIONAL_LEFS,$(call orfs_variable,$(1),$(name)))

# $(call check_targets,LEVEL,DEF,REPORT)
check_targets = TARGET_LEVEL=$(1) TARGET_LEFS='$(call target_lefs,$(1))' TARGET_DEF=$(2) \
  TARGET_CONFIG=flow/$(1)/config.mk TARGET_REPORT=$(3) \
  $(VIEWER) -no_init -exit flow/check_targets.tcl > $(3:.txt=.log) 2>&1

build/%/targets.txt: build/%/def/3_place.def flow/check_targets.tcl flow/$$*/config.mk
	$(call check_targets,$*,$<,$@) || { cat $@; exit 1; }
	cat $@

bank-targets: build/dbm_bank/targets.txt
top-targets: build/dbm_top/targets.txt

# One SRAM turned to face away from its slice must fail the check.
targets-fault: build/dbm_bank/def/3_place.def flow/check_targets.tcl
	@mkdir -p build/dbm_bank/fault
	sed 's/\(u_sram.u_macro fakeram_256x128 + FIXED ( [0-9]* [0-9]* )\) N ;/\1 FN ;/' $< > build/dbm_bank/fault/turned.def
	@if $(call check_targets,dbm_bank,build/dbm_bank/fault/turned.def,build/dbm_bank/fault/targets.txt); then \
	  echo "FAIL targets-fault: a turned SRAM passed the floorplan check"; exit 1; \
	else \
	  grep FAIL build/dbm_bank/fault/targets.txt; echo "targets-fault: the turned SRAM was caught"; \
	fi
