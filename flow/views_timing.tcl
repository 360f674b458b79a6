# Worst slack of each port group, flat or with a level's Liberty model, one corner a session
# flat: the hand-off netlists and parasitics of both levels (the flat timing run itself);
# bank: the routed top with the bank's model at each of its four placements;
# top: the top's model alone in a context netlist that ties each of its pins to a port;
# constraints: one mode's constraints read on the level's own netlist, the bank's as its model.
# Setup is taken at the slow corner and hold at the fast one. The top's budgets count from the
# mean clock arrival at its registers, which only the flat run sees, so the top's model is timed
# from the clock pin and moved by the flat run's reference arrival (VIEWS_REFERENCE).
source [file join [file dirname [info script]] model_context.tcl]

set setup $::env(VIEWS_SETUP)
set corner $::env(VIEWS_CORNER)
set check [expr {$corner eq "slow" ? "max" : "min"}]
set kind [expr {$corner eq "slow" ? "setup" : "hold"}]

proc fail {message} {
  puts stderr "views timing: $message"
  exit 1
}

# port groups: name, direction, patterns
set bank_groups {
  "write buses and link writes" in {wr0_* wr1_* lk0_* lk1_*}
  "read commands" in {rd_en rd_link_en rd_index* rd_free rd_rewrite}
  "reset and configuration" in {rst_n cfg_trim_dscp*}
  "returned link" out {rd_link*}
  "read data" out {rd_data*}
  "status" out {wr_done* wb_free* rd_block lk_done* alloc_*}
}
set top_groups {
  "ingress data" in {ig0_valid ig0_data* ig0_meta* ig1_valid ig1_data* ig1_meta*}
  "ingress credits" out {ig0_credit ig1_credit}
  "egress" out {eg0_* eg1_*}
  "scheduler requests" in {sch0_deq_valid sch0_deq_qid* sch1_deq_valid sch1_deq_qid*}
  "scheduler answers and queue status" out {sch0_deq_ready sch0_deq_empty sch1_deq_ready sch1_deq_empty sch_qstat_nonempty*}
  "PFC pause" in {pfc_pause0* pfc_pause1*}
  "PFC XOFF" out {pfc_xoff0* pfc_xoff1*}
  "AHB inputs" in {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}
  "AHB outputs" out {ahb_hreadyout ahb_hresp ahb_hrdata*}
}

# design
if {$setup eq "flat"} {
  source [file join [file dirname [info script]] flat_timing.tcl]
} else {
  foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
  }
  if {$setup eq "bank"} {
    read_verilog $::env(VIEWS_TOP_NETLIST)
    link_design dbm_top
  } elseif {$setup eq "constraints"} {
    read_verilog $::env(VIEWS_NETLIST)
    link_design $::env(VIEWS_LEVEL)
  } elseif {$setup eq "top"} {
    # context netlist: every pin of the top's model on a port of the same name
    set in [open $::env(VIEWS_TOP_NETLIST)]
    set text [read $in]
    close $in
    set start [string first "module dbm_top" $text]
    set stop [string first ";" $text $start]
    set names {}
    set declarations {}
    foreach line [split [string range $text $stop end] \n] {
      if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
        lappend names $name
        lappend declarations "  $direction $range$name;"
      } elseif {[regexp {^\s*wire\s} $line]} {
        break
      }
    }
    if {[llength $names] < 40} {
      fail "only [llength $names] ports of dbm_top found in $::env(VIEWS_TOP_NETLIST)"
    }
    write_model_context $::env(VIEWS_SLACKS).v $names $declarations
  } else {
    fail "unknown setup '$setup'"
  }
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]
  if {$setup eq "bank"} {
    read_spef $::env(VIEWS_TOP_SPEF)
  }
}

# A mode's constraints need their clocks and a timed path.
if {$setup eq "constraints"} {
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  set slack [worst_slack -max]
  if {[llength $clocks] == 0 || ![string is double -strict $slack]} {
    fail "$::env(VIEWS_SDC) gives clocks '$clocks' and a worst slack of '$slack'"
  }
  set out [open $::env(VIEWS_SLACKS) w]
  puts $out [format "pass %s constraints: read on the %s netlist, clocks %s, worst setup slack %.1f ps on estimated wires" \
    [file tail $::env(VIEWS_SDC)] $::env(VIEWS_LEVEL) [join $clocks {, }] $slack]
  close $out
  exit 0
}

