# Targets of a routed level that the sign-off command does not measure, the bank before the top

foreach lef $::env(FINAL_LEFS) {
  read_lef $lef
}
read_def $::env(FINAL_DEF)
set block [ord::get_db_block]
set level $::env(FINAL_LEVEL)
set unit [expr {double([$block getDefUnits])}]
set findings {}
set passed {}

set limits {}
set file [open $::env(FINAL_LIMITS)]
foreach line [split [read $file] \n] {
  set line [string trim [regsub {#.*} $line {}]]
  if {$line ne ""} {
    dict set limits [lindex $line 0] [lindex $line 1]
  }
}
close $file
foreach name {utilization utilization_tolerance channel_um slvt_share hold_share insertion_ps skew_ps} {
  if {![dict exists $limits $name]} {
    puts stderr "final targets: the limits name no $name"
    exit 1
  }
}

proc area {master} {
  global unit
  expr {[$master getWidth] / $unit * [$master getHeight] / $unit}
}

proc judge {ok line} {
  global findings passed
  if {$ok} {
    lappend passed $line
  } else {
    lappend findings $line
  }
}

# cells of the level
# Fill, decap and tap cells are physical only and count nowhere, except taps in the
# utilization, as the flow counts them. Hold buffers carry the name that hold repair gives them.
set cells 0
set slvt 0
set cell_area 0.0
set hold_area 0.0
set holds 0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area $master]}]
  } elseif {$type eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + [area $master]}]
  } elseif {[string match CORE* $type] && $type ne "CORE_SPACER"} {
    incr cells
    set cell_area [expr {$cell_area + [area $master]}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr holds
      set hold_area [expr {$hold_area + [area $master]}]
    }
  }
}
if {$cells == 0} {
  puts stderr "final targets: $::env(FINAL_DEF) holds no standard cells"
  exit 1
}

# utilization of the bank
# The die is sized for the target from the synthesized netlist with a predicted growth, in steps
# of 1.08 um, so the routed figure lands near it rather than on it.
if {$level eq "dbm_bank"} {
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] / $unit * [$core dy] / $unit}]
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
  set target [dict get $limits utilization]
  set tolerance [dict get $limits utilization_tolerance]
  judge [expr {abs($utilization - $target) <= $tolerance}] [format \
    "utilization %.1f%% (cells %.0f, taps %.0f, macros %.0f um2 over a core of %.0f um2; target %s +- %s%%)" \
    $utilization $cell_area $tap_area $macro_area $core_area $target $tolerance]
}

# channels between neighbouring banks
if {$level eq "dbm_top"} {
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dbm_bank"} {
      lappend banks [list $inst [[$inst getBBox] xMin]]
    }
  }
  set banks [lmap entry [lsort -integer -index 1 $banks] {lindex $entry 0}]
  judge [expr {[llength $banks] == 4}] "[llength $banks] banks placed"
  set limit [dict get $limits channel_um]
  foreach left [lrange $banks 0 end-1] right [lrange $banks 1 end] {
    set left_box [$left getBBox]
    set right_box [$right getBBox]
    set width [expr {([$right_box xMin] - [$left_box xMax]) / $unit}]
    set overlap [expr {min([$left_box yMax], [$right_box yMax]) - max([$left_box yMin], [$right_box yMin])}]
    judge [expr {$width >= 0 && $width <= $limit && $overlap > 0}] [format \
      "channel %s to %s %.2f um wide (at most %s um)" [$left getName] [$right getName] $width $limit]
  }
}

# SLVT share and hold buffers of the level
set slvt_limit [dict get $limits slvt_share]
set hold_limit [dict get $limits hold_share]
set slvt_share [expr {100.0 * $slvt / $cells}]
set hold_share [expr {100.0 * $hold_area / $cell_area}]
judge [expr {$slvt_share <= $slvt_limit}] [format "%s SLVT %d of %d cells, %.1f%% (at most %s%%)" \
  $level $slvt $cells $slvt_share $slvt_limit]
judge [expr {$hold_share < $hold_limit}] [format \
  "%s hold buffers %d, %.1f of %.1f um2 of cells, %.2f%% (under %s%%)" $level $holds $hold_area \
  $cell_area $hold_share $hold_limit]
set figures [list cells $cells slvt $slvt cell_area $cell_area hold_area $hold_area holds $holds]

# The bank's figures go to the top's run.
if {$level eq "dbm_bank"} {
  set file [open $::env(FINAL_FIGURES) w]
  puts $file $figures
  close $file
}

# flat totals over the top and its four banks
if {$level eq "dbm_top"} {
  set file [open $::env(FINAL_FIGURES)]
  set bank [read $file]
  close $file
  set flat {}
  foreach name {cells slvt cell_area hold_area holds} {
    dict set flat $name [expr {[dict get $figures $name] + 4 * [dict get $bank $name]}]
  }
  set slvt_share [expr {100.0 * [dict get $flat slvt] / [dict get $flat cells]}]
  set hold_share [expr {100.0 * [dict get $flat hold_area] / [dict get $flat cell_area]}]
  judge [expr {$slvt_share <= $slvt_limit}] [format "flat SLVT %d of %d cells, %.1f%% (at most %s%%)" \
    [dict get $flat slvt] [dict get $flat cells] $slvt_share $slvt_limit]
  judge [expr {$hold_share < $hold_limit}] [format \
    "flat hold buffers %d, %.1f of %.1f um2 of cells, %.2f%% (under %s%%)" [dict get $flat holds] \
    [dict get $flat hold_area] [dict get $flat cell_area] $hold_share $hold_limit]

  # Flat clock and slack, from the summary of the flat timing run. Insertion and skew are judged
  # at the slow corner, where the targets hold, and the fast corner's are listed with them.
  set file [open $::env(FINAL_FLAT)]
  set summary [read $file]
  close $file
  set seen {}
  foreach line [split $summary \n] {
    if {[regexp {^(func|shift) (slow|fast) (setup|hold): worst slack (\S+) ps, total negative slack (\S+) ps} \
          $line -> mode corner kind worst total]} {
      dict set seen "$mode $kind" 1
      judge [expr {$worst >= 0.0}] \
        "flat $kind in mode $mode at the $corner corner: worst slack $worst ps, total $total ps"
    } elseif {[regexp {^(slow|fast) clk all +(\d+) pins +insertion +(\S+) \.\. +(\S+) ps +skew +(\S+) ps} \
                 $line -> corner pins low high skew]} {
      set text "flat clk at the $corner corner: $pins pins, insertion $low to $high ps, skew $skew ps"
      if {$corner eq "slow"} {
        dict set seen clock 1
        judge [expr {$high <= [dict get $limits insertion_ps] && $skew <= [dict get $limits skew_ps]}] \
          "$text (insertion at most [dict get $limits insertion_ps] ps, skew at most [dict get $limits skew_ps] ps)"
      } else {
        lappend passed "$text (listed)"
      }
    }
  }
  foreach kind {{func setup} {func hold} {shift setup} {shift hold} clock} {
    if {![dict exists $seen $kind]} {
      lappend findings "the flat timing summary gives no $kind figure"
    }
  }
}

set report [open $::env(FINAL_REPORT) w]
foreach line $passed {
  puts $report "pass $line"
}
foreach line $findings {
  puts $report "FAIL $line"
}
close $report
if {[llength $findings] > 0} {
  puts "[llength $findings] final targets of $level failed, listed in $::env(FINAL_REPORT)"
  exit 1
}
puts "Final targets of $level passed."
exit 0
