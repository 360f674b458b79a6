# Length and inversion of every scan chain of a netlist, as plusargs for the scan shift testbench

foreach lef $::env(SCAN_LEFS) {
  read_lef $lef
}
foreach netlist $::env(SCAN_NETLISTS) {
  read_verilog $netlist
}

# The partitions' netlists are linked in flat, so the top's chains run through them.
link_design $::env(SCAN_TOP)
set block [ord::get_db_block]

proc fail {message} {
  puts stderr "scan chains: $message"
  exit 1
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "pin $pin of [$inst getName] is not connected"
  }
  return [$iterm getNet]
}

# every scan flop, to find those that no chain reaches
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}

set chains 0
while {[$block findBTerm "scan_out\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0} {
  fail "the netlist has no scan_out port"
}

set plusargs [list "+chains=$chains"]
set lines {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    fail "scan_out\[$chain\] is not connected"
  }
  set length 0
  set inverters 0
  set start ""

  # back from the output through scan inputs, buffers and inverters to a scan_in port
  while {$start eq ""} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set start [$bterm getName]
      }
    }
    if {$start ne ""} {
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      fail "chain $chain breaks at the undriven net [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set name [$inst getName]
      if {[dict get $scan_flops $name]} {
        fail "chain $chain meets scan flop $name a second time"
      }
      dict set scan_flops $name [expr {$chain + 1}]
      incr length
      set net [input_net $inst SI]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [input_net $inst A]
    } elseif {[string match INV* $master]} {
      incr inverters
      set net [input_net $inst A]
    } else {
      fail "chain $chain passes through [$inst getName] ($master)"
    }
  }

  if {$start ne "scan_in\[$chain\]"} {
    fail "chain $chain ends at scan_out\[$chain\] but starts at $start"
  }
  if {$length == 0} {
    fail "chain $chain holds no scan flop"
  }
  # Every SDFH drives the next scan input from its inverted output.
  set invert [expr {($length + $inverters) % 2}]
  lappend plusargs "+length$chain=$length" "+invert$chain=$invert"
  lappend lines [format "chain %d: %d scan flops, %d inverters, %s" $chain $length $inverters \
    [expr {$invert ? "inverted" : "not inverted"}]]
}

# no scan flop outside the chains
set missing {}
dict for {name chain} $scan_flops {
  if {$chain == 0} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  fail "[llength $missing] scan flops lie on no chain, such as [lrange $missing 0 4]"
}

set out [open $::env(SCAN_PLUSARGS) w]
puts $out [join $plusargs \n]
close $out
set out [open $::env(SCAN_REPORT) w]
puts $out [join $lines \n]
puts $out "[dict size $scan_flops] scan flops, all on a chain"
close $out
puts [join $lines \n]
exit 0
