r43: a release run with the bank grids, both levels signed off
================================================================

``make signoff`` (``THREADS=4``, ``SIGNOFF_CORES=8``, the Makefile's defaults) ran in a clean clone
of commit 343d753 with an empty build folder: both levels from synthesis to GDS with the top's ECO,
the bank's views, the whole sign-off of each level (each with ``--record``), then flat timing and
the project's checks. It took 66 minutes. The layouts are those of run r42, the bank grids of the
top and the routed evening-out of the bank clock pins capped by the paths' slack.

Bank
----

``signoff run signoff/dbm_bank.toml -j 8 --record``, 10 minutes::

    PASS  electrical   13 of 13 items passed, 65 s
    PASS  slack        36 of 36 items passed, 65 s
    PASS  power        3 of 3 items passed, 421 s
    PASS  ir           2 of 2 items passed, 460 s
    PASS  drc          3 of 3 items passed, 559 s
            note: 21740 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 574 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
    SIGNOFF PASS dbm_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The bank is the bank of run r30 (the same RTL, settings and scripts): setup +27.4 ps at SS, hold
+7.1 ps at FF, 45.6 mW, static drop 0.745% (5.2 mV).

Top
---

``signoff run signoff/dbm_top.toml -j 8 --record``, 44 minutes, on the bank's run above::

    PASS  electrical   13 of 13 items passed, 405 s
    PASS  slack        42 of 42 items passed, 410 s
    PASS  power        4 of 4 items passed, 599 s
            note: each dbm_bank counts with the 45.6 mW of its own run
    PASS  ir           2 of 2 items passed, 1218 s
    PASS  mutants      2 of 2 items passed, 1949 s
    PASS  drc          3 of 3 items passed, 2630 s
            note: 341248 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS dbm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release r30
     - This run
   * - setup at SS / hold at FF
     - +15.5 / +9.4 ps
     - +13.2 / +9.4 ps
   * - static drop, VDD / VSS (limit 2.0%)
     - 2.26% / 2.08%, a miss
     - 1.65% (11.6 mV) / 1.78% (12.5 mV)
   * - power at TT, workload run, with the four banks
     - 315.8 mW
     - 316.3 mW
   * - mutants, all / control
     - 90.0% / 95.0%
     - 90.0% / 100%
   * - placed cells, cell area
     - 75,719
     - 74,602, 10,715 um2

The top is signed off for the first time: the bank grids of run r42 bring the drop at the banks'
supply pins within the top's 2.0% on both rails, and every other check passes as in run r30.

The project's checks
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, func
     - **setup -11.2 ps at SS** (``ig0_data[256]`` into ``u_ingress.u_port0.data[256]``), hold +7.6
       ps at FF; shift +175.5 / +7.6 ps
   * - flat link loop
     - read command +291.2 ps, link back +14.7 ps (hold 22.5 / 23.2 ps)
   * - flat clock at SS
     - 31,220 pins, insertion 389.2 to 501.8 ps, **skew 112.5 ps** (limit 100); the top 401.8 to
       463.5, bank 3 389.2 to 466.8, bank 2 424.2 to 501.8
   * - scan shift, four-state reset run, routed floorplan and scan targets
     - pass
   * - final targets
     - fail on the flat setup and skew above; hold buffers 5.96% of the top, 6.20% of the bank,
       6.09% flat; SLVT 14.2%, 6.1%, 10.1%
   * - bank budgets in four placements
     - fail: 28 of 56 rows, worst -278.9 ps on the write buses into bank 1
   * - fault targets
     - every planted fault caught

``make signoff`` ends with ``signoff: failed: signoff-checks`` (targets-final and budgets).
runs/signoff.csv holds both levels' figures of this run.

Why the flat clock misses
-------------------------

The routed evening-out of the bank clock pins read::

    bank clocks: pins before u_bank0 247.7, u_bank1 260.6, u_bank2 261.9, u_bank3 207.0 ps
    bank clocks: u_bank0 takes its last buffer back, 24.9 ps past the pin's arrival, 3.4 allowed
    bank clocks: u_bank3 takes its last buffer back, 47.1 ps past the pin's arrival, 35.3 allowed
    bank clocks: pins after u_bank0 247.7, u_bank1 260.6, u_bank2 261.9, u_bank3 228.8 ps

and the evening-out on the global routes, in the log of the global route stage::

    Bank clock pins at SS on the global routes: u_bank0 225.0, u_bank1 213.6, u_bank2 217.4, u_bank3 276.0 ps.
    8 clock buffers in front of the banks: u_bank0 273.1, u_bank1 280.4, u_bank2 287.0, u_bank3 275.9 ps.

The global routes priced bank 3's clock 276 ps and the router laid it at 207 ps, so the step
delayed banks 0 to 2 by 48 to 70 ps for a bank that was in fact the earliest. Routed, the only
cure the step had was to delay bank 3 by 54 ps, which the slack of the paths that bank 3 launches
did not allow. Each bank's own tree spreads its registers over 77.5 ps behind its pin, so the pins
may lie at most 22.5 ps apart for a flat skew of 100 ps; they lay 33.1 ps apart. The flat setup miss
is on an ingress input, whose external delay counts from the mean of every register of both levels:
with banks 0 to 2 late, that mean moved later than the top's own registers that the input reaches.

Run r44 follows with the fix.
