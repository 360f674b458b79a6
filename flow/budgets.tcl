# Bank pin times of the four placements, one session and one corner a run
# BUDGET_SESSION is views (the routed top with the bank's Liberty view), flat (both netlists and
# their parasitics) or bank (the bank alone, for its clock latency behind the pin). The slow corner
# gives the latest arrival and the earliest required time at each bank pin, the fast corner the
# earliest arrival and the latest required time, and flow/budgets.py turns them into figures.

proc fail {message} {
  puts stderr "budgets: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file readable $path] || [file size $path] == 0} {
    fail "$name ($path) is missing or empty"
  }
  return $path
}

set session [setting BUDGET_SESSION]
if {$session ni {views flat bank}} {
  fail "unknown session '$session'"
}
set corner [setting BUDGET_CORNER]
if {$corner ni {slow fast}} {
  fail "unknown corner '$corner'"
}
set check [expr {$corner eq "slow" ? "max" : "min"}]
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
set figures [open [setting BUDGET_FIGURES] w]

proc record {args} {
  puts $::figures [join $args " "]
}

proc number {value what} {
  if {![string is double -strict $value] || abs($value) > 1e9} {
    fail "$what is '$value', not a time"
  }
  return $value
}

# Midway between the early and the late arrival of a rising clock, as the port budgets count it.
proc clock_midway {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  expr {([number $early "early clock at [get_full_name $pin]"] + [number $late "late clock at [get_full_name $pin]"]) / 2}
}

# Mean clock of the registers whose names begin with prefix. Macros and clock gates are no sinks.
proc mean_register_clock {prefix} {
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![string match "$prefix*" [get_full_name $pin]] || [get_property $cell ref_name] in $::skip_cells} {
      continue
    }
    set total [expr {$total + [clock_midway $pin]}]
    incr count
  }
  if {$count < 1000} {
    fail "only $count clock pins of registers under '$prefix'"
  }
  expr {$total / $count}
}

foreach lib [setting BUDGET_LIBS] {
  read_liberty $lib
}
set ::clock_tree_built 1

# the bank alone, clocked at the slew that each placement sees at its clock pin
# Its clock latency is taken as the bank's views take it, without a driving cell.
if {$session eq "bank"} {
  read_verilog [input_file BUDGET_BANK_NETLIST]
  link_design dbm_bank
  set ::dbm_for_views 1
  read_sdc [input_file BUDGET_BANK_SDC]
  set_propagated_clock [all_clocks]
  read_spef [input_file BUDGET_BANK_SPEF]
  set ::skip_cells [lmap cell [get_lib_cells -quiet {*/fake* */ICG*}] {get_name $cell}]
  set clock_slews {}
  foreach line [split [string trim [read [open [input_file BUDGET_VIEW_FIGURES]]]] \n] {
    if {[lindex $line 0] eq "clock"} {
      dict set clock_slews [lindex $line 1] [lrange $line 3 4]
    }
  }
  foreach bank $banks {
    if {![dict exists $clock_slews $bank]} {
      fail "no clock slew of $bank in [setting BUDGET_VIEW_FIGURES]"
    }
    lassign [dict get $clock_slews $bank] late early
    set_input_transition -rise -max $late [get_ports clk]
    set_input_transition -rise -min $early [get_ports clk]
    record latency $bank [format %.2f [expr {[mean_register_clock ""] - [clock_midway [get_ports clk]]}]]
  }
  record done
  close $figures
  exit 0
}

# the top, with the bank as its view or as its own netlist
set sdc [input_file BUDGET_TOP_SDC]
set top_spef [input_file BUDGET_TOP_SPEF]
if {$session eq "views"} {
  read_liberty [input_file BUDGET_BANK_VIEW]
  read_db [input_file BUDGET_TOP_DB]
} else {
  read_verilog [input_file BUDGET_BANK_NETLIST]
  read_verilog [input_file BUDGET_TOP_NETLIST]
  link_design dbm_top
}
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $top_spef
if {$session eq "flat"} {
  set bank_spef [input_file BUDGET_BANK_SPEF]
  foreach bank $banks {
    read_spef -path $bank $bank_spef
  }
}
set ::skip_cells [lmap cell [get_lib_cells -quiet {*/fake* */ICG*}] {get_name $cell}]
record period [get_property [get_clocks clk] period]

