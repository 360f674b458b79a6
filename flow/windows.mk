# Bank port windows, written once in the constraints and once in the sign-off configuration

.PHONY: windows windows-fault

WINDOWS_SDC ?= constraints/dbm_bank_func.sdc
WINDOWS_CONFIG ?= signoff/dbm_bank.toml
WINDOWS_NETLIST ?= build/dbm_bank/synth/netlist.v

# The timer writes the constraints back with every port delay resolved to its ports, and the
# ports of the synthesized bank give the configuration's patterns their names.
# $(call windows,SDC,CONFIG,FOLDER)
windows = mkdir -p $(3) && rm -f $(3)/constraints.log $(3)/dbm_bank_func.sdc $(3)/ports.txt $(3)/report.txt && \
  { WINDOWS_LIBS='$(call orfs_variable,dbm_bank,SLOW_LIB_FILES)' WINDOWS_NETLIST=$(WINDOWS_NETLIST) \
    WINDOWS_TOP=dbm_bank WINDOWS_SDC=$(1) WINDOWS_WRITTEN=$(3)/dbm_bank_func.sdc WINDOWS_PORTS=$(3)/ports.txt \
    sta -no_init -no_splash -exit -threads $(THREADS) flow/check_windows.tcl > $(3)/constraints.log 2>&1 || \
    { grep -v '^Warning 1212' $(3)/constraints.log | tail -5; \
      echo "windows: FAIL, the timer could not write $(1) back: $(3)/constraints.log"; exit 1; }; } && \
  { python3 flow/check_windows.py $(3)/dbm_bank_func.sdc $(3)/ports.txt $(2) > $(3)/report.txt; \
    status=$$?; cat $(3)/report.txt; exit $$status; }

windows: flow/check_windows.tcl flow/check_windows.py
	@$(call windows,$(WINDOWS_SDC),$(WINDOWS_CONFIG),build/windows)

# The read data's upper end, raised from 0.655 to 0.66 ns in a copy of the configuration, must
# fail the check on those ports.
windows-fault: flow/check_windows.tcl flow/check_windows.py
	@rm -rf build/windows/fault && mkdir -p build/windows/fault
	@sed '/^name = \["rd_data\*"\]/,/^output_ns/ s/^output_ns = \[0\.0, 0\.655\]/output_ns = [0.0, 0.66]/' \
	  signoff/dbm_bank.toml > build/windows/fault/dbm_bank.toml
	@if cmp -s signoff/dbm_bank.toml build/windows/fault/dbm_bank.toml; then \
	  echo "FAIL windows-fault: the read data's window could not be changed"; exit 1; \
	fi
	@if ( $(call windows,$(WINDOWS_SDC),build/windows/fault/dbm_bank.toml,build/windows/fault/run) ); then \
	  echo "FAIL windows-fault: a changed window passed the check"; exit 1; \
	elif ! grep -q '^  rd_data\[[0-9]*\] -max output 655.0 ps in the SDC, 660.0 ps' build/windows/fault/run/report.txt; then \
	  echo "FAIL windows-fault: the check failed, but not on the changed window"; exit 1; \
	else \
	  echo "windows-fault: the changed window was caught"; \
	fi
