# Eight chains on clk, from scan_in[n] to scan_out[n]
source [file join [file dirname [info script]] .. scan.tcl]

set scan_ins {}
foreach port [get_ports scan_in*] {
  lappend scan_ins [get_full_name $port]
}
set scan_ins [lsort -dictionary $scan_ins]
set scan_outs [string map {scan_in scan_out} $scan_ins]
stitch_scan_chains clk $scan_ins $scan_outs
