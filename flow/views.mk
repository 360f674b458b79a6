# Hand-off views of both levels from the final layouts, each read back by the tool that takes it

.PHONY: views views-fault
.NOTPARALLEL: views

# The views come from this checkout's build, which make brings up to date first. VIEWS_FROM names
# another build folder of the same layout instead, which is read as it stands. A saved build
# without flat reports gets them from its own layouts, timed into this checkout's build/flat.
# VIEWS_TOP_VARIANT names the flow variant of the top's final layout. A variant other than eco is
# read as it stands, unless VIEWS_TOP_LAYOUT names the target that builds it, and is timed flat
# afresh, because the flat reports of a build are those of its eco layout.
VIEWS_TOP_VARIANT ?= eco
VIEWS_TOP_LAYOUT ?= $(if $(filter eco,$(VIEWS_TOP_VARIANT)),top-eco)
ifeq ($(VIEWS_FROM),)
VIEWS_SOURCE = build
VIEWS_LAYOUTS = bank-final bank-views $(VIEWS_TOP_LAYOUT) flat-timing
else
VIEWS_SOURCE = $(VIEWS_FROM)
VIEWS_LAYOUTS = $(if $(and $(filter eco,$(VIEWS_TOP_VARIANT)),$(wildcard $(VIEWS_FROM)/flat/summary.txt)),,flat-timing)
endif
VIEWS = build/views
VIEWS_BANK_RESULTS = $(VIEWS_SOURCE)/dbm_bank/results/asap7/dbm_bank/base
VIEWS_BANK_ABSTRACT = $(VIEWS_SOURCE)/dbm_bank/abstract
VIEWS_TOP_RESULTS = $(VIEWS_SOURCE)/dbm_top/results/asap7/dbm_top/$(VIEWS_TOP_VARIANT)
VIEWS_FLAT = $(if $(VIEWS_LAYOUTS),$(or $(CHECKS_DIR),build),$(VIEWS_SOURCE))/flat
ifneq ($(VIEWS_FROM)$(filter-out eco,$(VIEWS_TOP_VARIANT)),)
FLAT_TOP_RESULTS = $(VIEWS_TOP_RESULTS)
FLAT_BANK_RESULTS = $(VIEWS_BANK_RESULTS)
endif

# Each list asks the flow once, when first used: the kit's technology first, then every cell
# and SRAM abstract of both levels, and each corner's cells and SRAMs.
views_tech_lef = $(eval views_tech_lef := $(call orfs_variable,dbm_top,TECH_LEF))$(views_tech_lef)
views_kit_lefs = $(eval views_kit_lefs := $(views_tech_lef) $(filter-out %/dbm_bank.lef $(views_tech_lef),$(sort \
  $(call target_lefs,dbm_bank) $(call target_lefs,dbm_top))))$(views_kit_lefs)
views_slow_libs = $(eval views_slow_libs := $(call flat_libs,SLOW_LIB_FILES))$(views_slow_libs)
views_fast_libs = $(eval views_fast_libs := $(call flat_libs,FAST_LIB_FILES))$(views_fast_libs)

# The top's models are written with the bank's model of the same corner, one corner a session
# (flow/write_top_model.tcl): a first model with the input ports' wires out of their early paths,
# the constraints' driving cell on those wires and into the first model's pins, then the model
# with each wire's early delay cut to what that driver into the lumped pin leaves of it.
# $(call views_top_step,CORNER,FOLDER,STEP,LOG,VARIABLES)
views_top_step = TOP_MODEL_STEP=$(3) TOP_MODEL_LIBS='$(views_$(1)_libs) $(2)/dbm_bank/dbm_bank_$(1).lib' \
  TOP_MODEL_DB=$(VIEWS_TOP_RESULTS)/6_final.odb TOP_MODEL_SDC=constraints/dbm_top_func.sdc \
  TOP_MODEL_SPEF=$(2)/dbm_top/dbm_top.spef TOP_MODEL_NAME=dbm_top_$(1) $(5) \
  $(call layout_script,flow/write_top_model.tcl) > $(2)/logs/dbm_top_$(1)_$(4).log 2>&1 || \
  { tail -5 $(2)/logs/dbm_top_$(1)_$(4).log; exit 1; }

