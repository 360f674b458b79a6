r45: the top's repair timed against budget views of the bank
============================================================

The bank's budgets break in every release (runs r30, r43 and r44), because the top's repair times
each bank through its extracted Liberty view, whose input arcs ask much less than the budget
leaves. ``flow/budget_view.py`` (``make bank-budget-view``) writes an SS and an FF view of the bank
from its extracted views in which every pin of a func port group is held to its window: an input
must arrive by the window's end after the clock's mean and an output takes the window from the
pin. The scan ports keep their extracted arcs, because a scan link between two banks budgeted at
both ends would have to take -208 ps. The top's repair stages then get these views in place of the
extracted ones (``make top-eco REPAIR_VIEWS_dbm_top='$(BUDGET_VIEW_LIBS)'``); the views, the budget
check, flat timing and the sign-off keep the extracted views.

Both trials ran in a work tree of their own with ``THREADS=4``, on a bank built from the same
files as that of runs r43 and r44, followed by ``make flat-timing`` and ``make budgets``. Trial A
ran from synthesis; trial B reused trial A's top up to global route and ran only its ECO stage
again. Neither ran the sign-off.

.. list-table::
   :header-rows: 1

   * - Trial
     - Top's final report, setup / hold
     - Flat func setup / hold, skew at SS
     - Budget rows that break
   * - release r44, extracted views everywhere
     - +11.8 / +9.9 ps
     - +4.9 / +7.6 ps, 92.2 ps
     - 25 of 56, worst -277.8 ps
   * - A: budget views in placement repair, clock tree, global route and the ECO, on the capped
       evening-out of commit 343d753
     - -14.6 / +0.9 ps (TNS -166.5 ps)
     - -14.6 / -5.8 ps, 122.8 ps
     - 15 of 56: 8 scan rows (worst -165.9 ps), 7 func rows, worst -34.9 ps (``alloc_count`` of bank 1)
   * - B: budget views up to global route, the ECO on extracted views, with the aimed evening-out
       of commit 149090d
     - +11.0 / +6.2 ps
     - -41.6 / -7.5 ps, 104.9 ps
     - 24 of 56, worst -254.4 ps (scan inputs of bank 1)

In trial A the ECO aimed at the budgets (``ECO before: setup worst -27.4 ps``, ``ECO after: setup
worst -52.1 ps, total -2127.0 ps``): paths that the budget views made too long for any repair took
its effort from the top's real paths, and the top lost its own setup. In trial B the ECO repaired
the real paths and the top closed its own timing, but the clock tree that the builder made against
the budget views spread the top's registers over 104.9 ps at SS (441.4 to 546.3 ps, against 61.7
ps in run r44), so flat setup and hold fail and the flat skew misses 100 ps; and with the ECO on
extracted views 24 rows break against trial A's 15. With the budget views, the write buses into the banks still
arrive up to 224 ps after their window (trial B) and the read data leaves the banks 145 ps late:
the floorplan's distances, not the repair's aim, set these crossings.

The layouts therefore keep the extracted views. The budget views stay in the Makefile, off by
default.
