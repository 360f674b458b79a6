# Scan flops in place of every flop of the bank
source [file join [file dirname [info script]] .. scan.tcl]

swap_scan_flops scan_en
