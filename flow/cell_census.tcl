# Cells of a routed level by kind, with the cells that serve no function
# A cell's kind comes from where it sits (the clock and scan-enable nets are followed from their
# ports through buffers, inverters and clock gates) and otherwise from the name that the step which
# added it gave it (hold, rebuffer, load_slew, input, ...). Fill and decap cells are counted apart
# and belong to no kind.

read_db $::env(CENSUS_DB)
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set level [$block getName]

proc area {master} {
  global unit
  expr {[$master getWidth] / $unit * [$master getHeight] / $unit}
}

proc is_repeater {master} {
  regexp {^(BUF|HB|INV|CKINV)} [$master getName]
}

source [file join [file dirname [info script]] buffer_rules.tcl]

# the cells that a net's buffers, inverters and clock gates fan out to, from a set of ports
proc tree_cells {port_names gate_output} {
  global block
  set found {}
  set nets {}
  foreach name $port_names {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[dict exists $found [$inst getName]]} {
        continue
      }
      if {[is_repeater $master]} {
        set output [[$inst findITerm Y] getNet]
      } elseif {$gate_output && [string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
      } else {
        continue
      }
      dict set found [$inst getName] 1
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
  return $found
}

set clock_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "CLOCK" || [$bterm getName] in {clk hclk}} {
    lappend clock_ports [$bterm getName]
  }
}
set clock_tree [tree_cells $clock_ports 1]
set scan_tree [tree_cells {scan_en test_mode} 0]

# kind of each cell
set kinds {
  logic "logic from synthesis"
  rebuilt "logic rebuilt by repair"
  flops "flops"
  clock_gates "clock gates"
  gate_copies "clock gate copies"
  clock_buffers "clock buffers"
  scan_buffers "scan-enable buffers"
  port_buffers "port buffers"
  setup_buffers "setup repair buffers"
  design_buffers "slew, load and long-wire repeaters"
  hold_buffers "hold buffers"
  taps "taps and endcaps"
}
set count {}
set cell_area {}
foreach kind [dict keys $kinds] {
  dict set count $kind 0
  dict set cell_area $kind 0.0
}
set fill_count 0
set fill_area 0.0
set macros 0
set kind_of {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set name [$inst getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {$type eq "CORE_SPACER"} {
    incr fill_count
    set fill_area [expr {$fill_area + [area $master]}]
    continue
  }
  if {$type eq "CORE_WELLTAP" || [string match *ENDCAP* $type]} {
    set kind taps
  } elseif {[regexp {^hold[0-9]+$} $name]} {
    set kind hold_buffers
  } elseif {[dict exists $clock_tree $name] || [string match clock_macro_* $name]} {
    if {[string match ICG* [$master getName]]} {
      set kind [expr {[regexp {_r[0-9]+$} $name] ? "gate_copies" : "clock_gates"}]
    } else {
      set kind clock_buffers
    }
  } elseif {[string match ICG* [$master getName]]} {
    set kind [expr {[regexp {_r[0-9]+$} $name] ? "gate_copies" : "clock_gates"}]
  } elseif {[dict exists $scan_tree $name]} {
    set kind scan_buffers
  } elseif {[$master isSequential]} {
    set kind flops
  } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
    set kind port_buffers
  } elseif {[regexp {^rebuffer[0-9]+$} $name]} {
    set kind setup_buffers
  } elseif {[regexp {^(load_slew|max_length|wire|split|max_cap|fanout)[0-9]+$} $name]} {
    set kind design_buffers
  } elseif {[regexp {^remap[0-9]+$} $name]} {
    set kind rebuilt
  } else {
    set kind logic
  }
  dict set kind_of $name $kind
  dict incr count $kind
  dict set cell_area $kind [expr {[dict get $cell_area $kind] + [area $master]}]
}

