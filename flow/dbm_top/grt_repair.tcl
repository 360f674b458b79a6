# Setup and hold repair on the top's global routes
# The flow's own repair at this stage starts with a design repair that buffered every net into or
# over the banks for sharper edges (40,000 buffers) and overflowed the routes, so it stays off at
# the top. Timing alone is repaired here, and only the nets that the repair touched are routed again.
# Buffers that the repair adds are timed on estimated wires until they are routed, so setup is
# repaired again on the new routes for as long as a round gains more than 5 ps. Hold comes last.
source [file join [file dirname [info script]] bank_clocks.tcl]

proc repair_round {args} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_timing_helper {*}$args
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
  estimate_parasitics -global_routing
  return [worst_slack -max]
}

set worst [worst_slack -max]
for {set round 1} {$round <= $::env(GRT_SETUP_ROUNDS) && $worst < 0} {incr round} {
  set slack [repair_round -setup]
  utl::info FLW 950 [format "Setup repair round %d on the global routes: worst slack %.1f -> %.1f ps." \
    $round $worst $slack]
  if {$slack < $worst + 5} {
    set worst $slack
    break
  }
  set worst $slack
}
repair_round -hold

source [file join [file dirname [info script]] .. report_grt.tcl]
