r03: choice of the write-buffer depth
=====================================

The sustained workload (65-byte packets at 0.98 cells a cycle on both ingress ports, destinations
spread evenly, schedulers at line rate) showed 1.882 writes a cycle at depth 4, under the 1.96
goal. The bench found the MACs waiting for credits in 118 of 2,000 window cycles, with the credit
round trip under load near 7.5 cycles although a lone cell's credit returns in 5. The closed-loop
throughput model gave 1.960 from depth 4 on, because it leaves out the cycles that a buffered cell
waits behind reads.

.. list-table::
   :header-rows: 1

   * - Depth
     - Bank cells, synthesized
     - Model, writes a cycle
     - Workload run, writes a cycle
   * - 4
     - 11,123
     - 1.960
     - 1.882
   * - 5
     - 12,264
     - 1.960
     - 1.960 (ingress unit bench with the top bench)
   * - 6
     - 13,489
     - 1.960
     - 1.960

Depth 6 is both the depth nearest the bank's 23,000-cell estimate and one that meets the goal, so
it stands (run r05: writes 1.960, reads 1.955). The pre-allocated index queue grew to six entries
with it, so that each ingress port can hold its full 12 credits.
