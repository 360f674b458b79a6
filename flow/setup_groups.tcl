# Setup repair buffers and repeaters of a routed level by the class of path they serve and its slack
# Each buffer is charged to the worst max-delay path through its output at the corner loaded,
# and the path's start and end give its class. The kinds come from the cell census, and the power
# of each buffer, where given, from the sign-off command's power report.

foreach lib $::env(SETUP_LIBS) {
  read_liberty $lib
}
read_db $::env(SETUP_DB)
read_sdc $::env(SETUP_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SETUP_PARASITICS)
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

source [file join [file dirname [info script]] path_sides.tcl]

proc read_table {path key_column value_column} {
  set table {}
  set handle [open $path]
  set header [split [gets $handle] \t]
  set key_index [lsearch -exact $header $key_column]
  set value_index [lsearch -exact $header $value_column]
  if {$key_index < 0 || $value_index < 0} {
    utl::error FLW 990 "$path has no column $key_column or $value_column."
  }
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    dict set table [string map {\\ {}} [lindex $fields $key_index]] [lindex $fields $value_index]
  }
  close $handle
  return $table
}

set kind_of [read_table $::env(SETUP_KINDS) instance kind]
set power_of {}
if {[info exists ::env(SETUP_POWER)] && $::env(SETUP_POWER) ne ""} {
  set power_of [read_table $::env(SETUP_POWER) instance total_w]
}

set kinds {setup_buffers design_buffers}
set bins {0 10 25 50 100 200}
set bin_labels {"< 0" "0-10" "10-25" "25-50" "50-100" "100-200" ">= 200"}
proc bin_of {slack} {
  set index 0
  foreach edge $::bins {
    if {$slack < $edge} {
      return $index
    }
    incr index
  }
  return $index
}

proc class_of {group} {
  switch -glob -- $group {
    "input *" - "output *" { return ports }
    "bank output to top" { return "bank to top" }
    "top to bank input" { return "top to bank" }
    "bank to bank" { return "bank to bank" }
    default { return "inside the top" }
  }
}

set rows [open $::env(SETUP_ROWS) w]
puts $rows [join {buffer master kind area_um2 power_uw class group start end slack_ps} \t]
set table {}
set details {}
set count 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $kind_of $name] || [dict get $kind_of $name] ni $kinds} {
    continue
  }
  incr count
  set kind [dict get $kind_of $name]
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / $unit * [$master getHeight] / $unit}]
  set power [expr {[dict exists $power_of $name] ? [dict get $power_of $name] * 1e6 : 0.0}]
  set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  set path [lindex [find_timing_paths -through $output -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    set class "no timed path"
    set group "no timed path"
    set slack ""
    set start -
    set end -
  } else {
    set start_pin [get_property $path startpoint]
    set end_pin [get_property $path endpoint]
    lassign [side_of $start_pin] start_kind start_group
    lassign [side_of $end_pin] end_kind end_group
    set group [group_of $start_kind $start_group $end_kind $end_group]
    set class [class_of $group]
    set slack [get_property $path slack]
    set start [get_full_name $start_pin]
    set end [get_full_name $end_pin]
    dict incr details [list $class "$start_kind $start_group -> $end_kind $end_group"]
  }
  set bin [expr {$slack eq "" ? [llength $bin_labels] : [bin_of $slack]}]
  foreach {key value} [list count 1 area $area power $power] {
    dict set table $class $kind $bin $key \
      [expr {[dict exists $table $class $kind $bin $key] ? [dict get $table $class $kind $bin $key] + $value : $value}]
  }
  puts $rows [join [list $name [$master getName] $kind [format %.4f $area] [format %.2f $power] $class $group \
    $start $end [expr {$slack eq "" ? "-" : [format %.1f $slack]}]] \t]
}
close $rows

proc figure {class kind bin key} {
  global table
  expr {[dict exists $table $class $kind $bin $key] ? [dict get $table $class $kind $bin $key] : 0}
}

set labels [concat $bin_labels {"no path"}]
set lines {}
lappend lines "[$block getName]: setup repair buffers (s) and repeaters (r) by path class and worst setup slack\
  through them, ps"
lappend lines [format "  %-16s %-2s %s %8s %9s %9s" class "" [join [lmap label $labels {format %8s $label}] " "] \
  cells "area um2" "power mW"]
foreach class {"top to bank" "bank to top" "inside the top" ports "bank to bank" "no timed path"} {
  foreach kind $kinds letter {s r} {
    set counts {}
    set total 0
    set area 0.0
    set power 0.0
    foreach index [lsearch -all $labels *] {
      set value [figure $class $kind $index count]
      lappend counts [format %8d $value]
      incr total $value
      set area [expr {$area + [figure $class $kind $index area]}]
      set power [expr {$power + [figure $class $kind $index power]}]
    }
    if {$total} {
      lappend lines [format "  %-16s %-2s %s %8d %9.1f %9.3f" $class $letter [join $counts " "] $total $area \
        [expr {$power / 1e3}]]
    }
  }
}
lappend lines "  all: $count cells"
lappend lines "" "start -> end within each class (cells)"
foreach class {"top to bank" "bank to top" "inside the top" ports "bank to bank"} {
  set ranked [lsort -integer -decreasing -stride 2 -index 1 [dict filter $details script {key value} {
    expr {[lindex $key 0] eq $class}}]]
  foreach {key value} [lrange $ranked 0 19] {
    lappend lines [format "  %-16s %-56s %6d" $class [lindex $key 1] $value]
  }
}
set report [open $::env(SETUP_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
