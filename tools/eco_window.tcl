# Last ECO round of the top: hold of the banks' outputs against their windows, in laypnr
# The ECO times the banks' outputs by their extracted arcs, so it pads no path that their real
# clock to output covers, and a top register that the tree clocked 21 ps after bank 2's mean took
# its alloc_index 7.2 ps before the window's lower end allows (run r57). This round reads the
# banks' fast view with every output held to its window, and pads what misses it by 5 ps.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set extract [list -ext_model_file $::env(RCX_RULES)]
proc window_figures {} {
  return [format "setup worst %.1f ps, hold worst %.1f ps" [worst_slack -max] [worst_slack -min]]
}
extract_parasitics -for_timing {*}$extract
set before [window_figures]

repair_routed_timing -rounds 1 -setup_margin 10 -hold_margin 5 -skip_design -extract_args $extract \
  -hold_args {-hold_missed_only}
set markers [finish_route]

extract_parasitics -for_timing {*}$extract
set after [window_figures]
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

set report [open $::env(REPORTS_DIR)/eco_window.rpt w]
puts $report "before $before"
puts $report "after  $after"
puts $report "router markers left $markers"
close $report
puts "Window round before: $before"
puts "Window round after:  $after"
puts "Window round router markers left: $markers"
