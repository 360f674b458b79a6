r08: the top routed to GDS
==========================

The top took the plan's derived strip heights (north 56.16 um, south 41.04 um) and a 43.2 um core
band in which the descriptor SRAMs stand against the north edge over 8.5 um of open rows, so the
band keeps its M2 and M4 tracks along its length. The outline became 597.24 by 276.48 um. The
egress pins now spread under their own banks, and the pins on the notch stop inside the die,
where the router had left 30 to 71 faults on pins across its edge. Each clock gate is copied for
each 40 um square that holds six or more of its registers (125 copies on 231 gates), which kept
the gated branches from running late once routed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - TNS (ns)
     - Hold (ps)
     - Router
     - Cells
     - Hold buffers
   * - placed
     - +37.5
     - 0
     - -
     - -
     - 52,073
     - 0
   * - clock tree
     - +9.2
     - 0
     - +10.0
     - -
     - 57,766
     - 4.2%
   * - global route, repaired
     - -337.2
     - -69.5
     - +10.0
     - no edge short of tracks
     - 73,077
     - 7.2%
   * - final, extracted
     - -298.8
     - -26.6
     - +9.2
     - 0 violations
     - 73,077
     - 7.2%
   * - flat, both levels
     - -297.2
     - -122.0
     - +7.7
     - -
     - -
     - -

The flat clock report over all 30,116 flop and SRAM clock pins of the top and its four banks gave
insertion 473 to 562 ps and skew 89 ps at the slow corner, within 595 ps and 100 ps.

Every setup miss is on the write buses into bank 3. Their registers sit at the west end and the
bus runs 450 to 520 um; it met after placement and after the tree, but on the global routes the
nets come out 1.5 to 3 times their straight length, climbing to M7 around the banks' pin rows, and
lose about 300 ps. Moving the write-data registers midway along the north strip overloaded the
west half and global route failed, and a 1.5 times wire estimate at placement made it worse. The
fix is in the RTL: a register stage on the write bus for the far pair of banks, or a copy of the
bus for each half, with the credit loop counted again. It is open. Detailed routing was started
with this miss known, because no placement change could reach it and the route showed the notch
pin faults that global route did not.
