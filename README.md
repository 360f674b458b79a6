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

The routed top of revision 2 in the release run r56. The routed bank is in
[doc/images/dbm_bank_routed.png](doc/images/dbm_bank_routed.png).

## Status

**Release 1.3: revision 2 of the top, made as a functional ECO on release 1.2; its sign-off passes
every check but the record of one figure.** A write now clears DROP_COUNT, NOCREDIT_COUNT and TRIM_COUNT, and ID reads
0x44424D02 ([doc/interface.rst](doc/interface.rst), Register map and Revisions). The tree keeps the
RTL, bench, model and scripts of release 1.2, so `make` still rebuilds release 1.2 byte for byte,
and revision 2 is three patches in `eco/` and an ECO script on the release's routed top. The ECO
adds 256 cells and removes 6, moves no cell and reroutes 521 nets, against its goals of at most
298, 16, 0 and 1,260. The release run r54 is `make signoff` from a clean clone of commit 0e88832
(release 1.2): both levels `SIGNOFF PASS`, every project check passes, and the final DEFs of both
levels are byte for byte those of run r53. Run r56 then pulled commit cbc1620 into that clone, in
which make rebuilt no stage of release 1.2, and ran the ECO, `signoff run
signoff/dbm_top_rev2.toml --release`, the project's checks on the changed top and
its hand-off views. That sign-off passed 30 of its 31 checks, [frozen], equivalence with the
patched RTL and levels among them, and ended `SIGNOFF FAIL` on `record` alone: the recorded power
(126.47 mW, from run r55, whose copy of the bank's run was not taken, so the banks' power was
left out) against the measured 309.69 mW. The record was renewed from the release build with
`--only power --record`, and `--release` has not run again since, so revision 2 is not signed off
by a whole run. Every target of release 1.2 still holds on the changed top. The figures below
come from run r56 for the top and from r53 for the bank unless a row names another run. Every run
is in [runs/runs.rst](runs/runs.rst).

| Target (specification) | Limit | Bank `dbm_bank` (r53) | Top `dbm_top`, revision 2 (r56) | Top, release 1.2 (r53) |
|---|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 25 ps | 0 ps slack at 0.833 ns | +19.1 ps (sign-off) | +19.3 ps (sign-off); flat +12.3 ps | +19.3 ps; flat +12.3 ps |
| Hold at FF, 8 ps | 0 ps slack | +4.1 ps (sign-off) | +4.3 ps (sign-off); flat +5.1 ps | +4.3 ps; flat +5.1 ps |
| Shift mode, flat, setup / hold | 0 ps slack at 10 ns | | +81.7 ps / +5.1 ps | +148.6 ps / +5.1 ps |
| Link loop, flat, read command / link back | 0 ps slack | | +255.6 ps / +17.4 ps | the same |
| Sustained workload, writes per cycle | 1.96 | | 1.960 (reads 1.958) | the same |
| Random destinations, writes per cycle | stated, not a target | | 1.960 (reads 1.894) | the same |
| Dequeue latency without bank conflict | 8 cycles | | 7 cycles, assertion in the bench (r30) | |
| Bench runs with seeds 1 to 8 | every run passes | | 96 of 96 (twelve runs, r55) | 88 of 88 |
| Top's placed standard cells, taps and fill apart (release 1.2) | 70,000 | | 67,031 | 66,781 |
| Top's cell area (release 1.2) | 10,400 um2 | | 9,802.4 um2 | 9,778.5 um2 |
| Top's own cells' power, sustained workload at TT (release 1.2) | 58 mW | | 57.75 mW | 57.74 mW |
| Cells as placed (Design Specification, Sizing) | planned 23,000 a bank, 15,000 top | 19,701 | 67,031 (145,835 flat) | 66,781 |
| Partition utilization | 53% | 52.5% | | |
| Outline (locked goal) | bank 17,940 um2, top 165,130 um2 | 17,935 um2 (133.92 um square) | 165,124.9 um2 (597.24 x 276.48 um bounding box of the L, r47) | the same |
| Top channels | 12 um | | 11.86 to 11.90 um | the same |
| Routing layers | bank M6, top M7, power M8-M9 | M6 | M7, mesh M8-M9 (r30) | the same |
| SLVT share of cells | 35% | 16.9% | 13.6% (flat 15.4%) | the same |
| Hold buffers, share of cell area | 10% | 6.28% | 3.14% (flat 4.92%) | 3.15% |
| Clock insertion, flat | 595 ps | | 449.6 to 514.3 ps | 449.6 to 514.2 ps |
| Clock skew, flat over top and banks | 100 ps | | 64.7 ps | the same |
| Slew at SS, TT and FF | 0.32 ns | 0 pins over | 0 pins over | the same |
| Static IR drop (1.0% bank, 2.0% top) | 3% per rail | VDD 0.745%, VSS 0.728% (sign-off) | VDD 1.81%, VSS 1.77% (sign-off) | the same |
| Power, sustained workload at TT | | 45.8 mW | 309.7 mW with its four banks | 309.7 mW |
| Mutants caught (all / control) | 85% / 70% | 100% / 100% (at a release: 93.3% / 95.0%) | 90.0% / 100% | the same |
| Coverage by the bench (lines / branches) | 90% / 90% | 100% / 100% | 99.7% / 99.0% | 99.4% / 98.6% |
| Bank budgets in all four placements | every group holds | 88 of 88 rows, 5.4 ps at the least | 88 of 88 rows, 5.4 ps at the least | the same |
| Revision 2's ECO (its own goals) | cells moved 0; added, removed and nets rerouted at most 298, 16 and 1,260 | | moved 0, added 256, removed 6, resized 0, nets rerouted 521 | |
| Top's hand-off model, every port group at SS and FF | no negative slack | | ingress data hold at FF +9.5 ps, the least of all groups | -0.1 ps |

