# The project's own checks of the routed levels, their faults, and make signoff

.PHONY: signoff signoff-build signoff-bank signoff-top signoff-checks scan-shift scan-bank scan-top \
  xcheck targets-final checks-fault scan-fault xcheck-fault targets-final-fault

# cell models for the simulator
# The kit has Verilog models of its RVT cells only. The LVT and SLVT cells behave alike, so their
# models are the RVT ones renamed, written into the build folder.
SIM_KIT_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
SIM_CELL_MODELS = $(SIM_KIT_MODELS) $(foreach vt,L SL,$(addprefix build/sim/cells/$(vt)_,$(notdir $(SIM_KIT_MODELS))))

build/sim/cells/L_%.v: $(PLATFORM_DIR)/verilog/stdcell/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

build/sim/cells/SL_%.v: $(PLATFORM_DIR)/verilog/stdcell/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# The clock gates take the project's own model, which the RTL runs use too, in place of the
# kit's. The macros have the project's models.
SIM_MODELS = tb/cells/ICGx1_ASAP7_75t_R.v tb/macros/fakeram_256x128.v tb/macros/fakeregfile_64x64.v \
  tb/macros/fakeregfile_128x64.v

BANK_NETLIST ?= $(call RESULTS,dbm_bank)/6_final.v
TOP_NETLIST ?= $(TOP_FINAL)/6_final.v

# scan shift
# The chains' lengths and inversions come from CHAIN_NETLISTS, and the simulation runs on
# SIM_NETLISTS, which differ only in the fault.
# $(call scan_shift,LEVEL,CHAIN_NETLISTS,SIM_NETLISTS,DEFINES,FOLDER)
scan_lefs = $(call target_lefs,dbm_bank) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

scan_shift = rm -rf $(5) && mkdir -p $(5) && \
  { SCAN_LEFS='$(scan_lefs)' SCAN_NETLISTS='$(2)' SCAN_TOP=$(1) SCAN_PLUSARGS=$(5)/chains.args \
    SCAN_REPORT=$(5)/chains.txt $(VIEWER) -no_init -exit flow/scan_chains.tcl > $(5)/chains.log 2>&1 || \
    { grep -h 'scan chains:' $(5)/chains.log; echo "scan chains of $(1) could not be traced: $(5)/chains.log"; false; }; } && \
  { $(call simulate,dbm_scan_tb,$(4),$(SIM_MODELS) $(3) tb/dbm_scan_tb.sv,$$(cat $(5)/chains.args),$(5)/shift.log) || \
    { grep -h '^scan:\|rror' $(5)/shift.log; echo "scan shift of $(1) failed: $(5)/shift.log"; false; }; } && \
  grep -h '^scan:' $(5)/shift.log && echo "scan shift of $(1) passed"

scan-bank: $(SIM_CELL_MODELS)
	@$(call scan_shift,dbm_bank,$(BANK_NETLIST),$(BANK_NETLIST),,$(CHECKS_DIR)/scan/dbm_bank)

# The top's chains run through its own flops and the four banks' chains in series.
scan-top: $(SIM_CELL_MODELS)
	@$(call scan_shift,dbm_top,$(BANK_NETLIST) $(TOP_NETLIST),$(BANK_NETLIST) $(TOP_NETLIST),SCAN_TOP,$(CHECKS_DIR)/scan/dbm_top)

scan-shift: scan-bank scan-top

# One link of a bank chain cut: the first scan flop of the netlist takes a constant.
scan-fault: $(SIM_CELL_MODELS)
	@rm -rf $(CHECKS_DIR)/scan/fault && mkdir -p $(CHECKS_DIR)/scan/fault
	awk '/^ *SDFH/ {found = 1} found && !cut && sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)") {cut = 1} {print} \
	  END {exit !cut}' $(BANK_NETLIST) > $(CHECKS_DIR)/scan/fault/dbm_bank.v
	@if ( $(call scan_shift,dbm_bank,$(BANK_NETLIST),$(CHECKS_DIR)/scan/fault/dbm_bank.v,,$(CHECKS_DIR)/scan/fault/run) ); then \
	  echo "FAIL scan-fault: a cut chain passed the scan shift"; exit 1; \
	else \
	  echo "scan-fault: the cut chain was caught"; \
	fi

# four-state start of the top with its banks
# $(call xcheck,NETLISTS,FOLDER)
xcheck = rm -rf $(2) && mkdir -p $(2) && \
  { $(call simulate,dbm_xcheck_tb,,$(SIM_MODELS) $(1) tb/dbm_xcheck_tb.sv,,$(2)/xcheck.log) || \
    { grep -h '^xcheck:\|rror' $(2)/xcheck.log | head -20; echo "four-state check failed: $(2)/xcheck.log"; false; }; } && \
  grep -h '^xcheck:' $(2)/xcheck.log && echo "four-state check passed"

xcheck: $(SIM_CELL_MODELS)
	@$(call xcheck,$(BANK_NETLIST) $(TOP_NETLIST),$(CHECKS_DIR)/xcheck)

# The request register of egress port 0 loses its reset: its data input is its own value, which
# is what that register holds with idle inputs once nothing clears it.
XCHECK_FAULT_FLOP = u_read.u_deq0.request_valid$$

