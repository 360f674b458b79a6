# Floorplan and scan targets of a placed level: utilization, keep-outs, pin sides, macro
# orientation, scan chains and routing layers. Run by OpenROAD on the placed DEF.
#   TARGET_LEVEL  dbm_bank or dbm_top
#   TARGET_LEFS   technology LEF first, then cell and macro LEFs
#   TARGET_DEF    the placed DEF, or the routed one with TARGET_STAGE=routed
#   TARGET_CONFIG the level's flow settings (config.mk)
#   TARGET_BARRED the dont-use list of the flow
#   TARGET_REPORT where the findings go

foreach lef $::env(TARGET_LEFS) {
  read_lef $lef
}
read_def $::env(TARGET_DEF)
set block [ord::get_db_block]
set level $::env(TARGET_LEVEL)
set unit [$block getDefUnits]
set stage [expr {[info exists ::env(TARGET_STAGE)] ? $::env(TARGET_STAGE) : "placed"}]
set findings {}
set passed {}

proc um {value} {
  global unit
  expr {double($value) / $unit}
}

# the instances of each kind
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore]} {
    lappend cells $inst
  }
}

# utilization
# Cells, taps and macros over the core, as the flow sizes it: 53% in the bank.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [concat $cells $macros] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
if {$level eq "dbm_bank" && $stage eq "placed"} {
  set utilization [expr {100.0 * $used / $core_area}]
  if {$utilization < 50.0 || $utilization > 56.0} {
    lappend findings [format "utilization %.1f%% is not within 50 to 56%% (target 53%%)" $utilization]
  } else {
    lappend passed [format "utilization %.1f%%" $utilization]
  }
}

# barred cells
# No stage may add or size a cell onto the dont-use list. Scan flops and clock gates are on it
# only to keep them from synthesis and repair: the scan swap and the clock gate wrapper place
# them on purpose. Fill, taps and end caps are not logic and are left out.
set barred 0
foreach cell $cells {
  set master [$cell getMaster]
  set name [$master getName]
  if {[$master getType] ne "CORE" || [string match SDF* $name] || [string match ICG* $name]} {
    continue
  }
  foreach pattern $::env(TARGET_BARRED) {
    if {[string match $pattern $name]} {
      incr barred
      if {$barred <= 5} {
        lappend findings "cell [$cell getName] is a barred $name"
      }
      break
    }
  }
}
if {$barred == 0} {
  lappend passed "no barred cell"
} else {
  lappend findings "$barred barred cells"
}

# keep-outs
# No logic cell may sit on a macro or inside the halo that the flow's settings give it; taps and
# end caps may abut.
set config [open $::env(TARGET_CONFIG)]
set settings [read $config]
close $config
set halo_um 0.0
regexp {MACRO_PLACE_HALO\s*\??=\s*([0-9.]+)} $settings -> halo_um
set halo [expr {int($halo_um * $unit)}]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach cell $cells {
    if {![$cell isPlaced] || [[$cell getMaster] getType] ne "CORE"} {
      continue
    }
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
      incr intruders
      if {$intruders <= 5} {
        lappend findings "cell [$cell getName] lies within ${halo_um} um of macro [$macro getName]"
      }
    }
  }
}
if {$intruders == 0} {
  lappend passed "no cell within ${halo_um} um of a macro"
}

# pin sides
# Each pattern names the edge its pins must leave the die on. On the top the notch's inner edges
# are the east edge of the west leg and the north edge of the banks' strip under the notch.
proc pin_edge {bterm} {
  global block
  set die [$block getDieArea]
  set box [$bterm getBBox]
  set notch [expr {[$die xMax] / 2}]
  set edges {}
  if {[$box yMax] >= [$die yMax]} {
    lappend edges north
  }
  if {[$box yMin] <= [$die yMin]} {
    lappend edges south
  }
  if {[$box xMin] <= [$die xMin]} {
    lappend edges west
  }
  if {[$box xMax] >= [$die xMax]} {
    lappend edges east
  }
  if {$edges eq {}} {
    lappend edges inner
  }
  return $edges
}

if {$level eq "dbm_bank"} {
  set sides {
    rd_data* south
    * north
  }
} else {
  set sides {
    ig* west
    eg* south
    sch* inner
    clk inner
    rst_n inner
    * north
  }
}
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach {pattern edge} $sides {
    if {[string match $pattern $name]} {
      break
    }
  }
  set found [pin_edge $bterm]
  if {$edge ni $found} {
    incr misplaced
    if {$misplaced <= 5} {
      lappend findings "pin $name is on the [join $found /] edge, not $edge"
    }
  }
}
if {$misplaced == 0} {
  lappend passed "every pin on its edge"
}