Closed: the specification, the interface, the review table with the reviews of the write stage
and of the egress read path, the protocol models, the reference and throughput models, the RTL of
every unit, the bench with all eleven runs and seeds 1 to 8, the write-buffer depth (6), both
levels routed to GDS with 0 router faults, the bank's whole sign-off and its budgets in all four
placements, the top's ECO stage, the planned scan-enable tree with each clock gate on its nearest
leaf and the slew limit, hold repair that pads only misses, the scan chains ordered by leaf behind
the tree, the dont-use list in every stage with its check, the buffers in series and side-by-side
hold chains that repair leaves (none left in r53), the sign-off command's power and IR checks at
both levels, flat timing in both modes with the clock report and its targets, the scan shift
simulation through every chain, the four-state reset run, the bank's windows checked between its
constraints and its sign-off configuration, the hand-off views (`make views`) with the top's model
at or on the cautious side of flat timing and within every port budget, coverage and mutants in
CI, the three size and power targets of release 1.2, and revision 2 with its ECO, its sign-off
under its own configuration and the project's checks on it.

Open: revision 2's whole sign-off with `--release` must run again on the renewed record (run
r56). Nothing is pending otherwise. [signoff/pending](signoff/pending), the project's one pending list, is
empty, and the known weaknesses below are what the runs and their reading have shown. The planned
bus drivers, repeaters and upper layers for the 512-bit crossings were not built (run r52) and
remain open work.

Known weaknesses: three mutants survive at the top (run r32, and the same three in r53), and none
can be seen at the ports as the Interface Specification gives them. The room compare of bank 3
(`dbm_steer.sv:178`, bit 1 of the index reach stuck at 1 in `gap1_rich`) differs only when bank 3
has eight or more free cells, two or three queued indices and at least two more empty buffer
entries than queued indices, a state that never occurs once the banks are primed. The link store
written on the falling edge (`dbm_rf_64x64.sv:13`) stores the same word half a cycle early,
because its enable, address, data and mask all come from registers, and the word is never read in
that cycle. A pair term of bank 0's free-index search (`dbm_bank_alloc.sv:55`) gives another free
index or the same one a cycle later, which the specification leaves free. At a release the bank's
mutants count the top's bench alone, whose eleven runs catch 28 of 30 and 19 of 20 (run r28); the
three they miss, in the write buffer's slot reservation, are caught only by the bank's own bench.
The assertion gating on a reset of two cycles is written out in each module that has assertions.

