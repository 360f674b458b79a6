r11: the bank's M5 straps at half the pitch
===========================================

Run r10 left the bank's static IR drop at 1.52% against its 1.0% share, at the link store. The
macros' supply pins are M4 stripes across the macro, which only the M5 straps above them reach,
and at a pitch of 5.4 um one strap of each net crossed the 8.36 um link store. The M5 straps now
stand every 2.7 um over the whole core, with the same offset, width and spacing, so two pairs
cross the link store and six cross each cell SRAM. Only the supply grid script changed, and the
bank was laid out again from its floorplan at four threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 (5.4 um)
     - r11 (2.7 um)
   * - IR drop VDD / VSS
     - 1.516% / 1.508%
     - 0.745% / 0.728%
   * - setup, slow corner (flow's final report)
     - +40.4 ps
     - +25.2 ps
   * - hold, fast corner (flow's final report)
     - +7.7 ps
     - +7.3 ps
   * - cells, area
     - 17,580, 2,984 um2
     - 17,947, 3,018 um2
   * - hold buffers
     - 1.9% of cell area
     - 2.4% of cell area
   * - SLVT share of cells
     - 5.7%
     - 4.8%
   * - router violations
     - 0
     - 0

The worst point is still in the link store, now 5.2 mV below the pins. The sign-off checks grid,
routing, power and ir were run on this layout. The whole sign-off of the bank with this grid is
run r13.
