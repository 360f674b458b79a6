# Hand-off views read back by the router and the timer: both LEF abstracts, the top's routed DEF
# on the bank's abstract, and every Liberty model against the LEF of its level

set failures 0
set report [open $::env(VIEWS_REPORT) a]

proc judge {ok view message} {
  set line [format "%s %s: %s" [expr {$ok ? "pass" : "FAIL"}] $view $message]
  puts $::report $line
  puts $line
  if {!$ok} {
    incr ::failures
  }
}

# A view that is missing, empty or unreadable fails on its own line.
proc read_view {file command tool} {
  if {![file readable $file] || [file size $file] == 0} {
    judge 0 $file "missing or empty"
    return 0
  }
  if {[catch {$command $file} message]} {
    judge 0 $file "$tool could not read it: $message"
    return 0
  }
  return 1
}

proc microns {value} {
  return [expr {$value / 1000.0}]
}

# libraries and the two abstracts
foreach lef $::env(VIEWS_KIT_LEFS) {
  read_lef $lef
}
set db [ord::get_db]
foreach {level lef} [list dbm_bank $::env(VIEWS_BANK_LEF) dbm_top $::env(VIEWS_TOP_LEF)] {
  if {![read_view $lef read_lef "the router"]} {
    continue
  }
  set master [$db findMaster $level]
  if {$master eq "NULL"} {
    judge 0 $lef "no macro $level in it"
    continue
  }
  dict set masters $level $master
}

# the routed top, which places the bank's abstract four times
set def $::env(VIEWS_TOP_DEF)
if {[dict exists $masters dbm_bank] && [catch {read_def $def} message]} {
  judge 0 $def "the router could not read it on the bank's abstract: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  judge 0 $def "no design after reading it"
  close $report
  exit 1
}

# Each pin must lie on an edge of the level's outline, the edge that its group is planned for.
set expected_edges {
  dbm_bank {rd_data* south VDD supply VSS supply * north}
  dbm_top {ig* west eg* south clk notch rst_n notch sch* notch VDD supply VSS supply * north}
}
set supply_layers {dbm_bank {M6} dbm_top {M8 M9}}
set obstructed_layers {dbm_bank {M1 M2 M3 M4 M5 M6} dbm_top {M1 M2 M3 M4 M5 M6 M7 M8 M9}}

proc bounds {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::max {*}$ys]]
}

proc outline_edges {points} {
  lassign [bounds $points] left bottom right top
  set edges {}
  foreach from $points to [concat [lrange $points 1 end] [list [lindex $points 0]]] {
    lassign $from x0 y0
    lassign $to x1 y1
    if {$x0 == $x1} {
      set name [expr {$x0 == $left ? "west" : $x0 == $right ? "east" : "notch"}]
    } else {
      set name [expr {$y0 == $bottom ? "south" : $y0 == $top ? "north" : "notch"}]
    }
    lappend edges [list $name [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] \
      [expr {max($y0, $y1)}]]
  }
  return $edges
}

# The edge a pin lies on, within half a micron, and the strip between the pin and that edge
proc edge_of {box edges} {
  lassign $box x0 y0 x1 y1
  foreach edge $edges {
    lassign $edge name left bottom right top
    if {$left == $right && $y0 >= $bottom && $y1 <= $top && $x0 <= $left + 500 && $x1 >= $left - 500} {
      set strip [expr {$x1 < $left ? [list $x1 $y0 $left $y1] : $x0 > $left ? [list $left $y0 $x0 $y1] : {}}]
      return [list $name $strip]
    }
    if {$bottom == $top && $x0 >= $left && $x1 <= $right && $y0 <= $bottom + 500 && $y1 >= $bottom - 500} {
      set strip [expr {$y1 < $bottom ? [list $x0 $y1 $x1 $bottom] : $y0 > $bottom ? [list $x0 $bottom $x1 $y0] : {}}]
      return [list $name $strip]
    }
  }
  return {none {}}
}

