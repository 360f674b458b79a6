# Deming-BM

Deming-BM is the shared packet buffer of one 800G pipe of a 51.2 Tb/s switch, in ASAP7 at 1.2 GHz.
Two ingress ports write 64-byte cells, two egress ports read them back on the egress scheduler's
requests, and a queue manager keeps 16 packet lists (2 egress ports by 8 classes) over 1,024 cells.
Admission charges RoCE classes to a lossless pool with PFC headroom and Ultra Ethernet classes to a
lossy pool, with a shared pool lent between them, and the trim unit cuts lossless packets that stay
paused past a timeout down to their first cell. The top level `dbm_top` holds four instances of one
hardened bank partition `dbm_bank`, 28 SRAM macros in all. The specification is
[doc/plan.rst](doc/plan.rst), and the ports and registers are in
[doc/interface.rst](doc/interface.rst).

![The routed top after its ECO: the L outline with the scheduler's notch at the northeast, four
banks across the middle, the write stage in the north strip over the middle channel, the core band
with the descriptor SRAMs in the west leg](doc/images/dbm_top_routed.png)

The routed top after its ECO in the release run r51. The routed bank is in
[doc/images/dbm_bank_routed.png](doc/images/dbm_bank_routed.png).

## Status

**Release 1.1: both levels signed off, and every project check passes.** The release run r51 is
`make signoff` from a clean clone of commit e3dd22d: both levels built to GDS, the whole sign-off
of each, flat timing and the project's checks, budgets included. The bank and the top each end
`SIGNOFF PASS`, and the run ends `signoff: both levels and the project's checks passed`. The
bank's budgets hold in all four placements (88 of 88 rows, 5.0 ps at the least), because each half
of the south strip now picks between its own banks before the read data crosses the middle, and
the top's repair holds each crossing to the bank's windows. The figures below come from run r51
unless a row names an earlier run; the commits after e3dd22d add records and documents, share a
trace among three floorplan scripts, give those scripts message numbers of their own and make the
ECO's cleanup one procedure, and with them the layouts come out byte for byte the same. Every
run is in [runs/runs.rst](runs/runs.rst).

| Target (specification) | Limit | Bank `dbm_bank` | Top `dbm_top` | Run |
|---|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 25 ps | 0 ps slack at 0.833 ns | +19.1 ps (sign-off) | +13.6 ps (sign-off); flat +11.4 ps | r51 |
| Hold at FF, 8 ps | 0 ps slack | +4.1 ps (sign-off) | +3.0 ps (sign-off); flat +4.7 ps | r51 |
| Shift mode, flat, setup / hold | 0 ps slack at 10 ns | | +118.4 ps / +4.7 ps | r51 |
| Link loop, flat, read command / link back | 0 ps slack | | +232.8 ps / +70.3 ps | r51 |
| Sustained workload, writes per cycle | 1.96 | | 1.960 (reads 1.958) | r30 |
| Random destinations, writes per cycle | stated, not a target | | 1.960 (reads 1.894) | r30 |
| Dequeue latency without bank conflict | 8 cycles | | 7 cycles, assertion in the bench | r30 |
| Bench runs with seeds 1 to 8 | every run passes | | 88 of 88 | r49 |
| Cells as placed (Design Specification, Sizing) | planned 23,000 a bank, 15,000 top | 19,701 | 79,798 (158,602 flat) | r51 |
| Partition utilization | 53% | 52.5% | | r51 |
| Outline (locked goal) | bank 17,940 um2, top 165,130 um2 | 17,935 um2 (133.92 um square) | 165,124.9 um2 (597.24 x 276.48 um bounding box of the L) | r47 |
| Top channels | 12 um | | 11.86 to 11.90 um | r51 |
| Routing layers | bank M6, top M7, power M8-M9 | M6 | M7, mesh M8-M9 | r30 |
| SLVT share of cells | 35% | 16.9% | 19.6% (flat 18.2%) | r51 |
| Hold buffers, share of cell area | 10% | 6.28% | 7.42% (flat 6.81%) | r51 |
| Clock insertion, flat | 595 ps | | 442.7 to 496.5 ps | r51 |
| Clock skew, flat over top and banks | 100 ps | | 53.8 ps | r51 |
| Slew at SS, TT and FF | 0.32 ns | 0 pins over | 0 pins over | r51 |
| Static IR drop (1.0% bank, 2.0% top) | 3% per rail | VDD 0.745%, VSS 0.728% (sign-off) | VDD 1.81%, VSS 1.78% (sign-off) | r51 |
| Power, sustained workload at TT | | 45.8 mW | 315.5 mW with its four banks | r51 |
| Mutants caught (all / control) | 85% / 70% | 100% / 100% (at a release: 93.3% / 95.0%) | 90.0% / 100% | r51 |
| Coverage by the bench (lines / branches) | 90% / 90% | 100% / 100% | 99.4% / 98.6% | r51 |
| Bank budgets in all four placements | every group holds | 88 of 88 rows, 5.0 ps at the least | | r51 |

