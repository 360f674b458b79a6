# Deming-BM build: synthesis and layout of the bank partition and the top
# The tool commands are in tools/flow.mk, the layout settings and scripts of each level in flow/.

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include flow/common.mk
include tools/flow.mk
include tools/eco.mk
include tools/sim.mk
include tools/equivalence.mk

# for the layout scripts that run outside the flow
export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)

.DEFAULT_GOAL := place

# The top's bench as the sign-off and the seed runs take it (rule below), named ahead of the
# includes whose rules depend on it.
BENCH_SOURCE = build/bench/dbm_tb.sv
.SECONDEXPANSION:

include model/model.mk
include flow/targets.mk
include flow/checks.mk
include flow/views.mk
include flow/census.mk
include flow/budgets.mk
include flow/budget_view.mk
include flow/windows.mk
include tb/bench.mk
include ci.mk
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: FORCE synth floorplan place cts grt route final top-eco bank-synth bank-floorplan bank-place bank-cts \
  bank-grt bank-route bank-final bank-views bank-equivalence top-synth top-floorplan top-place top-cts \
  top-grt top-route top-final

# RTL of each level
RTL_dbm_bank = rtl/dbm_pkg.sv $(sort $(wildcard rtl/dbm_bank*.sv)) rtl/dbm_sram_256x128.sv \
  rtl/dbm_rf_64x64.sv rtl/dbm_clock_gate.sv
