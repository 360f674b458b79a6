# Chains 0 to 7 on clk run from scan_in[n] through the bank partitions, whose chains the RTL
# joins in series, and then through the top's own flops to scan_out[n]. Each bank's scan pins
# are then wired as in the RTL, so equivalence compares them. Chain 8 holds the hclk flops.
source [file join [file dirname [info script]] .. scan.tcl]

set core_starts {}
set core_outs {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend core_starts [scan_block_output "scan_out\[$chain\]"]
  lappend core_outs "scan_out\[$chain\]"
}
stitch_scan_chains clk $core_starts $core_outs
stitch_scan_chains hclk {scan_in[8]} {scan_out[8]}