# $(call views_top_model,CORNER,FOLDER)
views_top_files = TOP_MODEL_FIRST=$(2)/logs/dbm_top_$(1)_first.lib TOP_MODEL_FLAT=$(2)/logs/dbm_top_$(1)_flat.txt \
  TOP_MODEL_LUMPED=$(2)/logs/dbm_top_$(1)_lumped.txt
views_top_model = $(call views_top_step,$(1),$(2),model,first,TOP_MODEL_LIB=$(2)/logs/dbm_top_$(1)_first.lib) && \
  $(call views_top_step,$(1),$(2),flat,flat,$(views_top_files)) && \
  $(call views_top_step,$(1),$(2),lumped,lumped,$(views_top_files)) && \
  $(call views_top_step,$(1),$(2),model,model,$(views_top_files) TOP_MODEL_WIRES=$(2)/logs/dbm_top_$(1)_wires.txt \
    TOP_MODEL_LIB=$(2)/dbm_top/dbm_top_$(1).lib) && \
  sed -n '/ ps later at /!s/^top model: /views: dbm_top_$(1): /p' $(2)/logs/dbm_top_$(1)_model.log

# $(call views_timing,SETUP,CORNER,FOLDER,LIBERTY) for the port groups' slacks
views_timing = VIEWS_SETUP=$(1) VIEWS_CORNER=$(2) VIEWS_LIBS='$(views_$(2)_libs) $(4)' \
  VIEWS_TOP_NETLIST=$(3)/dbm_top/dbm_top.v VIEWS_TOP_SPEF=$(3)/dbm_top/dbm_top.spef \
  VIEWS_SDC=$(3)/dbm_top/dbm_top_func.sdc VIEWS_REFERENCE=$(3)/readback/reference.txt \
  VIEWS_SLACKS=$(3)/readback/slacks_$(1)_$(2).txt \
  FLAT_CORNER=$(2) FLAT_MODE=func FLAT_LIBS='$(views_$(2)_libs)' \
  FLAT_TOP_NETLIST=$(3)/dbm_top/dbm_top.v FLAT_TOP_SPEF=$(3)/dbm_top/dbm_top.spef \
  FLAT_BANK_NETLIST=$(3)/dbm_top/dbm_bank.v FLAT_BANK_SPEF=$(3)/dbm_bank/dbm_bank.spef \
  FLAT_SDC=$(3)/dbm_top/dbm_top_func.sdc FLAT_REPORT=$(3)/readback/func_$(2).rpt \
  FLAT_SUMMARY=$(3)/readback/summary.txt \
  $(call layout_script,flow/views_timing.tcl) > $(3)/readback/$(1)_$(2).log 2>&1 || \
  { tail -5 $(3)/readback/$(1)_$(2).log; exit 1; }

# $(call views_constraints,LEVEL,MODE,FOLDER): each mode's constraints on the level's netlist
views_constraints = VIEWS_SETUP=constraints VIEWS_LEVEL=$(1) VIEWS_CORNER=slow \
  VIEWS_LIBS='$(views_slow_libs) $(if $(filter dbm_top,$(1)),$(3)/dbm_bank/dbm_bank_slow.lib)' \
  VIEWS_NETLIST=$(3)/$(1)/$(1).v VIEWS_SDC=$(3)/$(1)/$(1)_$(2).sdc \
  VIEWS_SLACKS=$(3)/readback/constraints_$(1)_$(2).txt \
  $(call layout_script,flow/views_timing.tcl) > $(3)/readback/constraints_$(1)_$(2).log 2>&1 || \
  { tail -5 $(3)/readback/constraints_$(1)_$(2).log; exit 1; }

views_liberty = $(foreach corner,slow fast typical,$(1)/dbm_bank/dbm_bank_$(corner).lib) \
  $(foreach corner,slow fast,$(1)/dbm_top/dbm_top_$(corner).lib)