RTL_dbm_top = rtl/dbm_pkg.sv $(filter-out rtl/dbm_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# The bank partition is a hardened block of the top, seen through its abstract. The abstract is
# written from the bank's database after the stage BANK_VIEW_STAGE (3_place, 4_cts or 6_final,
# the last with its extracted parasitics).
BANK_VIEW_STAGE ?= 6_final
BLACKBOXES_dbm_bank =
BLACKBOXES_dbm_top = dbm_bank
ABSTRACT = build/dbm_bank/abstract/dbm_bank.lef build/dbm_bank/abstract/dbm_bank_slow.lib \
  build/dbm_bank/abstract/dbm_bank_fast.lib
BLOCK_VIEWS_dbm_bank =
BLOCK_VIEWS_dbm_top = $(ABSTRACT)
TYPICAL_VIEW = build/dbm_bank/abstract/dbm_bank_typical.lib

SDC_FILES = constraints/$(1)_func.sdc constraints/dbm_common.sdc

# Scripts and settings read by each stage. Each level's config.mk holds the settings up to
# placement, flow/clock_route.mk those of the clock tree and global route, and flow/finish.mk
# those of detailed route, fill and GDS.
FLOORPLAN_FILES = flow/common.mk flow/wire_rc.tcl flow/dont_use.tcl flow/scan.tcl flow/$(1)/config.mk \
  flow/$(1)/macros.tcl flow/$(1)/pdn.tcl flow/$(1)/pins.tcl flow/$(1)/scan_swap.tcl build/$(1)/die.mk
PLACE_FILES = flow/common.mk flow/scan.tcl flow/$(1)/config.mk flow/$(1)/scan_stitch.tcl \
  $(wildcard flow/$(1)/regions.tcl flow/$(1)/port_chain.tcl)
REPAIR_FILES = flow/common.mk flow/$(1)/config.mk flow/place_repair.tcl \
  $(wildcard flow/$(1)/place_repair.tcl flow/$(1)/egress_ports.tcl flow/$(1)/reset_buffer.tcl \
  flow/$(1)/port_chain.tcl) \
  flow/report_timing.tcl $(REPAIR_HOOKS_$(1)) $(REPAIR_VIEWS_$(1))
REPAIR_HOOKS_dbm_top = flow/scan_enable_tree.tcl
CTS_HOOKS_dbm_top = flow/scan_restitch.tcl flow/scan.tcl
CTS_FILES = flow/common.mk flow/clock_route.mk flow/$(1)/config.mk $(wildcard flow/cts_*.tcl) $(HOLD_REPAIR_TCL) \
  $(wildcard flow/$(1)/clock_gates.tcl flow/$(1)/egress_clock.tcl flow/$(1)/port_chain.tcl flow/$(1)/scan_leaves.tcl) \
  flow/scan_enable_leaves.tcl $(CTS_HOOKS_$(1)) \
  flow/scan_enable_report.tcl \
  flow/report_timing.tcl $(REPAIR_VIEWS_$(1)) $(HOLD_VIEW_$(1))
GRT_FILES = flow/common.mk flow/clock_route.mk flow/$(1)/config.mk flow/report_timing.tcl flow/grt_prepare.tcl \
  $(HOLD_REPAIR_TCL) \
  $(wildcard flow/$(1)/grt_repair.tcl flow/$(1)/grt_channels.tcl flow/$(1)/bank_clocks.tcl \
  flow/$(1)/bank_clock_figures.tcl) \
  flow/report_grt.tcl flow/scan_enable_report.tcl $(REPAIR_VIEWS_$(1)) $(HOLD_VIEW_$(1))

# The top's stages that repair timing (placement repair, clock tree, global route and the ECO) time
# the banks through their budget views (flow/budget_view.mk), whose port arcs hold the bank's
# budgets, so that the repair shortens the top's side of every crossing to its window. Timed
# through the extracted views, the top's side of a crossing came out wherever its placement put
# it, 15 to 25 ps either way from one build to the next, and 3 of 88 rows broke in each of two
# builds (run r50). In run r45 the same views chased windows that were 280 ps out of reach, and
# the top's own setup failed. The final reports, the views, the budget check and the sign-off keep
# the extracted views.
REPAIR_VIEWS_dbm_top ?= $(BUDGET_VIEW_LIBS)
repair_views = $(if $(REPAIR_VIEWS_$(1)), \
  MACRO_SLOW_LIBS='$(patsubst %/dbm_bank_slow.lib,$(abspath $(BUDGET_VIEW))/dbm_bank_budget_slow.lib,$(call orfs_variable,$(1),MACRO_SLOW_LIBS))' \
  MACRO_FAST_LIBS='$(patsubst %/dbm_bank_fast.lib,$(abspath $(BUDGET_VIEW))/dbm_bank_budget_fast.lib,$(call orfs_variable,$(1),MACRO_FAST_LIBS))')

# Hold at the banks' inputs is repaired against the windows' lower ends. The top's stages that
# repair hold (clock tree, global route and the ECO) time the banks' hold through the fast budget
# view, whose input arcs ask for the earliest change that the budget allows. Timed through the
# extracted view, bank 0's write buses came from the steering registers beside it 12 ps after its
# clock, where the window allows 25 ps (release r47), since the bank itself needs less. Setup, the
# final reports, the budget check and the sign-off keep the extracted views.
HOLD_VIEW_dbm_top = $(BUDGET_VIEW)/dbm_bank_budget_fast.lib
# $(call fast_bank_view,LEVEL,LIBERTY) puts LIBERTY in the place of the bank's fast view
fast_bank_view = MACRO_FAST_LIBS='$(patsubst %/dbm_bank_fast.lib,$(abspath $(2)),$(call orfs_variable,$(1),MACRO_FAST_LIBS))'
hold_view = $(if $(HOLD_VIEW_$(1)),$(call fast_bank_view,$(1),$(HOLD_VIEW_$(1))))
# The ECO's last round times the banks' outputs against their windows at FF (tools/eco_window.tcl).
window_view = $(call fast_bank_view,dbm_top,$(WINDOW_VIEW))

# the top's detailed route also mends what the router leaves
ROUTE_HOOK_dbm_top = tools/route_finish.tcl
ROUTE_FILES = flow/common.mk flow/clock_route.mk flow/finish.mk flow/$(1)/config.mk $(ROUTE_HOOK_$(1))
# the routed bank, whose GDS the top's takes in
BLOCK_GDS_dbm_top = build/dbm_bank/def/6_final.def build/dbm_bank/results/asap7/dbm_bank/base/6_final.gds
FINAL_FILES = flow/common.mk flow/clock_route.mk flow/finish.mk flow/$(1)/config.mk flow/report_timing.tcl \
  flow/report_clock.tcl flow/report_final.tcl flow/scan_enable_report.tcl $(BLOCK_GDS_$(1))

bank-synth: build/dbm_bank/synth/netlist.v
bank-floorplan: build/dbm_bank/def/2_floorplan.def
bank-place: build/dbm_bank/def/3_place.def build/dbm_bank/dbm_bank_placed.png build/dbm_bank/checks.txt
bank-cts: build/dbm_bank/def/4_cts.def build/dbm_bank/dbm_bank_cts.png
bank-grt: build/dbm_bank/def/5_1_grt.def build/dbm_bank/dbm_bank_grt.png
bank-route: build/dbm_bank/def/5_route.def
bank-final: build/dbm_bank/def/6_final.def build/dbm_bank/dbm_bank_final.png
bank-views: $(ABSTRACT) $(TYPICAL_VIEW)
top-synth: build/dbm_top/synth/netlist.v
top-floorplan: build/dbm_top/def/2_floorplan.def
top-place: build/dbm_top/def/3_place.def build/dbm_top/dbm_top_placed.png build/dbm_top/checks.txt
top-cts: build/dbm_top/def/4_cts.def build/dbm_top/dbm_top_cts.png
top-grt: build/dbm_top/def/5_1_grt.def build/dbm_top/dbm_top_grt.png
top-route: build/dbm_top/def/5_route.def
top-final: build/dbm_top/def/6_final.def build/dbm_top/dbm_top_final.png

synth: bank-synth top-synth
floorplan: bank-floorplan top-floorplan
place: bank-place top-place
cts: bank-cts top-cts
grt: bank-grt top-grt
route: bank-route top-route
final: bank-final top-final top-eco

# Each stage depends on a stamp that holds the hashes of its inputs. A stamp is rewritten only
# when a hash changes, so a stage runs again for new content and never for a new date alone.
define update_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# The top's bench is the locked bench with its clear run added by a patch, applied to a copy.
build/bench/stamps/source.sha: tb/dbm_tb.sv tb/dbm_tb_clear.patch FORCE
	$(update_stamp)

$(BENCH_SOURCE): build/bench/stamps/source.sha
	@cp tb/dbm_tb.sv $@.new
	@patch --quiet --no-backup-if-mismatch $@.new < tb/dbm_tb_clear.patch
	@mv $@.new $@

.PHONY: bench-source
bench-source: $(BENCH_SOURCE)

RESULTS = build/$(1)/results/asap7/$(1)/base
REPORTS = build/$(1)/reports/asap7/$(1)/base

# one saved stage of a level as DEF: $(call save_def,LEVEL,STAGE)
save_def = SAVE_DB=$(call RESULTS,$(1))/$(2).odb SAVE_DEF=build/$(1)/def/$(2).def \
  $(call layout_script,flow/save_def.tcl) > build/$(1)/def/save.log

# synthesis
build/%/stamps/synth.sha: $$(RTL_$$*) $$(call SDC_FILES,$$*) $$(BLOCK_VIEWS_$$*) tools/synth.tcl \
  tools/flow.mk flow/common.mk flow/$$*/config.mk FORCE
	$(update_stamp)

build/%/synth/netlist.v: build/%/stamps/synth.sha
	$(call synthesize,$*,$(abspath constraints/$*_func.sdc),$(BLACKBOXES_$*))
	mv $(@D)/$*.v $@

# die: the bank's from its netlist, the top's from the bank's size
DIE_INPUTS_dbm_bank = build/dbm_bank/synth/netlist.v
DIE_INPUTS_dbm_top = build/dbm_bank/abstract/dbm_bank.lef

build/%/stamps/die.sha: $$(DIE_INPUTS_$$*) flow/$$*/die.tcl FORCE
	$(update_stamp)

build/%/die.mk: build/%/stamps/die.sha
	DIE_LEFS='$(foreach name,TECH_LEF SC_LEF ADDITIONAL_LEFS,$(call orfs_variable,$*,$(name)))' \
	  DIE_TECH_LEF=$(call orfs_variable,$*,TECH_LEF) DIE_NETLIST=build/$*/synth/netlist.v DIE_TOP=$* DIE_BANK_LEF=build/dbm_bank/abstract/dbm_bank.lef \
	  DIE_INCLUDE=$@ $(call layout_script,flow/$*/die.tcl) > build/$*/die.log 2>&1
	@grep -h 'FLW-092' build/$*/die.log

# floorplan: macros, taps, supply grid, pins and scan flops
# The flow reads the constraints through a one-line file, so that they find their own folder.
build/%/stamps/floorplan.sha: build/%/synth/netlist.v $$(call SDC_FILES,$$*) $$(BLOCK_VIEWS_$$*) \
  $$(call FLOORPLAN_FILES,$$*) FORCE
	$(update_stamp)

build/%/def/2_floorplan.def: build/%/stamps/floorplan.sha
	@mkdir -p $(call RESULTS,$*) $(@D)
	cp build/$*/synth/netlist.v $(call RESULTS,$*)/1_2_yosys.v
	echo "source $(abspath constraints/$*_func.sdc)" > $(call RESULTS,$*)/1_2_yosys.sdc
	$(call orfs,$*) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	$(call save_def,$*,2_floorplan)

# global placement and scan stitching
build/%/stamps/global_place.sha: build/%/def/2_floorplan.def $$(call PLACE_FILES,$$*) FORCE
	$(update_stamp)

build/%/def/3_3_place_gp.def: build/%/stamps/global_place.sha
	$(call orfs,$*) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call save_def,$*,3_3_place_gp)

