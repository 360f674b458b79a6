r47: the release run, with buffers in series and side-by-side hold chains taken out in the ECO
==============================================================================================

``make signoff`` (``THREADS=4``, ``SIGNOFF_CORES=8``) ran in a clean clone of commit bb0e9f4 with an
empty build folder, in 77 minutes, with a trial of four threads beside it for the first seven. It
differs from release r44 only in the top's ECO, which now takes out the cells that the census had
found to serve no function: a buffer whose only load is another buffer within 5 um, and every hold
chain after the first that opens on the same net (``flow/dbm_top/series_cleanup.tcl``). r44's top
held 45 and 17 of them. The cleanup runs before the ECO's repair, which routes and mends the nets
that it changed, and once more after it, for those that the repair's own rounds add, with one
more repair round behind it. The bank and the top up to its ECO were built from the same files as
in r44 and are the same layouts::

    [INFO FLW-0980] Series cleanup: 40 buffers in series and 9 hold chain openers taken out.
    [INFO FLW-0980] Series cleanup: 5 buffers in series and 10 hold chain openers taken out.
    ECO before: setup worst 82.4 ps, total 0.0 ps, hold worst -36.1 ps
    ECO after:  setup worst 11.4 ps, total 0.0 ps, hold worst 9.9 ps
    ECO router markers left: 0

A first version that ran the cleanup only before the repair left 5 buffers in series and 10 chains
on the final top, all added by the repair itself, with flat setup at +4.9 ps as in r44. Run again
after the repair without another repair round, it left 21 nets open, which the router's mending
that follows did not route, and the extraction stopped (RCX-0577).

Sign-off
--------

Bank: ``SIGNOFF PASS dbm_bank: 28 passed``, with the figures of r44 (setup +27.4 ps, hold +7.1 ps,
45.6 mW, drop 0.745%). Top: ``SIGNOFF PASS dbm_top: 29 passed; not applicable: frozen, antenna,
rebuilt, faults, record``, in 48 minutes, with every check that r44 passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release r44
     - This run
   * - top setup at SS / hold at FF (sign-off)
     - +19.3 / +9.4 ps
     - +18.0 / +9.4 ps
   * - static drop, VDD / VSS (limit 2.0%)
     - 1.65% / 1.78%
     - 1.65% / 1.78%
   * - power at TT, workload run, with the four banks
     - 316.5 mW
     - 316.4 mW
   * - top cells, cell area
     - 74,608, 10,714.5 um2
     - 74,713, 10,721.3 um2
   * - buffers in series / hold chains opening beside another
     - 45 / 17 on 17 nets
     - 0 / 1 on 1 net
   * - top hold buffers
     - 7,676 (5.94%)
     - 7,816 (6.05%)
   * - flat func setup / hold
     - +4.9 / +7.6 ps
     - +10.8 / +7.6 ps
   * - flat link loop, read command / link back
     - +271.6 / +36.4 ps
     - +271.7 / +36.5 ps
   * - flat clock at SS, insertion and skew
     - 388.2 to 480.4 ps, 92.2 ps
     - 388.2 to 480.4 ps, 92.2 ps
   * - SLVT share, top / flat
     - 14.2% / 10.1%
     - 14.1% / 10.0%
   * - bank budgets in four placements
     - 25 of 56 rows break, worst -277.8 ps
     - 25 of 56 rows break, worst -277.9 ps

The top has 105 cells more than in r44: the 45 buffers and 17 openers went, and the ECO's hold
repair added 140 hold buffers more than in r44. Flat setup gained 5.9 ps, and the link loop and
clock figures are those of r44. The budget rows are r44's within 1 ps (run r46 gives what limits
them).

``make signoff`` ends with ``signoff: failed: budgets`` and nothing else: flat timing, scan shift,
the four-state reset run, the final targets, the routed floorplan and scan targets, and the fault
targets pass. runs/signoff.csv holds both levels' figures of this run, and the layout pictures in
doc/images are of it (``make doc-images``).