The top's own power keeps only 0.25 mW under its 58 mW target in revision 2 (0.26 mW in release 1.2). A top whose ingress registers were
clocked earlier drew 0.6 mW less, but with less sign-off margin, and is not in this release (run
r52, B6). The top's ECO keeps 12 ps of hold on extracted wires, because the sign-off command reads
the ingress inputs' hold about 8 ps worse than the ECO does (a reference register clocked 4.3 ps
earlier, and a faster port buffer on its own extraction); with 4 ps, 155 inputs failed by up to
3.3 ps (run r52, B3). The global routes' estimate reads setup up to 87 ps worse than extraction,
so the top's figures on its global routes (-147.7 ps in r53) say nothing of the routed result,
and setup is repaired in the ECO alone. The budgets hold with 5.4 ps at the least (the scan input's
hold at bank 0), and the top keeps them only because its repair times the banks through their
budget views (run r50). The bank's hold at FF keeps +4.1 ps, against +7.1 ps in release 1.0.1.
In the top's ECO, repair rounds whose route breaks are undone: given `-recover`, one build of run
r52 ended with 48 router markers and failed setup, and one build of run r50 with 123 opens; the
release's ECO routed without a fault. Flat timing counts the top's port budgets from the register
nearest the mean of all registers, a bank register at both corners in r53. The bank's Liberty model
gives 0.6 ps more hold slack than flat timing on its read data at FF and 0.4 ps on its status
outputs, where flat timing keeps 28.5 and 32.8 ps. The top's model reads every port group 0.4 to
23.3 ps below flat timing and keeps positive slack everywhere. Its input wires' early delays
assume the sign-off's port driver (BUFx4), so a weaker driver on the chip would make the model
optimistic ([integration notes](doc/integration.rst), Model accuracy).

Revision 2 (run r55): the gate-level change finds the changed registers on random values and,
where a cone holds a net that those values seldom move, by the solver; 113 registers with larger
cones rest on the random values alone, and the sign-off's equivalence checks prove the result.
Setup in mode `shift` fell from +148.6 to +81.7 ps on the path from the AHB request address to
`ack_error`, whose next state takes the new decode. The bench's clear run takes the trim unit to
trim at a steady rate on one paused queue, which the specification does not state. No mutant of
the sign-off's draw falls in the new logic, so twelve faults planted by hand in it were each seen
to fail the clear run.

## Releases

Each release is the state of one release run, `make signoff` from a clean clone of the layouts'
commit, whose records landed in a later commit. The repository holds no tags. A release is rebuilt
with `git checkout` of its layouts' commit and `make signoff`, which from commit cbc1620 on also
runs revision 2's ECO, its sign-off and its checks (`make rev2-signoff` runs those alone on a built
release 1.2). Only releases 1.2 and 1.3 were rebuilt on the tools installed now.

| Release | Run | Layouts' commit | Records' commit | Sign-off | Top cells, um2, own power |
|---|---|---|---|---|---|
| 1.3 (revision 2) | r54, r56 | cbc1620 (release 1.2 rebuilt from 0e88832 in r54) | 9018662 | bank and top as in 1.2; revision 2 `--release`: 30 of 31 checks pass, `record` fails on a stale power figure (renewed), every project check passes | 67,031, 9,802.4 um2, 57.75 mW |
| 1.2 | r53 | e38a440 | edae9ea | both levels `SIGNOFF PASS`, every project check passes | 66,781, 9,778.5 um2, 57.7 mW |
| 1.1 | r51 | e3dd22d | b06b7fc | both levels `SIGNOFF PASS`, every project check passes | 79,798, 11,176.2 um2, 63.5 mW |
| 1.0.1 | r47 | bb0e9f4 (1b740ed rebuilds it byte for byte) | a295a47 | both levels `SIGNOFF PASS`, the bank's budgets break (25 of 56 rows) | 74,713, 10,721.3 um2 |
| 1.0 | r30 | 575586a, with the top's ECO of bd336f0 (check out bd336f0) | 27fe56d | the bank passes, the top misses its static drop at the banks' pins, the budgets break | |

### Release 1.3

Release 1.3 is revision 2 of the top: the counters clear on a write and ID reads 0x44424D02. It is
a functional ECO on the routed top of release 1.2, whose RTL, scripts and layouts stay as they
are. The patches in `eco/` change the register file, the reference model and the bench (a twelfth
run, `+test=clear`) in a copy under `build/rev2/source`, and `make rev2-synth` synthesizes the
patched RTL with the top's own script. `flow/rev2_patch.py` derives the gate-level change from that
netlist and the routed one, with each reused net and each gating select proved by the solver z3:
99 registers change, 91 counter bits and three acknowledge bits take one gate behind their old
next state, and five low counter bits take a copied cone. `flow/rev2_eco.tcl` applies it to a copy
of the routed top in the flow variant `rev2`, places each new cell beside its loads with every start
cell locked, routes the touched nets, repairs only the changed registers' cones on extracted wires,
fills and writes the database, DEF, GDS and views. The ECO took 107 seconds with its final report,
against about 9 minutes for the top's rebuild from synthesis through its timing ECO (run r54), and
the gate-level change 3 minutes. The sign-off configuration `signoff/dbm_top_rev2.toml` takes the
top's locked limits unchanged, holds the layout to release 1.2's by its [frozen] table, lists the 6
removed gates by name, and proves the layout against the patched RTL. The records are
[runs/r55_rev2_eco.rst](runs/r55_rev2_eco.rst) and [runs/r56_release.rst](runs/r56_release.rst).

