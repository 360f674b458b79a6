# Clock gates onto their nearest scan-enable leaf
# The scan-enable tree is built on the placement, and the clock tree step moves the clock gates
# afterwards, first by region (clock_gates.tcl) and then in the tree builder, by up to 69 um more
# on the layout of run r47. A gate could then lie far from the leaf that it was given: 74 um in
# r47, and 112 um in a trial of run r46, with 1,009 ps of slew on its test enable at global route.
# Every gate is therefore taken from the leaf whose buffer is now nearest.
# Flops and banks do not move at this step. A level without the tree has no leaves, and its gates
# stay as they are.

set block [ord::get_db_block]

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# leaves, the tree's nets that drive more than its own buffers
set leaves {}
foreach net [$block getNets] {
  if {![string match scan_enable_net_* [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![string match scan_enable_buf_* [[$iterm getInst] getName]]} {
      lappend leaves [list $net {*}[inst_centre [[$net getFirstOutput] getInst]]]
      break
    }
  }
}
if {[llength $leaves] == 0} {
  return
}

# The leaves are held against repair, so the hold is lifted for each connection.
set gates 0
set moved 0
set farthest 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SE]
  if {![string match ICG* [[$inst getMaster] getName]] || $enable eq "NULL"} {
    continue
  }
  set old [$enable getNet]
  if {$old eq "NULL" || ![string match scan_enable_net_* [$old getName]]} {
    continue
  }
  incr gates
  lassign [inst_centre $inst] x y
  lassign [inst_centre [[$old getFirstOutput] getInst]] old_x old_y
  set farthest [expr {max($farthest, abs($old_x - $x) + abs($old_y - $y))}]
  set best {}
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  set nearest [lindex $best 0]
  if {$nearest eq $old} {
    continue
  }
  $old setDoNotTouch 0
  $nearest setDoNotTouch 0
  $enable disconnect
  $enable connect $nearest
  $old setDoNotTouch 1
  $nearest setDoNotTouch 1
  incr moved
}
utl::info FLW 963 [format "Scan enable: %d of %d clock gates moved to a nearer leaf, the farthest from %.1f um." \
  $moved $gates [expr {$farthest / [$block getDbUnitsPerMicron]}]]
set ::scan_enable_gates_moved $moved
