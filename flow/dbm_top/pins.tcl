# Top pins
# Ingress on the upper west edge beside the north strip and core band, egress on the south edge
# under the home banks of each port, and PFC, AHB, the fabric's clock and reset, test and scan on
# the north edge of the west leg. clk, rst_n and the scheduler's pins sit on the notch's inner
# edges next to its inner corner, where the scheduler meets the north strip and the core band.

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / $dbu}]
set die_top [expr {[$die yMax] / $dbu}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# The notch's inner corner is the one point of the die outline inside its bounding box's edges.
foreach point [[$block getDieAreaPolygon] getPoints] {
  set x [expr {[lindex $point 0] / $dbu}]
  set y [expr {[lindex $point 1] / $dbu}]
  if {$x > 0 && $x < $die_right && $y > 0 && $y < $die_top} {
    set corner_x $x
    set corner_y $y
  }
}

# The north strip (45.36 um, as in macros.tcl) ends 1.08 um below the notch.
set north_strip_bottom [expr {$corner_y - 1.08 - 45.36}]
set_io_pin_constraint -pin_names [port_names {ig0_* ig1_*}] -region "left:$north_strip_bottom-*"
set_io_pin_constraint -pin_names [port_names eg0_*] -region "bottom:0-$corner_x"
set_io_pin_constraint -pin_names [port_names eg1_*] -region "bottom:$corner_x-*"
set_io_pin_constraint -pin_names [port_names {pfc_* ahb_* hclk hresetn scan_* test_mode}] \
  -region "top:0-$corner_x"

# notch pins, four tracks apart: M5 along its south edge, M4 along its west edge
proc place_pin_line {names layer x y dx dy} {
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y]
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
}
set track 0.048
set first_x [expr {0.012 + ceil(($corner_x + 1.0 - 0.012) / $track) * $track}]
set first_y [expr {0.012 + ceil(($corner_y + 1.0 - 0.012) / $track) * $track}]
place_pin_line [port_names {clk rst_n sch0_* sch1_*}] M5 $first_x $corner_y [expr {4 * $track}] 0
place_pin_line [port_names sch_qstat_nonempty*] M4 $corner_x $first_y 0 [expr {4 * $track}]
