# Scan-enable tree
# The enable reaches every scan flop, clock gate and bank of the level. Left to the placer and the
# design repair it became chains of small buffers, up to twelve deep, whose routed nets broke the
# slew limit at SS. It is planned here like a clock instead. Its loads are split by region, north
# and south of the middle of the banks' row, and then in halves until a leaf has at most
# SCAN_ENABLE_LEAF_LOADS pins within SCAN_ENABLE_LEAF_SPAN um. Each buffer sits at the centre of
# the pins it drives, never on a macro, and a pin further than SCAN_ENABLE_REACH um from its
# driver gets a repeater half way. The south half is reached by a line of repeaters up the
# channel nearest its root. The constraints hold scan_en at 0, so no timing repair touches these
# nets, and they are held as built.

# The flow sources its hooks inside a procedure, so the values that the procedures below share
# are global.
global block dbu leaf_loads leaf_span reach enable_net macro_boxes band_middle buffer_count south_x
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set leaf_loads $::env(SCAN_ENABLE_LEAF_LOADS)
set leaf_span [expr {$::env(SCAN_ENABLE_LEAF_SPAN) * $dbu}]
set reach [expr {$::env(SCAN_ENABLE_REACH) * $dbu}]
set enable_net [[$block findBTerm scan_en] getNet]

# macros, and the banks' row
set macro_boxes {}
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set bank [expr {[[$inst getMaster] getName] eq "dbm_bank"}]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $bank]
    if {$bank} {
      lappend banks $box
    }
  }
}
set band_south [tcl::mathfunc::min {*}[lmap box $banks {$box yMin}]]
set band_north [tcl::mathfunc::max {*}[lmap box $banks {$box yMax}]]
set band_middle [expr {($band_south + $band_north) / 2}]

# channel centres between neighbouring banks
set bank_edges [lsort -integer -index 0 [lmap box $banks {list [$box xMin] [$box xMax]}]]
set channels {}
foreach west [lrange $bank_edges 0 end-1] east [lrange $bank_edges 1 end] {
  lappend channels [expr {([lindex $west 1] + [lindex $east 0]) / 2}]
}

# loads behind the buffers that placement left
proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

set loads {}
set old_buffers {}
set pending [list $enable_net]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[is_buffer $inst] && [$output getNet] ne "NULL" && [llength [[$output getNet] getBTerms]] == 0} {
      lappend old_buffers $inst
      lappend pending [$output getNet]
    } else {
      lappend loads $iterm
    }
  }
}

# The old buffers go, and every load hangs on the port's net until the tree takes it.
foreach iterm $loads {
  if {[$iterm getNet] ne $enable_net} {
    $iterm disconnect
    $iterm connect $enable_net
  }
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
utl::info FLW 960 "Scan enable: [llength $loads] loads, [llength $old_buffers] buffers of placement removed."

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}

proc span_of {pins} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [pin_xy $pin] x y
    lappend xs $x
    lappend ys $y
  }
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

# A buffer that would sit on a bank moves to the bank's edge on its own side of the row, so that no
# wire of the tree has to cross a bank sideways. Off other macros it moves to the nearest edge.
proc outside_macros {x y} {
  global macro_boxes dbu band_middle
  set clearance [expr {2 * $dbu}]
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1 bank
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      if {$bank} {
        set y [expr {$y >= $band_middle ? $y1 + $clearance : $y0 - $clearance}]
        continue
      }
      set moves [list [list [expr {$x - $x0}] [expr {$x0 - $clearance}] $y] \
        [list [expr {$x1 - $x}] [expr {$x1 + $clearance}] $y] \
        [list [expr {$y - $y0}] $x [expr {$y0 - $clearance}]] \
        [list [expr {$y1 - $y}] $x [expr {$y1 + $clearance}]]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  list $x $y
}

# one buffer over a group of input pins
set buffer_count 0
proc add_buffer {master_name pins x y} {
  global block enable_net buffer_count
  lassign [outside_macros $x $y] x y
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master "scan_enable_buf_$buffer_count"]
  set net [odb::dbNet_create $block "scan_enable_net_$buffer_count"]
  incr buffer_count
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  [$inst findITerm Y] connect $net
  [$inst findITerm A] connect $enable_net
  return [$inst findITerm A]
}

