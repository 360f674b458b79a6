# Bench runs of the top in the simulator over several seeds, and faults for the assertions

.PHONY: bench-seeds assertions-fault

# runs and files as the sign-off command takes them from the design file, which can also be one
# of designs/ (BENCH_DESIGN=designs/dbm_bank.json BENCH_SEED_DIR=build/bench_seeds_bank)
BENCH_DESIGN ?= design.json
BENCH_RUNS  := $(shell python3 -c "import json; print(' '.join(entry.split('=')[1] for entry in json.load(open('$(BENCH_DESIGN)'))['bench']['plusargs']))")
BENCH_FILES := $(shell python3 -c "import json; design = json.load(open('$(BENCH_DESIGN)')); print(' '.join(design['files'] + design['bench']['files']))")
BENCH_SEEDS ?= 1 2 3 4 5 6 7 8
BENCH_SEED_DIR ?= build/bench_seeds
BENCH_SEED_RESULTS = $(foreach seed,$(BENCH_SEEDS),$(foreach run,$(BENCH_RUNS),$(BENCH_SEED_DIR)/$(run).$(seed).result))

# One simulation a run and seed, each on one thread, so that make -j N runs N side by side. A
# run passes when the simulator ends cleanly and the bench's last word is BENCH PASS.
$(BENCH_SEED_DIR)/%.result: THREADS = 1
$(BENCH_SEED_DIR)/%.result: FORCE $(SIM_CELL_MODELS) $(BENCH_SOURCE)
	@mkdir -p $(@D)
	@if $(call simulate,dbm_tb,,$(SIM_MODELS) $(BENCH_FILES),+test=$(basename $*) +seed=$(patsubst .%,%,$(suffix $*)),$(@D)/$*.log) \
	  && tail -n 1 $(@D)/$*.log | grep -q '^BENCH PASS'; then \
	  echo "PASS  $(basename $*)  seed $(patsubst .%,%,$(suffix $*))"; \
	else \
	  echo "FAIL  $(basename $*)  seed $(patsubst .%,%,$(suffix $*))  $(@D)/$*.log"; \
	fi | tee $@

bench-seeds: $(BENCH_SEED_RESULTS)
	@cat $^ > $(BENCH_SEED_DIR)/summary.txt
	@failed=$$(grep -c '^FAIL' $(BENCH_SEED_DIR)/summary.txt); \
	  if [ $$failed -ne 0 ]; then \
	    echo "bench-seeds: $$failed of $(words $^) runs failed: $(BENCH_SEED_DIR)/summary.txt"; exit 1; \
	  fi
	@echo "bench-seeds: all $(words $^) runs passed: $(BENCH_SEED_DIR)/summary.txt"

# Faults for the write stage's assertions
# Each case plants one fault in a copy of the RTL, and one bench run on that copy must fail first
# on the assertion that the case names, before any other assertion or bench check. The same run
# and seed must pass on the RTL as it stands.
ASSERTION_FAULTS = stage_skip room_entries room_indices
ASSERTION_FAULT_DIR = build/assertion_fault
ASSERTION_FAULT_FILE = dbm_steer.sv

# A far bank's candidate indices skip the cells in the write registers and not those in the
# stage, so a new cell can take the index of a cell still in the stage.
FAULT_EDIT_stage_skip = /cand_q\[b\]\[k\] <=/s/unseen\[b\]/inflight[b]/
FAULT_RUN_stage_skip = mixed.1
FAULT_EXPECT_stage_skip = (dbm_tb\.dut\.u_wr_stage\.index_in_flight_twice)$$

# Room against empty entries counts a far bank's cells only while they are in the write
# registers, so they drop out a cycle before the bank's status shows them.
FAULT_EDIT_room_entries = /room_q\[b\]\[k\] <=/s/4'(unseen\[b\])/4'(inflight[b])/
FAULT_RUN_room_entries = mixed.1
FAULT_EXPECT_room_entries = : bank [0-9] has [0-9] cells on their way and [0-9] empty entries (dbm_tb\.dut\.u_ingress\.u_steer)$$

# the same for room against queued indices
FAULT_EDIT_room_indices = /room_q\[b\]\[k\] <=/s/4'(unseen\[b\])/4'(inflight[b])/2
FAULT_RUN_room_indices = conflict.1
FAULT_EXPECT_room_indices = : bank [0-9] has [0-9] cells on their way and [0-9] queued indices (dbm_tb\.dut\.u_ingress\.u_steer)$$

