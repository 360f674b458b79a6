# Deming-BM

Deming-BM is the shared packet buffer of one 800G pipe of a 51.2 Tb/s switch, in ASAP7 at 1.2 GHz.
Two ingress ports write 64-byte cells, two egress ports read them back on the egress scheduler's
requests, and a queue manager keeps 16 packet lists (2 egress ports by 8 classes) over 1,024 cells.
Admission charges RoCE classes to a lossless pool with PFC headroom and Ultra Ethernet classes to a
lossy pool, with a shared pool lent between them, and the trim unit cuts the packets of lossless
queues that stay paused past a timeout down to their first cell. The top level `dbm_top` holds four instances of one
hardened bank partition `dbm_bank`, 28 SRAM macros in all. The specification is
[doc/plan.rst](doc/plan.rst), and the ports and registers are in
[doc/interface.rst](doc/interface.rst).

![The routed top after its ECO: the L outline with the scheduler's notch at the northeast, four
banks across the middle, the write stage in the north strip over the middle channel, the core band
with the descriptor SRAMs in the west leg](doc/images/dbm_top_routed.png)

The routed top of release 1.4 in the release run r58. The routed bank is in
[doc/images/dbm_bank_routed.png](doc/images/dbm_bank_routed.png).

## Status

**Release 1.4: both levels `SIGNOFF PASS` and every project check passes in the release run r58;
one target of release 1.2, the top's own power, is missed by 0.02 mW.** Release 1.4 is revision 2
of the top (a write clears DROP_COUNT, NOCREDIT_COUNT and TRIM_COUNT, and ID reads 0x44424D02)
with two faults mended: every cell of a packet is steered by the packet's `dst` from its first
cell, and a trimmed packet releases the pool that it was charged to. `rtl/` holds revision 2, and
the top is laid out afresh from it. Run r58 is `make signoff` at 8 threads from a clean clone of
commit b8a1460 with an empty HOME, in 87 minutes (`signoff: both levels and the project's checks
passed`). The figures below come from run r58 unless a row names another run. Every run is in
[runs/runs.rst](runs/runs.rst).

