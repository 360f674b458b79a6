# Scan flops in place of every flop of the top but the synchronizers' own
# A synchronizer's flops stay plain, so that no chain starts or ends on a first stage.
source [file join [file dirname [info script]] .. scan.tcl]

swap_scan_flops scan_en {u_rst_* *_sync.*}
