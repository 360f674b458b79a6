# Bank constraints as the timer reads them, for the port windows check

foreach lib $::env(WINDOWS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(WINDOWS_NETLIST)
link_design $::env(WINDOWS_TOP)
read_sdc $::env(WINDOWS_SDC)

write_sdc -no_timestamp -digits 4 $::env(WINDOWS_WRITTEN)

# ports and the time unit of the written constraints
set ports [open $::env(WINDOWS_PORTS) w]
puts $ports "time_unit [format %.6g [sta::unit_scale time]]"
foreach port [get_ports *] {
  puts $ports "[get_property $port direction] [get_full_name $port]"
}
close $ports
