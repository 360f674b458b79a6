# Tool commands of the top's ECO, included by the Makefile

# ECO of a routed level in the flow variant eco: $(call eco,LEVEL,ORFS variables or nothing)
# ORFS's run target pipes the log through tee, so the run is judged by the figures it prints.
ECO_SCRIPT = tools/eco.tcl
define eco
	$(call orfs,$(1)) $(2) FLOW_VARIANT=eco RUN_SCRIPT=$(abspath $(ECO_SCRIPT)) RUN_LOG_NAME_STEM=7_eco run \
	  > build/$(1)/eco.log 2>&1
	@grep -h 'ECO before\|ECO after' build/$(1)/eco.log
	@test -s build/$(1)/results/asap7/$(1)/eco/6_1_fill.odb || { tail -5 build/$(1)/eco.log; exit 1; }
endef

# The ECO's last round, on the ECO's result: $(call eco_window,LEVEL,ORFS variables or nothing)
ECO_WINDOW_SCRIPT = tools/eco_window.tcl
define eco_window
	$(call orfs,$(1)) $(2) FLOW_VARIANT=eco RUN_SCRIPT=$(abspath $(ECO_WINDOW_SCRIPT)) RUN_LOG_NAME_STEM=7_eco_window run \
	  > build/$(1)/eco_window.log 2>&1
	@grep -h 'Window round before\|Window round after\|Window round router' build/$(1)/eco_window.log
	@grep -q 'Window round after' build/$(1)/eco_window.log || { tail -5 build/$(1)/eco_window.log; exit 1; }
endef
