# Revision 2 of the top: a functional ECO on the routed top of release 1.2

.PHONY: rev2-source rev2-model-test rev2-synth rev2-patch rev2-eco

# The patches of eco/ apply to a copy of the RTL, the bench and the reference model, so that the
# tree keeps the sources of the frozen layout and make still rebuilds it.
REV2 = build/rev2
REV2_SOURCE = $(REV2)/source
REV2_PATCHES = $(sort $(wildcard eco/*.patch))

$(REV2)/stamps/source.sha: $(wildcard rtl/*.sv tb/*.sv tb/unit/*.sv model/*.py model/tests/*.py) $(REV2_PATCHES) FORCE
	$(update_stamp)

$(REV2_SOURCE)/applied.txt: $(REV2)/stamps/source.sha
	@rm -rf $(REV2_SOURCE) && mkdir -p $(REV2_SOURCE)
	@cp -r rtl tb model $(REV2_SOURCE)/
	@for patch in $(REV2_PATCHES); do \
	  echo "$$patch: $$(head -n 1 $$patch)"; \
	  patch -d $(REV2_SOURCE) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done > $@.new
	@mv $@.new $@
	@cat $@

rev2-source: $(REV2_SOURCE)/applied.txt

rev2-model-test: $(REV2_SOURCE)/applied.txt
	$(MAKE) --no-print-directory model-test MODEL_DIR=$(REV2_SOURCE)/model

# The patched RTL is synthesized by the top's own script and settings, and its netlist is the one
# that the ECO's sign-off proves the layout against.
REV2_RTL := $(patsubst rtl/%,$(REV2_SOURCE)/rtl/%,$(RTL_dbm_top))

# The patched RTL files themselves are inputs of its synthesis, not only the list of patches.
$(REV2_RTL): $(REV2_SOURCE)/applied.txt ;

$(REV2)/stamps/synth.sha: $(REV2_SOURCE)/applied.txt $(REV2_RTL) $(call SDC_FILES,dbm_top) $(BLOCK_VIEWS_dbm_top) tools/synth.tcl \
  tools/flow.mk flow/common.mk flow/dbm_top/config.mk FORCE
	$(update_stamp)

$(REV2)/synth/netlist.v: RTL_dbm_top := $(REV2_RTL)
$(REV2)/synth/netlist.v: $(REV2)/stamps/synth.sha
	$(call synthesize,dbm_top,$(abspath constraints/dbm_top_func.sdc),$(BLACKBOXES_dbm_top))
	mv $(@D)/dbm_top.v $@

rev2-synth: $(REV2)/synth/netlist.v

# The gate-level change: the routed top of release 1.2 against the patched netlist. The solver
# proves each net that the change reuses and each select that it gates a register with.
REV2_START = $(ECO_RESULTS)
rev2_libs = $(foreach lib,$(call orfs_variable,dbm_top,LIB_FILES),$(if $(findstring /asap7sc7p5t_,$(lib)),$(lib)))

$(REV2)/stamps/patch.sha: $(REV2)/synth/netlist.v build/dbm_top/def/7_eco.def flow/rev2_patch.py FORCE
	$(update_stamp)

$(REV2)/patch/patch.tcl: $(REV2)/stamps/patch.sha
	@mkdir -p $(@D)
	python3 flow/rev2_patch.py --libs $(rev2_libs) --start $(REV2_START)/6_final.v \
	  --start-def $(REV2_START)/6_final.def --new $(REV2)/synth/netlist.v --top dbm_top \
	  --hold scan_en=0 test_mode=0 --tcl $@.new --report $(@D)/report.txt > $(@D)/patch.log 2>&1 || \
	  { tail -5 $(@D)/patch.log; exit 1; }
	@mv $@.new $@
	@grep -h '^changed registers\|^new cells\|^reconnected\|^removed cells\|^registers compared' $(@D)/report.txt

rev2-patch: $(REV2)/patch/patch.tcl

# The ECO runs in the flow variant rev2 on a copy of the release's final database, so that the
# release's own results stay as they are. The flow's final report, extraction and GDS merge then
# run on the changed database.
REV2_RESULTS = build/dbm_top/results/asap7/dbm_top/rev2
REV2_STEPS = tools/rev2_steps.tcl
REV2_FILES = $(REV2)/patch/patch.tcl flow/rev2_eco.tcl $(REV2_STEPS) $(call FINAL_FILES,dbm_top) $(HOLD_VIEW_dbm_top) \
  $(REPAIR_VIEWS_dbm_top)

$(REV2)/stamps/eco.sha: build/dbm_top/def/7_eco.def $(REV2_FILES) FORCE
	$(update_stamp)

$(REV2)/def/7_rev2.def: $(REV2)/stamps/eco.sha
	rm -rf $(REV2_RESULTS) build/dbm_top/logs/asap7/dbm_top/rev2 build/dbm_top/reports/asap7/dbm_top/rev2
	mkdir -p $(REV2_RESULTS) $(@D)
	cp $(REV2_START)/6_final.odb $(REV2_RESULTS)/6_rev2_start.odb
	for name in 6_rev2_start 6_1_fill 5_route; do cp $(REV2_START)/6_final.sdc $(REV2_RESULTS)/$$name.sdc; done
	@date +%s > $(REV2)/eco_start.txt
	$(call orfs,dbm_top) $(call repair_views,dbm_top) $(call hold_view,dbm_top) FLOW_VARIANT=rev2 \
	  RUN_SCRIPT=$(abspath flow/rev2_eco.tcl) RUN_LOG_NAME_STEM=7_rev2 \
	  REV2_PATCH=$(abspath $(REV2)/patch/patch.tcl) REV2_STEPS=$(abspath $(REV2_STEPS)) run > $(REV2)/eco.log 2>&1
	@grep -h 'Revision 2 ' $(REV2)/eco.log
	@test -s $(REV2_RESULTS)/6_1_fill.odb || { tail -5 $(REV2)/eco.log; exit 1; }
	$(call orfs,dbm_top) FLOW_VARIANT=rev2 do-6_final.sdc do-6_report do-gds > $(REV2)/final.log 2>&1 || \
	  { tail -5 $(REV2)/final.log; exit 1; }
	@echo "ECO and final report: $$(( $$(date +%s) - $$(cat $(REV2)/eco_start.txt) )) s" | tee $(REV2)/eco_time.txt
	cp $(REV2_RESULTS)/6_final.def $@
	cp build/dbm_top/reports/asap7/dbm_top/rev2/6_final_timing.rpt $(REV2)/final_timing.rpt

rev2-eco: $(REV2)/def/7_rev2.def

# sign-off of revision 2
# The command judges the changed top under its own configuration, whose [frozen] table holds it to
# the release's layout, and the project's checks run on it into build/rev2 with the bank of the
# release. The release's own results in build/ stay as they are.
.PHONY: rev2-signoff rev2-signoff-run rev2-checks rev2-views

rev2-signoff-run: $(REV2)/def/7_rev2.def $(REV2_SOURCE)/applied.txt
	@mkdir -p build/signoff
	@echo "signoff run signoff/dbm_top_rev2.toml -j $(SIGNOFF_CORES) --record --out build/signoff/dbm_top_rev2"
	@signoff run signoff/dbm_top_rev2.toml -j $(SIGNOFF_CORES) --record --out build/signoff/dbm_top_rev2 \
	  > build/signoff/dbm_top_rev2.log 2>&1; status=$$?; tail -1 build/signoff/dbm_top_rev2.log; exit $$status

REV2_CHECKS = flat-timing scan-shift xcheck targets-final routed-targets budgets cell-census power-split
rev2_checks = TOP_FINAL=$(REV2_RESULTS) CHECKS_DIR=$(REV2) POWER_FROM=build/signoff/dbm_top_rev2 \
  BANK_POWER_FROM=build/signoff/dbm_bank

rev2-checks: $(REV2)/def/7_rev2.def
	@failed=; \
	for step in $(REV2_CHECKS); do \
	  echo "== rev2 $$step"; \
	  $(MAKE) --no-print-directory $(rev2_checks) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "rev2: failed:$$failed"; exit 1; fi; \
	echo "rev2: the project's checks passed"

rev2-views: $(REV2)/def/7_rev2.def
	$(MAKE) --no-print-directory VIEWS_TOP_VARIANT=rev2 CHECKS_DIR=$(REV2) VIEWS=$(REV2)/views views

# the ECO, its sign-off and the project's checks; the bank's run comes from make signoff
rev2-signoff: $(REV2)/def/7_rev2.def
	@failed=; \
	for step in rev2-signoff-run rev2-checks; do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	echo "dbm_top_rev2: $$(tail -1 build/signoff/dbm_top_rev2.log 2>/dev/null)"; \
	if [ -n "$$failed" ]; then echo "rev2: failed:$$failed"; exit 1; fi; \
	echo "rev2: the ECO's sign-off and the project's checks passed"

# the picture of the changed top, for the README
$(REV2)/dbm_top_rev2.png: $(REV2)/def/7_rev2.def flow/picture.tcl
	$(call picture,dbm_top,$<,$@)
