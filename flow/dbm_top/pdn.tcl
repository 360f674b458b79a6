# Top supply grid
# Rails on M1 and M2 and straps on M5 and M6 where the top has cells, M7 straps over the whole
# outline, with a grid of their own over the banks' M6 supply pins, and a mesh on M8 and M9 over
# everything.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells and the upper mesh, whose M9 straps are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M5 straps every 2.7 um would take the top rows of the north strip from 16.8 to 12.5 mV of drop,
# but between the descriptor SRAMs they left too few tracks for the SRAMs' pins, and the router
# shorted a signal to an SRAM's supply pin there.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
# The mesh takes 59% of M8 and M9, which carry no signals. At a 21.6 um pitch the static drop
# reached 9.6% of the supply, against the top's 2.0%. The kit allows straps of 2 um at most,
# so the pitch is cut rather than the straps widened.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The via arrays that pdngen would put between M6 and M7, and between M8 and M9, break the kit's
# via spacing rules, so their cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# banks
# The sign-off's drop analysis feeds a block's whole current into the middle of each of its supply
# pins. With the core's M7 straps alone, 5 um from the middle of banks 1 and 3, most of the drop at
# their pins lay on their own M6 straps. A bank grid with M7 straps takes the place of the core's
# over the bank, so each grid repeats the core's straps at the same places and adds pairs on
# either side of the middle: one pair for banks 0 and 2, where a core pair already stands there,
# and three for banks 1 and 3. Each grid's M6 to M7 vias take the bank's M6 straps.
foreach {grid banks offset extra pairs} {
  banks_even {u_bank0 u_bank2} 0.92 67.32 1
  banks_odd {u_bank1 u_bank3} 6.296 64.96 3
} {
  define_pdn_grid -name $grid -macro -instances $banks -voltage_domains CORE
  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset $offset
  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.256 -pitch 1.6 -offset $extra \
    -number_of_straps $pairs
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid $grid -layers {M7 M8}
}

# descriptor SRAMs
# Each draws about 8.6 mW through a footprint of 8.4 x 33.6 um, which the core's straps crossed
# with one M5 strap and at most one M7 strap a net, so the SRAMs saw the worst drop of the top.
# Their M4 supply pins join M5 straps every 1.08 um, and M6 and M7 straps every 2.7 um take the
# current up to the mesh. The router reaches the SRAMs' pins over the first 3 um of the macro on
# M5, so the M5 straps keep to the side away from the pins: with a strap 0.6 um from the pins it
# shorted a signal to an SRAM's supply pin there. Pins face west on unflipped SRAMs and east on
# flipped ones, so each kind has a grid of its own. The core's straps keep 1.08 um off the pin
# edges.
foreach {grid orient offset} {srams_west R0 4.68 srams_east MY 1.28} {
  define_pdn_grid -name $grid -macro -cells fakeregfile_128x64 -orient $orient -voltage_domains CORE \
    -halo {1.08 0 1.08 0}
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset $offset \
    -number_of_straps 4
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.256 -pitch 2.7 -offset 1.38
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid $grid -layers {M7 M8}
}
