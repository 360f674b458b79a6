r26: the top with a planned scan-enable tree and hold repair that pads only misses
==================================================================================

The routed top of run r22 missed the slew limit at 102 pins after its ECO, all of them on the scan
enable. Read from the ECO database, its tree was the placer's and the design repair's: chains of
BUFx2 to BUFx8 up to twelve deep, with single nets of 80 um and more and 20 to 30 loads each. The
13 pins that are not scan-enable inputs are those chains' own buffers (``load_slew54317/A``,
``rebuffer3089/Y`` and so on). The constraints hold ``scan_en`` at 0, so no stage after placement
repaired those nets on routed wires, and the ECO's repair could not place enough buffers.

The tree is now built by ``flow/scan_enable_tree.tcl`` after detailed placement and before the
clock tree, and held against later repairs. It takes the 12,360 loads (scan flops, clock gates,
the banks' pins), splits them north and south of the middle of the banks' row and then in halves
to leaves of at most 24 loads within 40 um, keeps every buffer off the macros, puts a repeater on
any wire longer than 60 um and feeds the south half up the nearest channel. Clock gate copies
take the enable from their own registers' leaf. The design was tried at global route on the
placement of r22 before the flow ran it:

.. list-table::
   :header-rows: 1

   * - Tree (global routes of the r22 placement)
     - Worst enable slew at SS
   * - the placer's and the repair's (r22)
     - 0.40 ns once routed
   * - four children a node, centre placement, repeaters at 80 um
     - 0.399 ns (a node on a bank, wires round it)
   * - two children, split at the banks' edges
     - 0.347 ns (nodes joining different channels across a bank)
   * - two children, split at the middle of the row, south half up a channel
     - 0.159 ns

In the same run the stages repair hold only where it misses the margin (run r41 showed that about
70% of the r22 hold buffers padded ends that met hold), and the read command issue registers are
held over each bank's command pins (run r40).

Five flows were run. In the first the router was held to M5 to M7 for the tree's upper nets.
Detailed routing then left two opens among the egress pins of the south strip, where those
layers also take the pins ("more nets than tracks"), and a short in a channel, and the stage
failed on unrouted nets. The second kept that layout and let the route hook reroute the nets of
every cell beside a marker as well: markers went from 5 to 75, 655 and 19 in three rounds, so the
hook went back to rerouting the markers' own nets. The third, r26c, leaves the tree's layers to
the router and routed to 0 markers. Two more, r26d and r26e, followed on the findings of r26c
below: the issue registers' regions moved 8 um up from the banks' pin row, away from the bank's
clock pin, and the ECO's setup aim raised to 10 ps. r26d was stopped at its global route, where
the banks' clock pins were still reached 52 ps apart. r26e adds the evening-out of those pins on
the global routes (``flow/dbm_top/bank_clocks.tcl``) and the scan-enable leaf for moved clock
gates. r26e is the flow of the release run.

.. list-table::
   :header-rows: 1

   * - Figure
     - r22
     - r26c
     - r26e
   * - scan-enable buffers
     - 788
     - 1,347
     - 1,405
   * - setup / hold at the clock tree
     - +26.5 / +10.0 ps
     - +24.6 / +10.0 ps
     - +22.0 / +10.0 ps
   * - setup / hold on the global routes
     - -91.0 / +9.3 ps
     - -99.7 / +4.8 ps
     - -39.0 / +1.9 ps
   * - router markers left
     - 1
     - 0
     - 0
   * - setup / hold after the ECO (own report)
     - +0.3 / +8.7 ps
     - +0.5 / +9.7 ps
     - +10.6 / +9.7 ps
   * - hold buffers after the ECO
     - 13,388 (9.6% of cell area)
     - 9,847 (7.2%)
     - 11,369 (8.6%)
   * - standard cells after the ECO
     - 83,207 (11,375 um2)
     - 79,369 (11,164 um2)
     - 75,717 (10,926 um2)
   * - flat setup / hold, func
     - +1.0 / +7.6 ps
     - -14.4 / -1.2 ps
     - +10.3 / +7.6 ps
   * - flat clock insertion, skew
     - 395.3 to 487.0 ps, 91.7 ps
     - 396.5 to 514.4 ps, 117.9 ps
     - 471.0 to 592.5 ps, 121.5 ps
   * - flat link loop, read command / link back
     - +18.4 / +10.6 ps
     - +203.9 / +3.4 ps
     - +226.1 / +16.3 ps

The ECO found 2 ends under its hold margin of 4 ps on extracted wires and added 2,171 hold buffers
for them and for the ends close to that margin, which the global route's repair had left just at
4 ps on estimated wires.

Flat timing misses in ways the top's own report does not. Both worst paths are port paths, whose
budget counts from the mean clock arrival over all registers when the four banks are in: an
egress output misses hold by 1.2 ps against ``u_ingress.u_steer.cand_q[121]`` as the mean
register, and ``pfc_pause1[4]`` into ``u_trim.pause[12]`` misses setup by 14.4 ps behind seven hold
buffers. The clock skew grew because bank 2's clock pin is reached 40 ps after bank 3's (12 ps
apart in r22) and the bank's own spread rose from 65.3 to 77.5 ps with its rebuild (run r25).

In r26e the banks' clock pins came within 13 ps of each other on the global routes (six clock
buffers in front of banks 0, 2 and 3), but once routed bank 1 was reached 40 ps before the others:
the global routes had priced two of its tree's nets longer than the router laid them, so the
evening-out delayed the wrong banks. The flat skew stayed over the limit at 121.5 ps, and the
latest clock pin came to 592.5 ps against 595. The ECO's setup aim of 10 ps took flat setup to
+10.3 ps and the port paths with it. The read command groups now keep the bank's budget in all
four placements (``make budgets``: +15.9 to +77.5 ps at SS), where placed freely they broke it by
up to 269 ps (run r40); 24 of 56 rows still break, all in the write buses, the returned links,
read data, status and the scan ports.

The routed top's evening-out that followed (run r26f, commit bd336f0) reads the four pins on
the ECO'd top's extracted wires, where bank 1 was 42.2 ps early, puts a BUFx8 and a BUFx4 in front
of its pin and routes only the three changed nets again. The pins came within 5.3 ps and every
final target passes (``make targets-final``)::

    pass flat clk at the slow corner: 31220 pins, insertion 510.9 to 592.5 ps, skew 81.6 ps (insertion at most 595 ps, skew at most 100 ps)
    pass flat setup in mode func at the slow corner: worst slack 10.6 ps, total 0.0 ps
    pass flat hold in mode func at the fast corner: worst slack 7.6 ps, total 0.0 ps

The latest clock pin stays at 592.5 ps, 2.5 ps under the limit, because the evening-out on the
global routes had already delayed banks 0, 2 and 3. That step could now go, which would give the
insertion back, but it sets the routed layout, which the release run has signed off.
