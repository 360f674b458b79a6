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

The routed top after its ECO (run r22). The routed bank is in
[doc/images/dbm_bank_routed.png](doc/images/dbm_bank_routed.png).

## Status

**Not signed off.** The bank partition passes the whole sign-off (`SIGNOFF PASS`, run r18). The
top is routed to GDS with its ECO and meets setup (+0.3 ps) and hold (+8.7 ps) in its own final
report and flat across its four banks (+1.0 ps, +7.6 ps), with the flat clock within its insertion
and skew targets (run r22). Its whole sign-off run r23 ends `SIGNOFF OPEN`: 26 checks pass (slack
with +4.4 ps of setup and +8.6 ps of hold, DRC and LVS among them), electrical misses the slew
limit at 102 pins, and power and IR cannot run with the locked macro powers. The project's own
check of the top's static drop stands in for those two: VDD passes at 1.91% and VSS misses at
2.43% against the top's 2.0%. The RTL is frozen (see below). Every open item is in
[signoff/pending](signoff/pending). The top's figures come from commit 55ab634 (run r22) and its sign-off
run r23 on commit a599c85, which adds the bench's change, and the bank's from commit
ffe9aed (run r18), whose bank the later commits leave unchanged. Two commits after a599c85 mend
the route hook's reading of escaped net names (the top rebuilt from its route stage gave the same
routed layout) and give a bench step back its limit of 800 cycles (the bench passes). The runs are
in [runs/runs.rst](runs/runs.rst).

| Target (specification) | Limit | Bank `dbm_bank` | Top `dbm_top` | Run |
|---|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 25 ps | 0 ps slack at 0.833 ns | +22.5 ps (sign-off) | +4.4 ps (sign-off); flat +1.0 ps | r18, r22, r23 |
| Hold at FF, 8 ps | 0 ps slack | +7.3 ps (sign-off) | +8.6 ps (sign-off); flat +7.6 ps | r18, r22, r23 |
| Shift mode, flat, setup / hold | 0 ps slack at 10 ns | | +130.1 ps / +7.6 ps | r22 |
| Link loop, flat, read command / link back | 0 ps slack | | +18.4 ps / +10.6 ps | r22 |
| Sustained workload, writes per cycle | 1.96 | | 1.960 (reads 1.958) | r23 |
| Random destinations, writes per cycle | stated, not a target | | 1.960 (reads 1.894) | r23 |
| Dequeue latency without bank conflict | 8 cycles | | 7 cycles, assertion in the bench | r23 |
| Cells, synthesized | 1.5 x 46,000 and 1.5 x 30,000 | 13,900 | 37,921 (banks and SRAMs as boxes) | r22 |
| Partition utilization | 53% | 51.7% | | r18 |
| Top channels | 12 um | | 11.86 to 11.90 um | r22 |
| Routing layers | bank M6, top M7, power M8-M9 | M6 | M7, mesh M8-M9 | r22 |
| SLVT share of cells | 35% | 4.5% | 17.8% (flat 11.6%) | r22 |
| Hold buffers, share of cell area | 10% | 3.6% | 9.55% (flat 6.48%) | r22 |
| Clock insertion, flat | 595 ps | | 395.3 to 487.0 ps | r22 |
| Clock skew, flat over top and banks | 100 ps | | 91.7 ps | r22 |
| Slew at SS | 0.32 ns | passes (sign-off) | 102 pins over, worst 0.398 ns (**miss**) | r23 |
| Static IR drop (1.0% bank, 2.0% top) | 3% per rail | 0.745% (sign-off) | own check: VDD 1.91%, VSS 2.43% (**miss**) | r18, r22 |
| Mutants caught (all / control) | 85% / 70% | 100% / 100% (at a release: 93.3% / 95.0%) | 90.0% / 95.0% | r28, r23 |
| Coverage by the bench (lines / branches) | 90% / 90% | 100% / 100% (at a release: 100% / 100%) | 99.4% / 98.6% | r28, r23 |
| Outline (bounding box of the L) | | 133.92 x 133.92 um | 597.24 x 276.48 um, 152,271 um2 | r17 |

