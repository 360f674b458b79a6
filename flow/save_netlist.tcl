# The netlist of one saved database, without the physical-only tap cells
read_db $::env(SAVE_DB)

set taps {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] == "CORE_WELLTAP"} {
      lappend taps [$master getName]
    }
  }
}
write_verilog -remove_cells $taps $::env(SAVE_NETLIST)
