# The top's chains ordered by leaf behind the tree: chains 0 to 7 on clk, chain 8 on hclk
source [file join [file dirname [info script]] .. scan_restitch.tcl]

set core_ends {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend core_ends "scan_out\[$chain\]"
}
restitch_scan_chains $core_ends clk
restitch_scan_chains {scan_out[8]} hclk