proc overlaps {box rect} {
  lassign $rect x0 y0 x1 y1
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# a point inside a rectilinear outline crosses an odd number of its vertical edges to the west
proc inside {x y points} {
  set crossings 0
  foreach from $points to [concat [lrange $points 1 end] [list [lindex $points 0]]] {
    lassign $from x0 y0
    lassign $to x1 y1
    if {$x0 == $x1 && $x0 < $x && $y >= min($y0, $y1) && $y < max($y0, $y1)} {
      incr crossings
    }
  }
  return [expr {$crossings % 2}]
}

# The bank's outline is its abstract's box, the top's the routed die.
set outlines [dict create dbm_top [[$block getDieAreaPolygon] getPoints]]
if {[dict exists $masters dbm_bank]} {
  set master [dict get $masters dbm_bank]
  dict set outlines dbm_bank [list {0 0} [list 0 [$master getHeight]] \
    [list [$master getWidth] [$master getHeight]] [list [$master getWidth] 0]]
}

dict for {level master} $masters {
  set view "$level LEF"
  set points [dict get $outlines $level]
  set edges [outline_edges $points]
  lassign [bounds $points] left bottom right top
  set width [expr {$right - $left}]
  set height [expr {$top - $bottom}]
  judge [expr {[$master getType] eq "BLOCK" && [$master getWidth] == $width && [$master getHeight] == $height}] \
    $view [format "class %s, %.2f x %.2f um against an outline of %.2f x %.2f um" [$master getType] \
    [microns [$master getWidth]] [microns [$master getHeight]] [microns $width] [microns $height]]

  # pins by edge
  set counts {}
  set misplaced {}
  set supplies {}
  set set_back 0
  set blocked {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set edge none
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$mterm getSigType] in {POWER GROUND}} {
          dict set supplies $name [$layer getName] 1
        }
        lassign [edge_of [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $edges] found strip
        if {$found eq "none"} {
          continue
        }
        set edge $found
        if {[llength $strip] && [$mterm getSigType] ni {POWER GROUND}} {
          incr set_back
          foreach obstruction [$master getObstructions] {
            if {[$obstruction getTechLayer] eq $layer && [overlaps $obstruction $strip]} {
              lappend blocked $name
            }
          }
        }
      }
    }
    foreach {pattern planned} [dict get $expected_edges $level] {
      if {[string match $pattern $name]} {
        break
      }
    }
    regexp {^([a-z]+[0-9]*)} $name -> group
    if {$planned eq "supply"} {
      continue
    }
    dict incr counts "$group $edge"
    if {$edge ne $planned} {
      lappend misplaced "$name ($edge, planned $planned)"
    }
  }
  judge [expr {[llength $blocked] == 0}] $view \
    "$set_back signal pins stop short of their edge, [llength [lsort -unique $blocked]] of them behind an obstruction[expr {[llength $blocked] ? " ([lrange [lsort -unique $blocked] 0 9])" : ""}]"
  judge [expr {[llength $misplaced] == 0 && [dict size $counts] > 0}] $view \
    "[tcl::mathop::+ {*}[dict values $counts]] signal pins by group and edge: [join [lmap {key count} $counts {format {%s %d} $key $count}] {, }][expr {[llength $misplaced] ? "; off their edge: [lrange $misplaced 0 9]" : ""}]"

  # supply pins and their layers
  foreach net {VDD VSS} {
    set layers [expr {[dict exists $supplies $net] ? [lsort [dict keys [dict get $supplies $net]]] : {}}]
    judge [expr {$layers eq [lsort [dict get $supply_layers $level]]}] $view \
      "supply pin $net on [expr {[llength $layers] ? [join $layers {, }] : {no layer}}], planned on [join [dict get $supply_layers $level] {, }]"
  }

  # obstructions: every layer the level routes, and nothing outside the outline
  set layers {}
  set outside {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    dict set layers $layer 1
    # Corners are taken just inside the box and the bounding box, since the rails may overhang it.
    foreach x [list [expr {[$box xMin] + 1}] [expr {[$box xMax] - 1}]] {
      foreach y [list [expr {[$box yMin] + 1}] [expr {[$box yMax] - 1}]] {
        set x [expr {min(max($x, $left + 1), $right - 1)}]
        set y [expr {min(max($y, $bottom + 1), $top - 1)}]
        if {![inside $x $y $points]} {
          lappend outside $layer
        }
      }
    }
  }
  set missing {}
  foreach layer [dict get $obstructed_layers $level] {
    if {![dict exists $layers $layer]} {
      lappend missing $layer
    }
  }
  set over {}
  foreach layer {M7 M8 M9} {
    if {$layer ni [dict get $obstructed_layers $level] && [dict exists $layers $layer]} {
      lappend over $layer
    }
  }
  judge [expr {[llength $missing] == 0 && [llength $over] == 0 && [llength $outside] == 0}] $view \
    "obstructions on [join [dict get $obstructed_layers $level] {, }][expr {[llength $missing] ? ", missing on [join $missing {, }]" : ""}][expr {[llength $over] ? ", over the level's layers on [join $over {, }]" : ""}][expr {[llength $outside] ? ", outside the outline on [join [lsort -unique $outside] {, }]" : ""}]"
}

# the bank's abstract in the routed top
set banks [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "dbm_bank" ? $inst : [continue]}}]
set connected [lmap inst $banks {
  llength [lmap iterm [$inst getITerms] {expr {[$iterm getNet] ne "NULL" ? 1 : [continue]}}]
}]
set pins [expr {[dict exists $masters dbm_bank] ? [llength [[dict get $masters dbm_bank] getMTerms]] : 0}]
judge [expr {[llength $banks] == 4 && [lsort -unique $connected] eq $pins}] "dbm_bank LEF" \
  "placed [llength $banks] times in the top's routed DEF, with [join $connected {, }] of its $pins pins connected"

# Liberty models: one cell each, with exactly the LEF's signal pins
foreach lib $::env(VIEWS_LIBERTY) {
  if {![read_view $lib read_liberty "the timer"]} {
    continue
  }
  set name [file rootname [file tail $lib]]
  set level [regsub {_[a-z]+$} $name {}]
  set cells [get_lib_cells -quiet $name/*]
  if {[llength $cells] != 1 || [get_name [lindex $cells 0]] ne $level} {
    judge 0 $lib "library $name holds [llength $cells] cells, expected $level alone"
    continue
  }
  set lib_pins [lsort [lmap pin [get_lib_pins $name/$level/*] {get_name $pin}]]
  set lef_pins {}
  if {[dict exists $masters $level]} {
    foreach mterm [[dict get $masters $level] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend lef_pins [$mterm getName]
      }
    }
  }
  set lef_pins [lsort $lef_pins]
  set arcs [llength [get_timing_edges -of_objects [lindex $cells 0]]]
  judge [expr {$lib_pins eq $lef_pins && $arcs > 0}] "$name Liberty" \
    "[llength $lib_pins] pins against [llength $lef_pins] signal pins of the LEF, $arcs timing arcs"
}

close $report
if {$failures} {
  puts stderr "views: $failures checks failed"
  exit 1
}