Closed: the specification, the interface, the review table with the review of the write stage,
the protocol models, the reference and throughput models, the RTL of every unit, the bench with
all eleven runs, the write-buffer depth (6), both levels routed to GDS with 0 router faults, the
bank's whole sign-off, the top's ECO stage, flat timing in both modes with the clock report and
its targets, the scan shift simulation through every chain, the four-state reset run, coverage in
CI, and the top's whole sign-off run to its end (r21 on the layout of r18, r23 on that of r22).

Open: the top's slew limit at 102 pins after its ECO, most of them scan-enable pins, the top's VSS
drop in its own check (2.43%), the sign-off command's power and IR checks of the top (stopped by
the locked macro powers), and whatever else [signoff/pending](signoff/pending) lists.

Known weaknesses: four mutants survive at the top (runs r09, r18 and r23 list them). Two of them
(the free-index search's term and the link store's write clock) change nothing that the ports
show under the specification, and the bench's new steps for the other two (the room compare of
bank 3 and an append that meets a refill of queue 13) do not catch them yet. At a release the
bank's mutants count the top's bench alone, whose eleven runs catch 28 of 30 and 19 of 20 (run
r28). The three that they miss, in the write buffer's slot reservation, are caught only by the
bank's own bench, which counts outside a release. The top's hold buffers stand at 9.55% of its cell area,
close to the 10% limit. The bank's placement repair still runs without the platform's dont-use list (918 HB1xp67
cells in its signed-off layout); its limits pass and it is kept as signed off. The assertion gating
on a reset of two cycles is written out in each module that has assertions.

## RTL freeze

The RTL is frozen as of commit 4a025cd, its last change, with the outline of the top at 597.24 by
276.48 um (152,271 um2 inside the L) and the bank at 133.92 um square. A later RTL change needs a
reason from a report, a review or a failing test, and is recorded in [runs/](runs/runs.rst). The
bench's seed-4 failure of the conflict run was the bench's own assumption, so it changed no RTL
(the review of the write stage, W1 and W2).

## Building and testing

The test command, which CI runs:

    make ci

From a clean clone with an empty HOME it passed on commit 1e251aa in 18 minutes.

It runs the reference model's tests, the sign-off command's `lock`, `design`, `bench`, `mutants`
and `coverage` checks at both levels, the bank's flow through placement with its equivalence check
and its floorplan and scan target check (and a broken copy that must fail it), and the sign-off
command's early checks on the placed bank and the synthesized top. Other targets:

| Target | What it does |
|---|---|
| `make signoff` | both levels from a clean build to GDS with the top's ECO, the whole sign-off of the bank and then of the top, flat timing and the project's own checks |
| `make place`, `make final` | both levels to placement, or to GDS with the top's ECO (`bank-final`, `top-final`, `top-eco` for one) |
| `make bank-views` | the bank's LEF and slow, fast and typical Liberty, one corner a session |
| `make flat-timing` | the top with its four banks on extracted parasitics, both corners and modes, with the flat clock report and the link loop |
| `make views` | every hand-off view of both levels from the final layouts into `build/views`, each read back by the tool that takes it, and the Liberty models against flat timing (`VIEWS_FROM=FOLDER` takes a saved build as it stands); `views-fault` must see a truncated LEF fail it, `doc-outline` draws the outline of the integration notes |
| `make signoff-checks` | flat timing, scan shift (`scan-shift`), the four-state reset run (`xcheck`), the final targets (`targets-final`), the floorplan and scan targets of the routed layouts (`routed-targets`), the bank's budgets in its four placements (`budgets`) and their fault targets (`checks-fault`) |
| `make bank-equivalence` | equivalence of the placed bank against its RTL |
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
