# Setup repair on the detailed placement, with ideal clocks
# Hold is left to the repair behind the clock tree, since it depends on the tree's skew.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set report_file $::env(REPORTS_DIR)/3_placed_timing.rpt
source [file join [file dirname [info script]] report_timing.tcl]
