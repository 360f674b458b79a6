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
    utl::warn FLW 931 "Region $name has no registers to hold."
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

# channel west of bank 0
# With the write stage in, global placement put the ingress and steering registers down the
# 11.88 um channel west of bank 0, their median 67 um below the north strip, and their wires then
# overflowed that channel. A soft blockage keeps global placement out of it, and repair may still
# put buffers there. The channels between banks stay open, because with all of them blocked the
# read-data logic crowded into the middle of the south strip and global route overflowed there.
set bank0 [[lindex $banks 0] getBBox]
set blockage [odb::dbBlockage_create $block [[$block getCoreArea] xMin] [$bank0 yMin] [$bank0 xMin] \
  [$bank0 yMax]]
$blockage setSoft