# design repair, detailed placement and setup repair on the placement
build/%/stamps/place.sha: build/%/def/3_3_place_gp.def $$(call REPAIR_FILES,$$*) FORCE
	$(update_stamp)

build/%/def/3_place.def: build/%/stamps/place.sha
	$(call orfs,$*) $(call repair_views,$*) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call save_def,$*,3_place)
	cp $(call REPORTS,$*)/3_placed_timing.rpt build/$*/placed_timing.rpt

# clock tree, then setup and hold repair behind it
build/%/stamps/cts.sha: build/%/def/3_place.def $$(call CTS_FILES,$$*) FORCE
	$(update_stamp)

build/%/def/4_cts.def: build/%/stamps/cts.sha
	$(call orfs,$*) $(call repair_views,$*) $(call hold_view,$*) do-4_1_cts do-4_cts
	$(call save_def,$*,4_cts)
	cp $(call REPORTS,$*)/4_cts_timing.rpt build/$*/cts_timing.rpt

# global route, with design and timing repair on the routes
build/%/stamps/grt.sha: build/%/def/4_cts.def $$(call GRT_FILES,$$*) FORCE
	$(update_stamp)

build/%/def/5_1_grt.def: build/%/stamps/grt.sha
	$(call orfs,$*) $(call repair_views,$*) $(call hold_view,$*) do-5_1_grt
	$(call save_def,$*,5_1_grt)
	cp $(call REPORTS,$*)/5_grt_timing.rpt build/$*/grt_timing.rpt

