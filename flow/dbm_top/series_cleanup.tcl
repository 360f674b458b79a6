# Buffers in series and hold chains side by side, taken out of the routed top in its ECO
# Where a buffer's only load is another buffer within 5 um, the second one goes and the first
# takes its loads. Where several hold chains open on one net, every chain after the first hangs
# behind the first chain's opening buffer instead of its own. Release r44 held 45 and 17 of them,
# which the repair strings in on its own. The nets that change lose their wires, and the ECO's
# repair and router take them up again.

set block [ord::get_db_block]

source [file join [file dirname [info script]] .. buffer_rules.tcl]

proc held_cell {name} {
  regexp {^(hold|clkbuf|clkload|scan_enable|u_bank)} $name
}

# Only buffers outside the trees and hold chains, on nets that are free to change, and never the
# last buffer in front of a port.
proc cleanup_accept {first second} {
  if {[held_cell [$first getName]] || [held_cell [$second getName]] || [[[$first findITerm Y] getNet] isDoNotTouch]} {
    return 0
  }
  set output [[$second findITerm Y] getNet]
  expr {$output ne "NULL" && ![llength [$output getBTerms]] && ![$output isDoNotTouch]}
}

# Moves every load of one net onto another, and takes the first net's wires away.
proc series_merge {from to} {
  foreach iterm [loads_of $from] {
    $iterm disconnect
    $iterm connect $to
  }
  foreach net [list $from $to] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# buffers in series, found first and then taken out
set removed 0
set gone {}
foreach pair [series_pairs cleanup_accept] {
  lassign $pair first second
  if {[dict exists $gone $first] || [dict exists $gone $second]} {
    continue
  }
  set inst [$block findInst $first]
  set next [$block findInst $second]
  set net [[$inst findITerm Y] getNet]
  set output [[$next findITerm Y] getNet]
  series_merge $output $net
  [$next findITerm A] disconnect
  odb::dbInst_destroy $next
  odb::dbNet_destroy $output
  dict set gone $second 1
  incr removed
}

# hold chains side by side, found first and then joined
set merged 0
foreach group [side_by_side_holds] {
  lassign $group net_name openers
  set first [[[$block findInst [lindex $openers 0]] findITerm Y] getNet]
  foreach name [lrange $openers 1 end] {
    set opener [$block findInst $name]
    set output [[$opener findITerm Y] getNet]
    series_merge $output $first
    [$opener findITerm A] disconnect
    odb::dbInst_destroy $opener
    odb::dbNet_destroy $output
    incr merged
  }
  set wire [[$block findNet $net_name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 980 "Series cleanup: $removed buffers in series and $merged hold chain openers taken out."
