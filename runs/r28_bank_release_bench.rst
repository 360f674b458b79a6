r28: the bank's sign-off bench at a release
===========================================

The bank is tested where it stands, as ``dut.u_bank0`` of the top testbench. Its design file gave
that bench with the workload run alone, and the bank's own testbench came in as an extra bench. The
sign-off command does not count an extra bench at a release, so a release would have judged the
bank by the workload run alone, and that run catches 11 of its 30 mutants::

    PASS  mutants      2 of 2 items passed, 459 s
            note: all: 36.7% by the design's own bench alone, which is what binds at a release
            note: control: 70.0% by the design's own bench alone, which is what binds at a release

The bank's design file now lists all eleven runs of the top testbench, and the bank's sign-off
configuration names the workload run for power (``power.workload = "test=workload"``). The bank's
power therefore still comes from the top's workload traffic, from the same simulation as before.
We kept the bank's own testbench as the extra bench, because it still catches the three mutants
that the top's runs miss.

The other way was to make the bank's own testbench its sign-off bench, with a workload run of its
own. We did not take it, because the bank's power would then rest on traffic written to imitate the
top's rates instead of the top's workload itself, and the bank's recorded power, and with it the
top's own IR check, which takes the bank's power from the recorded figures, would move. With the
top's runs the bank's power figure stays representative by construction. The eleven runs take
14.4 s together, which is within the command's 40 s.

Results
-------

The sign-off command refuses a release with ``--only``::

    $ signoff run signoff/dbm_bank.toml --release --only bench,mutants,coverage -j 3 --out build/signoff/bank_release
    SIGNOFF ERROR: a release runs every check: drop --only

A whole release run needs the bank's layout and netlists, which were not in this build, so we ran
the nearest call that the command accepts, without ``--release``. Its notes give the figures that
bind at a release::

    $ signoff run signoff/dbm_bank.toml --only bench,mutants,coverage -j 3 --out build/signoff/bank_release
    PASS  bench        14 of 14 items passed, 422 s
    PASS  coverage     3 of 3 items passed, 425 s
            note: lines: 100.0% by the design's own bench alone, which is what binds at a release
            note: branches: 100.0% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed, 527 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
    SIGNOFF PARTIAL dbm_bank (not signed off): 3 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - before (commit 10e19a6)
     - after (commit 1262cb7)
   * - mutants at a release, all
     - 36.7% (11 of 30)
     - 93.3% (28 of 30)
   * - mutants at a release, control
     - 70.0% (14 of 20)
     - 95.0% (19 of 20)
   * - mutants with the extra bench, all and control
     - 100% and 100%
     - 100% and 100%
   * - coverage at a release, lines
     - 97.0%
     - 100% (265 of 265)
   * - coverage at a release, branches
     - 92.0%
     - 100% (75 of 75)
   * - coverage with the extra bench, lines and branches
     - 100% and 100%
     - 100% and 100%
   * - runs of the sign-off bench
     - 1
     - 11
   * - CI's call (lock, design, bench, mutants, coverage), 3 cores
     - 8 min 8 s
     - 9 min 54 s

The CI call ``signoff run signoff/dbm_bank.toml --only lock,design,bench,mutants,coverage -j 3
--out build/signoff/bank_ci`` passes all five checks. Most of its time goes into building the top
testbench for the bench, coverage and mutant checks. The other runs on the machine moved the times
by about a minute between calls.

The three mutants that the top's runs miss all sit in the write buffer's slot reservation for
entries close to the 16-cycle wait limit. The bank's own testbench catches them (the rewrite and
exhaust runs)::

    dbm_bank_wbuf.sv:116  bit 1 of near_count stuck at 0, in need_after_write
    dbm_bank_wbuf.sv:124  need_after_write[0] stuck at 0, in block_next
    dbm_bank_wbuf.sv:179  the saturation compare of wait_q stuck at 1 (control)

Their lines are covered by the top's runs, so the top testbench reaches the reservation but does not
show its fault. A step that holds one bank under reads with several writes waiting would be the
better test there.

The random run now prints its figures at the bank as well, so the bank has two more recorded
figures (random writes 1.96 and reads 1.894 a cycle). They were written to runs/signoff.csv with
``signoff run signoff/dbm_bank.toml --only bench --record -j 3``, and the other bench figures did
not change (writes 1.96 and reads 1.958 a cycle, 2,000 cycles).

Not run
-------

Power, IR and the gate-level simulation need the bank's layout and netlists, which this build did
not hold, so they were not run. The bank's power is expected to stay at 45.3 mW (run r18), because
the power check takes the same workload run as before. The next whole sign-off of the bank
simulates all eleven runs on both netlists from four starts each, which is 88 runs instead of 8.