# macro orientation
# Bank: the cell SRAMs stand upright with their pin column toward their own slice, and the link
# store sits in the north half. Top: the four banks share one orientation.
if {$level eq "dbm_bank"} {
  set die [$block getDieArea]
  foreach macro $macros {
    set name [[$macro getMaster] getName]
    set box [$macro getBBox]
    if {$name eq "fakeram_256x128"} {
      if {[$box getDY] <= [$box getDX]} {
        lappend findings "SRAM [$macro getName] does not stand upright"
      }
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set slice [expr {int(4 * $centre / [$die dx])}]
      set facing_east [expr {[$macro getOrient] in {R0 MX}}]
      if {$facing_east != ($slice % 2)} {
        lappend findings "SRAM [$macro getName] in slice $slice faces away from its logic"
      }
    } elseif {$name eq "fakeregfile_64x64"} {
      if {2 * [$box yMin] < [$die dy]} {
        lappend findings "link store [$macro getName] is not in the north half"
      }
    }
  }
} else {
  set orients {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq "dbm_bank"} {
      lappend orients [$macro getOrient]
    }
  }
  if {[llength [lsort -unique $orients]] != 1 || [llength $orients] != 4} {
    lappend findings "the banks' orientations are [join $orients {, }], not four alike"
  }
  # channels between neighbouring banks
  set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lmap macro $macros {expr {[[$macro getMaster] getName] eq "dbm_bank" ? $macro : [continue]}}]]
  foreach left [lrange $banks 0 end-1] right [lrange $banks 1 end] {
    set channel [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
    if {$channel > 12.0} {
      lappend findings [format "channel between %s and %s is %.2f um, over 12 um" [$left getName] [$right getName] $channel]
    }
  }
}
lappend passed "macro orientation"

# scan chains
# Every flop but the synchronizer stages is a scan flop, and each chain runs from its scan_in port
# to its scan_out port through scan inputs alone, on one clock.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the clock port behind a clock pin, through buffers and clock gates
proc clock_root {net} {
  for {set hops 0} {$hops < 64} {incr hops} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return "undriven"
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      set clock_pin [$inst findITerm A]
    }
    if {$clock_pin eq "NULL"} {
      return "unknown"
    }
    set net [$clock_pin getNet]
  }
  return "unknown"
}

set plain 0
foreach cell $cells {
  set master [[$cell getMaster] getName]
  set name [$cell getName]
  if {[string match DFF* $master] && ![string match *u_rst_* $name] && ![string match *_sync.* $name]} {
    incr plain
    if {$plain <= 5} {
      lappend findings "flop [$cell getName] ($master) is not a scan flop"
    }
  }
}
set chains [expr {$level eq "dbm_bank" ? 8 : 9}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend findings "scan_out\[$chain\] is missing or not connected"
    continue
  }
  # walk back from the output through the scan inputs
  set net [$port getNet]
  set length 0
  set clocks {}
  while {1} {
    set start [$net getBTerms]
    if {[llength $start] > 0 && [[lindex $start 0] getIoType] eq "INPUT"} {
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      lappend findings "chain $chain breaks at net [$net getName]"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr length
      lappend clocks [clock_root [[$inst findITerm CLK] getNet]]
      set net [[$inst findITerm SI] getNet]
    } elseif {[[$inst getMaster] isBlock]} {
      set index [string range [[$driver getMTerm] getName] 9 end-1]
      set net [[$inst findITerm "scan_in\[$index\]"] getNet]
    } else {
      set net [[lindex [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0] getNet]
    }
    if {$net eq "NULL" || $length > 100000} {
      lappend findings "chain $chain breaks"
      break
    }
  }
  if {$length == 0} {
    lappend findings "chain $chain holds no scan flop"
  }
  set roots [lsort -unique $clocks]
  if {[llength $roots] != 1} {
    lappend findings "chain $chain mixes clocks: [join $roots {, }]"
  }
  lappend passed "chain $chain: $length flops on [join $roots {, }]"
}

# routing layers
set layer [expr {$level eq "dbm_bank" ? "M6" : "M7"}]
if {![regexp "MAX_ROUTING_LAYER\\s*\\??=\\s*$layer\\M" $settings]} {
  lappend findings "the flow's top routing layer is not $layer"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set number [string range [[$box getTechLayer] getName] 1 end]
      if {[string is integer $number] && $number > [string range $layer 1 end]} {
        lappend findings "pin [$bterm getName] lies on [[$box getTechLayer] getName], above $layer"
      }
    }
  }
}
lappend passed "routing layers up to $layer"

set report [open $::env(TARGET_REPORT) w]
foreach line $passed {
  puts $report "pass $line"
}
foreach line $findings {
  puts $report "FAIL $line"
}
close $report
if {[llength $findings] > 0} {
  puts "[llength $findings] floorplan and scan targets failed, listed in $::env(TARGET_REPORT)"
  exit 1
}
puts "Floorplan and scan targets passed ($level)."
exit 0
