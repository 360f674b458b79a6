r49: the egress read path relieved in the south strip, and why trial C of r46 came out slower
=============================================================================================

Run r46 left the bank's budgets open: windows from the worst placement close the bank, but the top
built on that bank left 97 opens in the south strip's middle, where both egress ports' muxes
gathered, and trial C's top came out 55 ps slower for a cause that was not found. This run changes
the egress read path as the plan's floorplan describes it, lays it out, and looks for trial C's
cause. Every layout here ran with ``THREADS=4`` in a work tree of its own. The build folders of
these trials did not survive a restart of the machine; the figures below are those read from
their reports when they ran, and the layouts that the budgets and the release rest on are built
again in run r50 and the release run r51.

The RTL change
--------------

Each half of the south strip now picks between its own two banks for each egress port
(``rtl/dbm_egress_half.sv``, kept whole by synthesis), and the two words of a port meet in an OR
ahead of its egress register (commit 9be633d). The reason is run r46: the congestion summed over x
280 to 320 um and y 20 to 40 um rose from 829 (release r44) to 1,262 on the top built on a new
bank, and the router left 97 opens there. With the pre-muxes, egress 0's word from the east half
and egress 1's word from the west half cross the middle, about 1,030 wires against about 2,060
(Deming-BM Design Specification, Strip heights).

The change adds no register. ``make rtl-change-equivalence`` proves the top's synthesized netlist
equal to the RTL frozen at 4a025cd, with the bank as a box on both sides (commit 6077838)::

    rtl-change-equivalence: EQUIVALENT

All eleven bench runs pass with seed 1 on the changed RTL, and ``make bench-seeds`` ran seeds 1 to
8 of every run: 88 of 88 passed. At the top the mutants caught are 90.0% of all and 100% of the
control mutants, and the bench covers 99.41% of lines and 98.61% of branches, as in release r47
(a CI run of the changed RTL).

The steering stage's two assertions
-----------------------------------

``make assertions-fault`` plants three faults in copies of steering and runs the bench on each
(commits 3c93159 and 94eb5f3). Each was caught first by its own assertion: a far bank's candidate
index that skips the write registers' cells but not the stage's (``index_in_flight_twice``, run
mixed, seed 1), room against empty entries a cycle too short (run mixed, seed 1), and room against
queued indices a cycle too short (run conflict, seed 1). The Deming-BM Design Review, Review of the
write stage, gives the messages.

Floorplan trials
----------------

The pre-muxes and the egress registers are found by query and placed by region
(``flow/dbm_top/regions.tcl``, commit 13d87be): the pre-muxes of each half in the upper 12 um of
the south strip under their banks, with the dequeue engines' select registers found from the
pre-mux's buffers, and the egress registers in 16 tiles per port over their pins. Soft blockages
keep global placement out of every channel, and hard ones out of each channel's last 16 um at both
ends. These trials ran on release r47's bank and were judged at global route:

.. list-table::
   :header-rows: 1

   * - Trial
     - Layout
     - Setup at global route (ps)
     - Middle's congestion
   * - r47
     - release 1.0
     - -33.2 (TNS -528)
     - 1,047
   * - 1
     - egress pins spread under each port's banks, egress registers in tiles
     - +2.2
     - 210
   * - 2
     - egress pins packed beside the middle channel
     - -250
     - 141
   * - 3
     - as 2, with an ingress region and channel blockages
     - -353
     - 385
   * - 4
     - packed pins, the select registers with their pre-mux, metadata in the tiles
     - -221
     -
   * - 5
     - as 4, with the pins spread
     - -198
     -
   * - 6
     - packed pins, blockages at the channels' mouths
     - -128
     -
   * - 7
     - spread pins, blockages at the channels' mouths
     - -65.8 (TNS -130)
     - 212

