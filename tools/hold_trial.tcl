# Hold repair of a saved stage tried again in laypnr, with that stage's hold buffers taken out
# Both corners are loaded as in the flow. TRIAL_KEEP may name a file of hold buffer numbers to leave
# in (those of an earlier stage); all others come out. TRIAL_MISSED_ONLY=1 pads only the ends that
# miss the margin. Without it the repair also pads ends that meet the margin narrowly, which is
# what the flow's stages do.

define_corners slow fast
foreach lib $::env(TRIAL_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(TRIAL_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(TRIAL_DB)
read_sdc $::env(TRIAL_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# extracted parasitics, or a stage's estimates
set parasitics $::env(TRIAL_PARASITICS)
if {$parasitics in {placement global_routing}} {
  estimate_parasitics -$parasitics
} else {
  read_spef $parasitics
}

proc hold_buffers {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# hold buffers' share of the cell area, taps and fill left out as the final targets do
proc hold_share {} {
  set block [ord::get_db_block]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set cells 0.0
  set holds 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set area [expr {[$master getWidth] / $unit * [$master getHeight] / $unit}]
    set cells [expr {$cells + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      set holds [expr {$holds + $area}]
    }
  }
  return [format "%.1f of %.1f um2, %.2f%%" $holds $cells [expr {100.0 * $holds / $cells}]]
}

proc figures {} {
  format "hold slow %.1f ps, fast %.1f ps, total %.1f ps, setup %.1f ps, %d hold buffers (%s)" \
    [worst_slack -min -corner slow] [worst_slack -min -corner fast] [total_negative_slack -min] \
    [worst_slack -max] [llength [hold_buffers]] [hold_share]
}

set lines [list "hold trial on $::env(TRIAL_DB) ($parasitics)" "  as saved:    [figures]"]

set keep {}
if {$::env(TRIAL_KEEP) ne ""} {
  set file [open $::env(TRIAL_KEEP)]
  foreach number [split [read $file] \n] {
    if {[string trim $number] ne ""} {
      dict set keep hold[string trim $number] 1
    }
  }
  close $file
}
set removed [lmap name [hold_buffers] {
  if {[dict exists $keep $name]} continue
  get_cells $name
}]
remove_buffers $removed
if {$parasitics in {placement global_routing}} {
  estimate_parasitics -$parasitics
}
lappend lines "  [llength $removed] taken out: [figures]"

set margin $::env(TRIAL_MARGIN)
set options [list -hold -hold_margin $margin]
if {$::env(TRIAL_MISSED_ONLY)} {
  lappend options -hold_missed_only
}
repair_timing {*}$options -verbose
lappend lines "  repair_timing $options: [figures]"

set report [open $::env(TRIAL_REPORT) a]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