set total_count 0
set total_area 0.0
dict for {kind label} $kinds {
  if {$kind ne "taps"} {
    incr total_count [dict get $count $kind]
    set total_area [expr {$total_area + [dict get $cell_area $kind]}]
  }
}
set lines [list "$level: cells by kind (fill and decap excluded, taps not in the total)"]
lappend lines [format "  %-36s %8s %10s %7s" kind cells "area um2" share]
dict for {kind label} $kinds {
  lappend lines [format "  %-36s %8d %10.1f %6.2f%%" $label [dict get $count $kind] [dict get $cell_area $kind] \
    [expr {100.0 * [dict get $cell_area $kind] / $total_area}]]
}
lappend lines [format "  %-36s %8d %10.1f" "all standard cells" $total_count $total_area]
lappend lines [format "  %-36s %8d %10.1f" "fill and decap (apart)" $fill_count $fill_area]
lappend lines [format "  %-36s %8d" "macros and partitions" $macros]

# Cells whose outputs drive nothing, and flops whose outputs reach only scan inputs and scan-out
# ports, which hold no state that the function reads.
set idle {}
set scan_only {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $kind_of $name] || [dict get $kind_of $name] eq "taps"} {
    continue
  }
  set outputs 0
  set loaded 0
  set functional 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads [loads_of $net]
    if {[llength $loads] || [llength [$net getBTerms]]} {
      incr loaded
    }
    foreach load $loads {
      if {[[$load getMTerm] getName] ne "SI"} {
        incr functional
      }
    }
    foreach bterm [$net getBTerms] {
      if {![string match scan_out* [$bterm getName]]} {
        incr functional
      }
    }
  }
  if {$outputs && !$loaded} {
    dict lappend idle [dict get $kind_of $name] $name
  } elseif {$outputs && !$functional && [dict get $kind_of $name] eq "flops"} {
    lappend scan_only $name
  }
}

# Buffers in series, and hold chains side by side. Hold buffers are left out of the first, since
# their chains are their delay, as are the clock and scan-enable trees.
proc census_kinds_accept {first second} {
  global kind_of
  foreach inst [list $first $second] {
    set name [$inst getName]
    if {![dict exists $kind_of $name] || [dict get $kind_of $name] ni {port_buffers setup_buffers design_buffers logic}} {
      return 0
    }
  }
  return 1
}
if {[info exists ::env(CENSUS_REACH_UM)]} {
  set series_reach_um $::env(CENSUS_REACH_UM)
}
set reach $series_reach_um
set series {}
foreach pair [series_pairs census_kinds_accept] {
  set next_name [lindex $pair 1]
  dict lappend series [dict get $kind_of $next_name] $next_name
}
set parallel 0
set parallel_nets 0
foreach group [side_by_side_holds] {
  incr parallel [expr {[llength [lindex $group 1]] - 1}]
  incr parallel_nets
}

lappend lines "" "$level: cells that serve no function"
set idle_total 0
dict for {kind names} $idle {
  lappend lines [format "  %-44s %6d  (such as %s)" "[dict get $kinds $kind] that drive nothing" [llength $names] \
    [lindex $names 0]]
  incr idle_total [llength $names]
}
lappend lines [format "  %-44s %6d" "cells that drive nothing, all" $idle_total]
lappend lines [format "  %-44s %6d" "flops that feed only the scan chain" [llength $scan_only]]
set series_total 0
dict for {kind names} $series {
  lappend lines [format "  %-44s %6d  (such as %s)" "[dict get $kinds $kind] behind a buffer within $reach um" \
    [llength $names] [lindex $names 0]]
  incr series_total [llength $names]
}
lappend lines [format "  %-44s %6d" "buffers in series side by side, all" $series_total]
lappend lines [format "  %-44s %6d  (on %d nets)" "hold chains opening beside another" $parallel $parallel_nets]

set report [open $::env(CENSUS_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

# kind of every cell, for the power split
if {[info exists ::env(CENSUS_KINDS)]} {
  set rows [open $::env(CENSUS_KINDS) w]
  puts $rows [join {instance master kind area_um2} \t]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $kind_of $name]} {
      set kind [dict get $kind_of $name]
    } elseif {[[$inst getMaster] isBlock]} {
      set kind macros
    } else {
      continue
    }
    puts $rows [join [list $name [[$inst getMaster] getName] $kind [format %.4f [area [$inst getMaster]]]] \t]
  }
  close $rows
}