# The flat run's references for the top's budgets: the early and late clock arrival at the
# register of each clock that the constraints count the port delays from. Asked for again once
# the parasitics are in, the constraints would pick another register (6 ps later at FF in run
# r47), so the register is the one that flat_timing.tcl kept from the reading of the constraints.
set clocks {clk hclk}
if {$setup eq "flat"} {
  set out [open $::env(VIEWS_REFERENCE) a]
  foreach clock $clocks {
    if {![dict exists $::flat_references $clock]} {
      fail "the constraints give no reference pin for the port budgets of $clock"
    }
    set pin [dict get $::flat_references $clock]
    puts $out [format "%s %s %.1f %.1f %s" $corner $clock [get_property $pin arrival_min_rise] \
      [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
  close $out
} elseif {$setup eq "top"} {
  set references {}
  set in [open $::env(VIEWS_REFERENCE)]
  foreach line [split [read $in] \n] {
    if {[lindex $line 0] eq $corner} {
      dict set references [lindex $line 1] [lrange $line 2 3]
    }
  }
  close $in
  foreach clock $clocks {
    if {![dict exists $references $clock] || ![string is double -strict [lindex [dict get $references $clock] 1]]} {
      fail "no reference arrival of $clock at $corner in $::env(VIEWS_REFERENCE)"
    }
  }
}

# The worst path of a group, and whether it starts or ends at an SRAM, whose view is typical only
proc worst {options} {
  set path [lindex [find_timing_paths {*}$options -path_delay $::check -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    return {}
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set sram 0
  foreach pin [list $start $end] {
    if {![get_property $pin is_port] && [string match fake* [get_property [$pin instance] ref_name]]} {
      set sram 1
    }
  }
  return [list [expr {[get_property $path slack]}] $sram [get_full_name $start] [get_full_name $end]]
}

set lines {}
if {$setup in {flat bank}} {
  set banks [lmap cell [get_cells -filter "ref_name == dbm_bank" *] {get_full_name $cell}]
  if {[llength $banks] != 4} {
    fail "found [llength $banks] banks, expected 4"
  }
  foreach {group direction patterns} $bank_groups {
    set pins [get_pins [concat {*}[lmap bank $banks {lmap pattern $patterns {string cat $bank / $pattern}}]]]
    if {[llength $pins] == 0} {
      fail "no bank pins for $group"
    }
    # With the model, a bank input is an endpoint of its own.
    set through [expr {$setup eq "bank" && $direction eq "in" ? "-to" : "-through"}]
    lappend lines [list bank $group $direction [worst [list $through $pins]]]
  }
}
if {$setup in {flat top}} {
  foreach {group direction patterns} $top_groups {
    set ports [get_ports $patterns]
    if {[llength $ports] == 0} {
      fail "no ports for $group"
    }
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    set found [worst [list $side $ports]]
    # Moving the external delays by the reference arrival moves an input's arrival and an
    # output's required time, so the slack moves one way for setup and the other for hold. The
    # timer launches from the late arrival and captures at the early one for setup, and the other
    # way round for hold.
    if {$setup eq "top" && [llength $found]} {
      lassign [dict get $references [expr {[string match AHB* $group] ? "hclk" : "clk"}]] early late
      set launch [expr {$direction eq "in"}]
      set late_side [expr {$launch == ($check eq "max")}]
      set shift [expr {$late_side ? $late : $early}]
      set sign [expr {($direction eq "in") == ($check eq "max") ? -1 : 1}]
      lset found 0 [expr {[lindex $found 0] + $sign * $shift}]
    }
    lappend lines [list top $group $direction $found]
  }
}

set out [open $::env(VIEWS_SLACKS) w]
foreach line $lines {
  lassign $line level group direction found
  if {[llength $found] == 0} {
    fail "no $kind path for the $level group $group"
  }
  lassign $found slack sram start end
  puts $out [list $level $setup $corner $group $direction [format %.1f $slack] $sram $start $end]
}
close $out
puts "views timing: $setup $corner, [llength $lines] port groups"
