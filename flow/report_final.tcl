# Timing, cells, area and clock of the routed level on its extracted parasitics
# The flow's report reads the parasitics once for all corners; here each corner reads them
# for itself, as sign-off does.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set report_file $::env(REPORTS_DIR)/6_final_timing.rpt
source [file join [file dirname [info script]] report_timing.tcl]
source [file join [file dirname [info script]] report_clock.tcl]
source [file join [file dirname [info script]] scan_enable_report.tcl]
report_scan_enable "the final stage" "" $report_file