# Every view of FOLDER read back: LEF and DEF by the router, GDS and LEF by KLayout, Liberty,
# netlists, parasitics and constraints by the timer. Flat timing of the views must give the
# figures of the flat reports handed over with them, and the models are set against it.
define views_readback
	@rm -rf $(1)/readback && mkdir -p $(1)/readback
	@echo "views: LEF, DEF and Liberty read back by the router and the timer"
	@VIEWS_KIT_LEFS='$(views_kit_lefs)' VIEWS_BANK_LEF=$(1)/dbm_bank/dbm_bank.lef \
	  VIEWS_TOP_LEF=$(1)/dbm_top/dbm_top.lef VIEWS_TOP_DEF=$(VIEWS_TOP_RESULTS)/6_final.def \
	  VIEWS_LIBERTY='$(call views_liberty,$(1))' VIEWS_REPORT=$(1)/readback/views.txt \
	  $(call layout_script,flow/check_views.tcl) > $(1)/readback/views.log 2>&1 || \
	  { grep -h '^FAIL\|rror' $(1)/readback/views.log; exit 1; }
	@echo "views: GDS and LEF read back by KLayout"
	@VIEWS_TECH_LEF=$(views_tech_lef) VIEWS_REPORT=$(1)/readback/views.txt \
	  VIEWS_BANK_GDS=$(1)/dbm_bank/dbm_bank.gds VIEWS_BANK_LEF=$(1)/dbm_bank/dbm_bank.lef \
	  VIEWS_TOP_GDS=$(1)/dbm_top/dbm_top.gds VIEWS_TOP_LEF=$(1)/dbm_top/dbm_top.lef \
	  $(PYTHON_EXE) flow/check_gds.py > $(1)/readback/gds.log 2>&1 || \
	  { grep -h '^FAIL\|rror' $(1)/readback/gds.log; exit 1; }
	@echo "views: netlists and parasitics in flat timing, constraints of each mode"
	@$(call views_timing,flat,slow,$(1))
	@$(call views_timing,flat,fast,$(1))
	@for line in 'func slow setup: worst slack' 'func fast hold: worst slack'; do \
	  grep -h "^$$line" $(1)/flat/summary.txt > $(1)/readback/handed.txt; \
	  grep -h "^$$line" $(1)/readback/summary.txt > $(1)/readback/again.txt; \
	  if [ -s $(1)/readback/handed.txt ] && cmp -s $(1)/readback/handed.txt $(1)/readback/again.txt; then \
	    echo "pass flat timing: $$(cat $(1)/readback/again.txt), as in the flat reports" >> $(1)/readback/views.txt; \
	  else \
	    echo "FAIL flat timing of the views: '$$(cat $(1)/readback/again.txt)' against the flat reports' '$$(cat $(1)/readback/handed.txt)'"; \
	    exit 1; \
	  fi; \
	done
	@$(foreach level,dbm_bank dbm_top,$(foreach mode,func shift,$(call views_constraints,$(level),$(mode),$(1)) && )) \
	  cat $(1)/readback/constraints_*.txt >> $(1)/readback/views.txt
	@echo "views: Liberty models against flat timing"
	@$(call views_timing,bank,slow,$(1),$(1)/dbm_bank/dbm_bank_slow.lib)
	@$(call views_timing,bank,fast,$(1),$(1)/dbm_bank/dbm_bank_fast.lib)
	@$(call views_timing,top,slow,$(1),$(1)/dbm_top/dbm_top_slow.lib)
	@$(call views_timing,top,fast,$(1),$(1)/dbm_top/dbm_top_fast.lib)
	@tclsh flow/compare_models.tcl $(1)/models.txt \
	  $(foreach setup,flat bank top,$(foreach corner,slow fast,$(1)/readback/slacks_$(setup)_$(corner).txt)) || \
	  { cat $(1)/models.txt; exit 1; }
	@cat $(1)/readback/views.txt $(1)/models.txt
endef

