# Bank port budgets against what the top gives each of the four placements, and a narrowed
# window that must fail them

.PHONY: budgets budgets-fault

# The routed levels and the bank's views; override these to judge another build's layouts.
BUDGET_TOP_RESULTS ?= $(TOP_FINAL)
BUDGET_BANK_RESULTS ?= $(call RESULTS,dbm_bank)
BUDGET_BANK_VIEWS ?= build/dbm_bank/abstract
BUDGET_TIMEOUT ?= 1800

# $(call budget_session,SESSION,CORNER,LIB_VARIABLE,FOLDER)
budget_session = BUDGET_SESSION=$(1) BUDGET_CORNER=$(2) BUDGET_LIBS='$(call flat_libs,$(3))' \
  BUDGET_BANK_VIEW=$(BUDGET_BANK_VIEWS)/dbm_bank_$(2).lib BUDGET_TOP_DB=$(BUDGET_TOP_RESULTS)/6_final.odb \
  BUDGET_TOP_NETLIST=$(BUDGET_TOP_RESULTS)/6_final.v BUDGET_TOP_SPEF=$(BUDGET_TOP_RESULTS)/6_final.spef \
  BUDGET_BANK_NETLIST=$(BUDGET_BANK_RESULTS)/6_final.v BUDGET_BANK_SPEF=$(BUDGET_BANK_RESULTS)/6_final.spef \
  BUDGET_TOP_SDC=constraints/dbm_top_func.sdc BUDGET_BANK_SDC=constraints/dbm_bank_func.sdc \
  BUDGET_GROUPS=$(4)/groups.txt BUDGET_VIEW_FIGURES=$(4)/views_$(2).txt BUDGET_FIGURES=$(4)/$(1)_$(2).txt \
  timeout $(BUDGET_TIMEOUT) $(call layout_script,flow/budgets.tcl) > $(4)/$(1)_$(2).log 2>&1 || \
  { status=$$?; tail -3 $(4)/$(1)_$(2).log; [ $$status -ne 124 ] || echo "budgets: $(1) at $(2) timed out"; exit 1; }

# The bank session takes the clock slew at each bank pin from the views session of its corner.
# $(call budgets,CONFIG,FOLDER)
budgets = rm -rf $(2) && mkdir -p $(2) && python3 flow/budgets.py groups $(1) $(2)/groups.txt && \
  $(foreach corner,slow fast,$(call budget_session,views,$(corner),$(if $(filter slow,$(corner)),SLOW,FAST)_LIB_FILES,$(2)) && \
    $(call budget_session,bank,$(corner),$(if $(filter slow,$(corner)),SLOW,FAST)_LIB_FILES,$(2)) && \
    $(call budget_session,flat,$(corner),$(if $(filter slow,$(corner)),SLOW,FAST)_LIB_FILES,$(2)) &&) \
  python3 flow/budgets.py table $(1) $(2)/groups.txt $(2) $(2)/report.txt

budgets: flow/budgets.tcl flow/budgets.py
	@$(call budgets,signoff/dbm_bank.toml,$(CHECKS_DIR)/budgets)

# The link return's window raised to start at 0.2 ns, above the earliest time that the top needs
# at every bank, must fail its hold row in all four placements. Its rows pass with the committed
# window, so the fault alone fails them.
budgets-fault: flow/budgets.tcl flow/budgets.py
	@rm -rf $(CHECKS_DIR)/budgets/fault && mkdir -p $(CHECKS_DIR)/budgets/fault
	@awk '/^name = \["rd_link\*"\]/ {found = 1} found && sub(/output_ns = \[0\.0, /, "output_ns = [0.2, ") \
	  {found = 0; cut = 1} {print} END {exit !cut}' signoff/dbm_bank.toml > $(CHECKS_DIR)/budgets/fault/dbm_bank.toml || \
	  { echo "FAIL budgets-fault: the link return's window could not be raised"; exit 1; }
	@if ( $(call budgets,$(CHECKS_DIR)/budgets/fault/dbm_bank.toml,$(CHECKS_DIR)/budgets/fault/run) ); then \
	  echo "FAIL budgets-fault: a raised window passed the budgets"; exit 1; \
	elif [ $$(grep -Ec '^FAIL +[0-9]+ rd_link\* +output hold' $(CHECKS_DIR)/budgets/fault/run/report.txt 2>/dev/null) -ne 4 ]; then \
	  cat $(CHECKS_DIR)/budgets/fault/run/report.txt 2>/dev/null; \
	  echo "FAIL budgets-fault: the budgets failed, but not on the raised window of every bank"; exit 1; \
	else \
	  grep -E '^FAIL +[0-9]+ rd_link' $(CHECKS_DIR)/budgets/fault/run/report.txt; echo "budgets-fault: the raised window was caught"; \
	fi
