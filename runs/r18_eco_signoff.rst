r18: the top's ECO, the bank signed off, and the project's own checks
=====================================================================

All figures are from commit ffe9aed.

Bank
----

The bank (the layout of run r11 with the scan-enable repair and 10 ps of hold margin on its
global routes) passed every check of the sign-off command::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed        (0.745% of 1.0%, 5.2 mV at the link store)
    PASS  mutants      2 of 2 items passed        (100% and 100%)
    PASS  coverage     3 of 3 items passed        (lines 97.0%, branches 92.0% by the bench)
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS dbm_bank

Setup slack is +22.5 ps at SS and hold +7.3 ps at FF, with 18,356 cells (3,051 um2), 3.6% hold
buffers and 4.5% SLVT. The figures went to runs/signoff.csv.

Top ECO
-------

The ECO stage ran on the routed top of run r17: the clock tree first, then setup and hold on
extracted parasitics in three rounds, then the router's repair of what was left.

.. list-table::
   :header-rows: 1

   * - Figure
     - before the ECO (r17)
     - after the ECO
   * - setup, slow corner (flow's final report)
     - -11.0 ps, TNS -21.9 ps
     - +0.1 ps, TNS 0
   * - hold, fast corner
     - +8.9 ps
     - +8.9 ps
   * - cells, hold buffers
     - 73,920, 5.2%
     - 76,574, 5.3%
   * - router faults
     - 1 (a short on M6)
     - 0

The clock-tree repair undid its only round, which brought the top's skew from 166.5 to 158.2 ps
but cost setup (-25.3 ps). The first ECO kept a round that left 434 opens, which is why the
router's repair now follows the timing repair.

Flat timing and the own checks
------------------------------

Flat timing of the top after its ECO with the four banks, on extracted parasitics::

    func slow setup: worst slack -4.3 ps, total negative slack -4.7 ps
    func slow setup: link loop, read command into the banks: worst slack 11.9 ps
    func slow setup: link loop, link back from the banks: worst slack 8.4 ps
    slow clk all       31220 pins  insertion  433.4 ..  597.0 ps  skew  163.6 ps
    slow clk top       12092 pins  insertion  468.0 ..  597.0 ps  skew  128.9 ps
    func fast hold: worst slack 7.6 ps, total negative slack 0.0 ps
    shift slow setup: worst slack 145.0 ps, total negative slack 0.0 ps
    shift fast hold: worst slack 7.6 ps, total negative slack 0.0 ps

The scan shift simulation passed through all 8 chains of the bank and all 9 of the top (the clk
chains of 3,891 to 3,896 flops through the four banks), and the four-state run saw no unknown
control output after reset. Each fault target failed as it must. The final targets failed on two
items, flat setup (-4.3 ps) and the flat clock (insertion up to 597.0 ps against 595, skew 163.6 ps
against 100). Without its 20 latest pins the top's tree ends at 530 ps: 13 registers of one
tracker slot (u_ingress.u_track0.g_slot[3].first_q) are clocked at 590 to 597 ps and 7 of
another at 540 to 546 ps. The first branch's clock gate stands in the channel between banks 0 and
1, at (156.2, 152.8) um, 25 um below the north strip, and the tree builder put four buffer levels
under it for its few registers, some of which placement had also put into that channel. Keeping
the clock gates and the trackers' registers out of the channels, or building that branch as one
net, is the next fix.

Mutants and coverage at the top
-------------------------------

The CI run on commit 1574d48 (20 minutes from a clean clone with an empty HOME) caught 26 of 30
mutants of all logic (86.7%) and 19 of 20 of control logic (95.0%) at the top, with lines covered
at 99.4% and branches at 98.6%. The survivors::

    dbm_bank_alloc.sv:55   one term of group_several stuck at 0 (bank 0)
    dbm_rf_64x64.sv:13     the link store's write clock inverted (bank 2)
    dbm_rd_arb.sv:98       open[3] inverted in the priority of two reads for bank 3
    dbm_steer.sv:178       a bit of reach stuck at 1 in the room compare
    dbm_qmgr_queue.sv:191  app_offer inverted where an append meets a refill (queue 13), control

The first, second and fourth were studied after run r09: each changes only what the
specification leaves free or what the ports do not show. The other two are new with the write
stage and still need tests. At the bank the mutant check passed at 100% with the bank's own bench;
the top's bench alone, which is what counts at a release, catches 36.7%.
