# Placement repair of the top: the egress port cells into their tiles and the scan-enable tree
# first, then the repair of both levels, and the reset's port buffer last
source [file join [file dirname [info script]] egress_ports.tcl]
source [file join [file dirname [info script]] .. scan_enable_tree.tcl]
source [file join [file dirname [info script]] .. place_repair.tcl]
source [file join [file dirname [info script]] reset_buffer.tcl]
