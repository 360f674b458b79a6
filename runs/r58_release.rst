r58: release 1.4
================

``make signoff THREADS=8 SIGNOFF_CORES=8`` ran in a clean clone of commit b8a1460 with an empty
build folder and an empty HOME, in 87 minutes (5,226 s). It ended::

    dbm_bank: SIGNOFF PASS dbm_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    dbm_top: SIGNOFF PASS dbm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: both levels and the project's checks passed

A first start of the same run at commit e147806 stopped in the bank's sign-off, which found no
bench: the patched copy of the bench was named in the Makefile after the includes whose rules
depend on it, so those rules had no such prerequisite. Commit b8a1460 names it ahead of them, and
the run was started again from a new clone. The synthesized top and the final DEFs of both levels
are byte for byte those of the last build of run r57 (cd41636), and the bank's figures equal
release 1.2's.

The top's sign-off, in part::

    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
          drop/VDD 1.7866 % (at most 2), drop/VSS 1.7784 % (at most 2)
    PASS  mutants      2 of 2 items passed
          all 86.667 % (at least 85), 26 of 30 caught; control 95 % (at least 70), 19 of 20
    PASS  coverage     3 of 3 items passed
          lines 99.538 % (at least 90), branches 98.839 % (at least 90)
    PASS  goals        3 of 3 items passed
          bench_writes_per_cycle 1.961 (at least 1.96), reads_behind_writes 0.003 (at most 0.005)
    figures: power_mw=310.01 setup_slack_ns=0.017028 hold_slack_ns=0.009612 cell_area_um2=9776.1

The project's checks (``make signoff-checks``) and, after the run in the same clone, ``make
cell-census power-split views doc-images``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 (r56)
     - Release 1.4 (r58)
   * - Top sign-off setup, hold
     - +19.3, +4.3 ps
     - +17.0, +9.6 ps
   * - Flat setup, hold in mode func
     - +12.3, +5.1 ps
     - +10.5, +5.1 ps
   * - Flat setup, hold in mode shift
     - +81.7, +5.1 ps
     - +122.5, +5.1 ps
   * - Link loop at SS, read command / link back
     - +255.6 / +17.4 ps
     - +281.3 / +20.5 ps
   * - Flat insertion, skew at SS
     - 449.6 to 514.3 ps, 64.7 ps
     - 456.1 to 513.3 ps, 57.2 ps
   * - Budgets
     - 88 of 88 rows, 5.4 ps at the least
     - 88 of 88 rows, 10.0 ps at the least
   * - Top cells, area
     - 67,031, 9,802.4 um2
     - 65,946, 9,776.1 um2
   * - SLVT, hold buffers of the top's cell area
     - 13.6%, 3.14%
     - 16.2%, 3.51%
   * - Top's own cells' power, total power at TT
     - 57.75 mW, 309.7 mW
     - 58.02 mW, 310.0 mW
   * - IR drop VDD, VSS
     - 1.81%, 1.77%
     - 1.79%, 1.78%
   * - Top model, least slack of a port group
     - ingress data hold at FF +9.5 ps
     - ingress credits setup at SS +1.3 ps (flat +20.2 ps)

Every scan chain shifted (eight of 3,893 to 3,898 flops and one of 67 at the top, eight of 596
and 597 in the bank), the four-state run found no unknown control output, and every fault target
was caught. The top's own cells draw 58.02 mW on the workload, 0.02 mW over the 58 mW that
release 1.2 set; of it, setup repair buffers and repeaters draw 24.13 mW and hold buffers
1.31 mW (``make power-split``). This is a miss and stays open.

The top bench of directed runs (``tb/unit/dbm_top_tb.sv``) and the top's extra bench in its
sign-off configuration came in commit 760b18b, after this run's commit, so its mutants count only
the locked bench: survivors 22 (``pkt_dst[1]`` inverted) and 91 (a head slot fixed while its
refill waits) stand here, and ``--only bench,mutants`` with the extra bench catches both (90.0% /
100%). ``make ci`` passed on commit 760b18b in a clean clone with an empty HOME in 957 s, beside
this run.

After the run, ``signoff run --release`` on the same build ended ``SIGNOFF PASS dbm_top: 30
passed`` and ``SIGNOFF PASS dbm_bank: 29 passed``, the record of this run's figures among them.

Not run: the bench's seeds in this clone (96 of 96 passed on the same sources in the development
checkout, ``make bench-seeds``).
