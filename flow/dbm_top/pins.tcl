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

proc master_size {master} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set cell [[ord::get_db] findMaster $master]
  return [list [expr {[$cell getWidth] / $dbu}] [expr {[$cell getHeight] / $dbu}]]
}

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

# The north strip ends 1.08 um below the notch.
set north_strip_bottom [expr {$corner_y - 1.08 - $::env(TOP_NORTH_STRIP)}]
set_io_pin_constraint -pin_names [port_names {ig0_* ig1_*}] -region "left:$north_strip_bottom-*"

# egress pins
# Each port's pins are spread evenly under its two home banks, bit order west to east as the
# banks' read data leaves their south edges. Left to the pin placer, both ports gathered around the
# notch's x and read data from banks 0 and 3 ran up to 250 um along the strip. The egress registers
# stand over their pins (regions.tcl). Pins packed into 150 um next to the middle channel would
# shorten the far banks' read data from about 440 to 310 um, but the two tops so built ended global
# route 221 and 128 ps short, against 198 and 66 ps with the pins spread (run r49).
set bank_width [lindex [master_size dbm_bank] 0]
set channel $::env(TOP_CHANNEL)
set pin_pitch 0.48
proc place_pin_span {names layer x0 x1 y pitch} {
  set span [expr {($x1 - $x0) / [llength $names]}]
  set step [expr {floor($span / $pitch) * $pitch}]
  set x [expr {$x0 + ($x1 - $x0 - $step * ([llength $names] - 1)) / 2}]
  set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y]
    set x [expr {$x + $step}]
  }
}
set west_bank [expr {1.08 + $channel}]
set east_bank [expr {$west_bank + 2 * ($bank_width + $channel)}]
place_pin_span [port_names {eg0_data* eg0_meta* eg0_valid}] M5 $west_bank \
  [expr {$west_bank + 2 * $bank_width + $channel}] 0 $pin_pitch
place_pin_span [port_names {eg1_data* eg1_meta* eg1_valid}] M5 $east_bank \
  [expr {$east_bank + 2 * $bank_width + $channel}] 0 $pin_pitch
set_io_pin_constraint -pin_names [port_names {pfc_* ahb_* hclk hresetn scan_* test_mode}] \
  -region "top:0-$corner_x"

# notch pins, four tracks apart: M5 along its south edge, M4 along its west edge
# The router takes the notch for an obstruction, so a pin that reaches the notch's edge breaks
# end-of-line spacing and touches the obstruction, whichever way it is drawn: centred on the edge
# it left 30 faults, ending on it 71, and no wire mends them. Each pin therefore stops 0.3 um
# inside the die, and the first stands 2 um from the inner corner.
proc place_pin_line {names layer x y dx dy} {
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y]
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
}
set track 0.048
set setback [expr {0.042 + 0.3}]
set first_x [expr {0.012 + ceil(($corner_x + 2.0 - 0.012) / $track) * $track}]
set first_y [expr {0.012 + ceil(($corner_y + 2.0 - 0.012) / $track) * $track}]
place_pin_line [port_names {clk rst_n sch0_* sch1_*}] M5 $first_x [expr {$corner_y - $setback}] \
  [expr {4 * $track}] 0
place_pin_line [port_names sch_qstat_nonempty*] M4 [expr {$corner_x - $setback}] $first_y 0 \
  [expr {4 * $track}]
