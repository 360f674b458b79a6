# Global route settings of the top: the common ones, and less use where channels meet the strips
# Where a channel between banks opens into a strip, the wires between the strips turn into the
# strip beside the banks' own pin rows, and the detailed router was left with more nets than
# tracks there (45 of its 114 faults at the top of the channel between banks 1 and 2). The global
# router is given 30% fewer tracks in the 12 um at each end of every channel, so it takes more
# wires along the strips before they turn.
source [file join [file dirname [info script]] .. grt_prepare.tcl]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dbm_bank"} {
    lappend banks [list [expr {[[$inst getBBox] xMin] / $dbu}] [$inst getBBox]]
  }
}
set banks [lsort -real -index 0 $banks]
set reach 12.0
for {set index 1} {$index < [llength $banks]} {incr index} {
  set west [lindex $banks [expr {$index - 1}] 1]
  set east [lindex $banks $index 1]
  set x0 [expr {[$west xMax] / $dbu}]
  set x1 [expr {[$east xMin] / $dbu}]
  set bottom [expr {[$east yMin] / $dbu}]
  set top [expr {[$east yMax] / $dbu}]
  foreach {y0 y1} [list [expr {$bottom - $reach}] [expr {$bottom + $reach}] \
    [expr {$top - $reach}] [expr {$top + $reach}]] {
    foreach layer {M2 M3 M4 M5 M6} {
      set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer $layer -adjustment 0.3
    }
  }
}
