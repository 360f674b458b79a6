# Equivalence of the top's synthesized netlist with the RTL frozen before the egress pre-muxes
# (commit 4a025cd), which keeps every register, so the checker proves that the port behaviour is
# unchanged cycle for cycle. The frozen RTL comes from the repository's history; without it the
# check fails. The bank, a black box of the top's synthesis, is a box on both sides.

.PHONY: rtl-change-equivalence

FROZEN_RTL_COMMIT = 4a025cd
FROZEN_EQUIVALENCE = build/equivalence_frozen

rtl-change-equivalence: $(FROZEN_EQUIVALENCE)/verdict.txt

$(FROZEN_EQUIVALENCE)/verdict.txt: build/dbm_top/synth/netlist.v
	@rm -rf $(@D) && mkdir -p $(@D)/frozen $(@D)/golden $(@D)/revised $(@D)/hints
	@git archive $(FROZEN_RTL_COMMIT) rtl | tar -x -C $(@D)/frozen
	@echo "equivalence of the top's synthesized netlist with the RTL of $(FROZEN_RTL_COMMIT) in $(@D)"
	@$(SYNTHESIS) ref --top dbm_top $(foreach lib,$(call orfs_variable,dbm_top,LIB_FILES),--lib $(lib)) \
	  --blackbox dbm_bank -o $(@D)/golden/dbm_top.v --findings $(@D)/golden/findings.txt \
	  $(patsubst rtl/%,$(@D)/frozen/rtl/%,$(filter-out rtl/dbm_egress_half.sv,$(RTL_dbm_top))) \
	  > $(@D)/golden/reference.log 2>&1
	@cp build/dbm_top/synth/netlist.v $(@D)/revised/dbm_top.v
	@cp -r build/dbm_top/synth/stages $(@D)/hints/
	@$(call equivalence_job,dbm_top,'clk'$(comma) 'hclk',"control_rule: off",3600)
	$(run_equivalence)
