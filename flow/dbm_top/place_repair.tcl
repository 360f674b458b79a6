# Placement repair of the top: the scan-enable tree first, then the repair of both levels
source [file join [file dirname [info script]] .. scan_enable_tree.tcl]
source [file join [file dirname [info script]] .. place_repair.tcl]
