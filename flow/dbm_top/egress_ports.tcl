# Egress port cells into their register's tile
# The port buffers, and the inverters behind the registers' QN, join no tile of regions.tcl, so
# placement stacked all of them in the one row above the tiles' upper edge, 17 um from their
# pins, where the router could not reach the M1 pins of some (13 opens, run r50). Each cell from a
# tiled register to its pin joins that register's tile and goes to the lowest row under its pin,
# and detailed placement spreads them from there. Moved into the tile by detailed placement
# alone, they stacked in the tile's highest row instead.
# With the design's padding of one site they filled the two lowest rows, and the router left
# groups of four port buffers there without a wire (7 and 16 opens in two routes of run r57, each
# telling of more room as the cure). They keep two sites on either side, so that they spread
# over three rows.

source [file join [file dirname [info script]] port_chain.tcl]

proc egress_ports_to_tiles {} {
  set block [ord::get_db_block]
  set bottom [[$block getCoreArea] yMin]

  set joined {}
  foreach port [$block getBTerms] {
    if {![string match eg?_* [$port getName]]} {
      continue
    }
    lassign [port_chain $port 4] register chain
    if {$register == "" || [$register getRegion] == "NULL"} {
      continue
    }
    set region [$register getRegion]
    set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach inst $chain {
      if {[$inst getRegion] == "NULL" && [llength [[[$inst findITerm Y] getNet] getITerms]] <= 2} {
        $region addInst $inst
        $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] $bottom
        lappend joined $inst
      }
    }
  }

  return $joined
}

set egress_ports_joined [egress_ports_to_tiles]
set_placement_padding -instances $egress_ports_joined -left 2 -right 2
detailed_placement
check_placement -verbose
utl::info FLW 942 "Egress ports: [llength $egress_ports_joined] port buffers and inverters joined their registers' tiles."