| Target (specification) | Limit | Bank `dbm_bank` (r58) | Top `dbm_top`, release 1.4 (r58) | Top, release 1.3 (r56) |
|---|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 25 ps | 0 ps slack at 0.833 ns | +19.1 ps (sign-off) | +17.0 ps (sign-off); flat +10.5 ps | +19.3 ps; flat +12.3 ps |
| Hold at FF, 8 ps | 0 ps slack | +4.1 ps (sign-off) | +9.6 ps (sign-off); flat +5.1 ps | +4.3 ps; flat +5.1 ps |
| Shift mode, flat, setup / hold | 0 ps slack at 10 ns | | +122.5 ps / +5.1 ps | +81.7 ps / +5.1 ps |
| Link loop, flat, read command / link back | 0 ps slack | | +281.3 ps / +20.5 ps | +255.6 ps / +17.4 ps |
| Sustained workload at line rate, writes per cycle | 1.96 | | 1.9610 (bench, seed 1; sign-off 1.961) | 1.960 at 49 cells in 50 cycles |
| Sustained workload, writes less reads | 0.005 a cycle | | 0.0030 (reads 1.9580; sign-off 0.003) | |
| Random destinations, writes / reads per cycle | stated, not a target | | 1.9615 / 1.9130 (seed 1), reads 1.8965 to 1.9140 over seeds 1 to 9; sign-off 1.961 / 1.916 | 1.960 / 1.894 |
| Dequeue latency without bank conflict | 8 cycles | | 7 cycles, assertion in the bench | 7 cycles |
| Bench runs with seeds 1 to 8 | every run passes | | 96 of 96 (twelve runs, on b8a1460's sources) | 96 of 96 |
| Top's placed standard cells, taps and fill apart (release 1.2) | 70,000 | | 65,946 | 67,031 |
| Top's cell area (release 1.2) | 10,400 um2 | | 9,776.1 um2 | 9,802.4 um2 |
| Top's own cells' power, sustained workload at TT (release 1.2) | 58 mW | | **58.02 mW, missed by 0.02 mW** | 57.75 mW |
| Cells as placed (Design Specification, Sizing) | planned 23,000 a bank, 15,000 top | 19,701 | 65,946 (144,750 flat) | 67,031 |
| Partition utilization | 53% | 52.5% | | |
| Outline (locked goal) | bank 17,940 um2, top 165,130 um2 | 17,935 um2 (133.92 um square) | 165,124.9 um2 (597.24 x 276.48 um bounding box of the L) | the same |
| Top channels | 12 um | | 11.86 to 11.90 um | the same |
| Routing layers | bank M6, top M7, power M8-M9 | M6 | M7, mesh M8-M9 | the same |
| SLVT share of cells | 35% | 16.9% | 16.2% (flat 16.6%) | 13.6% |
| Hold buffers, share of cell area | 10% | 6.28% | 3.51% (flat 5.08%) | 3.14% |
| Clock insertion, flat | 595 ps | | 456.1 to 513.3 ps | 449.6 to 514.3 ps |
| Clock skew, flat over top and banks | 100 ps | | 57.2 ps | 64.7 ps |
| Slew at SS, TT and FF | 0.32 ns | 0 pins over | 0 pins over | the same |
| Static IR drop (1.0% bank, 2.0% top) | 3% per rail | VDD 0.745%, VSS 0.728% (sign-off) | VDD 1.79%, VSS 1.78% (sign-off) | VDD 1.81%, VSS 1.77% |
| Power, sustained workload at TT | | 45.8 mW | 310.0 mW with its four banks | 309.7 mW |
| Mutants caught (all / control) | 85% / 70% | 93.3% / 95.0% (the top's bench alone) | 86.7% / 95.0%; 90.0% / 100% with the top's extra bench (commit 760b18b) | 90.0% / 100% |
| Coverage by the bench (lines / branches) | 90% / 90% | 100% / 100% | 99.5% / 98.8% | 99.7% / 99.0% |
| Bank budgets in all four placements | every group holds | 88 of 88 rows, 10.0 ps at the least | the same | 88 of 88, 5.4 ps |
| Top's hand-off model, every port group at SS and FF | no negative slack | | ingress credits setup at SS +1.3 ps (flat +20.2 ps), the least of all groups | ingress data hold at FF +9.5 ps |

Closed: the specification, the interface, the review table with the reviews of the write stage
and of the egress read path, the protocol models, the reference and throughput models, the RTL of
every unit with revision 2 and both mends, the locked bench with all twelve runs and seeds 1 to 8,
the unit benches and the top's bench of directed runs (`make unit-tests`), the write-buffer depth
(6), both levels routed to GDS with 0 router faults, the whole sign-off of both levels, the bank's
budgets in all four placements, the top's ECO with its last round against the banks' output
windows, the planned scan-enable tree, hold repair that pads only misses, the scan chains ordered
by leaf, the dont-use list in every stage with its check, the sign-off command's power and IR
checks at both levels, flat timing in both modes with the clock report and its targets, the scan
shift simulation through every chain, the four-state reset run, the bank's windows, the hand-off
views (`make views`) with the top's model within every port budget, coverage and mutants in CI,
and two of the three size and power targets of release 1.2.

Open:

- The top's own cells draw 58.02 mW on the sustained workload at TT against release 1.2's 58 mW
  (run r58, `make power-split`), and no attempt to recover it has been made. The miss stands in
  the pending list [signoff/pending](signoff/pending) as its row `power-split`, which gives its
  cause.
- The planned bus drivers, repeaters and upper layers for the 512-bit crossings were not built
  (run r52) and remain open work.

On the release build, `signoff run signoff/dbm_top.toml --release` also ended `SIGNOFF PASS
dbm_top: 30 passed`, its record check among them, and `signoff run signoff/dbm_bank.toml --release` ended `SIGNOFF PASS
dbm_bank: 29 passed`. Both ended the same with the pending row `power-split` in place (run r59).

Known weaknesses: at a release the top's mutants count the locked bench alone, and four survive
there (run r58). The pair term of bank 0's free-index search (`dbm_bank_alloc.sv:55`) gives
another free index or the same one a cycle later, which the specification leaves free. The link
store written on the falling edge (`dbm_rf_64x64.sv:13`) stores the same word half a cycle
early, because its enable, address, data and mask all come from registers, and the word is never
read in that cycle. The room compare of bank 3 (`dbm_steer.sv:178`) differs only when bank 3 has
eight or more free cells, two or three queued indices and at least two more empty buffer entries
than queued indices, a state that never occurs once the banks are primed. The packet's `dst`
inverted for port 1 (`dbm_ingress.sv:159`) only slows the reads, which the locked bench measures
but does not fail on. The top's bench of directed runs catches that one and a head slot fixed
while its refill waits (`dbm_qmgr_queue.sv:188`), which counts only outside a release. At a
release the bank's mutants count the top's bench alone (93.3% and 95.0% in r58); the write
buffer's slot reservation is caught only by the bank's own bench. The seed has no effect on the
ingress, trim and read unit benches in the simulator, whose random choices run in processes that
the seed does not reach; in Verilator it does.

The sustained workload keeps pace by 0.0030 a cycle: 1.9610 writes and 1.9580 reads over the
2,000-cycle window, with the buffer growing from 45 to 51 cells, so the reads stay below 1.96. The
throughput model with the write stage's longer loop shows the same, 1.9607 writes against 1.9591
reads, and its buffer keeps growing over long windows (Deming-BM Design Specification, Sizing).
With random destinations the reads fall to about 1.91 and the buffer grows by about 100 cells a
window, a stated limitation of the block. The top's model reads every port group 0.2 to 19.0 ps
below flat timing, the most on the scheduler answers and the ingress credits; its input wires'
early delays assume the sign-off's port driver (BUFx4), so a weaker driver on the chip would make
it optimistic ([integration notes](doc/integration.rst), Model accuracy). The bank's model gives
0.6 ps more hold slack than flat timing on its read data at FF and 0.4 ps on its status outputs,
where flat timing keeps 32.3 and 35.0 ps. The top's ECO keeps 12
ps of hold on extracted wires, because the sign-off command reads the ingress inputs' hold about
8 ps worse than the ECO does (run r52, B3). The global routes' estimate reads setup far worse than
extraction, so setup is repaired in the ECO alone. The top keeps its budgets because its repair
times the banks through their budget views (run r50) and its last ECO round pads the paths from
the banks' outputs against their windows (run r57). The bank's hold at FF keeps +4.1 ps. The
egress port buffers route only with two sites kept free beside them (run r57), and `rst_n` gets
its port buffer from a script of the flow, since the port buffering passes it over. The assertion
gating on a reset of two cycles is written out in each module that has assertions.

## Releases

Each release is the state of one release run, `make signoff` from a clean clone of the layouts'
commit, whose records landed in a later commit. The repository holds no tags. A release is rebuilt
with `git checkout` of its layouts' commit and `make signoff`, which from commit cbc1620 to
c673282 also runs revision 2's ECO, its sign-off and its checks (`make rev2-signoff` runs those
alone on a built release 1.2). Only releases 1.2 to 1.4 were rebuilt on the tools installed now,
and 1.4 at 8 threads a run, the others at 4.

| Release | Run | Layouts' commit | Records' commit | Sign-off | Top cells, um2, own power |
|---|---|---|---|---|---|
| 1.4 (revision 2, two faults mended) | r58 | b8a1460 | f9c0af7 | both levels `SIGNOFF PASS`, every project check passes; the top's own power misses 58 mW by 0.02 mW | 65,946, 9,776.1 um2, 58.02 mW |
| 1.3 (revision 2) | r54, r56 | cbc1620 (release 1.2 rebuilt from 0e88832 in r54) | 9018662 | bank and top as in 1.2; revision 2 `--release`: 30 of 31 checks pass, `record` fails on a stale power figure (renewed), every project check passes | 67,031, 9,802.4 um2, 57.75 mW |
| 1.2 | r53 | e38a440 | edae9ea | both levels `SIGNOFF PASS`, every project check passes | 66,781, 9,778.5 um2, 57.7 mW |
| 1.1 | r51 | e3dd22d | b06b7fc | both levels `SIGNOFF PASS`, every project check passes | 79,798, 11,176.2 um2, 63.5 mW |
| 1.0.1 | r47 | bb0e9f4 (1b740ed rebuilds it byte for byte) | a295a47 | both levels `SIGNOFF PASS`, the bank's budgets break (25 of 56 rows) | 74,713, 10,721.3 um2 |
| 1.0 | r30 | 575586a, with the top's ECO of bd336f0 (check out bd336f0) | 27fe56d | the bank passes, the top misses its static drop at the banks' pins, the budgets break | |

### Release 1.4

Release 1.4 mends two faults of revision 2 and lays the top out afresh. Every cell of a packet is
now steered by the packet's `dst`, kept from its first cell, where each later cell went by its own
`dst` field, which the block ignores on later cells, and spilled into the other bank pair. A
trimmed packet now releases the pool that it was charged to, where one charged lossy (its class
made lossless by LOSSLESS_MASK while it was queued) released the lossless pool, so that
LOSSLESS_OCC wrapped and every later lossy packet was dropped. The unit benches check both
(`make unit-tests`, new checks in `tb/unit/dbm_ingress_tb.sv` and `tb/unit/dbm_trim_tb.sv`), and
so does the reference model. ID still reads 0x44424D02.

The locked bench now paces its MACs and schedulers at line rate (50 cells in 51 cycles a port),
varies the fields that the block reads from the first cell alone on later cells, and prints its
figures to four decimals. The top's limits add the goal `reads_behind_writes` (writes less reads
at most 0.005 a cycle). Before the mends the workload gave 1.9610 writes and 1.8340 reads a cycle,
after them 1.9610 and 1.9580 (run r57). The throughput model paces at line rate too.