xcheck-fault: $(SIM_CELL_MODELS)
	@rm -rf $(CHECKS_DIR)/xcheck/fault && mkdir -p $(CHECKS_DIR)/xcheck/fault
	awk -v name='$(XCHECK_FAULT_FLOP)' ' \
	  FNR == NR { \
	    if (index($$0, name)) inside = 1; \
	    if (inside && match($$0, /\.QN\([^)]*\)/)) { output_net = substr($$0, RSTART + 4, RLENGTH - 5); inside = 0 } \
	    next \
	  } \
	  index($$0, name) { inside = 1 } \
	  inside && sub(/\.D\([^)]*\)/, ".D(fault_hold)") { inside = 0; cut = 1 } \
	  /^endmodule/ && cut && !added { \
	    print " wire fault_hold;"; print " INVx1_ASAP7_75t_R fault_inverter (.A(" output_net "), .Y(fault_hold));"; added = 1 \
	  } \
	  {print} \
	  END {exit !added}' $(TOP_NETLIST) $(TOP_NETLIST) > $(CHECKS_DIR)/xcheck/fault/dbm_top.v
	@if ( $(call xcheck,$(BANK_NETLIST) $(CHECKS_DIR)/xcheck/fault/dbm_top.v,$(CHECKS_DIR)/xcheck/fault/run) ); then \
	  echo "FAIL xcheck-fault: a register without reset passed the four-state check"; exit 1; \
	else \
	  echo "xcheck-fault: the register without reset was caught"; \
	fi

# targets of the routed levels, the top's with the flat timing summary
# $(call targets_final,LEVEL,DEF,REPORT)
targets_final = FINAL_LEVEL=$(1) FINAL_LEFS='$(call target_lefs,$(1))' FINAL_DEF=$(2) \
  FINAL_LIMITS=flow/final_targets.txt FINAL_FIGURES=$(dir $(3))dbm_bank_figures.txt \
  FINAL_FLAT=$(CHECKS_DIR)/flat/summary.txt FINAL_REPORT=$(3) \
  $(VIEWER) -no_init -exit flow/check_final.tcl > $(3:.txt=.log) 2>&1

targets-final:
	@rm -rf $(CHECKS_DIR)/final && mkdir -p $(CHECKS_DIR)/final
	@$(call targets_final,dbm_bank,$(call RESULTS,dbm_bank)/6_final.def,$(CHECKS_DIR)/final/dbm_bank.txt); \
	  status=$$?; cat $(CHECKS_DIR)/final/dbm_bank.txt; \
	  $(call targets_final,dbm_top,$(TOP_FINAL)/6_final.def,$(CHECKS_DIR)/final/dbm_top.txt) || status=1; \
	  cat $(CHECKS_DIR)/final/dbm_top.txt; \
	  if [ $$status -ne 0 ]; then echo "final targets failed: $(CHECKS_DIR)/final"; exit 1; fi
	@echo "final targets passed"

# Every standard cell of the bank turned SLVT must fail the SLVT share.
targets-final-fault:
	@rm -rf $(CHECKS_DIR)/final/fault && mkdir -p $(CHECKS_DIR)/final/fault
	sed 's/^\(    - [^ ]* [A-Za-z0-9]*\)_ASAP7_75t_[RL] /\1_ASAP7_75t_SL /' $(call RESULTS,dbm_bank)/6_final.def \
	  > $(CHECKS_DIR)/final/fault/dbm_bank.def
	@if $(call targets_final,dbm_bank,$(CHECKS_DIR)/final/fault/dbm_bank.def,$(CHECKS_DIR)/final/fault/dbm_bank.txt); then \
	  echo "FAIL targets-final-fault: an all-SLVT bank passed the final targets"; exit 1; \
	else \
	  grep FAIL $(CHECKS_DIR)/final/fault/dbm_bank.txt; echo "targets-final-fault: the all-SLVT bank was caught"; \
	fi

checks-fault: scan-fault xcheck-fault targets-final-fault barred-fault budgets-fault assertions-fault windows-fault

# sign-off
# Both levels are built to GDS with the bank's views, the command judges each level in its own
# folder, and then flat timing, the project's checks and their faults run. Every step runs even
# when one before it has failed, and the target fails if any did.
signoff-build:
	$(MAKE) --no-print-directory final bank-views

# The command's output goes beside its folder, which each run empties. Each run writes its
# figures into runs/signoff.csv.
SIGNOFF_CORES ?= 8
signoff-bank signoff-top: signoff-%: $(BENCH_SOURCE)
	@mkdir -p build/signoff
	@echo "signoff run signoff/dbm_$*.toml -j $(SIGNOFF_CORES) --record --out build/signoff/dbm_$*"
	@signoff run signoff/dbm_$*.toml -j $(SIGNOFF_CORES) --record --out build/signoff/dbm_$* > build/signoff/dbm_$*.log 2>&1; \
	  status=$$?; tail -1 build/signoff/dbm_$*.log; exit $$status

SIGNOFF_CHECKS = flat-timing scan-shift xcheck targets-final routed-targets budgets windows checks-fault

signoff-checks:
	@failed=; \
	for step in $(SIGNOFF_CHECKS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: the project's checks passed"

signoff: signoff-build
	@failed=; \
	for step in signoff-bank signoff-top signoff-checks; do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	for level in dbm_bank dbm_top; do \
	  echo "$$level: $$(tail -1 build/signoff/$$level.log 2>/dev/null)"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: both levels and the project's checks passed"
