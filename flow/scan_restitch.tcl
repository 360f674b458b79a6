# Scan chains ordered again behind the clock tree, one leaf of the tree at a time
# A scan hop between flops of two leaf buffers needs hold padding, because the derate on the
# unshared part of the tree outgrows a flop's clock-to-output, while a hop inside one leaf needs
# none (run r41). Each chain keeps its flops, its start and its end, so the chains' lengths stay
# as they were stitched after placement. Its flops are gathered by the net at their clock pins, the
# groups follow each other in the order that the placement stitch gave them, and within a group
# each hop goes to the nearest flop left.
source [file join [file dirname [info script]] scan.tcl]

# the scan flop that drives a scan input, through the repeaters that placement may have put on
# the hop, or nothing where the net comes from the chain's start
proc scan_previous_flop {net} {
  for {set hops 0} {$hops < 16 && $net != "NULL"} {incr hops} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return $inst
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# A chain traced back from its scan-out port: {start_net flops}
proc scan_chain_from_end {port} {
  set net [[scan_output_pin $port] getNet]
  set flop [scan_previous_flop $net]
  set flops {}
  while {$flop ne ""} {
    set flops [linsert $flops 0 $flop]
    if {[llength $flops] > 100000} {
      utl::error FLW 911 "Scan chain of $port does not end."
    }
    set net [[$flop findITerm SI] getNet]
    set flop [scan_previous_flop $net]
  }
  if {![llength $flops]} {
    utl::error FLW 912 "Scan chain of $port holds no flop."
  }
  return [list [[[lindex $flops 0] findITerm SI] getNet] $flops]
}

proc scan_leaf {inst} {
  [[$inst findITerm CLK] getNet] getName
}

proc scan_distance {first second} {
  lassign [$first getLocation] x0 y0
  lassign [$second getLocation] x1 y1
  expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

# the chain's flops by leaf, the leaves in their first order, nearest first within a leaf
proc scan_leaf_order {flops} {
  set groups {}
  set index 0
  foreach inst $flops {
    set leaf [scan_leaf $inst]
    dict lappend groups $leaf $inst
    dict lappend positions $leaf $index
    incr index
  }
  set ranked {}
  foreach leaf [dict keys $groups] {
    set indices [dict get $positions $leaf]
    lappend ranked [list $leaf [expr {double([tcl::mathop::+ {*}$indices]) / [llength $indices]}]]
  }

  set order {}
  set previous [lindex $flops 0]
  foreach entry [lsort -real -index 1 $ranked] {
    set left [dict get $groups [lindex $entry 0]]
    while {[llength $left]} {
      set best 0
      set best_distance ""
      set position 0
      foreach inst $left {
        set distance [scan_distance $previous $inst]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $position
          set best_distance $distance
        }
        incr position
      }
      set previous [lindex $left $best]
      lappend order $previous
      set left [lreplace $left $best $best]
    }
  }
  return $order
}

proc scan_leaf_hops {flops} {
  set hops 0
  set leaf ""
  foreach inst $flops {
    set next [scan_leaf $inst]
    if {$leaf ne "" && $next ne $leaf} {
      incr hops
    }
    set leaf $next
  }
  return $hops
}

# Each chain is stitched again in its new order. Repeaters left without a load on the old hops go.
proc restitch_scan_chains {ports clock} {
  set total 0
  set before 0
  set after 0
  foreach port $ports {
    lassign [scan_chain_from_end $port] net flops
    incr total [llength $flops]
    incr before [scan_leaf_hops $flops]
    set order [scan_leaf_order $flops]
    incr after [scan_leaf_hops $order]

    set old_nets {}
    foreach inst $order {
      set iterm [$inst findITerm SI]
      if {[$iterm getNet] != $net} {
        lappend old_nets [$iterm getNet]
        scan_connect $iterm $net
      }
      set net [scan_output_net $inst]
    }
    set end_pin [scan_output_pin $port]
    if {[$end_pin getNet] != $net} {
      lappend old_nets [$end_pin getNet]
      $end_pin disconnect
      $end_pin connect $net
    }
    foreach old $old_nets {
      scan_remove_unloaded $old
    }
  }

  set flops [llength [scan_flops_of_clock $clock]]
  if {$total != $flops} {
    utl::error FLW 913 "Scan chains on $clock hold $total of its $flops scan flops."
  }
  utl::info FLW 914 "Scan chains on $clock ordered by leaf: $total flops, hops between leaves $before -> $after."
}
