# Timing, cells and area of a level after one stage, sourced by the stage's hook with
# report_file set. Setup is read at the slow corner and hold at the fast one, on the wires that
# the stage has estimated, with the constraints' derates and uncertainty.

set block [ord::get_db_block]
set out [open $report_file w]

puts $out [format "setup worst slack (slow) %8.1f ps" [sta::worst_slack -max -scene slow]]
puts $out [format "setup total negative slack (slow) %10.1f ps" \
  [sta::total_negative_slack -max -scene slow]]
puts $out [format "hold worst slack (fast) %8.1f ps" [sta::worst_slack -min -scene fast]]
puts $out [format "hold total negative slack (fast) %10.1f ps" \
  [sta::total_negative_slack -min -scene fast]]

# cells by kind and threshold voltage
# Taps and fill are counted apart. A hold buffer is a repair cell inserted by hold repair.
set count_by_vt [dict create L 0 R 0 SL 0]
set cells 0
set cell_area 0.0
set taps 0
set hold_cells 0
set hold_area 0.0
set dbu [expr {double([$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[string match TAPCELL* $name]} {
    incr taps
    continue
  }
  if {[string match FILL* $name] || [string match DECAP* $name]} {
    continue
  }
  set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    dict incr count_by_vt $vt
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}
puts $out [format "\nstandard cells %d (%.0f um2), taps %d, hold buffers %d (%.1f%% of cell area)" \
  $cells $cell_area $taps $hold_cells [expr {100.0 * $hold_area / max($cell_area, 1)}]]
dict for {vt count} $count_by_vt {
  puts $out [format "  %-4s %7d  %5.1f%%" $vt $count [expr {100.0 * $count / max($cells, 1)}]]
}
close $out

report_design_area >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

# start and end points of the worst paths, then the worst few in full
set out [open $report_file a]
puts $out "\nSetup, slow corner, worst endpoints"
close $out
report_checks -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 \
  -sort_by_slack -format summary >> $report_file
set out [open $report_file a]
puts $out "\nHold, fast corner, worst endpoints"
close $out
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack -format summary >> $report_file
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
  -digits 1 >> $report_file
report_checks -path_delay min -scenes fast -group_path_count 2 -fields {slew cap fanout} \
  -digits 1 >> $report_file
