r19: the top's whole sign-off run after its ECO
===============================================

The sign-off command ran every check of the top on the layout of run r18 after its ECO (commit
ffe9aed, `signoff run signoff/dbm_top.toml -j 6`, patience 6), with the bank of run r18, whose own
whole run had passed. The bench was that of commit ffe9aed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - What was seen
   * - lock, size, structure, design, placement, crossings, grid, equiv, macros, parasitics,
       corners, bench, coverage, lvs, rtl, routing, gatesim, mutants
     - pass
     - structure with the listed reserved bits; equiv and rtl with the bank's scan pins as in the
       RTL (one of 43,317 compare points of the RTL check rests on 20,000 random cycles); routing
       with no fault
   * - slack
     - pass
     - 42 of 42 items, setup and hold in both modes and at every corner, timed with the bank's
       Liberty views
   * - exceptions, clocks, constrained, sdc
     - pass
     - the constraint audit finished within the time-outs of patience 6, after 86 minutes
   * - electrical
     - fail
     - ``slew/func/SS: 220 pins over; worst load_slew46338/A 0.4741 ns (at most 0.32)``, the
       same in shift; 175 of the 220 are scan-enable pins
   * - power, ir
     - error
     - ``power.macro_mw: fakeram_256x128 must be a macro of the layout``
   * - drc, levels, goals, faults, record
     - not finished
     - the DRC deck was still running after two hours when the work of this day landed

Flat timing of the same layout is in run r18. Every miss is in the pending list.
