# Bank clock pins evened out on the routed top, on extracted parasitics
# The global routes priced bank 1's tree nets longer than the router laid them, so the evening-out
# on the global routes (bank_clocks.tcl) delayed the wrong banks and the pins came 40 ps apart once
# routed (run r26). Here the pins are read on extracted wires of the routed top, each early bank
# gets clock buffers in front of its pin, and only the nets that changed are routed again.
#   BANK_CLOCK_LIBS  the corner's Liberty files, the bank's view among them
#   BANK_CLOCK_DB    BANK_CLOCK_SDC  the routed top and its constraints
#   BANK_CLOCK_OUT   folder for the netlists and SPEF before and after
#   BANK_CLOCK_RESULT the evened-out top
source [file join [file dirname [info script]] bank_clock_figures.tcl]

proc step_done {label} {
  set now [clock milliseconds]
  puts [format "bank clocks: %s took %.0f s" $label [expr {($now - $::step_start) / 1000.0}]]
  set ::step_start $now
}
set step_start [clock milliseconds]

load_routed_top $::env(BANK_CLOCK_LIBS) $::env(BANK_CLOCK_DB) $::env(BANK_CLOCK_SDC)
set out $::env(BANK_CLOCK_OUT)
step_done "loading"

# The extraction reaches the timer only through its SPEF.
set extract [list -ext_model_file $::env(RCX_RULES)]
extract_parasitics {*}$extract
write_spef $out/before.spef
read_spef $out/before.spef
set before [bank_clock_pins]
puts "bank clocks: pins before [format_arrivals $before] ps"
puts "bank clocks: timing before\n[bank_path_figures max]"
step_done "extraction and timing before"

# fillers and taps left out of the netlists
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/before.v
step_done "writing the unchanged netlist"

# buffers in front of the early banks
# The buffer at the pin is a BUFx8, because it drives the bank's own clock wire to its root buffer
# (6 fF). With two BUFx4 the bank was clocked 50 ps later where it lacked 44, and its last register
# came to 599 ps flat, over the 595 ps that the tree may take. Further BUFx4 go upstream of it for
# as long as each brings the pin closer to the latest. The pin's old net loses its parasitics once
# it is cut, so the chain is counted by its own delay from its first input to the pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tolerance 8.0
set latest [tcl::mathfunc::max {*}[dict values $before]]

# A later bank clock takes its time from the paths that the bank launches, so a bank is delayed
# only as far as their setup slack allows, less the ECO's margin of 10 ps. Without the cap one
# buffer of 18 ps took bank 0's link return from +14.2 to -1.4 ps.
set margin 10.0
set allowance {}
foreach bank [dict keys $before] {
  set slack [worst_through [get_pins $bank/* -filter "direction == output"] max]
  dict set allowance $bank [expr {$slack eq "none" ? 0.0 : $slack - $margin}]
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M5-$::env(MAX_ROUTING_LAYER)
remove_fillers
global_route -start_incremental
set touched {}
set added {}
dict for {bank arrival} $before {
  set count 0
  set load [get_pins $bank/clk]
  set stage 0.0
  while {$latest - $arrival > $tolerance && $latest - $arrival > $stage / 2 && $count < 6} {
    lassign [[[$block findInst $bank] findITerm clk] getAvgXY] found x y
    set name ${bank}_clock_delay_$count
    set buffer [insert_buffer -buffer_cell [expr {$count ? "BUFx4_ASAP7_75t_SL" : "BUFx8_ASAP7_75t_SL"}] \
      -load_pins $load -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 2.0 + $count}]] \
      -buffer_name $name -net_name $name]
    lappend added [get_full_name $buffer]
    foreach net [get_nets -of_objects [get_pins -of_objects $buffer]] {
      lappend touched [get_full_name $net]
    }
    set load [get_pins [get_full_name $buffer]/A]
    incr count
    set previous $arrival
    set arrival [expr {[dict get $before $bank] + [get_property [get_pins $bank/clk] arrival_max_rise] \
      - [get_property $load arrival_max_rise]}]
    set stage [expr {$arrival - $previous}]
    if {$arrival - [dict get $before $bank] > [dict get $allowance $bank]} {
      # insert_buffer numbers the names that it is given, so the buffer is found by the name it got.
      set buffer [get_cells [lindex $added end]]
      if {[llength $buffer] != 1} {
        error "bank clocks: buffer [lindex $added end] not found to take back"
      }
      remove_buffers $buffer
      set added [lrange $added 0 end-1]
      incr count -1
      set arrival $previous
      puts [format "bank clocks: %s takes its last buffer back, %.1f ps past the pin's arrival, %.1f allowed" \
        $bank [expr {$stage + $previous - [dict get $before $bank]}] [dict get $allowance $bank]]
      break
    }
  }
  puts [format "bank clocks: %s gets %d buffers, about %.1f ps" $bank $count $arrival]
}
foreach name $added {
  set_dont_touch [get_cells $name]
}

# Legalizing may push neighbours aside, whose nets then get routed again too.
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] ne [$inst getLocation]} {
    puts "bank clocks: $name moved by legalizing"
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} {
        lappend touched [[$term getNet] getName]
      }
    }
  }
}
set touched [lsort -unique $touched]
step_done "inserting [llength $added] buffers"

global_route -end_incremental
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "bank clocks: nets routed again: [join $touched {, }]"
step_done "incremental global route"

detailed_route -output_drc $out/route_drc.rpt -verbose 1
step_done "detailed route"
filler_placement $::env(FILL_CELLS)
check_placement
step_done "filling"

extract_parasitics {*}$extract
write_spef $out/even.spef
read_spef $out/even.spef
set after [bank_clock_pins]
puts "bank clocks: pins after [format_arrivals $after] ps"
puts [format "bank clocks: pins spread before %.1f ps, after %.1f ps" \
  [expr {[tcl::mathfunc::max {*}[dict values $before]] - [tcl::mathfunc::min {*}[dict values $before]]}] \
  [expr {[tcl::mathfunc::max {*}[dict values $after]] - [tcl::mathfunc::min {*}[dict values $after]]}]]
puts "bank clocks: timing after\n[bank_path_figures max]"
step_done "extraction and timing after"

write_db $::env(BANK_CLOCK_RESULT)
write_verilog -remove_cells $physical $out/even.v
step_done "writing the evened-out top"
