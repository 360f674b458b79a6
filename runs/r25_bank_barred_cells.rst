r25: the bank without barred cells, and hold repair that pads only misses
=========================================================================

The signed-off bank of run r18 held cells that the platform bars. Its placement repair runs in the
detailed placement stage, which sets no dont-use list, so the repair sized cells freely. The
floorplan and scan target script now fails on a barred cell in a placed or routed layout, and on
the layout of r18 it found::

    FAIL cell _13941_ is a barred INVxp67_ASAP7_75t_L
    ...
    FAIL 2677 barred cells

918 of them were HB1xp67 repeaters, the rest INVxp33 and INVxp67 sizes of the synthesized logic.
``barred-fault`` turns one BUFx2 of the placed bank into an HB1xp67 and is caught.

The placement repair now sets the dont-use list itself (flow/place_repair.tcl, both levels). In
the same rebuild the clock tree and global route stages repair hold only where it misses its
margin (``tools/hold_repair.tcl``), which the top needed (run r26). The bank was rebuilt from its
placement stage on commit 185e59e and its targets hold on the routed layout: no barred cell,
utilization 51.0% as placed, every chain of 596 or 597 flops.

.. list-table::
   :header-rows: 1

   * - Figure (the flow's own reports)
     - r18
     - r25
   * - barred cells
     - 2,677
     - 0
   * - setup at SS, placed / clock tree / global route / final
     - +24.4 / +3.2 / +10.1 / +21.0 ps
     - +32.9 / +11.7 / +16.1 / +32.0 ps
   * - hold at FF, final
     - +7.6 ps
     - +7.6 ps
   * - hold buffers, clock tree / final
     - 612 / 1,471 (3.6% of cell area)
     - 2,521 / 2,655 (6.2%)
   * - standard cells, final
     - 18,356 (3,051 um2)
     - 19,606 (3,174 um2)
   * - router faults
     - 0
     - 0

Setup gained 11 ps, because the barred sizes are slow. For the same reason the short paths got
faster, and the clock tree's hold repair needed four times the buffers. The bank still keeps its
hold buffers under the specification's 10%. The bank's whole sign-off on this layout is run r27.

Its whole sign-off, run r27 (``signoff run signoff/dbm_bank.toml -j 4`` on commit 185e59e, 41
minutes), passed every check but the record::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    FAIL  record       18 of 20 items passed
            fail measured: 2 recorded figures were not measured: bench_random_reads_per_cycle, bench_random_writes_per_cycle
            fail cell_area_um2: 3173.6, recorded as 3050.7 (within 61)
    SIGNOFF FAIL dbm_bank (not signed off): 28 passed; failed: record

Setup came to +27.4 ps, hold to +7.1 ps and power to 45.6 mW. The record fails because this
run was not recorded: the cell area moved with the rebuild, and the two random-run figures come
from the bench of run r28, which this run's configuration did not have yet. ``make signoff``
records each level's figures, so the release run renews them.
