# Bank die from the synthesized netlist, square, for the specification's 53% utilization
# The area of the routed bank is predicted from the netlist: macros as they are, flops as the scan
# flops that replace them, and the standard cells grown by the share that layout added to them in
# the last routed runs. The result goes to a make include for the flow.

foreach lef $::env(DIE_LEFS) {
  read_lef $lef
}
read_verilog $::env(DIE_NETLIST)
link_design $::env(DIE_TOP)

set db [ord::get_db]
set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]

proc master_area {master} {
  global dbu
  return [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
}

set macro_area 0.0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# Taps, repair buffers, the clock tree and hold buffers added about 20% to the standard cells'
# area in the routed bank.
set growth 1.20
set utilization 0.53
set placed_area [expr {$macro_area + $growth * $cell_area}]

# The core side is a whole number of 1.08 um steps (4 rows, 20 sites), and so is the margin
# to the die edge that the pins take.
set step 1.08
set margin 1.08
set core_side [expr {ceil(sqrt($placed_area / $utilization) / $step) * $step}]
set die_side [expr {$core_side + 2 * $margin}]

set out [open $::env(DIE_INCLUDE) w]
puts $out [format "# %.0f um2 of macros, %.0f um2 of cells after scan swap, %.0f um2 placed" \
  $macro_area $cell_area $placed_area]
puts $out [format "export DIE_AREA = 0 0 %.2f %.2f" $die_side $die_side]
puts $out [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $margin $margin \
  [expr {$margin + $core_side}] [expr {$margin + $core_side}]]
close $out
utl::info FLW 920 [format "Bank die %.2f um square for %.0f um2 placed at %.0f%%." \
  $die_side $placed_area [expr {100 * $utilization}]]
