# ECO on the routed top: setup and hold repaired on extracted parasitics, in laypnr
# Run by ORFS's run target in the flow variant of the ECO, whose results folder holds a copy of
# the routed database and its constraints as 6_eco_start.odb and .sdc. The repaired database is
# written as that variant's fill stage, from which the flow's final report and GDS merge go on.
# Only cells on failing paths change, and only the nets that they touch are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
set_propagated_clock [all_clocks]

# The flow's load_design bars no cell, and without the list the repair sized 950 repeaters down
# to HB1xp67, whose routed nets then broke the slew limit (run r19).
set_dont_use $::env(DONT_USE_CELLS)

# A plain extraction reaches the timer only through a SPEF file, so the figures take -for_timing.
set extract [list -ext_model_file $::env(RCX_RULES)]
proc eco_figures {} {
  return [format "setup worst %.1f ps, total %.1f ps, hold worst %.1f ps" [worst_slack -max] \
    [total_negative_slack -max] [worst_slack -min]]
}
extract_parasitics -for_timing {*}$extract
set before [eco_figures]

# The tree first: a gated branch of 13 tracker registers was clocked at 590 to 596 ps, 60 ps after
# every other register of the top, which set the flat skew at 162 ps against 100. The tree is
# evened out to the 30 ps that it was built for, and timing is repaired behind it.
repair_clock_tree -max_skew 30 -extract_args $extract

# Buffers in series and side-by-side hold chains that the flow's repair left go first, and the
# nets that they change are routed again at once. A repair round routes nothing when it finds
# nothing to repair, and on a top that met its timing the cleanup's nets were left without wires
# (42 opens, run r50).
proc cleanup_and_route {script} {
  global_route -start_incremental
  uplevel #0 [list source $script]
  global_route -end_incremental
  detailed_route -verbose 1
}
set cleanup [file join [file dirname [info script]] .. flow dbm_top series_cleanup.tcl]
cleanup_and_route $cleanup

# Hold buffers that the extracted slack does not need come out before the repair. Taken out
# again after the repair rounds, with no round behind it to mend what that changed, they left
# hold at -17.5 ps (run r52).
cleanup_and_route [file join [file dirname [info script]] .. flow dbm_top hold_trim.tcl]

# Hold pads only the ends that miss, as in the stages before. Padded also where they met it
# narrowly, 93 failing ends took 3,100 hold buffers (run r52). It keeps 12 ps, because the sign-off
# command reads the ingress inputs' hold about 8 ps worse than this session, from a reference
# register clocked 4.3 ps earlier at FF and a port buffer 3.8 ps faster on its own extraction, so
# an input left at 4 ps here failed by 3.3 ps there (run r52). Setup aims at 10 ps, because the
# sign-off command measures port paths from its own mean register and read an input of the PFC
# pause 12 ps worse than this repair did (run r26).
# Design repair covers the scan enable too, which the constraints hold at 0.
repair_routed_timing -rounds 3 -setup_margin 10 -hold_margin 12 -extract_args $extract \
  -hold_args {-hold_missed_only} -design_args {-case_ports -slew_margin 10}

# The repair's own rounds string in a few more, so they go again, and one more round repairs what
# that changed (run r47).
cleanup_and_route $cleanup
repair_routed_timing -rounds 1 -setup_margin 10 -hold_margin 12 -extract_args $extract \
  -hold_args {-hold_missed_only} -design_args {-case_ports -slew_margin 10}

# The repair keeps a round whose route left faults when its timing gains (434 opens once), so
# the router mends what is left before the database is written.
set markers [finish_route]

extract_parasitics -for_timing {*}$extract
set after [eco_figures]
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

set report [open $::env(REPORTS_DIR)/eco.rpt w]
puts $report "before $before"
puts $report "after  $after"
puts $report "router markers left $markers"
close $report
puts "ECO before: $before"
puts "ECO after:  $after"
puts "ECO router markers left: $markers"
