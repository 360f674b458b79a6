r21: the top's whole sign-off run on the layout of run r18, to the end
======================================================================

Run r19 had stopped while its DRC deck was running. The sign-off command ran every check of the top
again on the same layout (the top of run r18 after its ECO, with the bank of run r18), from commit
6cb69bb with ``signoff run signoff/dbm_top.toml -j 6`` and patience 6. The constraint checks ended
73 minutes in and the DRC deck 126 minutes in, the last of the run. Its verdict was ``SIGNOFF FAIL dbm_top (not signed off): 26 passed; failed: record; open:
power, ir, electrical``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - What was seen
   * - lock, size, design, structure, placement, grid, crossings, equiv, parasitics, slack, bench,
       corners, coverage, lvs, macros, rtl, gatesim, routing, exceptions, clocks, constrained, sdc,
       mutants
     - pass
     - as in run r19
   * - drc
     - pass
     - ``ran 258 rules``, 0 violations; the deck ran on 336 of the die's 1,680 windows, and 214,552
       markers in 16 rules that stock blocks break too were not judged
   * - levels, goals
     - pass
     - the bank's own whole run says PASS; writes 1.96 a cycle (at least 1.96)
   * - electrical
     - open
     - ``slew/func/SS: 220 pins over; worst load_slew46338/A 0.4741 ns (at most 0.32)``, the same in
       shift
   * - power, ir
     - open
     - ``power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero``,
       also with version 1.6d of the command
   * - record
     - error
     - ``runs/signoff.csv has no row for dbm_top: run once with --record, and commit it``
   * - frozen, rebuilt, antenna, faults
     - not applicable
     - nothing frozen or rebuilt, no antenna rules in the kit, no fault listed

The misses are those of the pending list of commit 6cb69bb. The layout of run r22 replaces this
one, and its whole run is r23.