`rtl/` now holds revision 2, so the top is built from its RTL like the bank. Three changes of the
flow came with the new layout (run r57): the egress port cells keep two sites free on either side,
since at one site the router left groups of four port buffers without a wire; the ECO ends with a
round that pads the paths from the banks' outputs that miss their windows at FF, which took the
budgets from 2 broken rows to none; and `rst_n` gets a port buffer of its own. Admission sums the
lossy releases ahead of their register, since the trim count as a sixth term of the room update
missed setup by 92.7 ps. The records are [runs/r57_mends_layout.rst](runs/r57_mends_layout.rst)
and [runs/r58_release.rst](runs/r58_release.rst).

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

It runs the reference model's tests, the unit benches of the top's units and of the bank
(`unit-tests`), the sign-off command's `lock`, `design`, `bench`, `mutants` and `coverage` checks
at both levels, the bank's flow through placement with its equivalence check and its floorplan
and scan target check (and two broken copies that must fail it, a turned SRAM and a barred cell),
the bank's windows in its constraints against its sign-off configuration (`windows`, with
`windows-fault`), and the sign-off command's early checks on the placed bank and the synthesized
top. From a clean clone with an empty HOME it passed on commit ed7d601 in 16 minutes (943 s,
`ci: all checks passed`), beside the sign-off runs of run r59 on the same machine.

