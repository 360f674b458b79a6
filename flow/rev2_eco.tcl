# Revision 2 on the routed top of release 1.2: the gate-level change of flow/rev2_patch.py
# Run by ORFS's run target in the flow variant rev2, whose results folder holds a copy of the
# release's final database and constraints as 6_rev2_start.odb and .sdc. The database is written
# as that variant's fill stage, from which the flow's final report and GDS merge go on.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_rev2_start.odb 6_rev2_start.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(REV2_PATCH)
source $::env(REV2_STEPS)

set db [ord::get_db]
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/rev2.rpt w]

proc rev2_figures {} {
  return [format "setup worst %.1f ps, total %.1f ps, hold worst %.1f ps" [worst_slack -max] \
    [total_negative_slack -max] [worst_slack -min]]
}

proc rev2_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net == "NULL"} {
    if {![string match rev2_net_* $name]} {
      utl::error FLW 1101 "Net $name of the change is not in the database."
    }
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

rev2_extract
set before [rev2_figures]
puts $report "before  $before"

# Every start cell keeps its place: the legalizer moves only the new cells, into the sites that
# the fillers leave.
set status {}
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
}
remove_fillers
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental
set touched {}

# new cells
foreach cell $rev2_new_cells {
  lassign $cell name master pins
  set library_cell [$db findMaster $master]
  if {$library_cell == "NULL"} {
    utl::error FLW 1102 "No cell $master for $name."
  }
  set inst [odb::dbInst_create $block $library_cell $name]
  foreach {pin net_name} $pins {
    set net [rev2_net $net_name]
    [$inst findITerm $pin] connect $net
    dict set touched $net_name 1
  }
}

# registers onto their new next state
foreach entry $rev2_reconnect {
  lassign $entry register pin net_name old_name
  set iterm [[$block findInst $register] findITerm $pin]
  if {[[$iterm getNet] getName] ne $old_name} {
    utl::error FLW 1103 "$register/$pin is on [[$iterm getNet] getName], not on $old_name."
  }
  $iterm disconnect
  $iterm connect [rev2_net $net_name]
  dict set touched $old_name 1
  dict set touched $net_name 1
}

# cells that drive nothing now
foreach entry $rev2_removed {
  lassign $entry name master
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
}
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net != "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $net_name
    odb::dbNet_destroy $net
  }
}

# Each new cell starts at the middle of its loads, a register's gate beside the register, and the
# legalizer takes it to the nearest free sites. A cell that feeds only new cells waits for them.
set new_insts {}
foreach cell $rev2_new_cells {
  lappend new_insts [$block findInst [lindex $cell 0]]
}
set placed {}
for {set round 0} {$round < 12} {incr round} {
  foreach inst $new_insts {
    set name [$inst getName]
    if {[dict exists $placed $name]} {
      continue
    }
    set xs {}
    set ys {}
    set waiting 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} {
        continue
      }
      foreach other [$net getITerms] {
        if {![$other isInputSignal]} {
          continue
        }
        set neighbour [$other getInst]
        set neighbour_name [$neighbour getName]
        if {$neighbour_name eq $name} {
          continue
        }
        if {[string match rev2_cell_* $neighbour_name] && ![dict exists $placed $neighbour_name]} {
          set waiting 1
          continue
        }
        set box [$neighbour getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {$waiting || [llength $xs] == 0} {
      continue
    }
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed $name 1
  }
}
if {[dict size $placed] != [llength $new_insts]} {
  utl::error FLW 1104 "Only [dict size $placed] of [llength $new_insts] new cells found a start point."
}
detailed_placement
check_placement -verbose
global_connect

# The touched nets lose their wires and are routed again from new guides.
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net != "NULL" && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -verbose 1
set markers [rev2_finish_route]
puts $report "cells added [llength $new_insts], registers reconnected [llength $rev2_reconnect], cells removed [llength $rev2_removed], nets touched [dict size $touched]"
puts $report "router markers left $markers"

# timing of the changed registers on extracted wires
proc rev2_ends {report when} {
  foreach check {max min} {
    set worst ""
    foreach entry $::rev2_reconnect {
      set pin [get_pins [lindex $entry 0]/[lindex $entry 1]]
      set slack [get_property $pin slack_$check]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name $pin]]
      }
    }
    puts $report [format "%s, changed registers, %s: worst slack %.1f ps at %s" $when $check {*}$worst]
  }
}
rev2_extract
rev2_ends $report "routed"
puts $report "routed  [rev2_figures]"

# The select of each counter's clear drives all its bits and the next states take one gate
# more, so the changed paths are repaired, to the release's margins of 10 ps of setup and 12 ps of
# hold (the top's ECO). Only the fan-in cones of the changed registers may change: every other
# net and cell is dont_touch, and the start cells stay locked, so none of them moves. Free, the
# repair's second round put 1,500 buffers on the egress read buses, which the change does not
# touch (run r55).
set cone_pins {}
foreach entry $rev2_reconnect {
  lappend cone_pins [get_pins [lindex $entry 0]/[lindex $entry 1]]
}
set cone_cells {}
foreach cell [rev2_fanin_cells $cone_pins] {
  dict set cone_cells [get_full_name $cell] 1
}
set held_nets {}
set held_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cone_cells $name] && [[$inst getMaster] getType] eq "CORE"} {
    lappend held_cells $name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$net getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} {
        lappend held_nets [$net getName]
      }
    }
  }
}
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]
puts $report "repair: [dict size $cone_cells] cells in the changed registers' cones, [llength $held_cells] held"
rev2_repair 10 12
unset_dont_touch [get_cells $held_cells]
unset_dont_touch [get_nets $held_nets]
set markers [rev2_finish_route]
rev2_extract
rev2_ends $report "repaired"
puts $report "repaired  [rev2_figures]"
puts $report "router markers left $markers"

# The start cells get their own status back.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name]} {
    $inst setPlacementStatus [dict get $status $name]
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
rev2_extract
set after [rev2_figures]
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts $report "after  $after"
close $report
puts "Revision 2 before: $before"
puts "Revision 2 after:  $after"
puts "Revision 2 router markers left: $markers"
