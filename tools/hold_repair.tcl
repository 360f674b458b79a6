# Hold repair in the flow's stages pads only the ends that miss the hold margin
# laypnr's repair_timing also pads ends that meet the margin narrowly unless -hold_missed_only is
# given. In run r22 that put about 70% of the top's 13,388 hold buffers on ends that met hold.
if {[info commands flow_repair_timing_helper] eq ""} {
  rename repair_timing_helper flow_repair_timing_helper
  proc repair_timing_helper {args} {
    if {"-hold" in $args || "-setup" ni $args} {
      lappend args -hold_missed_only
    }
    flow_repair_timing_helper {*}$args
  }
}
