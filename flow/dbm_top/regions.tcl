# Placement regions in the north strip, and soft blockages over the channels beside the banks
# Each bank's reset and trim codepoint registers stand over its own control pins, found from the
# bank pins that they drive. Other cells may share the regions, and everything else is placed
# freely. The write-data registers are left where placement puts them, next to the ingress
# registers: held midway along the strip, they put both the ingress data and the write bus
# through its west half, which tripled the global route's overflow there.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dbm_bank"} {
    lappend banks [list [[$inst getBBox] xMin] $inst]
  }
}
set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
set strip_bottom [expr {[[[lindex $banks 0] getBBox] yMax] + round(2.16 * $dbu)}]

# The register behind a pin of a bank, through at most two inverters or buffers, and whether
# every net on the way has that one load alone (scan inputs aside)
proc driving_register {iterm} {
  set net [$iterm getNet]
  set alone 1
  for {set step 0} {$step < 3 && $net != "NULL"} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return {}
    }
    set loads 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] ne "SI"} {
        incr loads
      }
    }
    if {$loads != 1} {
      set alone 0
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] != "NULL"} {
      return [list $inst $alone]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# Registers that drive the pins of the given banks that match the patterns, each alone
proc registers_driving {banks pin_patterns} {
  set registers {}
  foreach bank $banks {
    foreach iterm [$bank getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![llength [lmap pattern $pin_patterns {if {[string match $pattern $pin]} {set pattern} else continue}]]} {
        continue
      }
      lassign [driving_register $iterm] register alone
      if {$register != "" && $alone} {
        lappend registers $register
      }
    }
  }
  return [lsort -unique $registers]
}

# Puts the instances into an inclusive region of the given box (in database units).
proc place_in_region {name members x0 y0 x1 y1} {
  if {![llength $members]} {
    utl::warn FLW 936 "Region $name has no registers to hold."
    return
  }
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  foreach inst $members {
    $region addInst $inst
  }
  utl::info FLW 930 [format "Region %s: %d registers in (%.1f %.1f) (%.1f %.1f) um." $name \
    [llength $members] [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$x1 / 1000.0}] \
    [expr {$y1 / 1000.0}]]
}

# per-bank copies, over the middle of each bank's north edge where its control pins are
set half_width [expr {round(10 * $dbu)}]
foreach bank $banks {
  set box [$bank getBBox]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  place_in_region "[$bank getName]_control" [registers_driving [list $bank] {rst_n cfg_trim_dscp*}] \
    [expr {$center - $half_width}] $strip_bottom [expr {$center + $half_width}] \
    [expr {$strip_bottom + round(6 * $dbu)}]
}

# read command issue registers, over each bank's command pins just east of the middle of its
# north edge
# Placed freely, the registers of banks 0 and 3 stood 80 to 300 um from those pins, and the
# commands reached the banks up to 270 ps later than the bank's budget allows (run r40). Held
# right above the pin row, beside the bank's clock pin, they crowded the tree's last wires to the
# pin, which then ran four to ten times their length (run r26), so the region starts 8 um up.
foreach bank $banks {
  set box [$bank getBBox]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  place_in_region "[$bank getName]_command" \
    [registers_driving [list $bank] {rd_en rd_link_en rd_index* rd_free rd_rewrite}] \
    $center [expr {$strip_bottom + round(8 * $dbu)}] [expr {$center + 2 * $half_width}] \
    [expr {$strip_bottom + round(14 * $dbu)}]
}

# write stage, over the channel between banks 1 and 2
# Placed freely, the stage's registers spread along 290 um of the strip, and there the steering
# registers' buses to the stage and the stage's buses to banks 2 and 3 ran side by side. Held over
# the channel, each bus changes there. The region keeps the lower 20 um of the strip free, where
# the banks' pin rows and the channel's mouth are: held down to the banks' edge, the stage left
# 447 of the router's 535 faults there.
set west_bank [[lindex $banks 1] getBBox]
set east_bank [[lindex $banks 2] getBBox]
set middle [expr {([$west_bank xMax] + [$east_bank xMin]) / 2}]
set stage_half [expr {round(40 * $dbu)}]
set stage_bottom [expr {$strip_bottom + round(20 * $dbu)}]
set stage_top [expr {$strip_bottom + round(50 * $dbu)}]
set stage {}
foreach inst [$block getInsts] {
  if {[string match u_wr_stage.* [$inst getName]]} {
    lappend stage $inst
  }
}
place_in_region write_stage $stage [expr {$middle - $stage_half}] $stage_bottom \
  [expr {$middle + $stage_half}] $stage_top