# detailed route and fill cells
build/%/stamps/route.sha: build/%/def/5_1_grt.def $$(call ROUTE_FILES,$$*) FORCE
	$(update_stamp)

build/%/def/5_route.def: build/%/stamps/route.sha
	$(call orfs,$*) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call save_def,$*,5_route)

# metal fill, extraction, final reports and the GDS
build/%/stamps/final.sha: build/%/def/5_route.def $$(call FINAL_FILES,$$*) FORCE
	$(update_stamp)

build/%/def/6_final.def: build/%/stamps/final.sha
	$(call orfs,$*) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(call RESULTS,$*)/6_final.def $@
	cp $(call REPORTS,$*)/6_final_timing.rpt build/$*/final_timing.rpt

# constraints, macros and supplies of the placed level
build/%/stamps/checks.sha: build/%/def/3_place.def $$(call SDC_FILES,$$*) flow/check_layout.tcl FORCE
	$(update_stamp)

build/%/checks.txt: build/%/stamps/checks.sha
	$(call check_layout,$*,$(call RESULTS,$*)/3_place.odb)

# abstract of the bank for the top
build/dbm_bank/stamps/abstract.sha: build/dbm_bank/def/$(BANK_VIEW_STAGE).def constraints/dbm_bank_func.sdc \
  constraints/dbm_common.sdc flow/write_abstract.tcl flow/wire_rc.tcl FORCE
	$(update_stamp)

