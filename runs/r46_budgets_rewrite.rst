r46: the bank's budgets rewritten from the top's crossings, and the top's hold padded at the banks
==================================================================================================

Release r44 signs off both levels, but 25 of the 56 budget rows break: the top delivers the write
buses to the far banks up to 278 ps after their window, and four hold rows miss by up to 12.9 ps.
Three more ways were tried, each in a work tree of its own with ``THREADS=4`` on the files of
commit 2de82b7: A rewrites the one set of windows from what the top gives at the worst placement,
B leaves the windows and pads the top's side of the hold rows in its ECO, and C widens each window
only as far as r44's bank already holds it. None ran the sign-off, and none is in the layouts.

What each side can take
-----------------------

The budget check was run once more on r44's layouts with one group for each name pattern and empty
windows, so that each row gives the top's figure itself. The bank alone, timed on its routed
parasitics with its own constraints, gives what it leaves for each pattern: its window plus its
slack. At SS the two fit for every pattern but two, and at FF for all but one:

.. list-table::
   :header-rows: 1

   * - Ports
     - Top, worst placement (ps, flat)
     - Bank leaves (ps)
   * - ``wr0_data``, ``wr1_data``, latest
     - 627.8 (bank 3)
     - 608.2, 597.2
   * - ``wr0_en``, ``wr1_en``, latest
     - 402.7 (bank 0)
     - 399.7
   * - ``lk*`` index, link and tag, latest
     - 613.1 (bank 3)
     - 628.6
   * - ``rd_en``, latest
     - 334.6 (bank 3)
     - 368.4
   * - ``rd_link``, ``rd_data``, status, taken outside
     - 620.8, 572.4, 602.7
     - 644.0, 595.6, 615.6
   * - ``scan_in``, ``scan_out`` in mode ``func``
     - 505.7, 486.4
     - 625.8, 621.2
   * - ``wr0_data``, earliest
     - 11.2 (bank 0, with the bank's view)
     - 12.6

Trial A: windows from the worst placement
-----------------------------------------

The windows were set about 15 ps above the top's figures: 0.65 ns for the write and link-write
data, 0.42 and 0.45 ns for the two kinds of enables (which open the write buffer's clock gates,
130 ps ahead of the bank's registers), 0.35 ns for the read commands, 0.63, 0.585 and 0.61 ns for
the link, read data and status outputs, and 0.55 ns for the scan ports. A first version also
lowered the write buses' earliest change to 5 ps for bank 0. The bank built on it ended at
+0.4 ps of setup and -10.6 ps of hold on the write data: repair had sized the input buffers up for
setup, and a hold buffer ahead of a capture register costs about twice its FF delay at SS, which
the 0.65 ns window does not leave. With the lower ends as before, the bank built on the new windows
closes its own timing (+3.4 ps on ``wr0_data``, +4.5 ps of hold, timed as above).

The top built on that bank did not route::

    [WARNING DRT-9910] 154 violations are left after 12 rounds; this layout does not close.
    Violations left: 97 Open, 14 Corner Spacing on M3, 11 Corner Spacing on M2, ...
      5 at ( 229.10 10.12 ) - ( 230.18 11.21 ): more nets than tracks
      4 at ( 326.69 9.22 ) - ( 326.76 9.31 ): more nets than tracks
    Error: detail_route.tcl, 79 Design has unrouted nets.

Synthesis of the top reads the bank's timing view, so the new bank gave the top another netlist and
another placement. Its global route left 3,556 gcell edges over their adjusted capacity by 5,259
tracks, against 2,479 edges and 3,742 tracks in r44, and the excess grew most in the south strip
at the middle channel: the congestion summed over x 280 to 320 um and y 20 to 40 um was 1,262
against 829. The places that the router left lie in the same part of the strip, between x 170 and
330 um. Both egress ports' muxes gather on either side of the middle channel, because each takes
the read data of all four banks: bit 100 of egress 0 is an AO221 of banks 0 and 1 and an AO32 of
banks 2 and 3 at x 224 to 233 um, and the egress registers stand between x 160 and 330 um. In this
top, 521 port buffers stood between x 220 and 340 um in the south strip, about 450 of them for the
egress data (231 in r44), each with a wire back to its pin under the port's home banks. Read data coming in and egress data going out share the same
horizontal tracks. A run that kept more of M2 and M3 free there for the cells' pins raised the
global route's excess to 44,117 tracks on 23,702 edges and was stopped at global route.

Trial B: the top's hold padded in its ECO
-----------------------------------------

The windows stayed as they are. The ECO on r44's routed top timed the banks' hold through the fast
budget view, which holds every budgeted pin to its window's lower end (``make bank-budget-view``),
and setup through the extracted views::

    ECO before: setup worst 82.4 ps, total 0.0 ps, hold worst -55.0 ps
    ECO after:  setup worst 10.7 ps, total 0.0 ps, hold worst 4.3 ps
    [INFO RSZ-0046] Found 108 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2074 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release r44
     - Trial B
   * - budget rows that break
     - 25 of 56 (4 of them hold)
     - 24 of 56 (no hold row)
   * - read data out of banks 1 and 2, setup figure
     - 410.3, 441.9 ps (pass)
     - 507.4, 525.2 ps (break)
   * - top's final report, setup / hold
     - +11.8 / +9.9 ps
     - +10.7 / +9.7 ps
   * - flat func setup / hold
     - +4.9 / +7.6 ps
     - +5.2 / +7.6 ps
   * - top hold buffers, share of cell area
     - 5.94%
     - 6.38%

The hold rows pass, but the repair also resized 1,095 cells on the way, and the read data rows of
banks 1 and 2 and the link row of bank 2 now break setup. One row fewer breaks, for 2,074 more buffers, so the trial
was not taken.

Trial C: windows that r44's bank already holds
----------------------------------------------

Each window was widened towards the top's figure only as far as the bank of r44 keeps positive
slack, so that the bank would not need repair: 0.59 ns for the write and link-write data, 0.39 and
0.435 ns for the enables, 0.35 ns for the read commands, 0.63, 0.585 and 0.61 ns for the link, read
data and status outputs, 0.55 ns for the scan ports, and lower ends of 15 ps for the reset and
trim codepoint and -10 ps for the status. On r44's layouts only the write data at banks 1 and 3,
the write enables at bank 0 and the hold rows of the write buses at bank 0 and the read commands at
bank 2 would still break. But synthesis reads the windows too, so the bank came out as another
netlist. It closes the windows with room (+34.9 ps of setup at SS and +5.8 ps of hold at FF, timed
alone), and the top built on it routed, but not in time::

    6_final_timing.rpt: setup worst slack (slow) -86.4 ps, total -1097.7 ps; hold -4.8 ps
    ECO before: setup worst 37.2 ps, total 0.0 ps, hold worst -29.8 ps
    ECO after:  setup worst -55.2 ps, total -751.0 ps, hold worst 4.6 ps
    func slow setup: worst slack -54.2 ps, total negative slack -1165.1 ps
    budgets: FAIL, 18 of 80 rows break their budget, worst -106.2 ps (group 1 wr0_data* input setup at u_bank1, SS)

Its global route started at -359.3 ps against -135.5 ps in r44, and its worst paths after the ECO
run from bank 0's ``wb_free`` to the steering registers. The top's side of the crossings grew
everywhere: the write data reach bank 1 696 ps after its clock (627 ps in r44) and ``wb_free``
of bank 0 takes 702 ps to its register (603 ps), although the new bank gives its outputs about
30 ps earlier. At global route the worst paths were the steering's own loop, from
``u_ingress.u_steer.wr0_en[0]`` to ``cand_q`` (-179.3 ps), and bank 0's ``rd_link`` into the read
arbiter (-171.9 ps), and some steering and ingress tracker flops stood in the channel between banks
0 and 1. The bank clock pins stood between 236.6 and 290.5 ps on the global routes, against 213.6 to
276.0 ps in r44. A clock gate of the second ingress tracker, moved by the clock tree step after the
scan-enable tree was built, was left on a leaf 112 um away, with 1,009 ps of slew at its ``SE`` pin
at global route and 593 ps still after the ECO. We did not find in this session which of these
set the top's timing back. The scan-enable leaf that a moved clock gate keeps is a weakness of the
tree's script: in r44 no gate moved that far, and the sign-off's slew check passes there.

What limits the budgets
-----------------------

The windows that trials A and C wrote hold on the bank's side. What stops them is the top: it
must be laid out again on the new bank, and neither top built on a new bank closed, one for want of
tracks in the south strip's middle and one in timing. The south strip's middle is at the edge of
what the router can take, so a change of netlist that has nothing to do with it can leave it
unrouted. The read
data rows have the same cause, since the read data of banks 0 and 3 runs to the middle and back.
The next step is to mux the read data in each half before it crosses the middle, so that about
512 wires of each port cross it, and to hold the egress registers under their pins, then to build
both levels on the windows of trial A. That changes the frozen RTL.

Not run: the sign-off of any trial, flat timing and the budget check of trial A's top, which
never routed.
