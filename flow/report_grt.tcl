# Timing, cells and area on the global routes, behind the clock tree
estimate_parasitics -global_routing
set report_file $::env(REPORTS_DIR)/5_grt_timing.rpt
source [file join [file dirname [info script]] report_timing.tcl]
source [file join [file dirname [info script]] report_clock.tcl]
source [file join [file dirname [info script]] scan_enable_report.tcl]
report_scan_enable "global route" global_routing $report_file
