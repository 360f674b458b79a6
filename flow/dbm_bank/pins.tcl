# Bank pins, all on M5
# Write buses, link writes, read commands, status, clock, reset and scan are on the north edge,
# read data on the south edge, the same for all four placements at the top. Each 128-bit quarter
# of a data bus lies over its own slice, and the control pins take a band in the middle of the
# north edge with clk at its centre, above the link store.

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set left [expr {[$core xMin] / $dbu}]
set right [expr {[$core xMax] / $dbu}]
set north [expr {[$die yMax] / $dbu}]
set south [expr {[$die yMin] / $dbu}]
set middle [expr {($left + $right) / 2}]
set quarter [expr {($right - $left) / 4}]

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

# Spreads pins evenly from x_from to x_to on one edge; the tool moves each onto a free track.
proc place_pin_row {names x_from x_to y} {
  set step [expr {($x_to - $x_from) / [llength $names]}]
  set x [expr {$x_from + $step / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

# control band, two M5 tracks a pin
set control_west [port_names {wr0_en wr0_index* wr0_tag* wr1_en wr1_index* wr1_tag* lk0_* lk1_* \
  lk_done* wr_done* wb_free* cfg_trim_dscp* rst_n scan_en scan_in* scan_out*}]
set control_east [port_names {rd_en rd_link_en rd_index* rd_free rd_rewrite rd_link* rd_block alloc_*}]
set pin_pitch 0.096
set band_west [expr {$middle - ([llength $control_west] + 0.5) * $pin_pitch}]
set band_east [expr {$middle + ([llength $control_east] + 0.5) * $pin_pitch}]
place_pin_row $control_west $band_west [expr {$middle - $pin_pitch / 2}] $north
place_pin -pin_name clk -layer M5 -location [list $middle $north] -force_to_die_boundary
place_pin_row $control_east [expr {$middle + $pin_pitch / 2}] $band_east $north

# write data, bit n of both buses side by side
set write_edges [list $left [expr {($left + $band_west) / 2}] $band_west \
  $band_east [expr {($band_east + $right) / 2}] $right]
for {set slice 0} {$slice < 4} {incr slice} {
  set names {}
  for {set bit [expr {$slice * 128}]} {$bit < ($slice + 1) * 128} {incr bit} {
    lappend names "wr0_data\[$bit\]" "wr1_data\[$bit\]"
  }
  set segment [expr {$slice < 2 ? $slice : $slice + 1}]
  place_pin_row $names [lindex $write_edges $segment] [lindex $write_edges [expr {$segment + 1}]] $north
}

# read data
for {set slice 0} {$slice < 4} {incr slice} {
  set names {}
  for {set bit [expr {$slice * 128}]} {$bit < ($slice + 1) * 128} {incr bit} {
    lappend names "rd_data\[$bit\]"
  }
  set x_from [expr {$left + $slice * $quarter}]
  place_pin_row $names $x_from [expr {$x_from + $quarter}] $south
}
