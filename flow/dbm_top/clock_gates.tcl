# Clock gates of the top, split by region before the tree is built
# Placement puts a gate's registers wherever their data goes, so a gate of the ingress trackers
# drove registers over 240 x 150 um. Its tree was then one long net behind the gate, whose stages
# took 150 to 270 ps once routed and clocked those registers 300 ps after the rest. Each gate
# whose registers spread wider than the limit is copied once for each square of the limit that
# holds a share of them. A copy has the gate's clock, enable and test inputs and drives the
# registers of its own square, so the tree builder grows a short subtree behind each.
# A share of fewer than six registers joins a larger one in a neighbouring square, and keeps a
# copy of its own where there is none. Joined to the nearest larger share however far, a few
# tracker registers in the south strip hung on one subtree with the gate's registers in the
# north strip, 150 um away, and were clocked at up to 597 ps against 460 to 510 for the rest.
# With a copy for every square, 318 of them, the tree grew five levels deeper everywhere.

source [file join [file dirname [info script]] .. dont_use.tcl]
source [file join [file dirname [info script]] .. cts_prepare.tcl]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set square [expr {round($::env(CLOCK_GATE_SQUARE) * $dbu)}]
set least_share 6

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The test enable of a gate that moves, or of a copy, comes from the scan-enable leaf of its own
# registers, which lies near it. Left on the leaf of the gate's old place, 13 moved gates of the
# ingress broke the slew limit on their enable (run r26). The tree builder moves the gates again,
# and one that it takes out of its leaf's reach gets the nearest leaf behind the tree
# (scan_enable_leaves.tcl). The scan-enable tree is held against changes, so each connection
# lifts the hold for its own step.
proc enable_leaf {pins fallback} {
  foreach iterm $pins {
    set enable [[$iterm getInst] findITerm SE]
    if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
      return [$enable getNet]
    }
  }
  return $fallback
}

proc connect_held {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set copies 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated == "NULL"} {
    continue
  }

  # the gate's registers, by square
  set squares {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [inst_centre [$iterm getInst]] x y
    dict lappend squares [list [expr {$x / $square}] [expr {$y / $square}]] $iterm
  }
  if {[dict size $squares] < 2} {
    continue
  }

  # Small shares join the nearest larger one in a neighbouring square.
  set large [dict filter $squares script {key pins} {expr {[llength $pins] >= $least_share}}]
  set joined $large
  dict for {key pins} $squares {
    if {[dict exists $large $key]} {
      continue
    }
    lassign $key column row
    set nearest {}
    set best 1e9
    foreach other [dict keys $large] {
      lassign $other other_column other_row
      set distance [expr {abs($other_column - $column) + abs($other_row - $row)}]
      if {$distance < $best && abs($other_column - $column) <= 1 && abs($other_row - $row) <= 1} {
        set best $distance
        set nearest $other
      }
    }
    if {$nearest eq ""} {
      dict lappend joined $key {*}$pins
    } else {
      dict lappend joined $nearest {*}$pins
    }
  }
  set large $joined
  if {[dict size $large] < 2} {
    continue
  }

  # The gate keeps its largest share, and a copy at the middle of each other share drives it.
  set shares [lsort -command {apply {{a b} {expr {[llength [lindex $b 1]] - [llength [lindex $a 1]]}}}} \
    [lmap key [dict keys $large] {list $key [dict get $large $key]}]]
  set number 0
  foreach share $shares {
    set pins [lindex $share 1]
    set sum_x 0
    set sum_y 0
    foreach iterm $pins {
      lassign [inst_centre [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $pins]}]
    set y [expr {$sum_y / [llength $pins]}]
    if {$number == 0} {
      $gate setLocation $x $y
      set enable [$gate findITerm SE]
      if {[$enable getNet] ne "NULL"} {
        connect_held $enable [enable_leaf $pins [$enable getNet]]
      }
      incr number
      continue
    }
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_r$number"]
    foreach pin {CLK ENA SE} {
      set net [[$gate findITerm $pin] getNet]
      if {$pin eq "SE"} {
        set net [enable_leaf $pins $net]
      }
      if {$net != "NULL"} {
        connect_held [$copy findITerm $pin] $net
      }
    }
    set net [odb::dbNet_create $block "[$gated getName]_r$number"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr number
    incr copies
  }
}
utl::info FLW 941 "$copies clock gate copies added for registers spread over $::env(CLOCK_GATE_SQUARE) um squares."

global_connect
detailed_placement

# The copies take their gate's scan enable, whose net design repair leaves alone under case
# analysis, so its buffers are repaired again here. Left as they were, the routed enable reached
# the copies at up to 1.15 ns of slew against 0.32.
repair_design -case_ports -slew_margin 50
detailed_placement
