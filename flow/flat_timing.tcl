# Flat timing of the top with its four banks, one corner and mode a session
# The top's and the bank's final netlists are linked into one design, each bank reads the bank's
# extracted parasitics under its own instance path, and the top's constraints of the mode are read
# with the clock tree built. The slow corner gives setup, the fast corner hold, and in the
# functional mode each gives the insertion and skew of clk over every flop and SRAM clock pin of
# both levels.
#   FLAT_CORNER        slow or fast
#   FLAT_MODE          func or shift
#   FLAT_LIBS          the corner's Liberty files (cells and SRAMs, not the bank's own views)
#   FLAT_TOP_NETLIST   FLAT_TOP_SPEF     the routed top
#   FLAT_BANK_NETLIST  FLAT_BANK_SPEF    the routed bank
#   FLAT_SDC           the top's constraints of that mode
#   FLAT_REPORT        where the paths go; the figures are appended to FLAT_SUMMARY

proc fail {message} {
  puts stderr "flat timing: $message"
  exit 1
}

set corner $::env(FLAT_CORNER)
if {$corner ni {slow fast}} {
  fail "unknown corner '$corner'"
}
set mode $::env(FLAT_MODE)
if {$mode ni {func shift}} {
  fail "unknown mode '$mode'"
}
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_BANK_NETLIST FLAT_BANK_SPEF FLAT_SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)] || [file size $::env($name)] == 0} {
    fail "$name ([expr {[info exists ::env($name)] ? $::env($name) : {unset}}]) is missing or empty"
  }
}
if {[llength $::env(FLAT_LIBS)] == 0} {
  fail "no Liberty files"
}

# design
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design dbm_top

set banks [lsort [lmap cell [get_cells -filter "ref_name == dbm_bank" *] {get_full_name $cell}]]
if {[llength $banks] != 4} {
  fail "found [llength $banks] banks in the top netlist, expected 4"
}

# constraints, then parasitics
# The SDC's port budgets count from the mean arrival of the propagated clock.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# reference registers of the port budgets
# The constraints pick each clock's reference register as they are read, before the parasitics.
# It is asked for again here in that same state, because the views move the top's model by the
# arrival of this register and no other.
set ::flat_references {}
foreach clock [all_clocks] {
  set reference [at_mean_arrival [get_name $clock]]
  set index [lsearch $reference -reference_pin]
  if {$index >= 0} {
    set pin [lindex $reference [expr {$index + 1}]]
    dict set ::flat_references [get_name $clock] $pin
    puts "flat timing: the port budgets of [get_name $clock] count from [get_full_name $pin]"
  }
}

read_spef $::env(FLAT_TOP_SPEF)
foreach bank $banks {
  read_spef -path $bank $::env(FLAT_BANK_SPEF)
}

# Every driver with a load must carry parasitics, or the figures below are of estimated wires.
# Outputs that drive nothing (unused SRAM read bits, half adders' carry) have no net to extract.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "the parasitic annotation report could not be read:\n$annotation"
}
set missing {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    fail "the parasitic annotation report names '$name', which is neither a pin nor a port"
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  fail "[llength $missing] loaded drivers without parasitics, such as [lrange $missing 0 4]"
}
puts "flat timing: $unannotated drivers without parasitics, none of them with a load"

# paths
set check [expr {$corner eq "slow" ? "max" : "min"}]
set kind [expr {$corner eq "slow" ? "setup" : "hold"}]
report_checks -path_delay $check -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::env(FLAT_REPORT)
set worst_slack [worst_slack -$check]
set total_slack [total_negative_slack -$check]
if {![string is double -strict $worst_slack] || ![string is double -strict $total_slack]} {
  fail "worst slack '$worst_slack' or total negative slack '$total_slack' is not a number"
}
if {[file size $::env(FLAT_REPORT)] == 0} {
  fail "the path report is empty"
}

