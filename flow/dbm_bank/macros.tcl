# Cell SRAMs and link store of the bank

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_right [expr {[$core xMax] / $dbu}]
set core_top [expr {[$core yMax] / $dbu}]
set middle [expr {($core_left + $core_right) / 2}]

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

# cell SRAMs
# One SRAM per quarter slice, upright against the south edge, so that read data (the lowest
# pins) is next to the south edge and the address pins at its top face the control above.
# The SRAMs of slices 0 and 1 face each other across one channel of logic, as do those of
# slices 2 and 3, and SRAMs 1 and 2 stand back to back in the middle. Each pin column then faces
# its own slice's half of a 33 um channel, which is wide enough for taps and routing. SRAMs 1 and
# 2 keep 1.08 um apart, because their M4 blockages reach their edges and would break the
# spacing rule where they abut.
lassign [master_size fakeram_256x128] sram_width
set back_gap 1.08
set srams [macro_names fakeram_256x128]
place_macro -macro_name [lindex $srams 0] -location [list [on_sites $core_left] $core_bottom] -orientation MY
place_macro -macro_name [lindex $srams 1] -location [list [on_sites [expr {$middle - $back_gap / 2 - $sram_width}]] $core_bottom] -orientation R0
place_macro -macro_name [lindex $srams 2] -location [list [on_sites [expr {$middle + $back_gap / 2}]] $core_bottom] -orientation MY
place_macro -macro_name [lindex $srams 3] -location [list [on_sites [expr {$core_right - $sram_width}]] $core_bottom] -orientation R0

# link store
# Against the north edge in the middle, under the read-command pins, because the read index
# reaches its address pins unregistered.
lassign [master_size fakeregfile_64x64] link_width link_height
set link_store [macro_names fakeregfile_64x64]
place_macro -macro_name $link_store -location [list [on_sites [expr {$middle - $link_width / 2}]] [on_rows [expr {$core_top - $link_height}]]] -orientation R0
