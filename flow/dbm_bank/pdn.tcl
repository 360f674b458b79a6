# Bank supply grid
# Rails on M1 and M2 along the rows, straps on M5 and M6 over the whole core, SRAMs included.
# The M6 straps are the partition's supply pins, which the top joins from M7.
# The M5 straps stand 2.7 um apart because they alone feed the macros' M4 supply pins. At 5.4 um
# one pair crossed the link store, and its drop was 1.5% against the bank's share of 1.0%.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs and link store
# Their supply pins are M4 stripes across the macro, which the M5 straps above them cross.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid macros -layers {M4 M5}