$(ABSTRACT) &: build/dbm_bank/stamps/abstract.sha
	$(call write_abstract,dbm_bank,$(call RESULTS,dbm_bank)/$(BANK_VIEW_STAGE).odb,$(if $(filter 3_place,$(BANK_VIEW_STAGE)),0,1),$(if $(filter 6_final,$(BANK_VIEW_STAGE)),$(call RESULTS,dbm_bank)/6_final.spef))

# The typical view serves power and the top's typical corner; no stage of the top reads it.
$(TYPICAL_VIEW): build/dbm_bank/stamps/abstract.sha
	$(call write_typical_view,dbm_bank,$(call RESULTS,dbm_bank)/$(BANK_VIEW_STAGE).odb,$(if $(filter 3_place,$(BANK_VIEW_STAGE)),0,1),$(if $(filter 6_final,$(BANK_VIEW_STAGE)),$(call RESULTS,dbm_bank)/6_final.spef))

# pictures
build/%_placed.png: $$(@D)/def/3_place.def flow/picture.tcl
	$(call picture,$(notdir $(@D)),$<,$@)

build/%_cts.png: $$(@D)/def/4_cts.def flow/picture.tcl
	$(call picture,$(notdir $(@D)),$<,$@)

build/%_grt.png: $$(@D)/def/5_1_grt.def flow/picture.tcl
	$(call picture,$(notdir $(@D)),$<,$@)

build/%_final.png: $$(@D)/def/6_final.def flow/picture.tcl
	$(call picture,$(notdir $(@D)),$<,$@)

# The README's pictures are these, cut down to 900 (top) and 420 (bank) pixels wide in 256 colours
# by ImageMagick.
.PHONY: doc-images
doc-images: build/dbm_top/dbm_top_eco.png build/dbm_bank/dbm_bank_final.png
	convert build/dbm_top/dbm_top_eco.png -resize 900x -colors 256 doc/images/dbm_top_routed.png
	convert build/dbm_bank/dbm_bank_final.png -resize 420x -colors 256 doc/images/dbm_bank_routed.png

build/%_eco.png: $$(@D)/def/7_eco.def flow/picture.tcl
	$(call picture,$(notdir $(@D)),$<,$@)

FORCE:

# equivalence of the placed netlist with the RTL
build/%/stamps/equivalence.sha: build/%/def/3_place.def $$(RTL_$$*) tools/flow.mk FORCE
	$(update_stamp)

build/%/equivalence/verdict.txt: build/%/stamps/equivalence.sha
	$(call prove_equivalence,$*,$(call RESULTS,$*)/3_place.odb)

bank-equivalence: build/dbm_bank/equivalence/verdict.txt

# ECO of the routed top
# The last setup and hold misses are repaired on the routed database, in a flow variant of its
# own that starts from a copy of the final stage, so the routed top stays as the flow left it. A
# last round pads the top's paths from the banks' outputs that miss the outputs' windows at FF.
# The flow's final report, extraction and GDS merge then run on the repaired database.
ECO_RESULTS = build/dbm_top/results/asap7/dbm_top/eco
ECO_FILES = tools/eco.mk $(ECO_SCRIPT) $(ECO_WINDOW_SCRIPT) $(call FINAL_FILES,dbm_top) \
  flow/dbm_top/bank_clocks_routed.tcl flow/dbm_top/series_cleanup.tcl flow/dbm_top/hold_trim.tcl \
  flow/buffer_rules.tcl flow/dbm_top/bank_clock_figures.tcl $(BANK_INSIDE_REPORT) $(HOLD_VIEW_dbm_top) \
  $(REPAIR_VIEWS_dbm_top) $(WINDOW_VIEW)

