r30: the release run
====================

``make signoff THREADS=4 SIGNOFF_CORES=8`` ran in a clean clone of commit 575586a with an empty
build folder: both levels from synthesis to GDS with the top's ECO, the bank's views, the whole
sign-off of the bank and of the top (each with ``--record``), then flat timing and the project's
checks. The bank's layout and views, and the top up to its ECO, were built there and are the ones
signed off.

While the bank's sign-off ran, a trial on the same layouts (run r26f) showed that evening out the
banks' clock pins on the ECO'd top's extracted wires takes the flat clock skew from 121.5 to 81.6
ps. The loop of ``make signoff`` was held after the bank's sign-off, the clone was brought forward
to commit bd336f0, which adds that step to the ECO stage (the commits between change documents,
records, the pending list, the list of the project's checks, which gains the budget check, and the
make include of the hand-off views, and none touches a stage before the ECO), ``make top-eco``
rebuilt the top's ECO, and the loop went on with the top's sign-off and the project's checks. The
bank's sign-off ran before the change and its layout is the same at both commits. The top's routed
DEF after its ECO is identical to that of run r26f: the bank's pins were reached 42.2 ps apart
before the step and 5.3 ps after it.

Bank
----

``signoff run signoff/dbm_bank.toml -j 8 --record``, 27 minutes::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
    PASS  drc          3 of 3 items passed
            note: 21740 markers lie in 11 rules that stock blocks break too, and are not judged
    SIGNOFF PASS dbm_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank
   * - setup at SS / hold at FF
     - +27.4 / +7.1 ps
   * - slew at SS, worst pin
     - 0.279 ns (limit 0.32)
   * - power at TT, workload run
     - 45.6 mW
   * - static drop, VDD / VSS
     - 0.745% / 0.728% (limit 1.0%)
   * - mutants, all / control
     - 30 of 30 / 20 of 20 (at a release 93.3% / 95.0%)
   * - coverage, lines / branches
     - 100% / 100%
   * - die area
     - 17,935 um2 (goal at most 17,940)

Top
---

``signoff run signoff/dbm_top.toml -j 8 --record``, 2 hours, on the bank's run above::

    PASS  bench        15 of 15 items passed
    PASS  power        4 of 4 items passed
            note: each dbm_bank counts with the 45.6 mW of its own run
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 2.2557 % (at most 2), 15.8 mV at u_bank3 (517.344, 108.897)
            fail drop/VSS: 2.0823 % (at most 2), 14.6 mV at u_bank3 (517.344, 108.513)
    PASS  mutants      2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
            note: 328396 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF FAIL dbm_top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Top
   * - setup at SS / hold at FF
     - +15.5 / +9.4 ps
   * - slew at SS, worst pin
     - 0.263 ns, a clock gate's test enable (limit 0.32)
   * - power at TT, workload run, with the four banks
     - 315.8 mW
   * - static drop, VDD / VSS
     - 2.26% / 2.08% at the banks' pins (limit 2.0%); the top's own cells 1.69% / 1.78%
   * - mutants, all / control
     - 27 of 30 / 19 of 20
   * - coverage, lines / branches
     - 99.4% / 98.6%
   * - die area
     - 165,120 um2 (goal at most 165,130)
   * - port skew, worst port group at SS
     - 13.9 ps (limit 41.7)

The drop misses because each bank's 45.6 mW now counts: in run r29 the bank's run did not match
its GDS and the banks were left out. The worst nodes are the banks' own, which the analysis puts at
each bank's centre, worst on banks 1 and 3 (15.5 and 15.8 mV on VDD) and about 11 mV on banks 0
and 2. The top's own cells stay within the limit.

The project's checks
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, func
     - setup +10.6 ps at SS, hold +7.6 ps at FF; shift +148.5 / +7.6 ps
   * - flat link loop
     - read command +244.3 ps, link back +16.3 ps
   * - flat clock at SS
     - 31,220 pins, insertion 510.9 to 592.5 ps, skew 81.6 ps
   * - scan shift, four-state reset run
     - pass (every chain shifted back; every control output known)
   * - final targets, routed floorplan and scan targets
     - pass (hold buffers 8.61% of the top, 6.20% of the bank, 7.32% flat; SLVT 14.0%, 6.1%, 10.0%)
   * - bank budgets in four placements
     - fail: 24 of 56 rows, worst -261.6 ps on the write buses into bank 3 and -254.0 ps on the
       scan inputs of bank 1 in mode func; the read commands hold
   * - fault targets
     - every planted fault caught

``make signoff`` ends with ``signoff: failed: signoff-top signoff-checks``. runs/signoff.csv holds
both levels' figures of this run.

After the run
-------------

A first attempt at the drop, M7 straps every 5.4 um over the whole outline in a copy of the build,
left 48 router faults, 25 of them opens among the egress pins of the south strip, so its layout
did not route and its drop was not measured. The bench's newest step, which catches the fourth
top mutant, ran on its own (runs r31 and r32) and not in this run.