# The planted copy must differ from the RTL in exactly one line. A failure is a simulator error
# or a line of the bench's own that begins with "ERROR cycle", whichever comes first in the log.
$(ASSERTION_FAULT_DIR)/%.result: THREADS = 1
$(ASSERTION_FAULT_DIR)/%.result: FORCE $(SIM_CELL_MODELS) $(BENCH_SOURCE)
	@rm -rf $@ $(ASSERTION_FAULT_DIR)/$* && mkdir -p $(ASSERTION_FAULT_DIR)/$*
	@cp -r rtl $(ASSERTION_FAULT_DIR)/$*/rtl
	sed "$(FAULT_EDIT_$*)" rtl/$(ASSERTION_FAULT_FILE) > $(ASSERTION_FAULT_DIR)/$*/rtl/$(ASSERTION_FAULT_FILE)
	@diff rtl/$(ASSERTION_FAULT_FILE) $(ASSERTION_FAULT_DIR)/$*/rtl/$(ASSERTION_FAULT_FILE) \
	  > $(ASSERTION_FAULT_DIR)/$*/fault.diff; \
	  if [ $$(grep -c '^>' $(ASSERTION_FAULT_DIR)/$*/fault.diff) -ne 1 ]; then \
	    echo "FAIL assertions-fault: $* did not change exactly one line"; exit 1; \
	  fi
	@log=$(ASSERTION_FAULT_DIR)/$*/bench.log; \
	  if $(call simulate,dbm_tb,,$(SIM_MODELS) $(patsubst rtl/%,$(ASSERTION_FAULT_DIR)/$*/rtl/%,$(BENCH_FILES)),+test=$(basename $(FAULT_RUN_$*)) +seed=$(patsubst .%,%,$(suffix $(FAULT_RUN_$*))),$$log); then \
	    first="the run passed"; \
	  else \
	    first=$$($(call sim_errors,$$log) | grep -m 1 '^simulator error\|^ERROR cycle'); \
	  fi; \
	  if echo "$$first" | grep -q '$(FAULT_EXPECT_$*)'; then \
	    echo "caught  $*  $(basename $(FAULT_RUN_$*)) seed $(patsubst .%,%,$(suffix $(FAULT_RUN_$*)))  $$first"; \
	  else \
	    echo "MISSED  $*  $(basename $(FAULT_RUN_$*)) seed $(patsubst .%,%,$(suffix $(FAULT_RUN_$*)))  $${first:-no failure found}  $$log"; \
	  fi > $@
	@cat $@

ASSERTION_FAULT_RESULTS = $(foreach case,$(ASSERTION_FAULTS),$(ASSERTION_FAULT_DIR)/$(case).result)
ASSERTION_CLEAN_RESULTS = $(sort $(foreach case,$(ASSERTION_FAULTS),$(BENCH_SEED_DIR)/$(FAULT_RUN_$(case)).result))

assertions-fault: $(ASSERTION_CLEAN_RESULTS) $(ASSERTION_FAULT_RESULTS)
	@if grep -q '^FAIL' $(ASSERTION_CLEAN_RESULTS); then \
	  echo "FAIL assertions-fault: a run that the faults use fails on the RTL as it stands"; exit 1; \
	fi
	@if grep -q '^MISSED' $(ASSERTION_FAULT_RESULTS); then \
	  echo "FAIL assertions-fault: a fault was not caught by its assertion"; exit 1; \
	fi
	@echo "assertions-fault: every fault was caught by its assertion"

# Unit benches of the top's units, of the bank and of the whole top
# One simulation a run, each on one thread. Ingress runs are its phases, the bank's and the
# top's are the runs that their sign-off benches take, and the other benches have one run. A run
# name is UNIT.TEST.SEED, and a run passes when the simulator ends cleanly and the bench's last
# word is BENCH PASS. UNIT_RTL_DIR takes a copy of rtl/ in its place.
.PHONY: unit-tests

UNIT_DIR ?= build/unit
UNIT_RTL_DIR ?= rtl
UNIT_RTL = $(patsubst rtl/%,$(UNIT_RTL_DIR)/%,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
UNIT_INGRESS_TESTS = mixed throughput admission loop full nocredit idle reset fields trim
UNIT_RUNS = $(foreach test,$(UNIT_INGRESS_TESTS),ingress.$(test).1) qmgr.all.1 read.all.1 regs.all.1 trim.all.1 \
  bank.random.1 bank.exhaust.2 bank.links.3 bank.starve.4 bank.rewrite.5 \
  top.steer.1 top.trim_pool.1 top.refill.1
UNIT_RESULTS = $(foreach run,$(UNIT_RUNS),$(UNIT_DIR)/$(run).result)

unit_field = $(word $(2),$(subst ., ,$(1)))

# The units use no library cell but the clock gate, whose model is in SIM_MODELS, so the kit's
# cell models are left out. The top's bench also checks the bank write buses through
# hierarchical names, which the sign-off command's flattened netlist does not have.
$(UNIT_DIR)/%.result: THREADS = 1
$(UNIT_DIR)/%.result: SIM_CELL_MODELS =
$(UNIT_DIR)/top.%.result: UNIT_DEFINES = WRITE_BUS_PROBES
$(UNIT_DIR)/%.result: FORCE
	@mkdir -p $(@D)
	@if $(call simulate,dbm_$(call unit_field,$*,1)_tb,$(UNIT_DEFINES),$(SIM_MODELS) $(UNIT_RTL) tb/unit/dbm_$(call unit_field,$*,1)_tb.sv,+test=$(call unit_field,$*,2) +seed=$(call unit_field,$*,3),$(@D)/$*.log) \
	  && tail -n 1 $(@D)/$*.log | grep -q '^BENCH PASS'; then \
	  echo "PASS  $*"; \
	else \
	  echo "FAIL  $*  $(@D)/$*.log"; \
	fi | tee $@

unit-tests: $(UNIT_RESULTS)
	@cat $^ > $(UNIT_DIR)/summary.txt
	@failed=$$(grep -c '^FAIL' $(UNIT_DIR)/summary.txt); \
	  if [ $$failed -ne 0 ]; then \
	    echo "unit-tests: $$failed of $(words $^) runs failed: $(UNIT_DIR)/summary.txt"; exit 1; \
	  fi
	@echo "unit-tests: all $(words $^) runs passed: $(UNIT_DIR)/summary.txt"
