# Timing and area after detailed placement, at the slow corner with the constraints' derates and
# uncertainty, on wires estimated from the placement

set report $::env(REPORTS_DIR)/3_placed_timing.rpt

estimate_parasitics -placement

report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

# start and end points of the worst paths, then the worst few in full
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack \
  -format summary >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report

# cells by threshold voltage
set count_by_vt [dict create L 0 R 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt] && ![string match TAPCELL* $master]} {
    dict incr count_by_vt $vt
    incr total
  }
}
set out [open $report a]
puts $out "\nStandard cells by threshold voltage ($total cells)"
dict for {vt count} $count_by_vt {
  puts $out [format "  %-4s %7d  %5.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}
close $out
