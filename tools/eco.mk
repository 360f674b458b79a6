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
