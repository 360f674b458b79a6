# Chains 0 to 7 on clk run from scan_in[n] through the top's own flops into the bank partitions,
# whose chains the RTL already joins in series to scan_out[n]. Chain 8 holds the hclk flops.
source [file join [file dirname [info script]] .. scan.tcl]

set core_ins {}
set core_ends {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend core_ins "scan_in\[$chain\]"
  lappend core_ends [scan_block_load "scan_in\[$chain\]"]
}
stitch_scan_chains clk $core_ins $core_ends
stitch_scan_chains hclk {scan_in[8]} {scan_out[8]}
