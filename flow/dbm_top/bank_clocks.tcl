# Bank clock pins evened out on the global routes
# The four banks' clock pins hang on a small tree of their own, which the builder balances on
# estimated wires. Routed, its last wires beside the banks' pin rows came out two to ten times
# their length, and the pins were reached up to 52 ps apart at SS, which took the flat clock skew
# over the top and the banks to 118 ps against 100 (run r26). Each early bank gets clock buffers in
# front of its pin until it is within 8 ps of the latest. Timing is repaired behind this, so the
# paths out of a delayed bank are mended on the top's side.
source [file join [file dirname [info script]] bank_clock_figures.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delay_cell BUFx4_ASAP7_75t_SL
set tolerance 8.0

estimate_parasitics -global_routing
set arrivals [bank_clock_pins]
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
utl::info FLW 970 "Bank clock pins at SS on the global routes: [format_arrivals $arrivals] ps."

global_route -start_incremental
set added 0
for {set pass 0} {$pass < 4} {incr pass} {
  set late {}
  dict for {name time} $arrivals {
    if {$time < $latest - $tolerance} {
      lappend late $name
    }
  }
  if {![llength $late]} {
    break
  }
  foreach name $late {
    set pin [[$block findInst $name] findITerm clk]
    lassign [$pin getAvgXY] found x y
    set buffer [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $name/clk] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 2.0}]] \
      -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay]
    set_dont_touch $buffer
    incr added
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  set arrivals [bank_clock_pins]
  global_route -start_incremental
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
set arrivals [bank_clock_pins]
utl::info FLW 971 "$added clock buffers in front of the banks: [format_arrivals $arrivals] ps."
