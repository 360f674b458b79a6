# Bench runs of the top in the simulator over several seeds

.PHONY: bench-seeds

# runs and files as the sign-off command takes them from design.json
BENCH_RUNS  := $(shell python3 -c "import json; print(' '.join(entry.split('=')[1] for entry in json.load(open('design.json'))['bench']['plusargs']))")
BENCH_FILES := $(shell python3 -c "import json; design = json.load(open('design.json')); print(' '.join(design['files'] + design['bench']['files']))")
BENCH_SEEDS ?= 1 2 3 4 5 6 7 8
BENCH_SEED_DIR = build/bench_seeds
BENCH_SEED_RESULTS = $(foreach seed,$(BENCH_SEEDS),$(foreach run,$(BENCH_RUNS),$(BENCH_SEED_DIR)/$(run).$(seed).result))

# One simulation a run and seed, each on one thread, so that make -j N runs N side by side. A
# run passes when the simulator ends cleanly and the bench's last word is BENCH PASS.
$(BENCH_SEED_DIR)/%.result: THREADS = 1
$(BENCH_SEED_DIR)/%.result: FORCE $(SIM_CELL_MODELS)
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
