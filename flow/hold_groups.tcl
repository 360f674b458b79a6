# Hold buffers of a routed level, grouped by the hold path that each one pads, at one corner
# Each buffer that hold repair named (hold1, hold2, ...) is charged to the worst min-delay path
# through its output, and that path's start and end give its group. The padding of a path is the
# delay of its hold buffers, and the padding less the slack is what the path would lack without
# them. The clock figures are the middle of early and late arrival at the launch and capture
# clock pins; for a port the launch is the arrival at the port, which the input delay sets.

foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
read_db $::env(HOLD_DB)
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

# extracted parasitics, or the estimates of a stage before extraction
set parasitics $::env(HOLD_PARASITICS)
if {$parasitics in {placement global_routing}} {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -$parasitics
} else {
  read_spef $parasitics
}
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

source [file join [file dirname [info script]] path_sides.tcl]

proc add_to_group {group area} {
  global groups
  foreach {key value} [list count 1 area $area] {
    dict set groups $group $key [expr {[dict exists $groups $group $key] ? [dict get $groups $group $key] + $value : $value}]
  }
}

set holds {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend holds $inst
  }
}
if {![llength $holds]} {
  set report [open $::env(HOLD_REPORT) w]
  puts $report "[$block getName]: no hold buffers"
  close $report
  exit
}

set rows [open $::env(HOLD_ROWS) w]
puts $rows [join {buffer master area_um2 group start start_group end end_group slack_ps padding_ps delay_ps launch_ps capture_ps} \t]
set groups {}
set ends {}
set details {}
set path_seen {}
foreach inst $holds {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / $unit * [$master getHeight] / $unit}]
  set output [get_pins [$inst getName]/Y]
  set path [lindex [find_timing_paths -through $output -path_delay min -group_path_count 1] 0]
  if {$path eq ""} {
    set group "no timed path"
    add_to_group $group $area
    puts $rows [join [list [$inst getName] [$master getName] $area $group - - - - - - - - -] \t]
    continue
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set slack [get_property $path slack]
  lassign [side_of $start] start_kind start_group start_clock
  lassign [side_of $end] end_kind end_group end_clock

  # A bank's data leaves at an output pin, which the path names after the bank's clock pin.
  set points [get_property $path points]
  set padding 0.0
  set own 0.0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    if {$start_kind eq "bank" && [get_property $pin direction] eq "output" \
          && [get_property [$pin instance] ref_name] eq "dbm_bank"} {
      regexp {^([a-z]+[0-9]*_?[a-z]*)} [get_property $pin lib_pin_name] -> start_group
    }
    if {$previous ne "" && [regexp {^hold[0-9]+$} [get_full_name [$pin instance]]] \
          && [get_property $pin direction] eq "output"} {
      set delay [expr {[get_property $point arrival] - $previous}]
      set padding [expr {$padding + $delay}]
      if {[get_full_name [$pin instance]] eq [$inst getName]} {
        set own $delay
      }
    }
    if {[get_property $pin direction] eq "output" || [get_ports -quiet [get_full_name $pin]] ne ""} {
      set previous [get_property $point arrival]
    }
  }

  if {$start_kind eq "port"} {
    set launch [get_property [lindex $points 0] arrival]
  } else {
    set launch [mid_arrival $start_clock]
  }
  if {$end_kind eq "port"} {
    set capture ""
  } else {
    set capture [mid_arrival $end_clock]
  }
  set group [group_of $start_kind $start_group $end_kind $end_group]
  add_to_group $group $area
  set end_name [get_full_name $end]
  if {![dict exists $path_seen $end_name]} {
    dict set path_seen $end_name 1
    dict lappend ends $group [list $slack $padding $launch $capture]
  }
  set end_pin [expr {$end_kind eq "register" ? [get_property $end lib_pin_name] : ""}]
  dict incr details [list $group "$start_kind $start_group -> $end_kind $end_group $end_pin"]
  puts $rows [join [list [$inst getName] [$master getName] [format %.4f $area] $group [get_full_name $start] \
    $start_group $end_name $end_group [format %.1f $slack] [format %.1f $padding] [format %.1f $own] \
    [expr {$launch eq "" ? "-" : [format %.1f $launch]}] [expr {$capture eq "" ? "-" : [format %.1f $capture]}]] \t]
}
close $rows

# table by group, largest first
set total_count [llength $holds]
set total_area 0.0
dict for {group values} $groups {
  set total_area [expr {$total_area + [dict get $values area]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match CORE* [$master getType]] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    set cell_area [expr {$cell_area + [$master getWidth] / $unit * [$master getHeight] / $unit}]
  }
}

proc mean {values} {
  set values [lsearch -all -inline -not -exact $values ""]
  if {![llength $values]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set lines {}
lappend lines [format "%-34s %7s %9s %7s %7s %7s %9s %9s %9s" group buffers "area um2" "share" \
  endpoints "slack" "padding" "launch" "capture"]
set order [lsort -integer -decreasing -index 1 [lmap group [dict keys $groups] {
  list $group [dict get $groups $group count]}]]
foreach entry $order {
  set group [lindex $entry 0]
  set values [dict get $groups $group]
  set group_ends [expr {[dict exists $ends $group] ? [dict get $ends $group] : {}}]
  set figures {}
  foreach index {0 1 2 3} {
    set value [mean [lmap end $group_ends {lindex $end $index}]]
    lappend figures [expr {$value eq "" ? "-" : [format %.1f $value]}]
  }
  lappend lines [format "%-34s %7d %9.1f %6.2f%% %7d %7s %9s %9s %9s" $group [dict get $values count] \
    [dict get $values area] [expr {100.0 * [dict get $values area] / $total_area}] [llength $group_ends] {*}$figures]
}
lappend lines [format "%-34s %7d %9.1f  of %.1f um2 of cells, %.2f%%" all $total_count $total_area $cell_area \
  [expr {100.0 * $total_area / $cell_area}]]
lappend lines "" "start -> end within each group (buffers)"
foreach entry $order {
  set group [lindex $entry 0]
  set ranked [lsort -integer -decreasing -stride 2 -index 1 [dict filter $details script {key count} {
    expr {[lindex $key 0] eq $group}}]]
  foreach {key count} [lrange $ranked 0 23] {
    set detail [lindex $key 1]
    lappend lines [format "  %-34s %-48s %6d" $group $detail $count]
  }
}
set report [open $::env(HOLD_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