views: $(VIEWS_LAYOUTS)
	@test -f $(VIEWS_TOP_RESULTS)/6_final.odb || \
	  { echo "FAIL views: no final layout of the top's $(VIEWS_TOP_VARIANT) variant in $(VIEWS_TOP_RESULTS)"; exit 1; }
	@rm -rf $(VIEWS) && mkdir -p $(VIEWS)/dbm_bank $(VIEWS)/dbm_top $(VIEWS)/flat $(VIEWS)/logs
	@echo "views of $(VIEWS_SOURCE), the top's $(VIEWS_TOP_VARIANT) layout, into $(VIEWS)"
	cp $(VIEWS_BANK_RESULTS)/6_final.gds $(VIEWS)/dbm_bank/dbm_bank.gds
	cp $(VIEWS_BANK_RESULTS)/6_final.v $(VIEWS)/dbm_bank/dbm_bank.v
	cp $(VIEWS_BANK_RESULTS)/6_final.spef $(VIEWS)/dbm_bank/dbm_bank.spef
	cp $(VIEWS_BANK_ABSTRACT)/dbm_bank.lef $(foreach corner,slow fast typical,$(VIEWS_BANK_ABSTRACT)/dbm_bank_$(corner).lib) \
	  $(VIEWS)/dbm_bank/
	cp $(VIEWS_TOP_RESULTS)/6_final.gds $(VIEWS)/dbm_top/dbm_top.gds
	cp $(VIEWS_TOP_RESULTS)/6_final.v $(VIEWS)/dbm_top/dbm_top.v
	cp $(VIEWS_TOP_RESULTS)/6_final.spef $(VIEWS)/dbm_top/dbm_top.spef
	cp $(VIEWS_BANK_RESULTS)/6_final.v $(VIEWS)/dbm_top/dbm_bank.v
	$(foreach level,dbm_bank dbm_top,cp constraints/$(level)_func.sdc constraints/$(level)_shift.sdc \
	  constraints/dbm_common.sdc $(VIEWS)/$(level)/ &&) true
	cp $(foreach report,func_slow func_fast shift_slow shift_fast,$(VIEWS_FLAT)/$(report).rpt) \
	  $(VIEWS_FLAT)/summary.txt $(VIEWS)/flat/
	grep -h ' clk ' $(VIEWS)/flat/summary.txt > $(VIEWS)/flat/clock.txt
	VIEWS_DB=$(VIEWS_TOP_RESULTS)/6_final.odb VIEWS_LEF=$(VIEWS)/dbm_top/dbm_top.lef \
	  $(call layout_script,flow/write_top_lef.tcl) > $(VIEWS)/logs/dbm_top_lef.log 2>&1 || \
	  { tail -5 $(VIEWS)/logs/dbm_top_lef.log; exit 1; }
	@$(call views_top_model,slow,$(VIEWS))
	@$(call views_top_model,fast,$(VIEWS))
	$(call views_readback,$(VIEWS))
	@cd $(VIEWS) && find . -path ./readback -prune -o -path ./logs -prune -o -type f -print | sort | \
	  xargs sha256sum > manifest.txt
	@echo "views: every view built and read back into $(VIEWS)"

# One bad view must fail the read-back: the bank's LEF cut off halfway, beside links to the
# other views. One optimistic model must fail the comparison: the views' slacks with the hold of
# the top's model at the ingress data raised to 99.9 ps. One model that misses a port budget must
# fail the read-back on that alone: the top's FF model with every hold check of ig0_data[335] set
# to 300 ps, beside links to the other views. The read-back writes its comparison table over the
# copy's link to the views' own, so that link goes first.
VIEWS_FAULT = build/views_fault
VIEWS_FAULT_SLACKS = $(foreach setup,flat bank top,$(foreach corner,slow fast,$(VIEWS_FAULT)/models/slacks_$(setup)_$(corner).txt))
VIEWS_FAULT_BUDGET = $(VIEWS_FAULT)/budget
VIEWS_FAULT_HOLD = /pin("ig0_data\[335\]")/,/timing_type : setup_rising/