proc within_reach {pin x y} {
  global reach
  lassign [pin_xy $pin] pin_x pin_y
  set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
  if {$distance <= $reach} {
    return $pin
  }
  set repeater [add_buffer BUFx12f_ASAP7_75t_R [list $pin] [expr {($pin_x + $x) / 2}] [expr {($pin_y + $y) / 2}]]
  # A repeater pushed off a macro may come no nearer, and then the wire stays as it is.
  lassign [pin_xy $repeater] repeater_x repeater_y
  if {abs($repeater_x - $x) + abs($repeater_y - $y) > 0.75 * $distance} {
    return $repeater
  }
  within_reach $repeater $x $y
}

# Pins are split at the median of the longer side of their box.
proc halves {pins} {
  lassign [span_of $pins] x0 y0 x1 y1
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
  set keyed {}
  foreach pin $pins {
    lappend keyed [list [lindex [pin_xy $pin] $axis] $pin]
  }
  set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set middle [expr {[llength $sorted] / 2}]
  list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]
}

# The tree below a group of loads: returns the input pin that the level above must drive.
proc build_node {pins} {
  global leaf_loads leaf_span
  lassign [span_of $pins] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  if {[llength $pins] <= $leaf_loads && $x1 - $x0 + $y1 - $y0 <= $leaf_span} {
    set master [expr {[llength $pins] > 8 ? "BUFx6f_ASAP7_75t_R" : "BUFx4_ASAP7_75t_R"}]
    return [add_buffer $master $pins $x $y]
  }
  set inputs [lmap half [halves $pins] {build_node $half}]
  lassign [span_of $inputs] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set master [expr {$x1 - $x0 + $y1 - $y0 > 120 * $::dbu ? "BUFx12f_ASAP7_75t_R" : "BUFx8_ASAP7_75t_R"}]
  return [add_buffer $master [lmap pin $inputs {within_reach $pin $x $y}] $x $y]
}

# north and south of the middle of the banks' row
set north {}
set south {}
foreach pin $loads {
  if {[lindex [pin_xy $pin] 1] >= $band_middle} {
    lappend north $pin
  } else {
    lappend south $pin
  }
}
set north_root [build_node $north]
set south_root [build_node $south]

# The south root is reached up the nearest channel, with a repeater at each mouth.
lassign [pin_xy $south_root] south_x south_y
set channel [lindex [lsort -integer -command {apply {{a b} {
  expr {abs($a - $::south_x) - abs($b - $::south_x)}}}} $channels] 0]
set south_input [within_reach $south_root $channel [expr {$band_south - 2 * $dbu}]]
set south_input [add_buffer BUFx12f_ASAP7_75t_R [list $south_input] $channel [expr {$band_south - 2 * $dbu}]]
set south_input [add_buffer BUFx12f_ASAP7_75t_R [list $south_input] $channel $band_middle]
set south_input [add_buffer BUFx12f_ASAP7_75t_R [list $south_input] $channel [expr {$band_north + 2 * $dbu}]]

# The port's own driver is weak and far from the middle of the tree, so a strong buffer next to
# the port drives both halves.
set port_box [[$block findBTerm scan_en] getBBox]
set x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set top_input [within_reach $south_input $x $y]
add_buffer BUFx16f_ASAP7_75t_R [list [within_reach $north_root $x $y] $top_input] $x $y
utl::info FLW 961 "Scan enable: $buffer_count buffers in the tree."
global_connect

# The tree is kept as built by the later repairs, which would otherwise string their own buffers
# between its nodes.
foreach inst [$block getInsts] {
  if {[string match scan_enable_buf_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match scan_enable_net_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
detailed_placement
