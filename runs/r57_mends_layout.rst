r57: two mends of the top, and its layout laid out afresh
=========================================================

Revision 2 had two faults at the top. Steering took each cell's own ``dst`` field, which the
block reads from a packet's first cell alone, so a later cell whose MAC left another value there
went to the other bank pair. And a trimmed packet always released the lossless pool, also when it
had been charged lossy because its class turned lossless while it was queued. The mends keep the
packet's ``dst`` from its first cell in ``dbm_ingress`` and carry the popped descriptor's lossless
bit with the trim release, which admission now takes from the pool that it names. Revision 2's
counter clears and ID were taken into ``rtl/`` at the same time, so the top is laid out afresh from
the RTL instead of by an ECO on release 1.2. These builds ran at 8 threads in a checkout of the
commits named below, with a bank built from the same commits.

The locked bench now paces its MACs and schedulers at line rate (50 cells in 51 cycles) and varies
the fields of later cells. On it, in the simulator with seed 1:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Before the mends (1ee17b5)
     - After (48971d9)
   * - workload, writes / reads a cycle
     - 1.9610 / 1.8340
     - 1.9610 / 1.9580
   * - random, writes / reads a cycle
     - 1.9110 / 1.8150
     - 1.9615 / 1.9130

On the RTL before the mends the ingress and trim unit benches stop at elaboration, since the trim
release had no lossless bit. On copies of the mended RTL that each undo one mend, the ingress
bench's ``fields`` phase finds a later cell of port 1 in bank 2, outside the pair of egress 0
(2,203 errors), its ``trim`` phase reads ``lossless_occ`` 2042 after a trim of a packet charged
lossy, and the trim bench finds a release marked lossless for a packet charged lossy. Each passes
on the mended RTL (``make unit-tests``, 19 of 19 runs).

Route: groups of four port buffers without a wire
-------------------------------------------------

The first route (build 1) ended with 7 opens, each at the M1 output pin of an egress port buffer in
the two lowest rows (``eg1_data[44]`` to ``[47]`` and ``[174]`` to ``[176]``), and the router's own
note named more room as the cure. Taking up the wires of the cells within a micron of each marker
and routing again (build 2, in the route hook) moved the opens to four other groups of four
(``eg1_data[12]`` to ``[15]`` and three more, 16 opens), so that change was not kept. The port
cells had filled the two rows beneath their pins at the design's padding of one site. With two
sites on either side of every egress port cell (``flow/dbm_top/egress_ports.tcl``) they spread
over three rows, and the route ended with no marker in every later build.

Admission: a sixth term in the room update
------------------------------------------

With the mends the top missed setup by 92.7 ps behind the clock tree, on paths from steering's
credit state (``owed``) and ``pkt_rem`` into the lossy room ``ly_room``, where release 1.2 rebuilt
on the same machine kept +18.8 ps. The trim count had become a sixth term of the room update, and
synthesis put one more adder level behind the late charges of the cycle's first cells (837 ps of
data path). Summing the lossy releases ahead of their register (6b8e6d7) gave the room update its
five terms again: +2.7 ps behind the tree, the room paths at +25.7 ps, and +11.7 ps after the ECO.

Budgets and the reset's port buffer
-----------------------------------

On that build (``make budgets``) 2 of 88 rows broke, both hold of the banks' outputs at bank 2 at
FF: ``alloc_index[36]`` into ``u_ingress.u_steer.cand_q[84]`` by 7.2 ps (its register clocked
21.1 ps after the bank's mean, 23.4 ps from the pin) and ``rd_data[30]`` by 1.5 ps. The ECO times
the outputs by their extracted arcs, so it does not see a window. A last round of the ECO now reads
a fast view that holds every output to its window and pads what keeps less than 5 ps
(``tools/eco_window.tcl``): worst hold against the windows -17.3 ps before, +4.6 ps after, 237 hold
buffers, and the budgets pass 88 of 88 with 10.0 ps at the least.

``signoff run --only slack,electrical`` on that build failed ``port_buffers`` on ``rst_n``. The
port buffering passes over ``rst_n``, and in release 1.2 a timing buffer of global placement stood
between the pin and the synchronizer by chance. Here the placement repair removed it. A port
buffer is now put on ``rst_n`` after the placement repair, marked so that later repairs keep it
(``flow/dbm_top/reset_buffer.tcl``).

The last build (cd41636)::

    ECO before setup worst -64.6 ps, total -2556.0 ps, hold worst -4.7 ps
    ECO after  setup worst 10.5 ps, total 0.0 ps, hold worst 12.1 ps
    Window round before setup worst 10.5 ps, hold worst -17.3 ps
    Window round after  setup worst 10.5 ps, hold worst 4.6 ps
    budgets: pass, 88 rows within their budget, least margin 10.0 ps
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    figures: period_ns=0.833 setup_slack_ns=0.017028 hold_slack_ns=0.009612

Flat timing on the build before the last two changes gave +11.8 ps and +5.1 ps in mode ``func``,
+152.0 ps and +5.1 ps in mode ``shift``, insertion 449.1 to 506.9 ps and skew 57.8 ps at SS. The
whole sign-off of both levels and the project's checks ran in the release run r58.
