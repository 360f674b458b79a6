r50: the third set of bank windows, and a top whose repair holds them
=====================================================================

The third set of windows (Deming-BM Design Specification, Bank port budgets) takes the figures of
the new top on release 1.0's bank from run r49, with 15 ps above each for the spread of the banks'
clocks. We built the bank on it and then the top on that bank, and changed the top until it held
every row. Every build ran with ``THREADS=4`` in a work tree of its own, from placement or from the
clock tree onwards where only the top changed. The builds are named here by letter.

The bank on the third set
-------------------------

The bank closes on the third set. Its sign-off (``signoff run signoff/dbm_bank.toml``, without
``--record``) passed every check::

    SIGNOFF PASS dbm_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with +19.1 ps of setup at SS, +4.1 ps of hold at FF and 45.8 mW, against +27.4 ps, +7.1 ps and
45.6 mW in release r47. The read data's window of 0.655 ns leaves the bank 123 ps, and its output
registers at the south edge need less.

The tops
--------

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Global route, setup (TNS)
     - Middle's congestion
     - After the ECO, setup / hold
     - Flat setup, clock skew
     - Budget rows that break
   * - A
     - the top of commit a785e34 on the new bank
     - -40.4 ps (-549 ps)
     - 101
     - +12.4 / +4.3 ps
     - -17.8 ps, 126.3 ps
     - 3 of 88, worst -10.1 ps
   * - B
     - A on windows widened to A's figures (write buses 0.67 ns, status 0.645 ns)
     - -24.7 ps (-162 ps)
     - 110
     - +12.7 / +5.5 ps
     - +12.7 ps, 69.0 ps
     - 3 of 88, worst -11.4 ps
   * - C
     - A with strong egress delay cells and 5 ps of hold margin at the banks
     - -16.8 ps (-46 ps)
     - 210
     - the ECO's route left 123 opens
     -
     -
   * - D
     - C with the setup repair timed through the budget views
     - -70.8 ps (-612 ps)
     - 163
     - the detailed route left 13 opens
     -
     -
   * - E
     - D with the egress port cells in their tiles and the ECO's routes after each cleanup
     - -59.0 ps (-603 ps)
     - 202
     - +11.3 / +4.7 ps
     - +11.4 ps, 53.8 ps
     - none, 5.0 ps at the least
   * - F
     - B's windows with C's cells and D's repair
     - -79.2 ps (-2,606 ps)
     - 98
     - +11.3 / +5.2 ps
     - +11.3 ps, 65.9 ps
     - none, 9.8 ps at the least

Build A missed the flat targets. Its egress registers were clocked 80 to 100 ps past the mean
once routed, because the delay cell in front of each of their leaves was a BUFx2 that drove the
whole leaf (up to 42 clock pins, 24 fF, 93 ps and 184 ps of slew)::

    42   23.6  184.0   92.8 1353.2 ^ egress_clock_delay27070/Y (BUFx2_ASAP7_75t_R)
              184.6    6.0 1359.3 ^ u_read.u_egress1.out_data[215]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

That put the flat clock at 480.8 to 607.1 ps against 595 ps and 100 ps of skew, and padded the
hold of every path from the dequeue engines' select registers into the egress registers with six
buffers. The flat setup miss of -17.8 ps was on the PFC pause inputs, which flat timing counts
from a bank register 65 ps after their capture registers. With the 10 ps that the fast budget view
then asked over each input's lower end, the top's hold buffers came to 9.54% of its cell area
against 10%. The delay cells are now BUFx12 in SLVT aiming at 15 ps past the mean, and the view
asks 5 ps (build C).

Builds A and B broke 3 rows each, but not the same ones: the write buses into banks 1 and 3 and a
status output in A, the write buses into bank 3, ``rd_en`` of bank 0 and the read data of bank 0
in B, by up to 11.4 ps. The top's repair timed the banks through their extracted views, so its
side of a crossing lands wherever the placement puts it, and moves 15 to 25 ps from one build to
the next. Widening a window to one build's figures does not hold the next. From build D on, the
repair stages and the ECO time the banks' setup through the slow budget view, which holds each
crossing to its window.

Builds C and D did not route. In D the router left 13 opens on the M1 pins of egress port buffers
stacked in the row above the egress tiles, and the flow stopped::

    Error: detail_route.tcl, 79 Design has unrouted nets.

All 2,228 port buffers and inverters between the egress registers and their pins stood in that one
row at y 17.28 um, 17 um above their pins, since they belonged to no tile and placement keeps other
cells out of a region. They now join their register's tile and start in the lowest row under their
pin (``flow/dbm_top/egress_ports.tcl``). In C the ECO's repair rounds routed with up to 1,154
faults, were undone, and left 123 opens on the egress port nets at extraction; a third cleanup
that we tried there for the side-by-side hold chains left 38. In E's first ECO the last repair
round found nothing to repair and so routed nothing, and the nets that the cleanup before it had
changed kept no wires (42 opens at extraction). The ECO now routes the nets of each cleanup
before its repair rounds, and E's ECO then passed.

Build F shows the same for windows widened to A's figures, but its bank missed the sign-off (see
below). Build E is the committed flow. It holds every budget row at SS and FF, through the bank's views
and flat, with 5.0 ps at the least, and meets the flat targets (setup +11.4 ps, hold +4.7 ps,
insertion 442.7 to 496.5 ps, skew 53.8 ps). Its hold buffers are 7.42% of its cell area (6.05% in
r47).

The worst scan-enable slew at SS of each top after its detailed route, against the limit of
0.32 ns, with every clock gate on its nearest leaf: A 146.3 ps, B 128.6 ps, C 112.9 ps, E
128.9 ps (also after its ECO) and F 197.7 ps; D did not route. The bank's is 215.1 ps (build E's
bank), and the new top on release 1.0's bank gives 131.5 ps with the flow of commit a785e34 and
134.2 ps with that of build E.

The south strip
---------------

The congestion summed over the south strip's middle (x 280 to 320 um, y 20 to 40 um) was 1,047 in
r47. The new tops give 101 to 210. The review of the egress read path expected the widest cut
under banks 1 and 2 (Deming-BM Design Review, E1); over the strip under bank 1 the congestion is
0 in A, 19 in E and 20 in the new top on release 1.0's bank (below), and under bank 2 it is 1, 0
and 1: at most 15 gcell edges over their capacity there.

The new top on release 1.0's bank
---------------------------------

The same flow as build E, with the bank built on release 1.0's constraints (run r47's windows, with
the current bank flow), gives the routability figures of the change without the new bank:

.. list-table::
   :header-rows: 1

   * - Top
     - Middle's congestion
     - Detailed route
   * - r47
     - 1,047
     - 0 faults
   * - new top on r47's bank (flow of commit a785e34)
     - 224
     - 7 markers (2 opens), 0 after mending
   * - new top on r47's bank (flow of build E)
     - 225
     - 0 markers; after the ECO +10.4 ps of setup and +4.9 ps of hold
   * - new top on the third set (build E)
     - 202
     - 1 marker, 0 after mending

What was not run
----------------

Builds A to E ran no sign-off of the top; the release run r51 signs off the top of build E's flow.
The bank of builds B and F was signed off once and failed by 1.5 ps of setup on
``wr1_data[179]`` at SS, with 85 ps left inside for the write buses at 0.67 ns, so windows that
wide do not hold in the bank. A sign-off of F's top was stopped after its timing checks had passed,
once E had closed.
