# Bank partitions and descriptor SRAMs of the top

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_top [expr {[$core yMax] / $dbu}]

proc on_sites {x} {
  return [expr {floor($x / 0.054 + 1e-6) * 0.054}]
}

proc on_rows {y} {
  return [expr {floor($y / 0.27 + 1e-6) * 0.27}]
}

proc master_size {master} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set cell [[ord::get_db] findMaster $master]
  return [list [expr {[$cell getWidth] / $dbu}] [expr {[$cell getHeight] / $dbu}]]
}

proc macro_names {master} {
  set names {}
  foreach cell [get_cells -hierarchical -filter "ref_name == $master" *] {
    lappend names [get_full_name $cell]
  }
  return [lsort -dictionary $names]
}

# banks
# All four in one orientation, in a row above the south strip, with a channel west of bank 0,
# between the banks and east of bank 3. Channels are 11.88 um, just under the specification's
# 12 um, because the wires between the strips crowd the channels' ends: at 10.8 um the top of
# the channel between banks 0 and 1 was the one place that the global route could not clear.
# Channel and strip heights are die.tcl's.
set channel $::env(TOP_CHANNEL)
set south_strip $::env(TOP_SOUTH_STRIP)
set north_strip $::env(TOP_NORTH_STRIP)
lassign [master_size dbm_bank] bank_width bank_height
set bank_bottom [expr {$core_bottom + $south_strip}]
set x [expr {$core_left + $channel}]
foreach bank [macro_names dbm_bank] {
  place_macro -macro_name $bank -location [list [on_sites $x] $bank_bottom] -orientation R0
  set x [expr {$x + $bank_width + $channel}]
}

# descriptor SRAMs
# Against the north edge of the core band, which spans the west leg above the north strip. They
# stand in four pairs, one pair to each quarter of the band, and the two of a pair face each other
# across a 16.2 um channel of queue-manager logic.
set band_bottom [expr {$bank_bottom + $bank_height + $north_strip}]
set band_right [expr {$core_left + 2 * ($bank_width + $channel) + $channel / 2}]
set quarter [expr {($band_right - $core_left) / 4}]
lassign [master_size fakeregfile_128x64] sram_width sram_height
set sram_bottom [on_rows [expr {$core_top - $sram_height}]]
set pair_gap 16.2
set srams [macro_names fakeregfile_128x64]
for {set pair 0} {$pair < 4} {incr pair} {
  set west [expr {$core_left + $pair * $quarter + ($quarter - 2 * $sram_width - $pair_gap) / 2}]
  set east [expr {$west + $sram_width + $pair_gap}]
  place_macro -macro_name [lindex $srams [expr {2 * $pair}]] -location [list [on_sites $west] $sram_bottom] -orientation MY
  place_macro -macro_name [lindex $srams [expr {2 * $pair + 1}]] -location [list [on_sites $east] $sram_bottom] -orientation R0
}
