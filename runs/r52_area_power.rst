r52: where the top's cells and power go, and the builds that cut them
=====================================================================

This run first reads the layouts of release 1.1 (run r51) and then builds the top again with the
fixes that the reading justifies. The bank is the one of release 1.1 throughout and its layout is
unchanged. Every build ran with ``THREADS=4`` in one build folder, and they are named B1 to B6
here. The figures of the release 1.1 layouts come from the saved build of run r51 with ``make
cell-census power-split setup-groups CENSUS_FROM=...`` and ``make hold-groups``.

Where the cells and the power go in release 1.1
-----------------------------------------------

Power is the sign-off command's report of each cell on the sustained workload at TT (its
``power/instances.tsv``), summed by the census's kinds. The top's own cells give 63.5 mW, which is
the command's clock, sequential and combinational figures together (9.7, 16.7 and 37.1 mW). The
banks are counted by the command with their own run (45.8 mW each) and the descriptor SRAMs take
52.7 mW, for 315.5 mW in all.

.. list-table::
   :header-rows: 1

   * - Kind
     - Top cells
     - Top um2
     - Top mW
     - Bank cells
     - Bank um2
     - Bank mW
   * - logic from synthesis
     - 28,822
     - 2,943.0
     - 3.81
     - 8,905
     - 927.6
     - 1.71
   * - logic rebuilt by repair
     - 1,121
     - 121.4
     - 0.44
     - 447
     - 49.1
     - 0.08
   * - flops
     - 12,141
     - 4,425.9
     - 16.66
     - 4,771
     - 1,739.0
     - 3.36
   * - clock gates and their copies
     - 410
     - 107.6
     - 0.23
     - 32
     - 8.4
     - 0.03
   * - clock buffers
     - 1,257
     - 232.1
     - 9.51
     - 272
     - 50.1
     - 1.16
   * - scan-enable buffers
     - 1,236
     - 199.0
     - 0.00
     - 275
     - 21.9
     - 0.00
   * - port buffers
     - 2,273
     - 173.5
     - 1.36
     - 1,711
     - 137.7
     - 1.42
   * - setup repair buffers
     - 15,320
     - 1,474.0
     - 18.94
     - 600
     - 53.5
     - 0.32
   * - slew, load and long-wire repeaters
     - 7,146
     - 670.4
     - 10.55
     - 6
     - 0.5
     - 0.00
   * - hold buffers
     - 10,072
     - 829.2
     - 2.02
     - 2,682
     - 200.4
     - 0.14
   * - all standard cells
     - 79,798
     - 11,176.2
     - 63.52
     - 19,701
     - 3,188.1
     - 8.21

Setup buffers and repeaters dominate the top's power (29.5 mW of 63.5), and almost all of it is
the switching of the long bus wires they drive. Hold buffers are 10,072 cells but only 2.0 mW.

``make setup-groups`` charges each setup buffer (s) and repeater (r) to the worst setup path
through it at SS on the extracted database, timed with the banks' extracted views:

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - 25 to 50 ps
     - 50 to 100 ps
     - 100 to 200 ps
     - 200 ps and more
     - mW
   * - top to bank, s / r
     - 4,922 / 2,244
     - 0 / 0
     - 174 / 228
     - 3,099 / 1,401
     - 1,649 / 615
     - 8.56 / 3.76
   * - bank to top, s / r
     - 1,934 / 1,168
     - 2 / 2
     - 96 / 45
     - 1,322 / 802
     - 514 / 319
     - 1.89 / 1.25
   * - inside the top, s / r
     - 8,194 / 3,563
     - 184 / 164
     - 778 / 670
     - 4,651 / 1,962
     - 2,529 / 711
     - 8.36 / 5.42
   * - ports, s / r
     - 224 / 145
     - 4 / 1
     - 50 / 16
     - 133 / 105
     - 37 / 23
     - 0.13 / 0.12

Only 108 of the 22,466 are on paths under 25 ps, and 19,944 are on paths that keep 100 ps or
more. Timed through the banks' budget views, which the repair stages use, the crossings keep as
much (9,737 of the 12,123 crossing cells keep 100 ps or more). The largest groups are the write stage to
the banks' write data (5,655 cells), the ingress registers to the write stage (5,589) and the banks'
read data to the egress path (2,445).