Closed: the specification, the interface, the review table with the reviews of the write stage
and of the egress read path, the protocol models, the reference and throughput models, the RTL of
every unit, the bench with all eleven runs and seeds 1 to 8, the write-buffer depth (6), both
levels routed to GDS with 0 router faults, the bank's whole sign-off and its budgets in all four
placements, the top's ECO stage, the planned scan-enable tree with each clock gate on its nearest
leaf and the slew limit, hold repair that pads only misses, the dont-use list in every stage with
its check, the buffers in series and side-by-side hold chains that repair leaves, taken out in the
ECO but for one, the sign-off command's power and IR checks at both levels, flat timing in both
modes with the clock report and its targets, the scan shift simulation through every chain, the
four-state reset run, the hand-off views (`make views`) with the top's model at or on the cautious
side of flat timing, and coverage and mutants in CI.

Open: nothing. [signoff/pending](signoff/pending), the project's one pending list, is empty, and
the known weaknesses below are what the runs and their reading have shown.

Known weaknesses: three mutants survive at the top (run r32, and the same three in r51), and none can be seen at the ports as
the Interface Specification gives them. The room compare of bank 3 (`dbm_steer.sv:178`, bit 1 of the
index reach stuck at 1 in `gap1_rich`) differs only when bank 3 has eight or more free cells, two or
three queued indices and at least two more empty buffer entries than queued indices, a state that
never occurs once the banks are primed. The link store written on the falling edge
(`dbm_rf_64x64.sv:13`) stores the same word half a cycle early, because its enable, address, data
and mask all come from registers, and the word is never read in that cycle. A pair term of bank 0's
free-index search (`dbm_bank_alloc.sv:55`) gives another free index or the same one a cycle later,
which the specification leaves free. At a release the bank's mutants count the top's bench alone,
whose eleven runs catch 28 of 30 and 19 of 20 (run r28); the three they miss, in the write buffer's
slot reservation, are caught only by the bank's own bench. The assertion gating on a reset of two
cycles is written out in each module that has assertions.

