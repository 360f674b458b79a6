# Setup repair on the detailed placement, with ideal clocks
# Hold is left to the repair behind the clock tree, since it depends on the tree's skew.

# The detailed placement stage sets no dont-use list, so without this its repair took the weak
# HB1xp67 for repeaters (918 in the bank, about 1,700 at the top).
source [file join [file dirname [info script]] dont_use.tcl]

estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# scan enable
# The constraints hold scan_en and test_mode at 0, and design repair leaves the nets of such
# ports as they are, so at the top the scan enable reached some flops at 0.54 ns of slew against
# 0.32 once routed. Those nets are buffered here, with half the limit kept for their routes.
repair_design -case_ports -slew_margin 50
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set report_file $::env(REPORTS_DIR)/3_placed_timing.rpt
source [file join [file dirname [info script]] report_timing.tcl]