# The banks' clock pins are evened out again on the routed top's extracted wires, where the global
# routes' estimate of the top's tree misled the first evening-out (runs r26 and r43): once before
# the ECO, which then repairs what the new pins cost and where a late bank may lose delay buffers,
# and once after it, where a bank is delayed only as far as its paths' slack allows. The pins are
# aimed at the top's registers less the bank's own latency, from the bank's final report.
# $(call bank_clocks_routed,DATABASE,FOLDER,SETTINGS)
BANK_INSIDE_REPORT = build/dbm_bank/final_timing.rpt
bank_inside = $$(awk '/^corner slow/ {slow = 1; next} /^corner/ {slow = 0} \
  slow && $$1 == "clk" && $$5 == "min" && $$7 == "max" {if (n++ == 0 || $$6 < low) low = $$6; if ($$8 > high) high = $$8} \
  END {if (n < 2) exit 1; print low, high}' $(BANK_INSIDE_REPORT))
bank_clocks_routed = @mkdir -p $(2) && inside="$(bank_inside)" && test -n "$$inside" || \
  { echo "bank clocks: no latency of the bank's registers in $(BANK_INSIDE_REPORT)"; exit 1; }; \
  BANK_CLOCK_INSIDE="$$inside" $(3) \
  BANK_CLOCK_LIBS='$(call orfs_variable,dbm_top,SLOW_LIB_FILES)' BANK_CLOCK_DB=$(ECO_RESULTS)/$(1).odb \
  BANK_CLOCK_SDC=$(ECO_RESULTS)/$(1).sdc BANK_CLOCK_OUT=$(2) \
  BANK_CLOCK_RESULT=$(ECO_RESULTS)/$(1).odb RCX_RULES=$(call orfs_variable,dbm_top,RCX_RULES) \
  MIN_ROUTING_LAYER=$(call orfs_variable,dbm_top,MIN_ROUTING_LAYER) \
  MAX_ROUTING_LAYER=$(call orfs_variable,dbm_top,MAX_ROUTING_LAYER) \
  FILL_CELLS='$(call orfs_variable,dbm_top,FILL_CELLS)' \
  $(call layout_script,flow/dbm_top/bank_clocks_routed.tcl) > $(2)/even.log 2>&1 || \
  { tail -5 $(2)/even.log; exit 1; }; grep -h 'bank clocks: pins\|aimed\|loses' $(2)/even.log

build/dbm_top/stamps/eco.sha: build/dbm_top/def/6_final.def $(ECO_FILES) FORCE
	$(update_stamp)

build/dbm_top/def/7_eco.def: build/dbm_top/stamps/eco.sha
	rm -rf $(ECO_RESULTS) build/dbm_top/logs/asap7/dbm_top/eco build/dbm_top/reports/asap7/dbm_top/eco
	mkdir -p $(ECO_RESULTS)
	cp $(call RESULTS,dbm_top)/6_final.odb $(ECO_RESULTS)/6_eco_start.odb
	for name in 6_eco_start 6_1_fill 5_route; do cp $(call RESULTS,dbm_top)/6_final.sdc $(ECO_RESULTS)/$$name.sdc; done
	$(call bank_clocks_routed,6_eco_start,build/dbm_top/bank_clocks/before_eco,BANK_CLOCK_REMOVE=1)
	$(call eco,dbm_top,$(call repair_views,dbm_top) $(call hold_view,dbm_top))
	$(call bank_clocks_routed,6_1_fill,build/dbm_top/bank_clocks/after_eco,BANK_CLOCK_CAP=1)
	$(call eco_window,dbm_top,$(call repair_views,dbm_top) $(window_view))
	$(call orfs,dbm_top) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.def $@
	cp build/dbm_top/reports/asap7/dbm_top/eco/6_final_timing.rpt build/dbm_top/eco_timing.rpt

top-eco: build/dbm_top/def/7_eco.def build/dbm_top/dbm_top_eco.png