Trial 1's hold buffers rose to 9.5% of cell area, because the register that the port budgets count
from moved, and the ingress inputs were padded against it. Packed pins cut the far bank's wire to
the egress register from about 440 to 310 um, but each packed trial ended 23 to 252 ps worse than
the same floorplan with spread pins (2 against 1, 4 against 5, 6 against 7). Trial 7 is the committed
floorplan: the pins stay spread (``flow/dbm_top/pins.tcl``).

Trial C of run r46
------------------

The new bank did not make the top slower; its views gave the top better figures than r44's bank.
Any change of the bank gives the top another synthesized netlist, because synthesis reads the
bank's slow view, and so another placement. Three global placements of r47's own netlist with
other seeds gave -57.7, -158.8 and -216.3 ps at global route, so the top's layout moves by
hundreds of picoseconds from one placement to the next. Trial C's placement held 17 short nets
across the mouth of the channel between banks 0 and 1 (y 168 to 180 um). The global router took
each over bank 0 or 1 on M7 to the south strip and back, about 270 um in place of a few, which put
up to 180 ps on the write data to bank 1 and on bank 0's ``wb_free``. The bank clock pins came
about 20 ps later because the top's own tree came later. The fix is the hard blockages at each
channel's ends, which keep cells out of the mouths (trial 7, one such detour left). In the release
run r51 the write buses into bank 1 and the status outputs of bank 0 hold their budget rows with
14.8 ps and more, so no such detour costs a crossing there; the detours themselves were not
counted in that layout.

The scan-enable leaves
----------------------

A clock gate that the clock tree step moved kept its scan-enable leaf. Every clock gate now takes
its nearest leaf after that step (``flow/scan_enable_leaves.tcl``, commits 96f6e4f and 68160e1),
and every stage from the tree on logs its worst scan-enable slew (FLW-0964). Before the change a
gate stood 181 um from its leaf in one build.

Egress clock and tiles
----------------------

The top built on the first new bank with the scan-enable leaves and the hold view ended global
route at -84 ps with 11.7% of its cell area in hold buffers: one port's egress registers were
clocked 53 ps before the top's mean at FF, and hold repair padded 570 outputs by 123 ps with 4,478
buffers. After its ECO the route left 347 opens along the 8 um tiles' upper edge. The egress
registers' leaf nets now get delay cells until those registers are clocked 30 ps past the mean at
SS, within what the sign-off's clock check allows for port registers, and the tiles are 16 um tall
(``flow/dbm_top/egress_clock.tcl``, commit 198e4b5). The next build ended global route at +2.1 ps
with no TNS and 6.0% of hold buffers, and its detailed route left 16 opens on the M1 pins of
egress port buffers packed along a tile's upper edge, which one site of padding beside every cell
in detailed placement now prevents (commit e262d58).

The new top on release 1.0's bank
---------------------------------

With those changes, the top built on a bank with r47's windows ended global route at -78.5 ps
with 5.4% of hold buffers and 223 in the middle, routed with 0 violations, and after its ECO gave
+7.7 ps of setup and +7.5 ps of hold. Against the second set of bank windows its worst figures,
flat at SS and FF:

.. list-table::
   :header-rows: 1

   * - Ports
     - Top's figure (ps)
     - Second set's window (ns)
   * - write buses, latest / earliest
     - 612.3 (bank 3) / 24.8 through the bank's views, 25.4 flat (bank 0)
     - 0.025 to 0.645
   * - read commands, earliest
     - 16.8 (bank 2)
     - 0.025
   * - ``rd_link``
     - 634.0 (bank 0)
     - 0.64
   * - ``rd_data``
     - 637.0 (bank 0), 633.7 (bank 3)
     - 0.60
   * - status
     - 611.3 (bank 0)
     - 0.62
   * - ``scan_in``, ``scan_out`` in mode ``func``
     - 583.0, 565.5
     - 0.55

The read data, the scan ports and the earliest read commands break the second set, and the link
return and status keep less than the 15 ps that a new bank may move them. The third set of
windows (Deming-BM Design Specification, Bank port budgets) takes these figures, and run r50
builds both levels on it.