views-fault:
	@test -f $(VIEWS)/manifest.txt || { echo "FAIL views-fault: no views in $(VIEWS), make views first"; exit 1; }
	@rm -rf $(VIEWS_FAULT) && mkdir -p $(VIEWS_FAULT)
	@cp -rs $(abspath $(VIEWS))/. $(VIEWS_FAULT)/
	@rm $(VIEWS_FAULT)/dbm_bank/dbm_bank.lef $(VIEWS_FAULT)/models.txt
	@head -c $$(($$(stat -c %s $(VIEWS)/dbm_bank/dbm_bank.lef) / 2)) $(VIEWS)/dbm_bank/dbm_bank.lef \
	  > $(VIEWS_FAULT)/dbm_bank/dbm_bank.lef
	@if ( $(MAKE) --no-print-directory views-readback VIEWS_READBACK=$(VIEWS_FAULT) ) > $(VIEWS_FAULT)/readback.log 2>&1; then \
	  echo "FAIL views-fault: a truncated LEF passed the read-back"; exit 1; \
	else \
	  grep -h '^FAIL' $(VIEWS_FAULT)/readback.log $(VIEWS_FAULT)/readback/views.txt 2>/dev/null | sort -u; \
	  echo "views-fault: the truncated LEF was caught"; \
	fi
	@mkdir -p $(VIEWS_FAULT)/models && cp $(VIEWS)/readback/slacks_*.txt $(VIEWS_FAULT)/models/
	@sed -i 's/^top top fast {ingress data} in [-0-9.]*/top top fast {ingress data} in 99.9/' \
	  $(VIEWS_FAULT)/models/slacks_top_fast.txt
	@grep -q '^top top fast {ingress data} in 99.9 ' $(VIEWS_FAULT)/models/slacks_top_fast.txt || \
	  { echo "FAIL views-fault: no ingress data row to raise in $(VIEWS)/readback/slacks_top_fast.txt"; exit 1; }
	@if tclsh flow/compare_models.tcl $(VIEWS_FAULT)/models/models.txt $(VIEWS_FAULT_SLACKS) \
	  2> $(VIEWS_FAULT)/models/compare.log; then \
	  echo "FAIL views-fault: an optimistic model of the top passed the comparison"; exit 1; \
	else \
	  cat $(VIEWS_FAULT)/models/compare.log; \
	  echo "views-fault: the optimistic model was caught"; \
	fi
	@mkdir -p $(VIEWS_FAULT_BUDGET) && cp -rs $(abspath $(VIEWS))/. $(VIEWS_FAULT_BUDGET)/
	@rm $(VIEWS_FAULT_BUDGET)/dbm_top/dbm_top_fast.lib $(VIEWS_FAULT_BUDGET)/models.txt
	@sed '$(VIEWS_FAULT_HOLD){/^ *\(values(\)\?"/s/-\?[0-9][0-9.]*/300/g}' $(VIEWS)/dbm_top/dbm_top_fast.lib \
	  > $(VIEWS_FAULT_BUDGET)/dbm_top/dbm_top_fast.lib
	@test $$(sed -n '$(VIEWS_FAULT_HOLD){/^ *\(values(\)\?"/p}' $(VIEWS_FAULT_BUDGET)/dbm_top/dbm_top_fast.lib | \
	  grep -c '^ *\(values(\)\?"300\(,300\)*"') -eq 16 || \
	  { echo "FAIL views-fault: no hold tables of ig0_data[335] to raise in $(VIEWS)/dbm_top/dbm_top_fast.lib"; exit 1; }
	@if ( $(MAKE) --no-print-directory views-readback VIEWS_READBACK=$(VIEWS_FAULT_BUDGET) ) > $(VIEWS_FAULT_BUDGET)/readback.log 2>&1; then \
	  echo "FAIL views-fault: a model of the top that misses its port budget passed the read-back"; exit 1; \
	elif [ "$$(grep -h '^FAIL' $(VIEWS_FAULT_BUDGET)/readback.log)" != \
	  "$$(grep -h '^FAIL models: the top.s model of the ingress data misses its port budget' $(VIEWS_FAULT_BUDGET)/readback.log)" ] || \
	  ! grep -q '^FAIL' $(VIEWS_FAULT_BUDGET)/readback.log; then \
	  tail -20 $(VIEWS_FAULT_BUDGET)/readback.log; \
	  echo "FAIL views-fault: the read-back failed, but not on the ingress data's budget alone"; exit 1; \
	else \
	  grep -h '^FAIL\|^top *ingress data ' $(VIEWS_FAULT_BUDGET)/readback.log; \
	  echo "views-fault: the model that misses its budget was caught"; \
	fi

# The integration notes' picture of the outline, from the views' LEF and the routed DEF
.PHONY: doc-outline
doc-outline:
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/outline_figure.py $(views_tech_lef) $(VIEWS)/dbm_top/dbm_top.lef \
	  $(VIEWS_TOP_RESULTS)/6_final.def doc/images/dbm_top_outline.png

# the read-back alone, of VIEWS_READBACK
.PHONY: views-readback
VIEWS_READBACK ?= $(VIEWS)
views-readback:
	$(call views_readback,$(VIEWS_READBACK))
