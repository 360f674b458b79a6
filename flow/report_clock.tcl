# Clock insertion and spread behind the tree, appended to report_file
# Each clock pin's latency is the middle of the early and late arrival of its rising edge. The
# registers of each group of ports (by the port names' prefix, such as ig0 or wr1) are held to
# their own mean, which is what the port budgets count from.

proc clock_latency {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
    return [list $clock [expr {($early + $late) / 2}]]
  }
  return {}
}

proc spread_line {label values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [format "  %-24s %6d pins  min %6.1f  max %6.1f  mean %6.1f  spread from mean %5.1f ps" \
    $label [llength $values] $low $high $mean [expr {max($high - $mean, $mean - $low)}]]
}

set out [open $report_file a]
puts $out "\nClock latency at register and macro clock pins (ps)"
set latency {}
foreach scene {slow fast} {
  set by_kind {}
  foreach pin [all_registers -clock_pins] {
    lassign [clock_latency $pin $scene] clock value
    if {$clock eq ""} {
      continue
    }
    dict set latency $scene [get_full_name $pin] $value
    set instance [$pin instance]
    if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
      set kind macros
    } elseif {[string match ICG* [get_property $instance ref_name]]} {
      set kind "clock gates"
    } else {
      set kind registers
    }
    dict lappend by_kind "$clock $kind" $value
  }
  puts $out "corner $scene"
  dict for {label values} $by_kind {
    puts $out [spread_line $label $values]
  }
}

# macro clock pins one by one, against the registers' mean
puts $out "\nMacro clock pins, slow corner (ps)"
set registers {}
dict for {name value} [dict get $latency slow] {
  set instance [[get_pins $name] instance]
  if {![[[sta::sta_to_db_inst $instance] getMaster] isBlock] \
        && ![string match ICG* [get_property $instance ref_name]]} {
    lappend registers $value
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$registers] / max([llength $registers], 1)}]
dict for {name value} [dict get $latency slow] {
  if {[[[sta::sta_to_db_inst [[get_pins $name] instance]] getMaster] isBlock]} {
    puts $out [format "  %-56s %6.1f  (%+6.1f from the registers' mean)" $name $value \
      [expr {$value - $register_mean}]]
  }
}

# registers of each group of ports
puts $out "\nRegisters on port paths, by port group, slow corner"
set groups {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_property $port direction] eq "input" && [llength [get_clocks -quiet $name]]} {
    continue
  }
  regexp {^([a-z]+[0-9]*)} $name -> group
  dict lappend groups $group $port
}
dict for {group ports} $groups {
  set values {}
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      set ends [get_fanout -from $port -endpoints_only]
    } else {
      set ends [get_fanin -to $port -startpoints_only]
    }
    foreach end $ends {
      if {[get_property $end is_port]} {
        continue
      }
      set instance [$end instance]
      foreach clock_pin [get_pins -quiet -of_objects $instance] {
        set pin_name [get_full_name $clock_pin]
        if {[dict exists $latency slow $pin_name]} {
          dict set seen $pin_name [dict get $latency slow $pin_name]
        }
      }
    }
  }
  if {[info exists seen]} {
    puts $out [spread_line $group [dict values $seen]]
    unset seen
  }
}
close $out

report_clock_latency -include_internal_latency -digits 1 >> $report_file
report_clock_skew -include_internal_latency -digits 1 >> $report_file
