# Tool commands of the flow, included by the Makefile
# gatesyn synthesizes, laypnr places and routes (as OpenROAD inside ORFS), eqcheck proves the
# placed netlist against the RTL, and the open OpenROAD draws the pictures.

SYNTHESIS   := gatesyn
PLACE_ROUTE := $(shell command -v laypnr)
EQUIVALENCE := eqcheck
VIEWER      := openroad

# Threads a run. The layouts repeat exactly at one thread count, and the releases from 1.4 on are
# built at 8.
THREADS ?= 8

# The flow's hold repair keeps no margin beyond its own at ends that meet hold (hold_repair.tcl).
HOLD_REPAIR_TCL = tools/hold_repair.tcl

# ORFS for one level: $(call orfs,LEVEL) TARGETS
# The platform overwrites DONT_USE_CELLS, so the list of flow/common.mk goes on the command line.
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
  WORK_HOME=$(abspath build/$(1)) \
  OPENROAD_EXE=$(PLACE_ROUTE) \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  HOLD_REPAIR_TCL=$(abspath $(HOLD_REPAIR_TCL))

# one ORFS variable of a level, for synthesis to read the same libraries as layout
orfs_variable = $(shell MAKEFLAGS= MAKELEVEL= $(call orfs,$(1)) print-$(2) | sed 's/^$(2): //')

# Synthesis of one level into the folder of the target: $(call synthesize,LEVEL,SDC,BLACKBOXES)
# A run record makes the exit code tell whether the run ended cleanly.
define synthesize
	@mkdir -p $(@D)
	@echo "synthesis of $(1) in $(@D)"
	@SYNTH_TOP=$(1) \
	SYNTH_OUT=$(@D) \
	SYNTH_RTL='$(RTL_$(1))' \
	SYNTH_SDC=$(2) \
	SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_BLACKBOXES='$(3)' \
	SYNTH_LIBS='$(call orfs_variable,$(1),LIB_FILES)' \
	SYNTH_TECH_LEF='$(call orfs_variable,$(1),TECH_LEF)' \
	SYNTH_LEFS='$(call orfs_variable,$(1),SC_LEF) $(call orfs_variable,$(1),ADDITIONAL_LEFS)' \
	SYNTH_RC_TCL=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	SYNTH_DONT_USE='$(DONT_USE_CELLS)' \
	SYNTH_THREADS=$(THREADS) \
	$(SYNTHESIS) --run-record $(@D)/run.json tools/synth.tcl > $(@D)/synth.log 2>&1
	@grep -h 'FLOW-040\|FLOW-042' $(@D)/synth.log || true
endef

# one layout script on a saved database: $(call layout_script,SCRIPT) with its settings in the environment
layout_script = $(PLACE_ROUTE) -exit -no_init -threads $(THREADS) $(1)

# Abstract of a partition: its LEF and a timing view of each corner, one corner a session:
# $(call write_abstract,LEVEL,DATABASE,CLOCK_TREE_BUILT,SPEF or nothing for estimated wires)
define write_abstract
	@mkdir -p build/$(1)/abstract
	ABSTRACT_LIBS='$(call orfs_variable,$(1),SLOW_LIB_FILES)' ABSTRACT_DB=$(2) \
	ABSTRACT_SDC=constraints/$(1)_func.sdc ABSTRACT_CLOCK_TREE=$(3) ABSTRACT_CELL=$(1) ABSTRACT_SPEF=$(4) \
	ABSTRACT_NAME=$(1)_slow ABSTRACT_LEF=build/$(1)/abstract/$(1).lef \
	ABSTRACT_LIB=build/$(1)/abstract/$(1)_slow.lib \
	$(call layout_script,flow/write_abstract.tcl) > build/$(1)/abstract/abstract_slow.log 2>&1
	ABSTRACT_LIBS='$(call orfs_variable,$(1),FAST_LIB_FILES)' ABSTRACT_DB=$(2) \
	ABSTRACT_SDC=constraints/$(1)_func.sdc ABSTRACT_CLOCK_TREE=$(3) ABSTRACT_CELL=$(1) ABSTRACT_SPEF=$(4) \
	ABSTRACT_NAME=$(1)_fast ABSTRACT_LEF= ABSTRACT_LIB=build/$(1)/abstract/$(1)_fast.lib \
	$(call layout_script,flow/write_abstract.tcl) > build/$(1)/abstract/abstract_fast.log 2>&1
endef

