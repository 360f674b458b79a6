r17: the top routed with the write stage held above the middle channel
=====================================================================

The write stage's region was raised 20 um above the foot of the north strip and widened to 80 um
(x = 253.5 to 333.5 um, y = 198.2 to 228.2 um), with the soft blockage west of bank 0 kept. The run
went from global placement to GDS at commit 4e9dfca, with the bank of run r18.

.. list-table::
   :header-rows: 1

   * - Stage
     - r08 setup (ps)
     - r17 setup (ps)
     - r17 hold (ps)
     - r17 cells, hold buffers
   * - placed
     - +37.5
     - +21.2
     - -
     - -
   * - clock tree
     - +9.2
     - +31.3
     - +10.0
     - -
   * - global route, repaired
     - -337.2
     - -218.9 (TNS -3.1 ns)
     - +8.0
     - 73,920, 5.2%
   * - final, extracted
     - -298.8
     - -11.0 (TNS -21.9 ps)
     - +8.9
     - 73,920, 5.2%

Global route ended with 4,865 tracks of overflow (r08: 6,470), all edges with free tracks, and the
tightest area in the core band. The worst path there was a single one, from the link history to a
link-write enable (-218.9 ps), which detailed routing took to a few ps. Detailed routing left one
short on M6. The final report had three endpoints short::

    u_wr_stage.wr0_data[135]      -> u_bank3/wr0_data[135]                 -10.97
    ig1_meta[18]                  -> u_ingress.u_port1.kept[18]/D          -6.26
    u_bank3/alloc_count[1]        -> u_ingress.u_steer.usable_q[9]/D       -4.62

These went to the ECO (run r18). The SLVT share was 21.0% of cells.
