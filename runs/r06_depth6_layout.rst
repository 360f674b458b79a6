r06: both levels at depth 6
===========================

With the write buffer at depth 6 and six pre-allocated indices, the bank synthesized to 13,905
cells and the top to 35,530. The bank's inputs were given a minimum input delay of 25 ps, the
earliest a top register can change them at the fast corner, in place of 0.

.. list-table::
   :header-rows: 1

   * - Level and stage
     - Setup (ps)
     - Hold (ps)
     - Hold buffers
     - Cells
   * - bank, placed
     - +30.8
     - -7.7 (repaired after the tree)
     - 0
     - 16,605
   * - bank, clock tree
     - +21.7
     - +10.0
     - 0.9%
     - 17,158
   * - bank, global route
     - +26.5
     - +9.6
     - 1.9%
     - 17,580
   * - bank, final, extracted
     - +40.4
     - +7.7
     - 1.9%
     - 17,580
   * - top, placed
     - +31.2
     - -
     - -
     - 53,005

The minimum input delay brought the bank's hold buffers from 6.0% of cell area (r04) to 1.9%. The
bank's registers see the clock 189 to 215 ps after its pin at the slow corner, the cell SRAMs 163
to 172 ps. Utilization came out at 51% against the 53% the die was sized for, the routing met
with no violation, and the placed netlist proved equal to the RTL. The top placed with 21.1% SLVT
cells and passed the floorplan and scan target check (channels 11.88 um, nine chains traced).
