# Egress registers' clock, delayed to the top's mean arrival and a little past it
# The egress registers stand over their pins (regions.tcl), so their outputs have no wire of their
# own to meet the ports' hold, which counts from the mean clock arrival of the top's registers. The
# tree builder put one port's registers 53 ps before that mean at FF, and hold repair then padded
# 570 of their outputs by 123 ps with 4,478 buffers, which crowded the rows over the pins until
# the router left 347 opens there (run r49). A later clock also gives the far banks' read data
# more time to reach them, and the outputs have time to spare. Delay cells go onto each leaf net of
# the tree in front of its egress registers alone, until those registers' mean arrival lies past
# the mean of all registers of clk. Each cell drives the whole leaf, so it must be as strong as
# the tree's own leaf buffers (run r50).

set block [ord::get_db_block]
set lead $::env(EGRESS_CLOCK_LEAD)
set delay_cell $::env(EGRESS_CLOCK_CELL)

source [file join [file dirname [info script]] port_chain.tcl]

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# egress registers by the leaf net of their clock
set leaves [dict create]
foreach port [$block getBTerms] {
  if {![string match eg?_* [$port getName]]} {
    continue
  }
  set register [port_register $port]
  if {$register == ""} {
    continue
  }
  set clock [$register findITerm CLK]
  dict set leaves [[$clock getNet] getName] [$register getName]/CLK 1
}

set target [expr {[mean_arrival [all_registers -clock clk -clock_pins]] + $lead}]
set inserted 0
set before {}
set after {}
dict for {net names} $leaves {
  set pins [get_pins [dict keys $names]]
  set arrival [mean_arrival $pins]
  lappend before $arrival
  for {set step 0} {$step < 6 && $arrival < $target} {incr step} {
    insert_buffer -buffer_cell $delay_cell -load_pins $pins -buffer_name egress_clock_delay \
      -net_name egress_clock
    incr inserted
    estimate_parasitics -placement
    set arrival [mean_arrival $pins]
  }
  lappend after $arrival
}
utl::info FLW 972 [format "Egress clock: %d delay cells on %d leaf nets, the earliest leaf from %.1f to %.1f ps at SS against %.1f ps." \
  $inserted [dict size $leaves] [tcl::mathfunc::min {*}$before] [tcl::mathfunc::min {*}$after] \
  $target]