# Every driver at a judged pin must carry parasitics, or its figure is of an estimated wire.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  fail "the parasitic annotation report could not be read:\n$annotation"
}
set ::unannotated [lmap line [split $annotation \n] {string trim $line}]

# An output that nothing on the top's side loads has no wire to extract.
proc check_annotated {driver pin} {
  if {[get_full_name $driver] ni $::unannotated} {
    return
  }
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
  if {[get_property $pin direction] eq "input" || [llength $loads]} {
    fail "[get_full_name $driver] drives [get_full_name $pin] without parasitics"
  }
}

# The top's cell that drives a bank input; no bank pin is driven straight from another bank.
proc top_driver {pin} {
  set drivers {}
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    if {![get_property $driver is_hierarchical]} {
      lappend drivers $driver
    }
  }
  if {[llength $drivers] != 1} {
    fail "[get_full_name $pin] has [llength $drivers] drivers on the top's side"
  }
  return [lindex $drivers 0]
}

# port groups: index, whether it has an input and an output window, name patterns
set groups {}
foreach line [split [string trim [read [open [input_file BUDGET_GROUPS]]]] \n] {
  if {![regexp {^(\d+) ([01]) ([01]) (.+)$} $line -> index has_input has_output patterns]} {
    fail "unparsed line in [setting BUDGET_GROUPS]: $line"
  }
  lappend groups [list $index $has_input $has_output $patterns]
}
if {![llength $groups]} {
  fail "no port groups"
}

