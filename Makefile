# Deming-BM build: synthesis, floorplan and placement of the bank partition and the top
# The tool commands are in tools/flow.mk, the layout settings and scripts of each level in flow/.

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include flow/common.mk
include tools/flow.mk

.DEFAULT_GOAL := place
.SECONDEXPANSION:
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: FORCE synth floorplan place bank-synth bank-floorplan bank-place bank-equivalence \
  top-synth top-floorplan top-place

# RTL of each level
RTL_dbm_bank = rtl/dbm_pkg.sv $(sort $(wildcard rtl/dbm_bank*.sv)) rtl/dbm_sram_256x128.sv \
  rtl/dbm_rf_64x64.sv rtl/dbm_clock_gate.sv
RTL_dbm_top = rtl/dbm_pkg.sv $(filter-out rtl/dbm_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# the bank partition is a hardened block of the top, seen through its abstract
BLACKBOXES_dbm_bank =
BLACKBOXES_dbm_top = dbm_bank
ABSTRACT = build/dbm_bank/abstract/dbm_bank.lef build/dbm_bank/abstract/dbm_bank_slow.lib
BLOCK_VIEWS_dbm_bank =
BLOCK_VIEWS_dbm_top = $(ABSTRACT)

SDC_FILES = constraints/$(1)_func.sdc constraints/dbm_common.sdc
LAYOUT_FILES = flow/common.mk flow/scan.tcl flow/report_placement.tcl flow/dont_use.tcl flow/$(1)/config.mk \
  $(wildcard flow/$(1)/*.tcl)

bank-synth: build/dbm_bank/synth/netlist.v
bank-floorplan: build/dbm_bank/def/2_floorplan.def
bank-place: build/dbm_bank/def/3_place.def build/dbm_bank/dbm_bank_placed.png $(ABSTRACT) \
  build/dbm_bank/checks.txt
top-synth: build/dbm_top/synth/netlist.v
top-floorplan: build/dbm_top/def/2_floorplan.def
top-place: build/dbm_top/def/3_place.def build/dbm_top/dbm_top_placed.png build/dbm_top/checks.txt

synth: bank-synth top-synth
floorplan: bank-floorplan top-floorplan
place: bank-place top-place

# Each stage depends on a stamp that holds the hashes of its inputs. A stamp is rewritten only
# when a hash changes, so a stage runs again for new content and never for a new date alone.
define update_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

RESULTS = build/$(1)/results/asap7/$(1)/base

# synthesis
build/%/stamps/synth.sha: $$(RTL_$$*) $$(call SDC_FILES,$$*) $$(BLOCK_VIEWS_$$*) tools/synth.tcl \
  tools/flow.mk flow/common.mk flow/$$*/config.mk FORCE
	$(update_stamp)

build/%/synth/netlist.v: build/%/stamps/synth.sha
	$(call synthesize,$*,$(abspath constraints/$*_func.sdc),$(BLACKBOXES_$*))
	mv $(@D)/$*.v $@

# floorplan: macros, taps, supply grid, pins and scan flops
# The flow reads the constraints through a one-line file, so that they find their own folder.
build/%/stamps/floorplan.sha: build/%/synth/netlist.v $$(call SDC_FILES,$$*) $$(BLOCK_VIEWS_$$*) \
  $$(call LAYOUT_FILES,$$*) FORCE
	$(update_stamp)

build/%/def/2_floorplan.def: build/%/stamps/floorplan.sha
	@mkdir -p $(call RESULTS,$*) $(@D)
	cp build/$*/synth/netlist.v $(call RESULTS,$*)/1_2_yosys.v
	echo "source $(abspath constraints/$*_func.sdc)" > $(call RESULTS,$*)/1_2_yosys.sdc
	$(call orfs,$*) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	SAVE_DB=$(call RESULTS,$*)/2_floorplan.odb SAVE_DEF=$@ $(call layout_script,flow/save_def.tcl) \
	  > build/$*/def/save.log

# global placement and scan stitching
build/%/stamps/global_place.sha: build/%/def/2_floorplan.def $$(call LAYOUT_FILES,$$*) FORCE
	$(update_stamp)

build/%/def/3_3_place_gp.def: build/%/stamps/global_place.sha
	$(call orfs,$*) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	SAVE_DB=$(call RESULTS,$*)/3_3_place_gp.odb SAVE_DEF=$@ $(call layout_script,flow/save_def.tcl) \
	  > build/$*/def/save.log

# repair and detailed placement
build/%/stamps/detail_place.sha: build/%/def/3_3_place_gp.def $$(call LAYOUT_FILES,$$*) FORCE
	$(update_stamp)

build/%/def/3_place.def: build/%/stamps/detail_place.sha
	$(call orfs,$*) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	SAVE_DB=$(call RESULTS,$*)/3_place.odb SAVE_DEF=$@ $(call layout_script,flow/save_def.tcl) \
	  > build/$*/def/save.log
	cp build/$*/reports/asap7/$*/base/3_placed_timing.rpt build/$*/placed_timing.rpt

# constraints, macros and supplies of the placed level
build/%/stamps/checks.sha: build/%/def/3_place.def $$(call SDC_FILES,$$*) flow/check_layout.tcl FORCE
	$(update_stamp)

build/%/checks.txt: build/%/stamps/checks.sha
	$(call check_layout,$*,$(call RESULTS,$*)/3_place.odb)

# early abstract of the placed bank for the top
build/dbm_bank/stamps/abstract.sha: build/dbm_bank/def/3_place.def constraints/dbm_bank_func.sdc \
  constraints/dbm_common.sdc flow/write_abstract.tcl FORCE
	$(update_stamp)

$(ABSTRACT) &: build/dbm_bank/stamps/abstract.sha
	$(call write_abstract,dbm_bank,$(call RESULTS,dbm_bank)/3_place.odb)

build/%_placed.png: $$(@D)/def/3_place.def flow/picture.tcl
	$(call picture,$(notdir $(@D)),$<,$@)

FORCE:

# equivalence of the placed netlist with the RTL
build/%/stamps/equivalence.sha: build/%/def/3_place.def $$(RTL_$$*) tools/flow.mk FORCE
	$(update_stamp)

build/%/equivalence/verdict.txt: build/%/stamps/equivalence.sha
	$(call prove_equivalence,$*,$(call RESULTS,$*)/3_place.odb)

bank-equivalence: build/dbm_bank/equivalence/verdict.txt
