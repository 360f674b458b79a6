# The top's Liberty model at one corner, one step a session (TOP_MODEL_STEP)
# A model holds each input's wire as a capacitance at its pin, so the chip times its driver into
# all of it at once and reaches the pin later than the layout does, which flatters hold. Leaving
# the whole wire out of the early paths is safe, but costs a long wire all of its delay: 25.1 ps
# on ig0_data[335] at FF, of which the lumped driver takes back 7.7 ps (run r53). So a first model
# leaves the wires out (step model without TOP_MODEL_FLAT), the constraints' driving cell is timed
# on the extracted wires (flat) and into that model's pins (lumped), and the model step puts back
# the share of each wire that the lumped driver leaves.
source [file join [file dirname [info script]] model_context.tcl]

proc fail {message} {
  puts stderr "top model: $message"
  exit 1
}

set step $::env(TOP_MODEL_STEP)
if {$step ni {model flat lumped}} {
  fail "unknown step '$step'"
}
set calibrated [expr {$step eq "model" && [info exists ::env(TOP_MODEL_FLAT)] && $::env(TOP_MODEL_FLAT) ne ""}]

proc finite {args} {
  foreach value $args {
    if {![string is double -strict $value] || abs($value) > 1e20} {
      return 0
    }
  }
  return 1
}

proc other {edge} {
  return [expr {$edge eq "rise" ? "fall" : "rise"}]
}

# Times from the port on only: every data input's delay moves to the clock edge, because the
# reference register that the constraints count from moves with the driver of the clock port.
proc inputs_at_edge {ports} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set data [lmap port $ports {
    if {[get_full_name $port] in $clock_ports} continue
    set port
  }]
  set_input_delay 0 -clock [lindex [all_clocks] 0] $data
}

# figures by port and edge from a file of the flat or lumped step
proc read_figures {file count} {
  set figures {}
  set in [open $file]
  foreach line [split [read $in] \n] {
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != $count + 2 || ![finite {*}[lrange $line 2 end]]} {
      fail "unreadable line '$line' in $file"
    }
    dict set figures [lindex $line 0] [lindex $line 1] [lrange $line 2 end]
  }
  close $in
  if {[dict size $figures] < 100} {
    fail "figures of only [dict size $figures] ports in $file"
  }
  return $figures
}

foreach lib $::env(TOP_MODEL_LIBS) {
  read_liberty $lib
}

