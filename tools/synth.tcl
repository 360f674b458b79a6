# Synthesis of one level with gatesyn, run from the project root as: gatesyn tools/synth.tcl
# The make include tools/flow.mk sets the SYNTH_* variables.

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)

# libraries in the flow's order: standard cells first, since the first file sets the units
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef -library $lef
}
flow_source $::env(SYNTH_RC_TCL)
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# Registers keep the polarity and the names of the RTL, and equal or constant ones stay, so that
# sign-off's RTL check pairs them and scan swap finds a DFFHQN for every register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# design
set rtl_options {}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl -top $top {*}$rtl_options {*}$::env(SYNTH_RTL)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $out/stages

# results
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist $out/$top.v