The budgets hold with 5.0 ps at the least (the read data's hold at bank 2), and the top keeps them
only because its repair times the banks through their budget views: timed through the extracted
views, the top's side of a crossing moved 15 to 25 ps from one placement to the next, and two
such tops broke 3 of the 88 rows each (run r50). The bank's hold at FF keeps +4.1 ps, against
+7.1 ps in release 1.0.1. One hold chain still opens beside another on the top, two single hold
buffers on one net (`net32819`), one for `u_qmgr.seen_next[3]` and one for the gate behind it:
the ECO's last repair round adds it, and taking it out would need another cleanup, route and repair
round, whose hold repair can open another. In the top's ECO, repair rounds whose route breaks can
be undone with their wires gone: one build of run r50 ended with 123 opens on the egress port nets
and did not finish; the release's ECO routed without a fault. Flat timing counts the top's port
budgets from the register nearest the mean of all registers, a bank register at SS in one build of
run r50, which moved the PFC pause inputs by 65 ps and broke their setup by 17.8 ps there. The
bank's Liberty model gives 0.6 ps more hold slack than flat timing on its read data at FF and
0.4 ps on its status outputs, where flat timing keeps 25.3 and 34.0 ps (the top's model is on the
cautious side everywhere).

## Release 1.1

Release 1.1 is the state of the release run r51: the layouts of commit e3dd22d, tagged `v1.1` on
the commit that lands its records. Both levels end `SIGNOFF PASS`, and every project check passes,
the bank's budgets among them, so `make signoff` ends `signoff: both levels and the project's
checks passed`. Against release 1.0.1 it changes the egress read path (a pre-mux in each half of
the south strip, run r49, with the equivalence run against the frozen RTL), the floorplan of the
south strip (pre-muxes under their banks, egress registers and their port cells in tiles over
their pins), the bank's windows (the third set, Deming-BM Design Specification, Bank port
budgets), the top's repair (setup and hold timed through the banks' budget views), the
scan-enable leaves, and the top's Liberty model, which now lies at or on the cautious side of flat
timing at every port group. The views of `make views` and the
[integration notes](doc/integration.rst) come from this run. The run record is
[runs/r51_release.rst](runs/r51_release.rst), with a table against release r47.

Open items of release 1.1: none is pending and no target is missed; the known weaknesses above
stand, the bank model's 0.6 ps of optimism on the hold of its read data at FF among them
([integration notes](doc/integration.rst), Model accuracy).

## Release 1.0

Release 1.0 is the state of the release run r30: the layouts of commit 575586a with the top's ECO
of commit bd336f0, tagged `v1.0` on the commit that lands its records. It is handed to chip
integration with the views that `make views` builds from a clean checkout, as the
[integration notes](doc/integration.rst) describe. It is not signed off: the top misses its static
IR drop at the banks' pins, and the bank's budgets do not hold in all four placements. Both are
in [signoff/pending](signoff/pending) with their figures, causes and next steps. Since then the
release runs r44 and r47 sign off both levels, and release 1.1 (run r51) closes the budgets too.

## Release 1.0.1

Release 1.0.1 is the state that the release run r47 signed off: the layouts of commit bb0e9f4,
which the later commits up to 1b740ed rebuild byte for byte, tagged `v1.0.1` on the commit that
adds this note. `make signoff` from a clean clone of 1b740ed gave r47's verdicts and figures once
more.

| Item | Result |
|---|---|
| Sign-off of `dbm_bank` | `SIGNOFF PASS`, 28 checks passed |
| Sign-off of `dbm_top` | `SIGNOFF PASS`, 29 checks passed |
| Flat timing, mode `func`, setup / hold | +10.8 ps / +7.6 ps |
| Flat timing, mode `shift`, setup / hold | +175.5 ps / +7.6 ps |
| Link loop, read command / link back | +271.7 ps / +36.5 ps |
| Project checks | every check passes but `budgets`, and every fault target is caught |
| Bank budgets in all four placements | 25 of 56 rows break, worst -277.9 ps |

The one open item was the bank's budgets, then listed with its cause and attempts in
[signoff/pending](signoff/pending), so `make signoff` ended with `signoff: failed: budgets`.
Release 1.0.1 builds from its tag, whose files the later commits leave as they are.

## RTL freeze

The RTL was frozen at commit 4a025cd with the outline of the top at 597.24 by 276.48 um
(152,271 um2 inside the L) and the bank at 133.92 um square. A later RTL change needs a reason
from a report, a review or a failing test, and is recorded in [runs/](runs/runs.rst). The bench's
seed-4 failure of the conflict run was the bench's own assumption, so it changed no RTL (the
review of the write stage, W1 and W2).

One change followed, at commit 9be633d: each half of the south strip now picks between its own two
banks before the read data crosses the middle (`dbm_egress_half`). Its reason is run r46: with one
mux over all four banks for each egress port, both ports' muxes gathered at the middle channel, the
global route's congestion summed over x 280 to 320 um and y 20 to 40 um rose from 829 (release
r44) to 1,262 on a top built on a new bank, and the router left 97 opens there. The change keeps
every register and the behaviour at every port cycle for cycle: `make rtl-change-equivalence`
proves the top's synthesized netlist equal to the RTL of 4a025cd, with the bank as a box on both
sides (`EQUIVALENT`, run r49), and every bench run passes on it with seeds 1 to 8 (88 of 88). The
outline is unchanged.

## Building and testing

The test command, which CI runs:

    make ci

From a clean clone with an empty HOME it passed on commit 33de3c6 in 10 minutes (`ci: all checks
passed`), as it did on e3dd22d, the commit of the release run. The commit after 33de3c6 changes
only this line and the status paragraph.

It runs the reference model's tests, the sign-off command's `lock`, `design`, `bench`, `mutants`
and `coverage` checks at both levels, the bank's flow through placement with its equivalence check
and its floorplan and scan target check (and two broken copies that must fail it, a turned SRAM
and a barred cell), and the sign-off command's early checks on the placed bank and the synthesized
top. Other targets:

| Target | What it does |
|---|---|
| `make signoff` | both levels from a clean build to GDS with the top's ECO, the whole sign-off of the bank and then of the top, flat timing and the project's own checks |
| `make place`, `make final` | both levels to placement, or to GDS with the top's ECO (`bank-final`, `top-final`, `top-eco` for one) |
| `make bank-views` | the bank's LEF and slow, fast and typical Liberty, one corner a session |
| `make flat-timing` | the top with its four banks on extracted parasitics, both corners and modes, with the flat clock report and the link loop |
| `make views` | every hand-off view of both levels from the final layouts into `build/views`, each read back by the tool that takes it, and the Liberty models against flat timing, failing where the top's model gives more slack than flat timing (`VIEWS_FROM=FOLDER` takes a saved build as it stands); `views-fault` must see a truncated LEF and an optimistic model fail it, `doc-outline` draws the outline of the integration notes |
| `make signoff-checks` | flat timing, scan shift (`scan-shift`), the four-state reset run (`xcheck`), the final targets (`targets-final`), the floorplan and scan targets of the routed layouts (`routed-targets`), the bank's budgets in its four placements (`budgets`) and their fault targets (`checks-fault`) |
| `make bank-equivalence` | equivalence of the placed bank against its RTL |
| `make rtl-change-equivalence` | equivalence of the top's synthesized netlist against the RTL frozen at commit 4a025cd, the bank a box on both sides |
| `make grt-middle` | the global route's congestion summed over the south strip's middle (x 280 to 320 um, y 20 to 40 um); `GRT_REPORTS=FOLDER` names the reports |
| `make bench-seeds` | every run of the top's bench with seeds 1 to 8 (the bench takes `+seed=N`) in the simulator, one pass or fail line a run and seed |
| `make cell-census`, `make hold-groups` | the cells of both final layouts by kind, and the top's hold buffers by the path that each one pads |
| `make bank-targets`, `make top-targets` | floorplan and scan targets of a placed level |
| `make model` | both Murphi models and their broken variants (needs Debian's `rumur`; not in CI) |
| `make model-test`, `make throughput` | the reference model's tests, the closed-loop throughput model |

Everything is rebuilt from the committed files into `build/`. A stage runs again when the content
of its inputs changes.

### The project's own checks

Each has a fault target that plants a fault in a copy and fails if the check still passes.

| Target | What it checks | Fault target |
|---|---|---|
| `scan-shift` | Each chain of the final netlists is traced from its `scan_out` back to its `scan_in`, which gives its length and inversion and shows that every scan flop is on a chain. The simulator then shifts a random pattern longer than the chain from X in mode `shift`, and each `scan_out` must give it back with the chain's inversion. The top's clk chains run through its four banks. | `scan-fault`: one link of a bank chain tied low |
| `xcheck` | The top with its four banks, final netlists, from X. Both resets are held for 40 `clk` cycles and released, the inputs stay idle, and every control output (`ig*_credit`, `eg*_valid`, `sch*_deq_ready`, `sch*_deq_empty`, `sch_qstat_nonempty`, `pfc_xoff*`, `ahb_hreadyout`, `ahb_hresp`) must be 0 or 1 from the 12th `clk` and 6th `hclk` edge on. Data outputs are only counted. | `xcheck-fault`: egress 0's request register loses its reset |
| `targets-final` | On the final layouts: the bank's utilization within 2 points of 53%, channels at most 12 um, SLVT at most 35% and hold buffers under 10% of each level and flat, and from flat timing the clock insertion (595 ps) and skew (100 ps) over every flop and SRAM clock pin at the slow corner, and no negative slack in either mode. | `targets-final-fault`: every cell of the bank turned SLVT |
| `bank-targets`, `top-targets`, `routed-targets` | The floorplan and scan targets of a placed level, and of both routed levels (the top's after its ECO): the bank's utilization as placed, no cell within a macro's halo, every pin on its edge, the SRAMs upright and facing their slices, the banks alike and the channels at most 12 um, every flop on a chain of one clock from its `scan_in` to its `scan_out`, the routing layers, and no cell of the platform's or the flow's dont-use list (scan flops and clock gates, which the flow places on purpose, aside). | `targets-fault`: one SRAM turned; `barred-fault`: one repeater made HB1xp67 |
| `budgets` | Every port group of the bank's sign-off configuration in mode `func`, at each of the four banks: the worst arrival (inputs) or required time (outputs) that the routed top gives at the bank's pins, counted from the mean clock arrival at that bank's registers as the sign-off counts its budgets, at SS against the window's upper end and at FF against its lower end. It times the top with the bank's views and flat with both levels' parasitics, and a row fails where either breaks the window. The report is build/budgets/report.txt. Driver and load of the groups and mode `shift` are not judged. | `budgets-fault`: the `rd_link` window's lower end raised to 0.2 ns |
| `bench-seeds` | The write stage's own assertions, which every bench run carries in the simulator: no two cells on their way to one far bank hold one index (`index_in_flight_twice` in `dbm_wr_stage`), and steering never counts more cells on their way to a bank than the bank has empty buffer entries or queued indices (`dbm_steer`). | `assertions-fault`: three copies of steering with one fault each, and one bench run on each must fail first on its own assertion: the far banks' candidate indices skip the write registers but not the stage (run mixed, seed 1), and room against empty entries (mixed, seed 1) or against queued indices (conflict, seed 1) drops a far bank's cells a cycle early |

The bank's utilization may lie 2 points off its target because the die is sized before layout,
from the synthesized netlist, in steps of 1.08 um. The dequeue latency of at most 8 cycles is
checked by the bench itself on every request that finds its engine idle.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` at
both levels signs the design off. It also needs OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, OpenROAD, KLayout, Verilator, Python 3 with pytest, and ImageMagick for the README's
pictures (`make doc-images`). The team's own synthesis,
place-and-route, simulation and equivalence tools, their versions and the step each one runs are
described in [tools/README.rst](tools/README.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `dbm_pkg.sv` holds the sizes and formats |
| `tb/` | the top-level bench (`dbm_tb.sv`), the scan shift and four-state benches, unit benches in `tb/unit/`, macro and cell models |
| `model/` | Murphi models, the Python reference model and its tests, the throughput model |
| `constraints/` | SDC of each level in modes `func` and `shift` |
| `flow/` | floorplan, power grid, pins, scan, placement, clock tree, route, flat timing and target scripts and settings |
| `tools/` | the tool command lines, the synthesis script and the ECO hook |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, review table, models |
| `runs/` | the table of runs, a record of each run that decided something, and the sign-off figures |