The top's hand-off model now gives each input wire the early delay that flat timing keeps behind
the port's driver (`flow/write_top_model.tcl`), instead of none, and `make views` fails on a group
of the top's model with negative slack (`views-fault` shows it). The ingress data's hold at FF reads
+9.5 ps on the model against +11.7 ps flat, where release 1.2's model read -0.1 ps.

### Release 1.2

Release 1.2 cuts the top's area and power and keeps every target of release 1.1. Against release
1.1 it changes three steps of the top's flow, and no constraint, RTL or bank layout:

- Behind the clock tree the scan chains are stitched again one leaf buffer's flops after another
  (`flow/scan_restitch.tcl`), with each chain's flops, start and end kept. The chains cross between
  leaves 1,094 times instead of 9,405, and the hold buffers between the top's registers fall from
  5,564 to under 1,000.
- The global routes repair no setup. Their estimate read 87 ps worse than extraction on the same
  netlist, and in release 1.1 their round had added about 10,700 cells, most of them on paths that
  kept 100 ps and more once extracted.
- The ECO first takes out the hold buffers that extracted slack spares
  (`flow/dbm_top/hold_trim.tcl`), and its repair pads only the ends that miss its 12 ps.

The top then holds 8,727 setup buffers instead of 15,320 and 3,686 hold buffers instead of 10,072,
and its setup repair buffers and repeaters draw 24.5 mW instead of 29.5 mW. The run record is
[runs/r53_release.rst](runs/r53_release.rst), with the table against release 1.1, and the census
and the builds that led to it are in [runs/r52_area_power.rst](runs/r52_area_power.rst). The
views of `make views`, the [integration notes](doc/integration.rst) and the Design Specification's
Planned size come from run r53.

Open items of release 1.2: none is pending and no target is missed. Of the fixes asked for, the
planned drivers, repeaters and upper layers for the 512-bit buses were not built (run r52, What was
not done), and the bank's hold buffers were left as they are. The known weaknesses above stand.

### Release 1.1

