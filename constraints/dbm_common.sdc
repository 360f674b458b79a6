# Deming-BM constraints shared by both levels and modes (ps, fF)

# derates
# 5% on-chip variation on every cell and net. The SRAM views are typical only, so they take 10%.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set dbm_typical_macros [get_lib_cells -quiet {*/fakeram_256x128 */fakeregfile_64x64 */fakeregfile_128x64}]
if {[llength $dbm_typical_macros]} {
  set_timing_derate -early 0.90 -cell_delay $dbm_typical_macros
  set_timing_derate -late 1.10 -cell_delay $dbm_typical_macros
}

# port drive and load
# Views of the bank are written without the driving cell, which would otherwise be counted into every arc.
if {![info exists ::dbm_for_views] || !$::dbm_for_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 2.0 [all_outputs]
