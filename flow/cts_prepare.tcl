# SRAM clock pins off the clock nets before the tree is built
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the
# flops beside them. cts_hang_macros.tcl joins each pin to the register tree after it is built.
# The clock pins of hardened partitions stay, so that the tree allows for the partitions' own
# insertion delay.

set clock_nets {}
foreach pin [all_registers -clock_pins] {
  dict set clock_nets [[sta::sta_to_db_net [$pin net]] getName] 1
}

set ::dbm_detached_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "dbm_bank"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [dict exists $clock_nets [$net getName]]} {
      lappend ::dbm_detached_clock_pins [list $iterm $net]
      $iterm disconnect
    }
  }
}
utl::info FLW 940 "[llength $::dbm_detached_clock_pins] macro clock pins taken off the clock nets."