Release 1.1 changes the egress read path (a pre-mux in each half of the south strip, run r49,
with the equivalence run against the frozen RTL), the floorplan of the south strip, the bank's
windows (the third set, Deming-BM Design Specification, Bank port budgets), the top's repair
(setup and hold timed through the banks' budget views), the scan-enable leaves and the top's
Liberty model. Its run record is [runs/r51_release.rst](runs/r51_release.rst).

### Release 1.0.1 and 1.0

Release 1.0.1 signed off both levels, and its one open item was the bank's budgets, so `make
signoff` ended with `signoff: failed: budgets` (flat setup +10.8 ps and hold +7.6 ps, run r47).
Release 1.0 was handed to chip integration unsigned: the top missed its static drop at the banks'
pins (VDD 2.26%, VSS 2.08%) and the bank's budgets broke (run r30).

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

From a clean clone with an empty HOME it passed on commit cbc1620, the commit of the release run
r56, in 22 minutes (`ci: all checks passed`), beside the release run's sign-off on the same
machine. Revision 2's bench, mutants and coverage add about 5 minutes to the 12 that it took on
release 1.2 alone. The later commits change the views' fault target, the README's picture and the
records, which CI does not run.

It runs the reference model's tests, those of revision 2's patched model, the sign-off command's
`lock`, `design`, `bench`, `mutants` and `coverage` checks at both levels and on revision 2's
patched RTL and bench, the bank's flow through placement with its equivalence check
and its floorplan and scan target check (and two broken copies that must fail it, a turned SRAM
and a barred cell), the bank's windows in its constraints against its sign-off configuration
(`windows`, with `windows-fault`), and the sign-off command's early checks on the placed bank and
the synthesized top. Other targets:

| Target | What it does |
|---|---|
| `make signoff` | both levels from a clean build to GDS with the top's ECO, the whole sign-off of the bank and then of the top, flat timing and the project's own checks, then revision 2 (`rev2-signoff`) |
| `make rev2-signoff` | revision 2 on the built release 1.2: the patched sources (`rev2-source`), their synthesis (`rev2-synth`), the gate-level change (`rev2-patch`), the ECO (`rev2-eco`), its sign-off under `signoff/dbm_top_rev2.toml` and the project's checks on it into `build/rev2` (`rev2-checks`); `rev2-views` writes its hand-off views, `rev2-model-test` tests the patched reference model |
| `make place`, `make final` | both levels to placement, or to GDS with the top's ECO (`bank-final`, `top-final`, `top-eco` for one) |
| `make bank-views` | the bank's LEF and slow, fast and typical Liberty, one corner a session |
| `make flat-timing` | the top with its four banks on extracted parasitics, both corners and modes, with the flat clock report and the link loop |
| `make views` | every hand-off view of both levels from the final layouts into `build/views`, each read back by the tool that takes it, and the Liberty models against flat timing, failing where the top's model gives more slack than flat timing (`VIEWS_FROM=FOLDER` takes a saved build as it stands); `views-fault` must see a truncated LEF and an optimistic model fail it, `doc-outline` draws the outline of the integration notes |
| `make signoff-checks` | flat timing, scan shift (`scan-shift`), the four-state reset run (`xcheck`), the final targets (`targets-final`), the floorplan and scan targets of the routed layouts (`routed-targets`), the bank's budgets in its four placements (`budgets`), the bank's windows (`windows`) and their fault targets (`checks-fault`) |
| `make bank-equivalence` | equivalence of the placed bank against its RTL |
| `make rtl-change-equivalence` | equivalence of the top's synthesized netlist against the RTL frozen at commit 4a025cd, the bank a box on both sides |
| `make grt-middle` | the global route's congestion summed over the south strip's middle (x 280 to 320 um, y 20 to 40 um); `GRT_REPORTS=FOLDER` names the reports |
| `make bench-seeds` | every run of the top's bench with seeds 1 to 8 (the bench takes `+seed=N`) in the simulator, one pass or fail line a run and seed; `BENCH_DESIGN=designs/dbm_top_rev2.json BENCH_SEED_DIR=build/rev2/bench_seeds` runs revision 2's bench after `make rev2-source` |
| `make cell-census`, `make hold-groups` | the cells of both final layouts by kind, and the top's hold buffers by the path that each one pads |
| `make power-split`, `make setup-groups` | the sign-off command's power of each cell on the sustained workload at TT summed by the census's kinds, and the top's setup buffers and repeaters by the class of path that each serves and its slack at SS (`CENSUS_FROM=FOLDER` reads a saved build) |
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
| `windows` | The bank's port windows, written in its functional constraints and in its sign-off configuration: the timer reads the constraints on the synthesized bank and writes them back port by port, and every port's lower and upper end must equal the configuration's window of the group that binds it, with no port, group or pattern left over on either side. | `windows-fault`: the read data's upper end raised from 0.655 to 0.66 ns in a copy of the configuration |
| `bench-seeds` | The write stage's own assertions, which every bench run carries in the simulator: no two cells on their way to one far bank hold one index (`index_in_flight_twice` in `dbm_wr_stage`), and steering never counts more cells on their way to a bank than the bank has empty buffer entries or queued indices (`dbm_steer`). | `assertions-fault`: three copies of steering with one fault each, and one bench run on each must fail first on its own assertion: the far banks' candidate indices skip the write registers but not the stage (run mixed, seed 1), and room against empty entries (mixed, seed 1) or against queued indices (conflict, seed 1) drops a far bank's cells a cycle early |

The bank's utilization may lie 2 points off its target because the die is sized before layout,
from the synthesized netlist, in steps of 1.08 um. The dequeue latency of at most 8 cycles is
checked by the bench itself on every request that finds its engine idle.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` at
both levels signs the design off. It also needs OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, OpenROAD, KLayout, Verilator, Python 3 with pytest, the solver z3 and `patch` for
revision 2, and ImageMagick for the README's pictures (`make doc-images`). The team's own synthesis,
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
| `tools/` | the tool command lines, the synthesis script and the ECO hooks |
| `eco/` | revision 2's patches of the RTL, the reference model and the benches, each opening with a line that says what it changes |
| `designs/` | the bank's design file for the sign-off command, and revision 2's, which names the patched files in `build/rev2/source` |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, review table, models |
| `runs/` | the table of runs, a record of each run that decided something, and the sign-off figures |