# channels beside the banks
# With the write stage in, global placement put the ingress and steering registers down the
# 11.88 um channel west of bank 0, their median 67 um below the north strip, and their wires then
# overflowed that channel. A soft blockage keeps global placement out of every channel, and repair
# may still put buffers there. With one egress mux over all four banks this crowded the read-data
# logic into the south strip's middle, which the pre-muxes' regions below now prevent.
# Buffers that repair put into the top 16 um of the channel between banks 0 and 1, a few microns
# from cells in the north strip, had their nets routed over a bank to the south strip and back
# (13 to 17 nets, up to 180 ps each, run r49), so no cell may stand within 16 um of a channel's
# ends, but for the end caps of the rows along its sides.
set bank0 [[lindex $banks 0] getBBox]
set core [$block getCoreArea]
set mouth [expr {round(16 * $dbu)}]
set edge [expr {round(2.16 * $dbu)}]
set channel_west [$core xMin]
foreach bank [concat $banks {{}}] {
  set channel_east [expr {$bank eq "" ? [$core xMax] : [[$bank getBBox] xMin]}]
  set blockage [odb::dbBlockage_create $block $channel_west [$bank0 yMin] $channel_east [$bank0 yMax]]
  $blockage setSoft
  odb::dbBlockage_create $block [expr {$channel_west + $edge}] [expr {[$bank0 yMax] - $mouth}] \
    [expr {$channel_east - $edge}] [$bank0 yMax]
  odb::dbBlockage_create $block [expr {$channel_west + $edge}] [$bank0 yMin] \
    [expr {$channel_east - $edge}] [expr {[$bank0 yMin] + $mouth}]
  if {$bank ne ""} {
    set channel_west [[$bank getBBox] xMax]
  }
}

# egress pre-muxes, each half's under its own two banks
# Each port first picks between the two banks of a half, so only two words cross the middle
# channel. With one mux over all four banks, both ports' muxes gathered on either side of that
# channel and the top built on another bank left 97 opens there (run r46). The band under the
# banks' read-data pins holds the pre-muxes, and the rows below it stay for the words that cross.
# The dequeue engines' select registers, each of which drives 512 pre-mux gates of one half, stand
# with them: left free, they pulled the engines' other registers down the channels, away from the
# read arbiter.
set south_top [expr {[$bank0 yMin] - round(1.08 * $dbu)}]
set premux_bottom [expr {$south_top - round(12 * $dbu)}]
foreach half {west east} first {0 2} {
  set west_edge [expr {$first == 0 ? [$core xMin] : $middle}]
  set east_edge [expr {$first == 0 ? $middle : [$core xMax]}]
  set members {}
  set selects {}
  foreach inst [$block getInsts] {
    if {![string match u_read.u_egress?.u_$half/* [$inst getName]]} {
      continue
    }
    lappend members $inst
    set input [$inst findITerm A]
    if {$input != "NULL"} {
      lappend selects [lindex [driving_register $input] 0]
    }
  }
  set selects [lsort -unique [lsearch -all -inline -not -exact $selects {}]]
  utl::info FLW 939 "The $half pre-muxes take their selects from [llength $selects] registers."
  place_in_region "egress_premux_$half" [concat $members $selects] $west_edge $premux_bottom \
    $east_edge $south_top
}

# egress registers under their pins
# The registers behind each port's data, metadata and valid pins are held in tiles of the lowest
# rows, each tile under its own pins, so that a register's output wire stays short and the register
# does not drift towards the middle with its inputs. The metadata registers are the dequeue
# engines' last stage.
source [file join [file dirname [info script]] port_chain.tcl]

# The tiles take the lowest 16 um: with 8 um, the wires into the registers and the hold buffers of
# their outputs left 347 opens along the tiles' upper edge in the ECO's route (run r49).
set register_top [expr {[$core yMin] + round(16 * $dbu)}]
set tiles 16
foreach port_name {eg0 eg1} {
  set placed {}
  foreach port [$block getBTerms] {
    if {![string match "${port_name}_*" [$port getName]]} {
      continue
    }
    set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    if {$box == ""} {
      utl::error FLW 937 "Pin [$port getName] is not placed before global placement."
    }
    set register [port_register $port]
    if {$register == ""} {
      utl::warn FLW 938 "No register drives pin [$port getName]."
      continue
    }
    lappend placed [list [expr {([$box xMin] + [$box xMax]) / 2}] $register]
  }
  set placed [lsort -integer -index 0 $placed]
  set span_west [lindex $placed 0 0]
  set span_east [lindex $placed end 0]
  set tile_width [expr {($span_east - $span_west) / double($tiles)}]
  for {set tile 0} {$tile < $tiles} {incr tile} {
    set tile_west [expr {round($span_west + $tile * $tile_width)}]
    set tile_east [expr {round($span_west + ($tile + 1) * $tile_width)}]
    set members {}
    foreach entry $placed {
      lassign $entry x register
      if {$x >= $tile_west && ($x < $tile_east || $tile == $tiles - 1)} {
        lappend members $register
      }
    }
    place_in_region "${port_name}_registers_$tile" $members $tile_west [$core yMin] $tile_east \
      $register_top
  }
}
