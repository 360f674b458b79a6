# Behind the clock tree: SRAM clocks onto the tree, clock gates onto their nearest scan-enable leaf,
# constraints read again, setup and hold repair
source [file join [file dirname [info script]] cts_hang_macros.tcl]
source [file join [file dirname [info script]] scan_enable_leaves.tcl]

# the level's scan chains ordered by leaf of the tree
if {[info exists ::env(SCAN_LEAVES_TCL)]} {
  source $::env(SCAN_LEAVES_TCL)
}

# Hold repair pads only the ends that miss its margin.
source $::env(HOLD_REPAIR_TCL)

# Port delays count from the mean clock arrival at the port registers once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(DBM_CONSTRAINTS)
estimate_parasitics -placement

# the level's own clock adjustments behind the tree
if {[info exists ::env(CLOCK_ADJUST_TCL)]} {
  source $::env(CLOCK_ADJUST_TCL)
}

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set report_file $::env(REPORTS_DIR)/4_cts_timing.rpt
source [file join [file dirname [info script]] report_timing.tcl]
source [file join [file dirname [info script]] report_clock.tcl]
source [file join [file dirname [info script]] scan_enable_report.tcl]
report_scan_enable "the clock tree" placement $report_file