Causes
------

The global routes' estimate. On the routed top of release 1.1, with the same netlist, the global
routes' estimate gives -76.3 ps of setup, the placement estimate -52.9 ps and extraction +11.3 ps.
Over the 13,066 endpoints within 300 ps of failing, extraction gives 20.3 ps more slack than the
global routes on average (median 17.1 ps, a tenth over 51.6 ps), and one path from bank 0's write
strobe into steering reads -76.3 ps on the routes and +37.9 ps extracted. The setup round on the
global routes therefore repaired paths that were not failing: in release 1.1 the top went from
66,070 cells behind the clock tree to 76,809 on the global routes, and its report went from -151.8
to -77.6 ps, which the ECO then closed on extracted wires.

Scan hops between leaves. The chains were stitched by place before the tree was built, so 9,405 of
the 12,058 hops of the clk chains went from one leaf buffer's flops to another's. ``make
hold-groups`` put 5,564 hold buffers on paths between the top's registers, nearly all into scan
inputs.

Hold padding that the ECO does not need. The ECO's repair also padded ends that met its 4 ps
narrowly: in B1 it found 93 failing ends and added 3,100 hold buffers. The ingress inputs kept 39.6
ps of hold slack on average behind 63.8 ps of padding (B1).

The builds
----------

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Top cells, um2
     - Hold buffers
     - Setup buffers, repeaters
     - ECO setup / hold (ps)
     - Sign-off setup / hold (ps)
     - Top's own power (mW)
   * - r51
     - release 1.1
     - 79,798, 11,176.2
     - 10,072
     - 15,320, 7,146
     - +11.3 / +4.7
     - +13.6 / +3.0
     - 63.52
   * - B1
     - chains by leaf behind the tree, no setup round on the global routes, hold trim before the
       ECO's repair
     - 68,851, 9,959.2
     - 5,752
     - 8,729, 7,981
     - +33.9 / +5.5
     - +40.9 / +5.3
     - 58.33
   * - B2
     - B1 with ``-recover`` and hold on missed ends only in the ECO
     - failed
     - -
     - -
     - -29.9 / +3.8, 48 markers
     - -
     - -
   * - B3
     - B1 with hold on missed ends only in the ECO
     - 65,808, 9,707.2
     - 2,739
     - 8,728, 7,956
     - +17.3 / +4.0
     - +34.7 / -3.3
     - 57.51
   * - B4
     - B3 with 12 ps of ECO hold margin and a second trim after the repair
     - failed
     - -
     - -
     - +11.8 / -17.5, 6 markers
     - -
     - -
   * - B5
     - B3 with 12 ps of ECO hold margin
     - 66,781, 9,778.5
     - 3,686
     - 8,727, 7,979
     - +11.8 / +12.1
     - +19.3 / +4.3
     - 57.74
   * - B6
     - B5 with the ingress registers' leaves moved up the tree, rebuilt from the clock tree on
     - 66,758, 9,769.5
     - 3,374
     - 8,605, 8,436
     - +10.5 / +12.1
     - +10.1 / +2.6
     - 57.14

The sign-off figures are ``signoff run signoff/dbm_top.toml --only slack,power,electrical``, each
in a folder of its own. B1, B3 and B5 passed ``electrical``, and B1 and B5 ``slack``. Flat timing
and ``make budgets`` on B1 and B5:

.. list-table::
   :header-rows: 1

   * - Build
     - Flat setup / hold, func (ps)
     - Flat shift setup / hold (ps)
     - Clock at SS, insertion and skew
     - Budget rows, least margin
   * - r51
     - +11.4 / +4.7
     - +118.4 / +4.7
     - 442.7 to 496.5 ps, 53.8 ps
     - 88 of 88, 5.0 ps
   * - B1
     - +32.4 / +5.1
     - +149.0 / +5.1
     - 449.4 to 513.8 ps, 64.5 ps
     - 88 of 88, 5.5 ps
   * - B3
     - +22.1 / +3.5
     - +148.6 / +3.5
     - 449.5 to 514.2 ps, 64.7 ps
     - 88 of 88, 2.0 ps
   * - B5
     - +12.3 / +5.1
     - +148.6 / +5.1
     - 449.6 to 514.2 ps, 64.7 ps
     - 88 of 88, 5.4 ps

