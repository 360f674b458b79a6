# Rules for buffers that do no work, shared by the cell census and the ECO's cleanup

# the input pins on a net
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Buffers in series: a buffer whose output net has no port and one load, another buffer within
# the reach. Two such buffers side by side do the work of one. The command prefix accept is called
# with both instances and keeps a pair where it returns true. Gives {first second} name pairs.
set series_reach_um 5.0
proc series_pairs {accept} {
  set block [ord::get_db_block]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set pairs {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set loads [loads_of $net]
    if {[llength $loads] != 1} {
      continue
    }
    set next [[lindex $loads 0] getInst]
    if {![string match BUF* [[$next getMaster] getName]] || ![{*}$accept $inst $next]} {
      continue
    }
    lassign [$inst getLocation] x0 y0
    lassign [$next getLocation] x1 y1
    if {(abs($x1 - $x0) + abs($y1 - $y0)) / $unit <= $::series_reach_um} {
      lappend pairs [list [$inst getName] [$next getName]]
    }
  }
  return $pairs
}

# Hold chains that open side by side: every chain after the first on a net repeats the first
# chain's opening buffer. Gives {net openers} for each net with more than one.
proc side_by_side_holds {} {
  set groups {}
  foreach net [[ord::get_db_block] getNets] {
    set openers {}
    foreach iterm [loads_of $net] {
      if {[regexp {^hold[0-9]+$} [[$iterm getInst] getName]]} {
        lappend openers [[$iterm getInst] getName]
      }
    }
    if {[llength $openers] > 1} {
      lappend groups [list [$net getName] $openers]
    }
  }
  return $groups
}