The top's bench is the locked bench with its clear run added by `tb/dbm_tb_clear.patch`, which make
applies to a copy in `build/bench` (`make bench-source`). Other targets:

| Target | What it does |
|---|---|
| `make signoff` | both levels from a clean build to GDS with the top's ECO, the whole sign-off of the bank and then of the top, flat timing and the project's own checks |
| `make place`, `make final` | both levels to placement, or to GDS with the top's ECO (`bank-final`, `top-final`, `top-eco` for one) |
| `make bank-views` | the bank's LEF and slow, fast and typical Liberty, one corner a session |
| `make flat-timing` | the top with its four banks on extracted parasitics, both corners and modes, with the flat clock report and the link loop |
| `make views` | every hand-off view of both levels from the final layouts into `build/views`, each read back by the tool that takes it, and the Liberty models against flat timing, failing where the top's model gives more slack than flat timing (`VIEWS_FROM=FOLDER` takes a saved build as it stands); `views-fault` must see a truncated LEF and an optimistic model fail it, `doc-outline` draws the outline of the integration notes |
| `make signoff-checks` | flat timing, scan shift (`scan-shift`), the four-state reset run (`xcheck`), the final targets (`targets-final`), the floorplan and scan targets of the routed layouts (`routed-targets`), the bank's budgets in its four placements (`budgets`), the bank's windows (`windows`) and their fault targets (`checks-fault`) |
| `make unit-tests` | every run of the unit benches in `tb/unit` in the simulator, one pass or fail line a run (`UNIT_RTL_DIR=FOLDER` takes a copy of the RTL) |
| `make bank-equivalence` | equivalence of the placed bank against its RTL |
| `make rtl-change-equivalence` | equivalence of the top's synthesized netlist against the RTL frozen at commit 4a025cd, the bank a box on both sides (made for the egress change of release 1.1; revision 2 and the mends change the RTL on purpose, so it is not run on them) |
| `make grt-middle` | the global route's congestion summed over the south strip's middle (x 280 to 320 um, y 20 to 40 um); `GRT_REPORTS=FOLDER` names the reports |
| `make bench-seeds` | every run of the top's bench with seeds 1 to 8 (the bench takes `+seed=N`) in the simulator, one pass or fail line a run and seed; `BENCH_DESIGN=designs/dbm_bank.json` runs the bank's |
| `make cell-census`, `make hold-groups` | the cells of both final layouts by kind, and the top's hold buffers by the path that each one pads |
| `make power-split`, `make setup-groups` | the sign-off command's power of each cell on the sustained workload at TT summed by the census's kinds, and the top's setup buffers and repeaters by the class of path that each serves and its slack at SS (`CENSUS_FROM=FOLDER` reads a saved build) |
| `make bank-targets`, `make top-targets` | floorplan and scan targets of a placed level |
| `make model` | both Murphi models and their broken variants (needs Debian's `rumur`; not in CI) |
| `make model-test`, `make throughput` | the reference model's tests, the closed-loop throughput model at line rate |

Everything is rebuilt from the committed files into `build/`. A stage runs again when the content
of its inputs changes. The layouts repeat exactly at one thread count, and `make` uses 8 threads a
run unless `THREADS` says otherwise.

Revision 2's ECO on release 1.2's routed top (`flow/rev2.mk`, `flow/rev2_eco.tcl`,
`flow/rev2_patch.py`, `tools/rev2_steps.tcl`, the patches in `eco/`, `signoff/dbm_top_rev2.toml`
and `designs/dbm_top_rev2.json`) is no longer part of the build or of CI, since release 1.4 lays
the top out afresh from `rtl/`, which holds revision 2. It runs at commit c673282 (`make
rev2-signoff` on a built release 1.2).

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
`$FLOW_HOME`, OpenROAD, KLayout, Verilator, Python 3 with pytest, `patch` for the top's bench, and
ImageMagick for the README's pictures (`make doc-images`). Revision 2's ECO, which runs at commit
c673282, also needs the solver z3. The team's own synthesis,
place-and-route, simulation and equivalence tools, their versions and the step each one runs are
described in [tools/README.rst](tools/README.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `dbm_pkg.sv` holds the sizes and formats |
| `tb/` | the locked top-level bench (`dbm_tb.sv`) and the patch that adds its clear run, the scan shift and four-state benches, unit benches in `tb/unit/`, macro and cell models |
| `model/` | Murphi models, the Python reference model and its tests, the throughput model |
| `constraints/` | SDC of each level in modes `func` and `shift` |
| `flow/` | floorplan, power grid, pins, scan, placement, clock tree, route, flat timing and target scripts and settings |
| `tools/` | the tool command lines, the synthesis script and the ECO hooks |
| `eco/` | revision 2's patches of the RTL and the reference model for its ECO, which runs at commit c673282; `rtl/` and `model/` hold them since release 1.4 |
| `designs/` | the bank's design file for the sign-off command, and that of revision 2's ECO (commit c673282) |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, review table, models |
| `runs/` | the table of runs, a record of each run that decided something, and the sign-off figures |