# lumped: the first model alone, each of its pins on a port of the same name
if {$step eq "lumped"} {
  read_liberty $::env(TOP_MODEL_FIRST)
  set buses {}
  foreach pin [get_lib_pins $::env(TOP_MODEL_NAME)/dbm_top/*] {
    set name [get_name $pin]
    set direction [get_property $pin direction]
    if {$direction ni {input output}} {
      fail "pin $name of the first model is $direction"
    }
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
      dict lappend buses $base $index
      dict set directions $base $direction
    } elseif {[regexp {^\w+$} $name]} {
      dict set buses $name {}
      dict set directions $name $direction
    } else {
      fail "pin name $name of the first model"
    }
  }
  set declarations {}
  dict for {base indices} $buses {
    set range ""
    if {[llength $indices]} {
      set low [tcl::mathfunc::min {*}$indices]
      set high [tcl::mathfunc::max {*}$indices]
      if {$high - $low + 1 != [llength $indices]} {
        fail "bus $base of the first model has gaps"
      }
      set range "\[$high:$low\] "
    }
    lappend declarations "  [dict get $directions $base] $range$base;"
  }
  set names [dict keys $buses]
  write_model_context $::env(TOP_MODEL_LUMPED).v $names $declarations

  set ::clock_tree_built 1
  read_sdc $::env(TOP_MODEL_SDC)
  set_propagated_clock [all_clocks]
  inputs_at_edge [all_inputs]

  set out [open $::env(TOP_MODEL_LUMPED) w]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    set pin [get_pins u_top/$name]
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_min_$edge]
      set slew [get_property $pin slew_min_$edge]
      if {[finite $arrival $slew]} {
        puts $out [list $name $edge $arrival $slew]
      }
    }
  }
  close $out
  exit 0
}

# design
read_db $::env(TOP_MODEL_DB)

# The model is written from the constraints without their driving cell, which it would otherwise
# count into every arc. The flat step keeps the cell, as flat timing does.
set ::dbm_for_views [expr {$step eq "model"}]
set ::clock_tree_built 1
read_sdc $::env(TOP_MODEL_SDC)
set_propagated_clock [all_clocks]

# Every input wire starts out of the early paths.
set inputs [all_inputs]
if {$step eq "model"} {
  set_timing_derate -early -net_delay 0.0 [get_nets -of_objects $inputs]
}
read_spef $::env(TOP_MODEL_SPEF)

# input ports with one buffer or inverter on their wire
set ports {}
foreach port $inputs {
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] != 1} {
    continue
  }
  set cell [get_lib_cells -of_objects [$loads instance]]
  set inverting [get_property $cell is_inverter]
  if {!$inverting && ![get_property $cell is_buffer]} {
    continue
  }
  set output [get_pins -of_objects [$loads instance] -filter "direction == output"]
  lappend ports [list [get_full_name $port] $port $net $output $inverting]
}
if {[llength $ports] < 100} {
  fail "only [llength $ports] input ports with a buffer on their wire"
}

# arrival behind each port's buffer
proc behind {entry edge} {
  lassign $entry name port net output inverting
  return [get_property $output arrival_min_[expr {$inverting ? [other $edge] : $edge}]]
}

if {$step eq "flat"} {
  inputs_at_edge [lmap entry $ports {lindex $entry 1}]
  set out [open $::env(TOP_MODEL_FLAT) w]
  foreach entry $ports {
    foreach edge {rise fall} {
      set arrival [behind $entry $edge]
      if {[finite $arrival]} {
        puts $out [list [lindex $entry 0] $edge $arrival]
      }
    }
  }
  close $out
  exit 0
}

if {$calibrated} {
  set flat [read_figures $::env(TOP_MODEL_FLAT) 1]
  set lumped [read_figures $::env(TOP_MODEL_LUMPED) 2]
  set entries [lmap entry $ports {
    set name [lindex $entry 0]
    if {![dict exists $flat $name] || ![dict exists $lumped $name]} continue
    set entry
  }]

  # The model's own time from the port to behind its buffer, at the lumped driver's slew, with the
  # wire out and with the whole wire in. Both move with the port's input delay alike. The slew is
  # set for late paths too, because an early delay is taken at the lower of a port's two slews.
  foreach entry $entries {
    lassign $entry name port
    foreach edge {rise fall} {
      if {[dict exists $lumped $name $edge]} {
        set_input_transition -$edge [lindex [dict get $lumped $name $edge] 1] $port
      }
    }
  }
  set times {}
  foreach derate {0.0 1.0} {
    if {$derate > 0} {
      set_timing_derate -early -net_delay $derate [lmap entry $entries {lindex $entry 2}]
    }
    foreach entry $entries {
      lassign $entry name port
      foreach edge {rise fall} {
        dict set times $name $edge $derate [expr {[behind $entry $edge] - [get_property $port arrival_min_$edge]}]
      }
    }
  }

  # Each wire's early derate brings the model's arrival behind the buffer, from the lumped
  # driver's arrival at the pin on, to that of flat timing, and never later. Where the lumped
  # driver alone already comes later, the wire stays out. The constraints' early derate of the
  # wires (0.95) is the most a wire gets.
  set limit 0.95
  set lines {}
  set late {}
  foreach entry $entries {
    lassign $entry name port net
    foreach edge {rise fall} {
      if {![dict exists $flat $name $edge] || ![dict exists $lumped $name $edge]} {
        set_timing_derate -early -$edge -net_delay 0.0 $net
        continue
      }
      set out_time [dict get $times $name $edge 0.0]
      set wire [expr {[dict get $times $name $edge 1.0] - $out_time}]
      if {![finite $out_time $wire]} {
        set_timing_derate -early -$edge -net_delay 0.0 $net
        continue
      }
      set room [expr {[dict get $flat $name $edge] - [lindex [dict get $lumped $name $edge] 0] - $out_time}]
      set factor [expr {$wire > 0.01 ? min($limit, max(0.0, $room / $wire)) : 0.0}]
      if {$room < 0} {
        lappend late [list $name $edge [expr {-$room}]]
      }
      set_timing_derate -early -$edge -net_delay $factor $net
      lappend lines [list $name $edge $factor $wire $room [expr {$room - $factor * $wire}]]
    }
  }
  foreach entry $entries {
    set_input_transition 0 [lindex $entry 1]
  }

  set out [open $::env(TOP_MODEL_WIRES) w]
  puts $out [format "%-24s %-4s %6s %9s %9s %9s" port edge derate "wire ps" "room ps" "left ps"]
  foreach line [lsort -real -index 3 -decreasing $lines] {
    puts $out [format "%-24s %-4s %6.3f %9.2f %9.2f %9.2f" {*}$line]
  }
  close $out
  set factors [lmap line $lines {lindex $line 2}]
  puts [format "top model: early derates on %d edges of %d input wires, %.3f to %.3f, mean %.3f" \
    [llength $lines] [llength $entries] [tcl::mathfunc::min {*}$factors] [tcl::mathfunc::max {*}$factors] \
    [expr {[tcl::mathop::+ {*}$factors] / [llength $factors]}]]
  puts "top model: [llength $late] edges where the lumped driver alone comes later than the wire's"
  foreach line [lrange [lsort -real -index 2 -decreasing $late] 0 9] {
    puts [format "top model: lumped driver %.2f ps later at %s %s" [lindex $line 2] {*}[lrange $line 0 1]]
  }
}

write_timing_model -library_name $::env(TOP_MODEL_NAME) -cell_name dbm_top $::env(TOP_MODEL_LIB)
