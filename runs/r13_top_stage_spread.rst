r13: the top with the write stage placed freely, stopped at global route
========================================================================

The first layout with the write stage for banks 2 and 3 (commit 87109e5 with the bank of run r11)
was stopped after global route, before detailed routing, because it had got worse than run r08.

.. list-table::
   :header-rows: 1

   * - Stage
     - r08 setup (ps)
     - r13 setup (ps)
     - r13 hold (ps)
   * - placed
     - +37.5
     - +18.1
     - -
   * - clock tree
     - +9.2
     - +19.7
     - +10.0
   * - global route, repaired
     - -337.2
     - -403.5
     - -81.9

The global route ended with 1,120 gcell edges short of tracks (r08: none), the tightest area at
(301.0, 174.4) um, which is the foot of the north strip over the channel between banks 1 and 2.
The worst paths::

    u_ingress.u_steer.wr1_data_n[157] -> u_wr_stage.wr1_data[157]/D          -403.51
    u_wr_stage.wr0_data[227]          -> u_bank3/wr0_data[227]               -177.26
    u_ingress.u_steer.wr1_en[0]       -> u_ingress.u_steer.cand_q[13]/D      -176.90
    u_read.u_deq0.cell_select[3]      -> u_read.u_deq0.cell_meta[28]/D       -174.08
    u_bank3/rd_link[9]                -> u_trim.fifo[10]/D                   -146.84

Placement had spread the stage's 1,100 registers over x = 155 to 447 um (median 365 um), so along
that stretch the buses into the stage and the buses out of it ran side by side. Setup repair on the
congested routes then added 14,910 buffers and resized 23,154 cells, and the hold repair that
follows left -81.9 ps into the descriptor SRAMs' write data. The scan enable also reached the clock
gate copies, which are made after the enable's repair at placement, at up to 1.15 ns of slew.

Fixes for the next run: an inclusive region 60 um wide over the channel between banks 1 and 2
holds the stage, and the scan enable is repaired again after the clock gates are copied, with half
the slew limit kept for the routes.
