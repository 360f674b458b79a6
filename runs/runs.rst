Runs
====

One row per run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) for setup
and at the fast corner for hold, with 5% OCV and 25 ps and 8 ps of uncertainty. Area is the
standard-cell area without taps. A dash means the stage or figure was not reached.

.. list-table::
   :header-rows: 1
   :widths: 6 12 10 14 9 9 9 9 8 14

   * - Run
     - Level, depth
     - Stage
     - Commit or state
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells, area
   * - r01
     - bank, 4
     - placed
     - 4ee333b
     - -86.3
     - -1.26
     - -
     - -
     - -
     - 13,420, 2,257 um2
   * - r02
     - top, 4
     - placed
     - e6c271c
     - -155
     - -16.1
     - -
     - -
     - -
     - 66,669 (49,949 synthesized)
   * - r03
     - top, 4
     - bench
     - b15f56f
     - -
     - -
     - -
     - -
     - -
     - writes 1.882 a cycle
   * - r04
     - bank, 4
     - final
     - cff519b
     - +20.9
     - 0
     - +7.2
     - 0
     - 0
     - 16,107, 6.0% hold buffers
   * - r04
     - top, 4
     - global route
     - cff519b
     - -438.9
     - -327
     - -159.3
     - 8,079 over margin
     - -
     - 59,301
   * - r05
     - top, 6
     - bench
     - 1221959
     - -
     - -
     - -
     - -
     - -
     - writes 1.960, reads 1.955
   * - r06
     - bank, 6
     - final
     - f06d09a
     - +40.4
     - 0
     - +7.7
     - 0
     - 0
     - 17,580, 2,984 um2
   * - r06
     - top, 6
     - placed
     - f06d09a
     - +31.2
     - 0
     - -
     - -
     - -
     - 53,005, 8,098 um2 (35,530 synthesized)
   * - r07
     - top, 6
     - mutants
     - 1221959
     - -
     - -
     - -
     - -
     - -
     - 22 of 30 and 15 of 20 caught
   * - r08
     - top, 6
     - final
     - fd1fdc0
     - -298.8
     - -26.6
     - +9.2
     - none short
     - 0
     - 73,077, hold buffers 7.2%
   * - r09
     - top, 6
     - mutants
     - 9a44881
     - -
     - -
     - -
     - -
     - -
     - 26 of 30 and 19 of 20 caught
   * - r10
     - bank, 6
     - whole sign-off
     - 9a44881
     - +43.9
     - 0
     - +7.6
     - 0
     - 0
     - 13,900 synthesized, 2,984 um2; IR 1.52%
   * - r11
     - bank, 6
     - final
     - 7c5c642
     - +25.2
     - 0
     - +7.3
     - 0
     - 0
     - 17,947, 3,018 um2; IR 0.745%
   * - r12
     - top, 6
     - whole sign-off, stopped in DRC
     - 09b3a34
     - -307.9
     - -
     - -
     - -
     - -
     - layout of r08
   * - r13
     - top, 6
     - global route, stopped
     - 87109e5
     - -403.5
     - -33.2
     - -81.9
     - 1,120 edges short
     - -
     - 92,820
   * - r14
     - top, 6
     - global route failed
     - 87109e5
     - -
     - -
     - -
     - 206% at the west channel
     - -
     - -
   * - r15
     - top, 6
     - global route, stopped
     - 87109e5
     - -
     - -
     - -
     - 16,949 tracks
     - -
     - -
   * - r16
     - top, 6
     - detailed route failed
     - 87109e5
     - -229.5
     - -100.5
     - -73.7
     - 6,665 tracks
     - 535
     - -
   * - r17
     - top, 6
     - final
     - 4e9dfca
     - -11.0
     - -0.02
     - +8.9
     - 4,865 tracks, no edge short
     - 1
     - 73,920, hold buffers 5.2%
   * - r18
     - bank, 6
     - whole sign-off, PASS
     - ffe9aed
     - +22.5
     - 0
     - +7.3
     - 0
     - 0
     - 18,356, 3,051 um2
   * - r18
     - top, 6
     - ECO, flat
     - ffe9aed
     - +0.1 (flat -4.3)
     - 0 (flat -0.005)
     - +8.9 (flat +7.6)
     - -
     - 0
     - 76,574, hold buffers 5.3%
   * - r19
     - top, 6
     - whole sign-off, DRC unfinished
     - ffe9aed
     - slack passes
     - -
     - -
     - -
     - 0
     - layout of r18
   * - r20
     - top, 6
     - ECO variants, not landed
     - ffe9aed
     - +1.7
     - 0
     - +8.9
     - -
     - 0
     - 209 pins over slew
   * - r21
     - top, 6
     - whole sign-off to the end
     - 6cb69bb
     - slack passes
     - -
     - -
     - -
     - 0 (drc passes)
     - layout of r18
   * - r22
     - top, 6
     - ECO, flat, own checks
     - 55ab634
     - +0.3 (flat +1.0)
     - 0 (flat 0)
     - +8.7 (flat +7.6)
     - 6,107 tracks at global route
     - 0 after the ECO
     - 83,207, hold buffers 9.55%
   * - r23
     - top, 6
     - whole sign-off to the end
     - a599c85
     - +4.4
     - 0
     - +8.6
     - -
     - 0 (drc passes)
     - layout of r22; 102 pins over slew
   * - r24
     - top, 6
     - ECO variant, not landed
     - a599c85 and the variant
     - +0.3
     - 0
     - +8.7
     - -
     - 0
     - 65 pins at or over a limit, as landed
   * - r25
     - bank, 6
     - routed
     - 185e59e
     - +32.0
     - 0
     - +7.6
     - 0
     - 0
     - 19,606, 3,174 um2; no barred cell (2,677 in r18)
   * - r26
     - top, 6
     - ECO
     - 575586a before its last three commits (r26c)
     - +0.5
     - 0
     - +9.7
     - 50
     - 0
     - 79,369, 11,164 um2; sign-off setup -11.4 ps, 13 enable pins over slew, flat skew 117.9 ps
   * - r27
     - bank, 6
     - sign-off, whole
     - 185e59e
     - +27.4
     - 0
     - +7.1
     - -
     - 0 (drc passes)
     - layout of r25; 28 passed, record failed (cell area moved from 3,050.7 to 3,173.6 um2)
   * - r28
     - bank, 6
     - bench, mutants, coverage
     - 1262cb7
     - -
     - -
     - -
     - -
     - -
     - at a release 28 of 30 and 19 of 20 mutants, coverage 100%
   * - r29
     - top, 6
     - power and IR
     - 377fec5 on the layout of r22
     - -
     - -
     - -
     - -
     - -
     - 138 mW without the banks; static drop VDD 1.64%, VSS 1.77% (banks not counted)
   * - r30
     - bank and top, 6
     - release, whole sign-off of both
     - 575586a, top's ECO and sign-off on bd336f0
     - +15.5
     - 0
     - +9.4
     - -
     - 0 (drc passes)
     - bank SIGNOFF PASS; top 28 passed, ir failed (VDD 2.26%, VSS 2.08%); 75,719 cells
   * - r31
     - top, 6
     - bench, seeds 1 to 8
     - c3e2e4f
     - -
     - -
     - -
     - -
     - -
     - 88 of 88 runs pass
   * - r32
     - top, 6
     - bench, mutants, coverage
     - c3e2e4f
     - -
     - -
     - -
     - -
     - -
     - 27 of 30 and 20 of 20 caught
   * - r40
     - top and bank, 6
     - port budgets
     - 7a00e20 on the layouts of r22
     - -
     - -
     - -
     - -
     - -
     - 26 of 56 budget rows break, worst -289.2 ps
   * - r41
     - top and bank, 6
     - hold buffers, setup paths, cells by kind
     - 8d6090e on the layouts of r22 and r18
     - -
     - -
     - -
     - -
     - -
     - about 9,900 of 13,388 hold buffers padded ends that met hold
   * - r42
     - top, 6
     - bank grids, power and IR
     - a237247 and 96c1cf1
     - +12.4
     - 0
     - -
     - -
     - -
     - IR passes: VDD 1.65%, VSS 1.78%; flat skew 112.5 ps with the capped bank clocks
   * - r43
     - bank and top, 6
     - release, whole sign-off of both
     - 343d753
     - +13.2
     - 0
     - +9.4
     - -
     - 0 (drc passes)
     - both SIGNOFF PASS; flat setup -11.2 ps, flat skew 112.5 ps, budgets 28 of 56 break
   * - r44
     - bank and top, 6
     - release, whole sign-off of both
     - 149090d
     - +19.3
     - 0
     - +9.4
     - -
     - 0 (drc passes)
     - both SIGNOFF PASS; flat +4.9 ps, skew 92.2 ps; budgets 25 of 56 break; 74,608 cells
   * - r45
     - top, 6
     - budget views in the top's repair
     - trials A and B of the budget views (8dde8ad, 8da8f95)
     - -14.6 / +11.0
     - -0.17 / 0
     - +0.9 / +6.2
     - -
     - -
     - budgets 15 and 24 of 56 break; flat setup -14.6 and -41.6 ps
   * - r46
     - bank and top, 6
     - A: bank windows rewritten, top to detailed route; B: top's ECO with the fast budget view; C: windows that r44's bank holds, top after its ECO
     - trials on 2de82b7, not landed
     - A: - / B: +10.7 / C: -55.2
     - A: - / B: 0 / C: -0.75
     - A: - / B: +9.7 / C: +4.6
     - A: 5,259 tracks on 3,556 edges
     - A: 154 (97 opens); C: 0
     - A: the top does not route; B: budgets 24 of 56 break, none on hold; C: flat setup -54.2 ps, budgets 18 of 80 break
   * - r47
     - bank and top, 6
     - release, whole sign-off of both
     - bb0e9f4
     - +18.0
     - 0
     - +9.4
     - -
     - 0 (drc passes)
     - both SIGNOFF PASS; flat +10.8 ps, skew 92.2 ps; no buffers in series; budgets 25 of 56 break; 74,713 cells
   * - r48
     - top, 6
     - hand-off views of r47's saved build, no layout step
     - afd14d4, f54167a
     - +10.8
     - 0
     - +7.6
     - -
     - -
     - the top's model at or below flat timing at every port group, against +4.9 to +5.4 ps on input hold at FF in r47's views
   * - r49
     - top, 6
     - egress read path: pre-muxes per half, floorplan trials at global route, trial C's cause, the new top on r47's bank
     - 9be633d to e262d58
     - -65.8 (GRT, committed floorplan on r47's bank); +7.7 after the ECO
     - -0.13 (GRT)
     - +7.5
     - middle 212 to 223, against 1,047 in r47
     - 0
     - equivalence against the frozen RTL passes; 88 of 88 bench runs; the second set of windows breaks on read data, scan and read-command hold
   * - r50
     - bank and top, 6
     - third set of windows; six tops (A to F), the top's setup repair held to the windows
     - a785e34 to e3dd22d
     - +11.4 (flat, build E)
     - 0
     - +4.7
     - middle 202 (build E)
     - 0
     - bank SIGNOFF PASS (+19.1 / +4.1 ps); build E holds all 88 budget rows (5.0 ps at the least), skew 53.8 ps
   * - r51
     - bank and top, 6
     - release 1.1, whole sign-off of both, views
     - e3dd22d
     - +13.6
     - 0
     - +3.0
     - middle 202
     - 0 (drc passes)
     - both SIGNOFF PASS; flat +11.4 ps, skew 53.8 ps; budgets 88 of 88 hold; 79,798 cells
   * - r52
     - top, 6
     - census of release 1.1; six tops (B1 to B6) from the clock tree or the ECO on
     - 317037e to e38a440
     - +19.3 (sign-off, B5)
     - 0
     - +4.3
     - -
     - 0 (B5)
     - B5: 66,781 cells, 9,778.5 um2, 57.74 mW of the top's own cells; B2 and B4 left router markers, B3 failed sign-off hold by 3.3 ps
   * - r53
     - bank and top, 6
     - release 1.2, whole sign-off of both, views
     - e38a440
     - +19.3
     - 0
     - +4.3
     - -
     - 0 (drc passes)
     - both SIGNOFF PASS; flat +12.3 ps, skew 64.7 ps; budgets 88 of 88 hold; 66,781 cells, 9,778.5 um2, 57.74 mW
   * - r54
     - bank and top, 6
     - release 1.2 rebuilt, whole sign-off of both
     - 0e88832
     - +19.3
     - 0
     - +4.3
     - -
     - 0 (drc passes)
     - both SIGNOFF PASS, every project check passes; both final DEFs byte for byte those of r53
   * - r55
     - top, revision 2
     - gate-level change, six ECO builds (E1 to E6), sign-off under its own configuration
     - 5c00107
     - +19.3 (E6)
     - 0
     - +4.3
     - -
     - 0 (drc passes)
     - E6: 256 cells added, 6 removed, 0 moved, 521 nets rerouted; every check passes but levels, whose bank run was a copy; 67,031 cells, 9,802.4 um2, 57.75 mW
   * - r56
     - top, revision 2
     - release 1.3: the ECO on r54's build, ``--release`` sign-off, checks, views
     - cbc1620
     - +19.3
     - 0
     - +4.3
     - -
     - 0 (drc passes)
     - --release: 30 of 31 checks pass, record fails on r55's power figure (126.47 mW without the banks, measured 309.69 mW), renewed; frozen: 256 added, 6 removed, 0 moved, 521 nets; every project check passes; 67,031 cells, 9,802.4 um2, 57.75 mW
   * - r57
     - top, 6
     - the two mends and revision 2 laid out afresh: eight builds, route, admission, budgets and the reset's port buffer
     - 1ee17b5 to cd41636
     - +10.5 (ECO of cd41636)
     - 0
     - +4.6 against the banks' windows, +12.1
     - -
     - 0 (router)
     - first route 7 opens, admission -92.7 ps behind the tree, budgets 2 of 88 broken, port_buffers failed on rst_n; last build: slack and electrical pass (+17.0 / +9.6 ps), budgets 88 of 88
   * - r58
     - bank and top, 6
     - release 1.4, make signoff from a clean clone
     - b8a1460
     - +17.0 (sign-off), flat +10.5
     - 0
     - +9.6 (sign-off), flat +5.1
     - -
     - 0 (drc passes)
     - both SIGNOFF PASS, every project check passes; budgets 88 of 88 (10.0 ps); 65,946 cells, 9,776.1 um2, own power 58.02 mW against 58 mW
   * - r59
     - bank and top, 6
     - release 1.4's --release on r58's build, with the pending row power-split
     - ed7d601 (pending list), layouts of b8a1460
     - +17.0 (sign-off)
     - 0
     - +9.6 (sign-off)
     - -
     - 0 (drc passes)
     - both SIGNOFF PASS (bank 29, top 30 checks with record); the command counts no row of the project's own as open

Each run that decided something has a record in this folder, in the file whose name begins with the
run's id (r14 to r16 share one, r24 is described in the record of r23, r27 in that of r25, and the
flows r26b to r26f in that of r26).
