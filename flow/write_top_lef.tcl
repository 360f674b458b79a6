# LEF abstract of the routed top for the chip: the L outline, its pins and its M8 and M9 supply
# The stock abstract blocks each layer over the whole bounding box, notch included, and gives the
# supply pins on the top layer alone. We cut every obstruction to the outline, give the L as a
# polygon on the OVERLAP layer, and add the M8 mesh to the supply pins, so the chip can place the
# scheduler in the notch and drop vias onto either mesh layer. The kit's technology LEF has its
# OVERLAP layer commented out, so a reader with that LEF warns and drops the polygon, and the
# obstructions of every layer, from the wells to the pad layer, still give the L.

read_db $::env(VIEWS_DB)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set stock $::env(VIEWS_LEF).stock
write_abstract_lef -bloat_occupied_layers $stock

proc microns {value} {
  return [format %.3f [expr {$value / $::dbu}]]
}

# outline as rectangles, one slab between each pair of corner heights
set corners [[$block getDieAreaPolygon] getPoints]
set heights [lsort -integer -unique [lmap corner $corners {lindex $corner 1}]]
set slabs {}
foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
  set middle [expr {($low + $high) / 2.0}]
  set crossings {}
  foreach from $corners to [concat [lrange $corners 1 end] [list [lindex $corners 0]]] {
    lassign $from x0 y0
    lassign $to x1 y1
    if {$x0 == $x1 && $middle > min($y0, $y1) && $middle < max($y0, $y1)} {
      lappend crossings $x0
    }
  }
  foreach {left right} [lsort -integer $crossings] {
    lappend slabs [list $left $low $right $high]
  }
}
if {[llength $slabs] == 0} {
  utl::error FLW 931 "The die outline gave no rectangles."
}
set die [$block getDieArea]
utl::info FLW 932 "Outline of [llength $corners] corners in [llength $slabs] rectangles."

# Pins that stop short of the outline (the notch pins stand 0.3 um inside it) get a window in the
# obstruction of their layer, from the pin to the edge and one pin width to either side, so the
# chip's wire can reach them.
set edges {}
foreach from $corners to [concat [lrange $corners 1 end] [list [lindex $corners 0]]] {
  lappend edges [concat $from $to]
}
set windows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      set nearest {}
      foreach edge $edges {
        lassign $edge ex0 ey0 ex1 ey1
        if {$ey0 == $ey1 && $x0 >= min($ex0, $ex1) && $x1 <= max($ex0, $ex1)} {
          set gap [expr {$ey0 >= $y1 ? $ey0 - $y1 : $ey0 <= $y0 ? $y0 - $ey0 : 0}]
          set width [expr {$x1 - $x0}]
          set window [list [expr {$x0 - $width}] [expr {min($y0, $ey0)}] [expr {$x1 + $width}] [expr {max($y1, $ey0)}]]
        } elseif {$ex0 == $ex1 && $y0 >= min($ey0, $ey1) && $y1 <= max($ey0, $ey1)} {
          set gap [expr {$ex0 >= $x1 ? $ex0 - $x1 : $ex0 <= $x0 ? $x0 - $ex0 : 0}]
          set width [expr {$y1 - $y0}]
          set window [list [expr {min($x0, $ex0)}] [expr {$y0 - $width}] [expr {max($x1, $ex0)}] [expr {$y1 + $width}]]
        } else {
          continue
        }
        if {$nearest eq "" || $gap < [lindex $nearest 0]} {
          set nearest [list $gap $window]
        }
      }
      if {$nearest ne "" && [lindex $nearest 0] > 0} {
        dict lappend windows $layer [lindex $nearest 1]
      }
    }
  }
}
dict for {layer boxes} $windows {
  utl::info FLW 935 "[llength $boxes] pins on $layer stop short of the outline and get a window."
}