proc named {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# In flat timing a pin's time is taken at the bank's own cell next to it: the loads of an input,
# the driver of an output. The short wire from the pin to that cell then counts outside.
proc inner_pins {pin} {
  set term [$pin term]
  set net [expr {$term eq "NULL" ? "NULL" : [$term net]}]
  if {$net eq "NULL"} {
    fail "no net inside the bank behind [get_full_name $pin]"
  }
  return [get_pins -quiet -of_objects $net]
}

# arrival (input) or required time (output) at one bank pin; empty where no path is timed
proc pin_time {bank name direction} {
  set pin [get_pins "$bank/[string map {[ \\[ ] \\]} $name]"]
  if {$::session eq "views"} {
    set cells [list $pin]
  } else {
    set cells [inner_pins $pin]
    if {$direction eq "output" && [llength $cells] != 1} {
      fail "$bank/$name drives loads inside the bank, so its required time is not the top's alone"
    }
  }
  check_annotated [expr {$direction eq "input" ? [top_driver $pin] : [lindex $cells 0]}] $pin
  set kind [expr {$direction eq "input" ? "arrival" : "required"}]
  set times {}
  foreach cell $cells {
    foreach edge {rise fall} {
      set value [get_property $cell ${kind}_$::check\_$edge]
      if {[string is double -strict $value] && abs($value) < 1e9} {
        lappend times $value
      }
    }
  }
  if {![llength $times]} {
    return {}
  }
  set latest [expr {($direction eq "input") == ($::check eq "max")}]
  list [expr {$latest ? [tcl::mathfunc::max {*}$times] : [tcl::mathfunc::min {*}$times]}] [lindex $cells 0]
}

# The location of a pin's cell, or of the pin itself on a bank, in um; empty without a layout.
proc location {pin} {
  if {$::session ne "views"} {
    return {}
  }
  set block [ord::get_db_block]
  set instance [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$instance eq "NULL" || $instance eq ""} {
    return {}
  }
  set scale [$block getDbUnitsPerMicron]
  if {[[$instance getMaster] isBlock]} {
    set term [$instance findITerm [get_property $pin lib_pin_name]]
    lassign [$term getAvgXY] found x y
    return [list [expr {double($x) / $scale}] [expr {double($y) / $scale}]]
  }
  set box [$instance getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]
}

proc manhattan {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

# The limiting path through a pin, on the top's side: its register and that register's clock, the
# time from the register's output to the bank pin (input) or from the pin to the register (output),
# the top's cells on the way, and the path's length along them and straight.
proc limiting_path {bank name through direction} {
  set path [lindex [find_timing_paths -through $through -path_delay $::check -group_path_count 1] 0]
  if {$path eq ""} {
    fail "no path through [get_full_name $through]"
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set register [expr {$direction eq "input" ? $start : $end}]
  set register_cell [get_cells -of_objects $register]
  set clock -
  if {[get_property $register_cell ref_name] ne "dbm_bank"} {
    foreach pin [get_pins -quiet -of_objects $register_cell] {
      if {[get_property $pin is_register_clock]} {
        set clock [format %.1f [clock_midway $pin]]
      }
    }
  }

  set cells {}
  set places {}
  set pin_place [location [get_pins "$bank/[string map {[ \\[ ] \\]} $name]"]]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$pin eq $through} {
      set at_pin $arrival
      lappend places $pin_place
    }
    set cell [get_cells -of_objects $pin]
    if {[lindex [split [get_full_name $cell] /] 0] in $::banks} {
      continue
    }
    if {![info exists first]} {
      set first $arrival
    }
    set last $arrival
    if {[get_property $pin direction] eq "output" && $cell ne $register_cell} {
      lappend cells "[get_full_name $cell]:[get_property $cell ref_name]"
    }
    lappend places [location $pin]
  }
  if {![info exists at_pin] || ![info exists first]} {
    fail "the path through [get_full_name $through] has no point on the top's side"
  }
  set top_time [expr {$direction eq "input" ? $at_pin - $first : $last - $at_pin}]

  set along 0.0
  set straight -
  for {set i 1} {$i < [llength $places]} {incr i} {
    if {[lindex $places $i-1] eq "" || [lindex $places $i] eq ""} {
      set along -
      break
    }
    set along [expr {$along + [manhattan [lindex $places $i-1] [lindex $places $i]]}]
  }
  if {$along ne "-"} {
    set along [format %.0f $along]
    set straight [format %.0f [manhattan [lindex $places 0] [lindex $places end]]]
  }
  set slew [number [get_property $through slew_$::check] "slew at [get_full_name $through]"]
  list start=[get_full_name $start] end=[get_full_name $end] clock=$clock launch=[format %.1f $first] \
    top=[format %.1f $top_time] along=$along straight=$straight slew=[format %.1f $slew] cells=[join $cells ,]
}

foreach bank $banks {
  # the clock at the bank: its pin in the views, the mean of its registers in flat timing
  set clock_pin [get_pins $bank/clk]
  check_annotated [top_driver $clock_pin] $clock_pin
  if {$session eq "views"} {
    record clock $bank [format %.2f [clock_midway $clock_pin]] \
      [get_property $clock_pin slew_max_rise] [get_property $clock_pin slew_min_rise]
  } else {
    record clock $bank [format %.2f [mean_register_clock "$bank/"]]
  }

  # Each pin is judged in the first group that names it and has a window for its direction.
  set pins [lsort -dictionary [lmap pin [get_pins $bank/*] {get_property $pin lib_pin_name}]]
  if {[llength $pins] < 1000} {
    fail "$bank has only [llength $pins] pins"
  }
  set bound {}
  foreach name $pins {
    set direction [get_property [get_pins "$bank/[string map {[ \\[ ] \\]} $name]"] direction]
    if {$direction ni {input output}} {
      fail "$bank/$name is neither an input nor an output"
    }
    set judged 0
    foreach group $groups {
      lassign $group index has_input has_output patterns
      set window [expr {$direction eq "input" ? $has_input : $has_output}]
      if {$window && [named $patterns $name]} {
        dict lappend bound "$index $direction" $name
        set judged 1
        break
      }
    }
    if {!$judged} {
      record unjudged $bank $name
    }
  }
  foreach group $groups {
    lassign $group index has_input has_output patterns
    foreach pattern $patterns {
      if {![llength [lsearch -all -inline -glob $pins $pattern]]} {
        fail "group $index: '$pattern' names no pin of $bank"
      }
    }
    foreach direction {input output} window [list $has_input $has_output] {
      if {!$window} {
        continue
      }
      if {![dict exists $bound "$index $direction"]} {
        fail "group $index has an $direction window but judges no $direction of $bank"
      }
      # the latest arrival or the earliest required time at the slow corner, the reverse at the fast
      set latest [expr {($direction eq "input") == ($check eq "max")}]
      set worst {}
      foreach name [dict get $bound "$index $direction"] {
        set found [pin_time $bank $name $direction]
        if {![llength $found]} {
          continue
        }
        if {$worst eq "" || ([lindex $found 0] > [lindex $worst 0]) == $latest} {
          set worst [concat $found [list $name]]
        }
      }
      if {$worst eq ""} {
        record untimed $bank $index $direction
        continue
      }
      lassign $worst value through name
      record worst $bank $index $direction $name [format %.2f $value] {*}[limiting_path $bank $name $through $direction]
    }
  }
}
record done
close $figures
