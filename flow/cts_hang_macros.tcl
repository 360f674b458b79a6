# SRAM clock pins onto the register tree
# Each pin that cts_prepare.tcl took off a clock net gets a clock buffer of its own beside it,
# driven from the tree that grew from that net, with an even number of inverters on the way. An
# SRAM clock pin loads as much as 50 flops, which would slow a leaf of the tree that it shared.
# The buffer is fed from the net of the tree that clocks the SRAM nearest to sram_lead before the
# flops' mean at the slow corner: an early SRAM clock needs less hold padding on the SRAM's
# inputs and starts its read data sooner. A net that no tree grew from takes its pin back.

set sram_lead $::env(SRAM_CLOCK_LEAD)
set block [ord::get_db_block]

# the net that a leaf net grows from, back through the tree's buffers and inverters, and whether
# an odd number of inverters lies on the way
proc tree_root {net} {
  set inversions 0
  for {set step 0} {$step < 40} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      break
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV|CLKBUF)} [$master getName] -> kind]} {
      break
    }
    if {$kind eq "INV"} {
      incr inversions
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list [$net getName] [expr {$inversions % 2}]]
}

# the nets above a leaf's buffer, from the one that feeds it up to the root, each with whether an
# odd number of inverters lies between it and the leaf net
proc tree_ancestors {net} {
  set ancestors {}
  set inverted 0
  for {set level 0} {$level < 40} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName] -> kind]} {
      break
    }
    if {$kind eq "INV"} {
      set inverted [expr {!$inverted}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
    lappend ancestors [list $net $inverted]
  }
  return $ancestors
}

# the middle of early and late arrival of the rising edge at a pin, at the slow corner
proc slow_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# leaf nets of the trees: those at register clock pins, driven by a buffer of the tree
set leaves {}
foreach pin [all_registers -clock_pins] {
  if {[$pin net] eq "NULL"} {
    continue
  }
  set net [sta::sta_to_db_net [$pin net]]
  set driver [$net getFirstOutput]
  if {$driver == "NULL" || [dict exists $leaves [$net getName]]} {
    continue
  }
  if {![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [$driver getAvgXY] found x y
  dict set leaves [$net getName] [list $net [$driver getInst] $x $y {*}[tree_root $net]]
}

# a buffer of the nearest leaf's own kind beside each pin, first fed from the net that feeds that
# leaf, so that the SRAM is clocked with the flops
set hung {}
foreach entry $::dbm_detached_clock_pins {
  lassign $entry iterm old_net
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  dict for {name leaf} $leaves {
    lassign $leaf net driver x y root inverted
    if {$root ne [$old_net getName] || $inverted} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    $iterm connect $old_net
    continue
  }
  lassign $best net driver
  set sources [lmap ancestor [tree_ancestors $net] {
    lassign $ancestor source inverted
    if {$inverted} continue
    set source
  }]
  set name "clock_macro_[expr {[llength $hung] + 1}]"
  set buffer [odb::dbInst_create $block [$driver getMaster] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [lindex $sources 0]
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  lappend hung [list $buffer $iterm $sources]
}
global_connect

# The flops' mean arrival at the slow corner, from a sample of them
set registers {}
foreach pin [all_registers -clock_pins] {
  set cell [$pin instance]
  if {[$pin net] ne "NULL" && ![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    lappend registers $pin
  }
}
estimate_parasitics -placement
set sample {}
for {set index 0} {$index < [llength $registers]} {incr index [expr {max(1, [llength $registers] / 400)}]} {
  lappend sample [slow_arrival [lindex $registers $index]]
}
set register_mean [expr {[tcl::mathop::+ {*}$sample] / [llength $sample]}]
set target [expr {$register_mean - $sram_lead}]

# Each buffer is tried on every net up its tree, and stays on the one that clocks its SRAM
# nearest the target.
set tried {}
for {set level 0} {1} {incr level} {
  set moved 0
  foreach entry $hung {
    lassign $entry buffer iterm sources
    if {$level < [llength $sources]} {
      set input [$buffer findITerm A]
      $input disconnect
      $input connect [lindex $sources $level]
      incr moved
    }
  }
  if {!$moved} {
    break
  }
  estimate_parasitics -placement
  foreach entry $hung {
    lassign $entry buffer iterm sources
    if {$level < [llength $sources]} {
      dict set tried [$buffer getName] $level [slow_arrival [sta::db_to_sta_pin $iterm]]
    }
  }
}
set chosen {}
foreach entry $hung {
  lassign $entry buffer iterm sources
  set best 0
  dict for {level arrival} [dict get $tried [$buffer getName]] {
    if {abs($arrival - $target) < abs([dict get $tried [$buffer getName] $best] - $target)} {
      set best $level
    }
  }
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [lindex $sources $best]
  lappend chosen [list $buffer $iterm $sources $best]
}
set hung $chosen
estimate_parasitics -placement

foreach entry $hung {
  lassign $entry buffer iterm sources level
  utl::info FLW 941 [format "%s/%s on its own buffer %d levels above the leaves, %.1f ps against the flops' mean of %.1f ps" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] $level \
    [expr {[slow_arrival [sta::db_to_sta_pin $iterm]] - $register_mean}] $register_mean]
}