proc subtract {rect window} {
  lassign $rect x0 y0 x1 y1
  lassign $window wx0 wy0 wx1 wy1
  if {$wx0 >= $x1 || $wx1 <= $x0 || $wy0 >= $y1 || $wy1 <= $y0} {
    return [list $rect]
  }
  set pieces {}
  if {$wy0 > $y0} { lappend pieces [list $x0 $y0 $x1 $wy0] }
  if {$wy1 < $y1} { lappend pieces [list $x0 $wy1 $x1 $y1] }
  set low [expr {max($y0, $wy0)}]
  set high [expr {min($y1, $wy1)}]
  if {$wx0 > $x0} { lappend pieces [list $x0 $low $wx0 $high] }
  if {$wx1 < $x1} { lappend pieces [list $wx1 $low $x1 $high] }
  return $pieces
}

# The stock obstruction of a layer can reach past the die (the M1 rails by half their width), so
# a slab on the die's edge keeps that overhang.
proc obstruction {layer rect} {
  lassign $rect x0 y0 x1 y1
  set die $::die
  set pieces {}
  foreach slab $::slabs {
    lassign $slab left low right high
    if {$left == [$die xMin]} { set left [expr {min($left, $x0)}] }
    if {$low == [$die yMin]} { set low [expr {min($low, $y0)}] }
    if {$right == [$die xMax]} { set right [expr {max($right, $x1)}] }
    if {$high == [$die yMax]} { set high [expr {max($high, $y1)}] }
    set left [expr {max($left, $x0)}]
    set low [expr {max($low, $y0)}]
    set right [expr {min($right, $x1)}]
    set high [expr {min($high, $y1)}]
    if {$left < $right && $low < $high} {
      lappend pieces [list $left $low $right $high]
    }
  }
  if {[dict exists $::windows $layer]} {
    foreach window [dict get $::windows $layer] {
      set pieces [concat {*}[lmap piece $pieces {subtract $piece $window}]]
    }
  }
  return [lmap piece $pieces {
    lassign $piece left low right high
    format "     RECT  %s %s %s %s ;" [microns $left] [microns $low] [microns $right] [microns $high]
  }]
}

# supply straps of the mesh layers, for the supply pins
set mesh_layers {M8 M9}
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer in $mesh_layers} {
        dict lappend straps "[$net getName] $layer" \
          "        RECT  [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] ;"
      }
    }
  }
}

# rewrite the stock abstract
set in [open $stock]
set lines [split [read $in] \n]
close $in
set out [open $::env(VIEWS_LEF) w]
set section ""
set supply ""
foreach line $lines {
  if {$section eq "obstruction"} {
    if {[regexp {^    LAYER (\S+) ;} $line -> layer]} {
      set obstruction_layer $layer
      puts $out $line
    } elseif {[regexp {^ +RECT +(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
      set rect [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
      puts $out [join [obstruction $obstruction_layer $rect] \n]
    } elseif {$line eq "  END"} {
      puts $out "    LAYER OVERLAP ;"
      puts $out "     POLYGON [join [lmap corner $corners {join [lmap value $corner {microns $value}]}]] ;"
      puts $out $line
      set section ""
    } else {
      utl::error FLW 933 "Unexpected line in the obstructions of the abstract: $line"
    }
    continue
  }
  if {$line eq "  OBS"} {
    set section obstruction
  } elseif {[regexp {^  PIN (\S+)$} $line -> pin]} {
    set supply $pin
  } elseif {$supply ne "" && $line eq "    PORT"} {
    puts $out $line
    set key "$supply [lindex $mesh_layers 0]"
    if {[dict exists $straps $key]} {
      puts $out "      LAYER [lindex $mesh_layers 0] ;"
      puts $out [join [dict get $straps $key] \n]
    }
    set supply ""
    continue
  }
  puts $out $line
}
close $out
file delete $stock

dict for {key rects} $straps {
  utl::info FLW 934 "Supply pin [lindex $key 0]: [llength $rects] straps on [lindex $key 1]."
}