# The link loop of review finding B5: a read command from a dequeue engine's issue register into
# a bank, whose SRAM read address is not registered, and the returned link back to the issue
# register. Each half is reported with its worst path through the bank pins.
set loop_lines {}
foreach {label pattern} {"read command into the banks" "u_bank*/rd_index*" "link back from the banks" "u_bank*/rd_link*"} {
  set pins [get_pins $pattern]
  if {[llength $pins] == 0} {
    fail "no pins match $pattern"
  }
  set path [lindex [find_timing_paths -through $pins -path_delay $check -group_path_count 1] 0]
  if {$path eq ""} {
    fail "no $kind path through $pattern"
  }
  set slack [expr {[get_property $path slack]}]
  lappend loop_lines [format "%s %s %s: link loop, %s: worst slack %.1f ps, %s to %s" $mode $corner $kind \
    $label $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# The worst endpoints by class of path, each endpoint once: ports, the link loop, SRAM reads and
# writes, crossings between bank and top, and paths inside one level.
proc path_class {path banks} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  if {[get_ports -quiet $start_name] ne ""} {
    regexp {^([a-z]+)} $start_name -> prefix
    return "input port $prefix"
  }
  if {[get_ports -quiet $end_name] ne ""} {
    regexp {^([a-z]+)} $end_name -> prefix
    return "output port $prefix"
  }
  if {[string match fake* [get_property [$start instance] ref_name]]} {
    return "SRAM read"
  }
  if {[string match fake* [get_property [$end instance] ref_name]]} {
    return "SRAM input"
  }
  set start_level top
  set end_level top
  foreach bank $banks {
    if {[string match "$bank/*" $start_name]} {
      set start_level bank
    }
    if {[string match "$bank/*" $end_name]} {
      set end_level bank
    }
  }
  # The bank's pins are hierarchical in the flat netlist, so the link loop is told by its registers.
  if {$start_level ne $end_level && ([string match *u_arb.rd_* $start_name] || [string match *u_link.link_q* $start_name])} {
    return "link loop"
  }
  if {$start_level ne $end_level} {
    return "$start_level to $end_level"
  }
  return "inside $start_level"
}

set class_count [expr {[info exists ::env(FLAT_CLASS_PATHS)] ? $::env(FLAT_CLASS_PATHS) : 50}]
set classes {}
set class_lines [list "worst $class_count endpoints by class of path ($kind)"]
set worst [lmap path [find_timing_paths -path_delay $check -group_path_count $class_count -endpoint_path_count 1] {
  list [get_property $path slack] $path
}]
foreach entry [lrange [lsort -real -index 0 $worst] 0 [expr {$class_count - 1}]] {
  lassign $entry slack path
  set class [path_class $path $banks]
  dict lappend classes $class $slack
  lappend class_lines [format "  %7.1f ps  %-22s %s -> %s" $slack $class \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
dict for {class slacks} $classes {
  lappend class_lines [format "%s %s %s: %-22s %3d of the worst %d, worst %.1f ps, mean %.1f ps" $mode $corner \
    $kind $class [llength $slacks] $class_count [tcl::mathfunc::min {*}$slacks] \
    [expr {[tcl::mathop::+ {*}$slacks] / [llength $slacks]}]]
}
set report [open $::env(FLAT_REPORT) a]
puts $report [join $class_lines \n]
close $report

# clock insertion and skew of clk over every flop and SRAM clock pin
set sinks [all_registers -clock clk -clock_pins]
foreach sram [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -quiet -of_objects $sram -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {clk rclk wclk}} {
      lappend sinks $pin
    }
  }
}
set by_level {}
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  set name [get_full_name $pin]
  set level top
  foreach bank $banks {
    if {[string match "$bank/*" $name]} {
      set level $bank
    }
  }
  dict lappend by_level $level $arrival
  dict lappend by_level all $arrival
}
if {![dict exists $by_level all] || [llength [dict get $by_level all]] < 1000} {
  fail "too few clock pins of clk found"
}

set lines {}
lappend lines [format "%s %s %s: worst slack %.1f ps, total negative slack %.1f ps" $mode $corner $kind \
  $worst_slack $total_slack]
if {$mode eq "func"} {
  lappend lines {*}$loop_lines
}
foreach level [expr {$mode eq "func" ? [concat all top $banks] : {}}] {
  set values [dict get $by_level $level]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  lappend lines [format "%s clk %-8s %6d pins  insertion %6.1f .. %6.1f ps  skew %6.1f ps" $corner \
    $level [llength $values] $low $high [expr {$high - $low}]]
}
set report [open $::env(FLAT_REPORT) a]
puts $report [join $lines \n]
close $report
set summary [open $::env(FLAT_SUMMARY) a]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]
