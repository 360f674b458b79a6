# Top outline from the bank partition's size
# The L holds the four banks in a row between the south strip and the north strip, with 11.88 um
# channels west of bank 0, between the banks and east of bank 3, and the core band above the
# north strip on the west leg. The notch takes the northeast part above banks 2 and 3 and starts
# half a channel east of bank 1. The figures go to die.mk, where macros.tcl, pins.tcl and
# regions.tcl read them.

read_lef $::env(DIE_TECH_LEF)
read_lef $::env(DIE_BANK_LEF)

set bank [[ord::get_db] findMaster dbm_bank]
set dbu [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
set bank_width [expr {[$bank getWidth] / $dbu}]
set bank_height [expr {[$bank getHeight] / $dbu}]

# Strip heights come from their widest cuts, on whole rows: 1,412 wires over the north strip's
# 25.5 a micron and 1,030 over the south strip's.
set margin 1.08
set channel 11.88
set south_strip 41.04
set north_strip 56.16

# The descriptor SRAMs (33.6 um, closed to M4) stand against the band's north edge. A band of
# 37.8 um left them 3 um of rows, so every SRAM cut the band's M2 and M4 tracks and the queue
# manager could only cross between them on M6. The band now keeps 8.5 um of rows under the
# SRAMs and their halo, open on every layer along the band's whole length.
set sram_height 33.6
set core_band [expr {$sram_height + 1.08 + 8.52}]

set width [expr {2 * $margin + 5 * $channel + 4 * $bank_width}]
set notch_x [expr {2 * $margin + 2 * ($bank_width + $channel) + $channel / 2}]
set notch_y [expr {2 * $margin + $south_strip + $bank_height + $north_strip}]
set height [expr {$notch_y + $core_band}]

set die [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set core [list $margin $margin [expr {$width - $margin}] $margin [expr {$width - $margin}] \
  [expr {$notch_y - $margin}] [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
  [expr {$notch_x - $margin}] [expr {$height - $margin}] $margin [expr {$height - $margin}]]

set out [open $::env(DIE_INCLUDE) w]
puts $out [format "# banks %.2f x %.2f um" $bank_width $bank_height]
puts $out "export DIE_AREA = [lmap value $die {format %.2f $value}]"
puts $out "export CORE_AREA = [lmap value $core {format %.2f $value}]"
puts $out "export TOP_CHANNEL = $channel"
puts $out "export TOP_SOUTH_STRIP = $south_strip"
puts $out "export TOP_NORTH_STRIP = $north_strip"
puts $out "export TOP_CORE_BAND = [format %.2f $core_band]"
close $out
utl::info FLW 921 [format "Top outline %.2f x %.2f um, notch from (%.2f, %.2f)." \
  $width $height $notch_x $notch_y]