# the typical-corner Liberty of a partition, in a session of its own: same arguments
define write_typical_view
	@mkdir -p build/$(1)/abstract
	ABSTRACT_LIBS='$(call orfs_variable,$(1),TYPICAL_LIB_FILES)' ABSTRACT_DB=$(2) \
	ABSTRACT_SDC=constraints/$(1)_func.sdc ABSTRACT_CLOCK_TREE=$(3) ABSTRACT_CELL=$(1) ABSTRACT_SPEF=$(4) \
	ABSTRACT_NAME=$(1)_typical ABSTRACT_LEF= ABSTRACT_LIB=build/$(1)/abstract/$(1)_typical.lib \
	$(call layout_script,flow/write_abstract.tcl) > build/$(1)/abstract/abstract_typical.log 2>&1
endef

# layout checks of one level into the target: $(call check_layout,LEVEL,DATABASE)
define check_layout
	@CHECK_LIBS='$(call orfs_variable,$(1),LIB_FILES)' CHECK_DB=$(2) \
	CHECK_SDC=constraints/$(1)_func.sdc CHECK_REPORT=$@.new \
	$(call layout_script,flow/check_layout.tcl) > $(@D)/checks.log 2>&1 || \
	  { cat $@.new; echo "layout checks of $(1) failed: $(@D)/checks.log"; exit 1; }
	@mv $@.new $@
	@echo "layout checks of $(1) passed"
endef

# a picture of a DEF: $(call picture,LEVEL,DEF,PNG)
picture = QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(call orfs_variable,$(1),TECH_LEF) \
  $(call orfs_variable,$(1),SC_LEF) $(call orfs_variable,$(1),ADDITIONAL_LEFS)' \
  PICTURE_DEF=$(2) PICTURE_PNG=$(3) $(VIEWER) -exit -no_init flow/picture.tcl > $(3:.png=.log) 2>&1

# Equivalence of a level's placed netlist with its RTL, into the folder of the target:
# $(call prove_equivalence,LEVEL,DATABASE)
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one level below. The scan outputs, tied low in the RTL and stitched in
# the layout, come off both sides, scan_en is held at 0, and synthesis's stages guide the search.
define prove_equivalence
	@rm -rf $(@D) && mkdir -p $(@D)/golden $(@D)/revised $(@D)/hints
	@echo "equivalence of $(2) with the RTL of $(1) in $(@D)"
	@$(SYNTHESIS) ref --top $(1) $(foreach lib,$(call orfs_variable,$(1),LIB_FILES),--lib $(lib)) \
	  -o $(@D)/golden/$(1).v --findings $(@D)/golden/findings.txt --remove-port scan_out \
	  $(RTL_$(1)) > $(@D)/golden/reference.log 2>&1
	@SAVE_DB=$(2) SAVE_NETLIST=$(@D)/revised/layout.v $(call layout_script,flow/save_netlist.tcl) \
	  > $(@D)/revised/save.log 2>&1
	@awk '/^ *scan_out,$$/ {next} {sub(/^ *output (\[[0-9]+:0\] )?scan_out;/, " wire [7:0] scan_out;"); print}' \
	  $(@D)/revised/layout.v > $(@D)/revised/$(1).v
	@cp -r build/$(1)/synth/stages $(@D)/hints/
	@$(call equivalence_job,$(1),'clk',"constants: {scan_en: 0}",1800)
	$(run_equivalence)
endef

# The checker's job file in the target's folder, with the reference in golden/, the netlist in
# revised/ and synthesis's stages in hints/: $(call equivalence_job,TOP,CLOCKS,LINES,SECONDS)
equivalence_job = printf '%s\n' "input_paths:" \
  "  - ['golden/$(1).v', 'golden/$(1).v.boxes']" \
  "  - ['revised/$(1).v', 'golden/$(1).v.boxes']" \
  "verilog_design1_top: '$(1)'" \
  "verilog_design2_top: '$(1)'" \
  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(call orfs_variable,$(1),LIB_FILES),'$(lib)'))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: [$(2)]" \
  $(3) \
  "hints: ['hints/stages']" \
  "report_json: 'report.json'" \
  "log_file: 'check.log'" \
  "threads: $(THREADS)" \
  "budget_wall_s: $(4)" > $(@D)/job.yaml

# The checker runs in the real folder of the target. Only exit 0 passes, and the verdict line
# becomes the target.
define run_equivalence
	@cd "$$(realpath $(@D))" && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h 'Verdict' run.log; exit $$status
	@grep -h 'Verdict' $(@D)/run.log > $@
endef

space := $(empty) $(empty)
comma := ,

# The simulator, in four states from X without timing, with the kit's cell models as a library:
# $(call simulate,TOP,DEFINES,FILES,PLUSARGS,LOG). It exits non-zero on an error or a failed
# assertion. A file given among FILES takes the place of the library's cell of the same name.
SIMULATOR := poppy
simulate = $(SIMULATOR) sim -nospecify --threads $(THREADS) --build-threads $(THREADS) \
  $(foreach name,$(2),-D$(name)) $(foreach model,$(SIM_CELL_MODELS),-v $(model)) \
  --top $(1) $(3) $(4) > $(5) 2>&1