B1. Ordered by leaf, the chains cross between leaves 1,094 times instead of 9,405, and the hold
buffers between the top's registers fell from 5,564 to 934. Without the setup round on the global
routes, the top holds 63,198 cells there (r51: 76,809) and reports -147.7 ps on the routes' estimate;
the ECO closed setup on extracted wires at +33.9 ps. The hold trim took out 318 of 2,976 hold
buffers before the ECO's repair, whose hold pass then added 3,100.

B2 gave the ECO's first repair ``-recover``, which gives setup slack back for area. Its second and
third rounds were undone because their routes left 21 faults and 21 opens, the last round likewise,
and the ECO ended with setup at -29.9 ps and 48 router markers. The option is left out.

B3 pads only the ends that miss (``-hold_missed_only``): the ECO's hold pass added 82 buffers
instead of 3,100. Sign-off then failed hold at FF on 155 endpoints by up to 3.3 ps, all of them
the worst of them ingress inputs. On ``ig1_data[371]`` the ECO
read +4.4 ps where sign-off read -3.3 ps: sign-off's reference register for the input delay
(``u_wr_stage.wr0_data[24]``) is clocked 4.3 ps earlier at FF than the flow's
(``u_read.u_deq0.egress_meta[28]``), its port buffer is 3.8 ps faster on the sign-off's own
extraction, and the capture clock 2.6 ps later.

B4 kept 12 ps of hold in the ECO and trimmed hold buffers again after the repair rounds. The second
trim took out 307 buffers, hold fell to -17.5 ps and the round behind it was undone with 6 markers.
The second trim is left out.

B5 keeps 12 ps of hold in the ECO, with the trim before its repair only. It meets all three targets
of release 1.2 and every figure above that release 1.1 met: 66,781 cells, 9,778.5 um2 and 57.74 mW,
sign-off setup +19.3 ps and hold +4.3 ps, 88 budget rows with 5.4 ps at the least. Its clock
insertion rose by 18 ps at the latest register and its skew by 11 ps, both within their limits.

B6 tried the last cause of hold padding, the ingress registers' clock. Their inputs count from
the mean clock arrival with input delays of 0, and the tree clocked them 15 ps after that mean at
FF, so B5 still padded 1,030 ingress inputs with 2,769 buffers (43.4 ps on average, keeping 18.8
ps). Behind the tree, each leaf net in front of ingress registers was moved onto the input of its
parent buffer until those registers lay 10 ps before the mean at SS: 111 moves on 86 leaves, the
latest leaf from 520.8 to 461.0 ps. The ingress registers then came 6 ps earlier on average, their
inputs took 2,332 hold buffers and the paths between the top's registers 845 (B5: 679), and
repair added 457 repeaters more. The top's own power fell by 0.6 mW, but sign-off setup fell from
+19.3 to +10.1 ps and hold from +4.3 to +2.6 ps, and its budgets and flat timing were not run.
The release run had already started from B5's flow, so B6 is left out of release 1.2, and its
script is not in the repository.

What was not done
-----------------

The planned drivers and repeaters for the 512-bit buses, and routing the long buses on the upper
layers, were not built. Once the setup round on the global routes was gone, the buses' setup
buffers fell from 15,320 to 8,727, and the census shows the remaining ones on paths that keep 50
ps and more, so the cells left on the buses are not padding of failing paths; whether a planned
structure would need fewer of them was not tried. The north strip's M6 tracks alone cannot carry
the two write buses (about 1,150 wires at 0.16 um need about 184 um against a strip of 56 um), so
the buses cannot move to M6 and M7 as a whole. The bank's hold buffers were not touched, and the
bank keeps its layout of release 1.1. B2 to B5 rebuilt only the ECO on B1's routed top, so their
tops share B1's layout up to detailed routing. Each build's sign-off ran only its slack, power and
electrical checks (B6 slack and power), so clocks, IR drop, routing and DRC were judged only in the
release run r53.
