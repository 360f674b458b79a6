r44: the release run, both levels signed off and flat timing met
================================================================

``make signoff`` (``THREADS=4``, ``SIGNOFF_CORES=8``) ran in a clean clone of commit 149090d with an
empty build folder, 65 minutes. It differs from run r43 only in the routed evening-out of the bank
clock pins: every pin is aimed at the middle of the top's registers less the middle of the bank's
own latency, from the bank's final report, and the step runs once before the ECO, where a late bank
may lose the delay buffers that the evening-out on the global routes gave it, and once after it,
where a bank is delayed only as far as its paths' slack allows. The bank was built again from
the same files as in run r43 and gives the same figures.

The step before the ECO::

    bank clocks: pins before u_bank0 247.7, u_bank1 260.5, u_bank2 261.9, u_bank3 207.0 ps
    bank clocks: top registers 401.7 to 463.5 ps, bank inside 165.3 to 234.7 ps, pins aimed at 232.6 ps
    bank clocks: u_bank0 loses its delay buffer u_bank0_clock_delay33416, about 247.7 ps to 217.7 ps
    bank clocks: u_bank1 loses its delay buffer u_bank1_clock_delay33419, about 260.5 ps to 230.4 ps
    bank clocks: u_bank2 loses its delay buffer u_bank2_clock_delay33420, about 261.9 ps to 231.9 ps
    bank clocks: u_bank3 loses 0 and gets 1 buffers, about 231.5 ps
    bank clocks: pins after u_bank0 225.9, u_bank1 238.9, u_bank2 240.4, u_bank3 228.8 ps
    ECO before: setup worst 82.4 ps, total 0.0 ps, hold worst -36.1 ps
    ECO after:  setup worst 11.8 ps, total 0.0 ps, hold worst 9.9 ps

The step after the ECO left every pin as it was (14.4 ps apart).

Sign-off
--------

Bank, ``signoff run signoff/dbm_bank.toml -j 8 --record``: ``SIGNOFF PASS dbm_bank: 28 passed``,
with the figures of run r43 (setup +27.4 ps, hold +7.1 ps, 45.6 mW, drop 0.745%, mutants at a
release 93.3% / 95.0%, coverage 100% / 100%).

Top, ``signoff run signoff/dbm_top.toml -j 8 --record``, 44 minutes::

    PASS  electrical   13 of 13 items passed, 467 s
    PASS  slack        42 of 42 items passed, 472 s
    PASS  power        4 of 4 items passed, 682 s
    PASS  ir           2 of 2 items passed, 1071 s
    PASS  clocks       16 of 16 items passed, 1695 s
    PASS  mutants      2 of 2 items passed, 1925 s
    PASS  drc          3 of 3 items passed, 2657 s
            note: 341478 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS dbm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r43
     - This run
   * - setup at SS / hold at FF
     - +13.2 / +9.4 ps
     - +19.3 / +9.4 ps
   * - static drop, VDD / VSS (limit 2.0%)
     - 1.65% / 1.78%
     - 1.65% (11.6 mV) / 1.78% (12.5 mV)
   * - power at TT, workload run, with the four banks
     - 316.3 mW
     - 316.5 mW
   * - mutants, all / control; coverage, lines / branches
     - 90.0% / 100%; 99.4% / 98.6%
     - 90.0% / 100%; 99.4% / 98.6%
   * - placed cells, cell area
     - 74,602, 10,715 um2
     - 74,608, 10,715 um2

The project's checks
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Run r43
     - This run
   * - flat timing, func, setup at SS / hold at FF
     - -11.2 / +7.6 ps
     - +4.9 / +7.6 ps
   * - flat timing, shift
     - +175.5 / +7.6 ps
     - +175.5 / +7.6 ps
   * - flat link loop, read command / link back (setup)
     - +291.2 / +14.7 ps
     - +271.6 / +36.4 ps
   * - flat clock at SS, insertion and skew
     - 389.2 to 501.8 ps, 112.5 ps
     - 388.2 to 480.4 ps, 92.2 ps
   * - flat clock at FF, insertion and skew
     - 238.5 to 304.1 ps, 65.6 ps
     - 235.2 to 304.1 ps, 68.9 ps
   * - hold buffers, share of cell area, top / bank / flat
     - 5.96% / 6.20% / 6.09%
     - 5.94% / 6.20% / 6.08%
   * - SLVT share, top / bank / flat
     - 14.2% / 6.1% / 10.1%
     - 14.2% / 6.1% / 10.1%
   * - scan shift, four-state reset run, routed floorplan and scan targets, fault targets
     - pass
     - pass
   * - final targets
     - fail
     - pass
   * - bank budgets in four placements
     - 28 of 56 rows break, worst -278.9 ps
     - 25 of 56 rows break, worst -277.8 ps

``make signoff`` ends with ``signoff: failed: budgets`` and nothing else. runs/signoff.csv holds
both levels' figures of this run. The layout pictures in doc/images are of this run
(``make doc-images``).

The budget rows that break, by group (flat margin, worst bank)::

    1 wr0_* wr1_* lk0_* lk1_*  input setup   banks 0 to 3, -96.3 to -277.8 ps (bank 3)
    1                          input hold    bank 0, -12.9 ps
    2 rd_en ... cfg_trim_dscp* input setup   bank 3, -34.6 ps; hold banks 1 and 2 (views), -0.3 and -2.4 ps
    3 rd_link*                 output setup  banks 0 and 3, -70.8 and -50.7 ps
    4 rd_data*                 output setup  banks 0 and 3, -119.9 and -122.4 ps
    5 wr_done* ... alloc_*     output setup  banks 0 to 3, -36.4 to -102.6 ps; hold bank 2, -1.4 ps
    6 scan_in* scan_out*       setup         every bank, -135.1 to -205.7 ps, in mode func

Inside the specification's windows, the write buses reach the far banks 450 to 630 ps after the
bank's clock, where the budget gives 350 ps: they come from the write stage in the north strip,
over the middle channel, to banks whose pins lie up to 300 um away. The top's repair times the
banks through their extracted views, which leave a bank's inputs much more time than the budget,
so it has no reason to shorten these wires. Run r45 tried the other way.
