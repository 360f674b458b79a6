# Static IR drop of the routed top after its ECO, and bad inputs that must fail it

.PHONY: ir-top ir-top-fault

# Power is judged at the typical corner, as the sign-off does: the kit's typical cells, the
# descriptor SRAMs and the bank's typical view.
ir_libs = $(filter-out %/dbm_bank_slow.lib,$(call orfs_variable,dbm_top,TYPICAL_LIB_FILES)) $(TYPICAL_VIEW)

# Random payload flips half its bits with each new cell, and the workload brings 0.98 cells a
# cycle on each port, so the data path switches 0.49 times a cycle. We take every other net at
# that rate too, which is pessimistic for the control logic.
IR_ACTIVITY ?= 0.49

# $(call ir_top,CONFIG,FIGURES,NAME): report NAME.txt, log NAME.log, source and voltage files in NAME/
ir_top = IR_LIBS='$(ir_libs)' IR_DB=$(ECO_RESULTS)/6_final.odb IR_SDC=$(ECO_RESULTS)/6_final.sdc \
  IR_SPEF=$(ECO_RESULTS)/6_final.spef IR_CONFIG=$(1) IR_LIMITS=signoff/dbm_top.limits.toml \
  IR_FIGURES=$(2) IR_VOLTAGE=$(call orfs_variable,dbm_top,TC_VOLTAGE) IR_ACTIVITY=$(IR_ACTIVITY) \
  IR_FOLDER=$(3) IR_REPORT=$(3).txt $(call layout_script,flow/ir_top.tcl) > $(3).log 2>&1

ir-top:
	@rm -rf build/ir/dbm_top build/ir/dbm_top.txt && mkdir -p build/ir
	@$(call ir_top,signoff/dbm_top.toml,runs/signoff.csv,build/ir/dbm_top); \
	  status=$$?; cat build/ir/dbm_top.txt 2>/dev/null || tail -5 build/ir/dbm_top.log; exit $$status

# Each bad input must fail both nets on their figures, not stop the check: one source a net,
# and the banks at twenty times their power.
# $(call ir_fault,NAME,WHAT)
ir_fault = count=$$(grep -c '^FAIL dbm_top ir V[DS][DS]: worst drop' build/ir/fault/$(1).txt 2>/dev/null); \
  if grep -q '^pass' build/ir/fault/$(1).txt 2>/dev/null || [ "$${count:-0}" -ne 2 ]; then \
    cat build/ir/fault/$(1).txt; echo "FAIL ir-top-fault: $(2) was not caught"; exit 1; \
  else \
    cat build/ir/fault/$(1).txt; echo "ir-top-fault: $(2) was caught"; \
  fi

ir-top-fault:
	@rm -rf build/ir/fault && mkdir -p build/ir/fault
	@sed -E 's/^(sources\.V(DD|SS) = \[\[[^]]*\]).*/\1]/' signoff/dbm_top.toml > build/ir/fault/one_source.toml
	@[ $$(grep -c '^sources\.V[DS][DS] = \[\[[^]]*\]\]$$' build/ir/fault/one_source.toml) -eq 2 ] || \
	  { echo "FAIL ir-top-fault: the sources could not be cut to one a net"; exit 1; }
	@$(call ir_top,build/ir/fault/one_source.toml,runs/signoff.csv,build/ir/fault/one_source); \
	  $(call ir_fault,one_source,one source a net)
	@awk -F, -v OFS=, '$$1 == "dbm_bank" && $$2 == "power_mw" {$$3 = $$3 * 20} {print}' runs/signoff.csv \
	  > build/ir/fault/banks_x20.csv
	@! cmp -s runs/signoff.csv build/ir/fault/banks_x20.csv || \
	  { echo "FAIL ir-top-fault: the bank's power could not be raised"; exit 1; }
	@$(call ir_top,signoff/dbm_top.toml,build/ir/fault/banks_x20.csv,build/ir/fault/banks_x20); \
	  $(call ir_fault,banks_x20,the banks at twenty times their power)
