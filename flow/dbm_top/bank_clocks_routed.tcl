# Bank clock pins evened out on the routed top, on extracted parasitics
# The global routes priced the banks' tree nets unlike the router laid them, so the evening-out
# on the global routes (bank_clocks.tcl) delayed the wrong banks: the pins came 40 ps apart once
# routed in run r26, and 55 ps in run r43. Here the pins are read on extracted wires of the routed
# top and aimed at one arrival: a late bank loses delay buffers in front of its pin where
# BANK_CLOCK_REMOVE allows it, an early bank gets clock buffers in front of its pin, and only the
# nets that changed are routed again.
#   BANK_CLOCK_LIBS  the corner's Liberty files, the bank's view among them
#   BANK_CLOCK_DB    BANK_CLOCK_SDC  the routed top and its constraints
#   BANK_CLOCK_INSIDE the least and the most clock latency behind the bank's pin at SS
#   BANK_CLOCK_CAP   BANK_CLOCK_REMOVE  1 to cap the delay by the paths' slack, to allow removal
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

# Where the pins should be. Flat, the clock reaches the top's own registers and each bank's
# registers behind its pin, whose own tree adds BANK_CLOCK_INSIDE (the least and the most latency
# of its registers and macros at SS, from the bank's final report). Every pin is aimed at the one
# arrival that centres the banks' registers on the top's, within the tolerance. Aimed at the
# latest pin instead, the pins of run r43 came 33 ps apart, because the evening-out on the global
# routes had delayed banks 0 to 2 by 48 to 70 ps for a bank 3 that came out 54 ps early once routed,
# and the flat skew was 112.5 ps against 100.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tolerance 8.0
lassign $::env(BANK_CLOCK_INSIDE) inside_min inside_max
set bank_pins [lmap bank [dict keys $before] {string cat $bank /clk}]
set top_sinks {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[get_full_name $pin] ni $bank_pins} {
    lappend top_sinks $pin
  }
}
foreach sram [get_cells -filter "ref_name =~ fake*" *] {
  foreach pin [get_pins -quiet -of_objects $sram -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {clk rclk wclk}} {
      lappend top_sinks $pin
    }
  }
}
set top_arrivals [lmap pin $top_sinks {get_property $pin arrival_max_rise}]
if {[llength $top_arrivals] < 1000} {
  error "bank clocks: only [llength $top_arrivals] clock pins of the top's registers found"
}
set top_min [tcl::mathfunc::min {*}$top_arrivals]
set top_max [tcl::mathfunc::max {*}$top_arrivals]
set target [expr {($top_min + $top_max) / 2.0 - ($inside_min + $inside_max) / 2.0}]
puts [format "bank clocks: top registers %.1f to %.1f ps, bank inside %.1f to %.1f ps, pins aimed at %.1f ps" \
  $top_min $top_max $inside_min $inside_max $target]

# A bank is delayed only as far as the setup slack of the paths that it launches allows, less the
# ECO's margin of 10 ps, where the step follows the ECO (BANK_CLOCK_CAP). Without the cap one
# buffer of 18 ps took bank 0's link return from +14.2 to -1.4 ps. Before the ECO, the ECO repairs
# what the new pins cost, and a late bank may lose the delay buffers in front of its pin that the
# evening-out on the global routes gave it (BANK_CLOCK_REMOVE).
set capped [expr {[info exists ::env(BANK_CLOCK_CAP)] && $::env(BANK_CLOCK_CAP)}]
set removing [expr {[info exists ::env(BANK_CLOCK_REMOVE)] && $::env(BANK_CLOCK_REMOVE)}]
set margin 10.0
set allowance {}
foreach bank [dict keys $before] {
  set slack [worst_through [get_pins $bank/* -filter "direction == output"] max]
  dict set allowance $bank [expr {!$capped ? 1e9 : $slack eq "none" ? 0.0 : $slack - $margin}]
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M5-$::env(MAX_ROUTING_LAYER)
remove_fillers
global_route -start_incremental
set touched {}
set added {}
dict for {bank arrival} $before {
  # a late bank: the delay buffer that drives its pin goes, for as long as that brings the pin
  # closer to its aim; the pin then takes the arrival at that buffer's input
  set removed 0
  while {$removing && $arrival - $target > $tolerance} {
    set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects \
      [get_nets -of_objects [get_pins $bank/clk]] -filter "direction == output"]]
    if {[llength $driver] != 1 || ![string match "${bank}_clock_delay*" [get_full_name $driver]]} {
      break
    }
    set name [get_full_name $driver]
    set new [expr {$arrival - [get_property [get_pins $bank/clk] arrival_max_rise] \
      + [get_property [get_pins $name/A] arrival_max_rise]}]
    if {abs($new - $target) >= abs($arrival - $target)} {
      break
    }
    foreach net [get_nets -of_objects [get_pins -of_objects $driver]] {
      lappend touched [get_full_name $net]
    }
    unset_dont_touch $driver
    remove_buffers $driver
    if {[llength [get_cells -quiet $name]]} {
      error "bank clocks: delay buffer $name in front of $bank was not removed"
    }
    puts [format "bank clocks: %s loses its delay buffer %s, about %.1f ps to %.1f ps" $bank $name $arrival $new]
    set arrival $new
    incr removed
  }

  # an early bank: buffers in front of its pin
  # The buffer at the pin is a BUFx8, because it drives the bank's own clock wire to its root buffer
  # (6 fF). With two BUFx4 the bank was clocked 50 ps later where it lacked 44, and its last
  # register came to 599 ps flat, over the 595 ps that the tree may take. Further BUFx4 go upstream
  # of it for as long as each brings the pin closer to its aim. The pin's old net loses its
  # parasitics once it is cut, so the chain is counted by its own delay from its first input to the
  # pin.
  set count 0
  set load [get_pins $bank/clk]
  set stage 0.0
  while {!$removed && $target - $arrival > $tolerance && $target - $arrival > $stage / 2 && $count < 6} {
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
  puts [format "bank clocks: %s loses %d and gets %d buffers, about %.1f ps" $bank $removed $count $arrival]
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
