r23: the top's whole sign-off run on the layout of run r22
==========================================================

The sign-off command ran every check of the top on the layout of run r22 after its ECO, with the
bank of run r18 (its own whole run passes) and the bank's typical view written again from that
bank, since the one in the build was older than the bank's final layout. The run was made from
commit a599c85 with ``signoff run signoff/dbm_top.toml -j 8 --record`` and patience 6, took
1 hour 44 minutes, and wrote the top's figures to runs/signoff.csv. Its verdict::

    SIGNOFF OPEN dbm_top (not signed off): 26 passed; open: power, ir, electrical; not applicable:
    frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - What was seen
   * - slack
     - pass
     - 42 of 42 items; setup +4.4 ps at SS and hold +8.6 ps at FF in the functional mode, shift
       +141.5 ps and +8.6 ps
   * - clocks
     - pass
     - latency 436.4 ps, skew 44.2 ps, port skew 22.2 ps, clock slew 30.8 ps
   * - electrical
     - open
     - ``slew/func/SS fail 102 pins over; worst u_qmgr.response_body_n[21]$_DFF_P_/SE 0.3979 ns
       (at most 0.32)``, the same in shift; 90 of them are scan-enable pins, 77 in the queue
       manager; capacitance and the TT and FF corners pass
   * - power, ir
     - open
     - ``power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero``
   * - drc
     - pass
     - 0 violations on 336 of 1,680 windows; 340,094 markers in the 16 rules that stock blocks
       break too, not judged (214,552 on the layout of r18, run r21)
   * - lvs, routing, macros, grid, placement
     - pass
     - 0 router faults
   * - bench, coverage, mutants
     - pass
     - writes 1.96 and reads 1.958 a cycle; lines 99.4% and branches 98.6%; mutants 27 of 30
       (90%) and control 19 of 20 (95%), with the same four survivors as before
   * - every other check
     - pass
     - lock, size, design, structure, crossings, equiv, parasitics, corners, gatesim, rtl,
       exceptions, constrained, sdc, levels, goals

One more ECO variant (run r24) was tried on the same routed layout in a copy of the build, and not
landed: design repair with 30% slew margins and the ECO's extra rounds. It ended as the landed one did,
with 65 pins at or over a limit, because every round after the second lost setup and was undone.
The scan enable's nets are buffered on estimated wires with half the limit in hand, and the routed
nets in the queue manager and the ingress come out over it; buffering them again on the global
routes is the next step.
