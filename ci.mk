# The checks that run on every landing (the README's test command is make ci)

.PHONY: ci ci-model ci-bench ci-early

ci: ci-model unit-tests ci-bench bank-place windows windows-fault bank-equivalence bank-targets targets-fault barred-fault ci-early
	@echo "ci: all checks passed"

ci-model:
	$(MAKE) --no-print-directory model-test

# A run of signoff empties its folder, so each gets its own.
ci-bench: bench-source
	signoff run signoff/dbm_bank.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_bank
	signoff run signoff/dbm_top.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_top

# The bank is judged on its placed layout, the top on its synthesized netlist.
ci-early: build/dbm_bank/def/3_place.def build/dbm_top/synth/netlist.v bank-views
	signoff run signoff/dbm_bank.toml --early build/dbm_bank/def/3_place.def --out build/signoff/early_bank
	signoff run signoff/dbm_top.toml --early build/dbm_top/synth/netlist.v --out build/signoff/early_top
