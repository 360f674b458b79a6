=============================
Deming-BM Integration Notes
=============================

Deming-BM is the packet buffer of one 800G pipe, between two ingress MACs, two egress MACs, the
pipe's egress scheduler and the AHB-Lite register fabric. It is handed over as one hardened block
``dbm_top``, which holds four copies of the bank partition ``dbm_bank``. The surrounding logic owes
it a few things that the ports alone cannot enforce, and they are collected here. Every cycle-level
rule is in the Deming-BM Interface Specification.

Figures that come from the layout (slack, insertion, IR drop, slew) are those of the release run
r58 of release 1.4, its routed bank and its routed top, and they carry their run. Release 1.4 hands
over revision 2 of the top, whose counters clear on a write (Interface Specification, Revisions),
with two faults mended, so that the later cells of a packet are steered by the ``dst`` of its first
cell and a trimmed packet releases the pool it was charged to. The top is laid out afresh from
that RTL rather than changed by a functional ECO, and the bank is unchanged from release 1.2, with
the same figures. Where a figure still names an earlier run, it was measured there and has not been
measured again on the layouts of r58.


What the chip must provide
==========================

Every number that the chip has to meet stands in this table once. The sections below explain
them.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Item
     - Requirement
     - Source
   * - ``clk``
     - 0.833 ns (1.2 GHz), uncertainty 25 ps setup and 8 ps hold
     - specification
   * - ``hclk``
     - 2.5 ns (400 MHz), asynchronous to ``clk``, same uncertainty
     - specification
   * - both clocks in mode ``shift``
     - 10 ns (100 MHz)
     - specification
   * - external delay of each port, each way
     - the budgets of the table in Port budgets, counted from the block's mean clock arrival at
       its port registers, hold budget 0
     - specification
   * - skew between the chip's registers on a port path and the block's port registers
     - within the clock uncertainty above, after the block's insertion is allowed for
     - port budgets
   * - driver of every input, load on every output
     - ``BUFx4_ASAP7_75t_R``, 2 fF, as the budgets were closed with
     - sign-off configuration
   * - both clocks during their reset
     - running while the reset pin is low
     - Interface Specification, Resets
   * - ``hresetn`` pulse
     - low for at least three rising edges of ``hclk``
     - Interface Specification, Resets
   * - ingress MACs' credit counters
     - cleared by the same core reset as the block
     - specification
   * - supply bumps
     - on M9 at the sites of the Power section, 16 um pads, supply and ground alternating
     - specification, Power grid
   * - supply at the bumps
     - nominal, because the block's 3% per rail counts from the bumps (2.0% top, 1.0% banks)
     - specification
   * - chip wiring over the block
     - none on any layer inside the L, and only from outside its edges to the pins
     - layout


Outline and pins
================

The block is an L in a bounding box of 597.24 by 276.48 um, 152,271 um2 inside the outline. The
pipe's egress scheduler fills the notch in the northeast quarter, 297.54 um wide and 43.2 um deep,
from x = 299.70 um and y = 233.28 um to the box's corner. The four banks sit in a row across the
middle, between a south strip and a north strip of top logic, and the core band with the
descriptor SRAMs lies above the north strip in the west leg.

.. figure:: images/dbm_top_outline.png
   :width: 100%

   The outline with the notch, the four banks, and each group of pins where it lies. Drawn by
   ``make doc-outline`` (flow/outline_figure.py) from the hand-off LEF and the routed DEF of
   run r51.

.. list-table::
   :header-rows: 1
   :widths: 30 40 10 20

   * - Edge
     - Ports
     - Pins
     - Layers
   * - west, beside the north strip
     - ``ig0_*``, ``ig1_*``
     - 1,156
     - M4, M6
   * - south, each port under its home banks
     - ``eg0_*`` (west half), ``eg1_*`` (east half)
     - 1,154
     - M5
   * - notch, south edge, from 2 um east of the inner corner
     - ``clk``, ``rst_n``, ``sch0_*``, ``sch1_*``
     - 14
     - M5
   * - notch, west edge, from 2 um north of the inner corner
     - ``sch_qstat_nonempty[15:0]``
     - 16
     - M4
   * - north edge of the west leg
     - ``pfc_*``, ``ahb_*``, ``hclk``, ``hresetn``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - 140
     - M5, M7
   * - whole outline
     - ``VDD``, ``VSS``
     - 2
     - M8, M9

The notch pins stop 0.3 um inside the outline, four tracks apart. The block's own router treated
the notch as an obstruction, and a pin that reached the edge broke end-of-line spacing against it.
The LEF therefore leaves each notch pin a window through the obstruction of its layer, from the pin
to the edge and one pin width to either side, and the chip's wire must come in through it. Every
other pin touches its edge.


Clocks
======

``clk`` enters at the notch's inner corner and ``hclk`` on the north edge next to the AHB pins.
Inside, a trunk runs along the north strip to the middle of each bank's north edge. The
specification asks for every flop and SRAM clock pin of the top and the four banks to be reached
within 595 ps, with at most 100 ps of skew between them. The chip's tree sees the block as one sink
with this insertion.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``clk``, flat over the top and the four banks (run r58)
     - SS
     - FF
     - Limit
   * - insertion, 31,236 flop and SRAM clock pins
     - 456.1 to 513.3 ps
     - 279.4 to 331.3 ps
     - 595 ps
   * - skew
     - 57.2 ps
     - 51.9 ps
     - 100 ps
   * - the top's own 12,108 pins
     - 456.1 to 510.2 ps
     - 293.7 to 331.3 ps
     -
   * - each bank's 4,782 pins, spread
     - 48.1 ps
     - 30.6 ps
     -
   * - earliest pin of bank 0, 1, 2 and 3
     - 460.6, 465.1, 458.0 and 456.1 ps
     - 288.3, 290.0, 280.0 and 279.4 ps
     -
   * - reference arrival of the port budgets, early and late
     - 418.3 and 478.3 ps
     - 277.3 and 314.5 ps
     -
   * - clock tree path of the top's Liberty model, early and late (0 to 315 ps slew at the pin)
     - 405 to 436 and 468 to 498 ps
     -
     -

Each bank spreads its own pins over 48.1 ps at SS, and the top's own pins span 54.1 ps. The top
evens out the four bank clock pins twice. On its global routes (``flow/dbm_top/bank_clocks.tcl``) a
bank reached more than 8 ps before the latest gets clock buffers in front of its pin. On the routed
top (``flow/dbm_top/bank_clocks_routed.tcl``), once before the ECO and once after it, each pin is
aimed at the middle of the top's registers less the middle of the bank's own latency, which comes
from the bank's final report, and a bank is delayed only as far as its paths' slack allows. In r58
the router had left the four pins 15.6 ps apart and the step brought them within 11.1 ps. The
latest sink is 81.7 ps inside the 595 ps, and flat timing includes the skew and passes (Port
budgets).

The chip's tree ends at the single ``clk`` pin, so it cannot add to the skew among the block's own
sinks, and the 57.2 ps stays as it is wherever the block is placed. The figures above take the pin
driven by a ``BUFx4_ASAP7_75t_R``, as the constraints set it. A slower edge at the pin delays every
sink by about the same amount, up to 30 ps more at 315 ps of slew (the model's clock tree path), so
it leaves the skew much as it is and keeps the latest pin inside 595 ps. The chip's tree also adds
its own delay up to the pin, which the 595 ps does not count, and any offset that it leaves between
a chip register on a port path and the block's reference arrival. That offset comes out of the clock
uncertainty, as described below.

The port budgets count from the mean clock arrival at the block's port registers, the reference
arrival above, not from the ``clk`` pin. A chip register that talks to a port must therefore be
clocked about that much after the ``clk`` pin, which is what a tree that balances the block's
Liberty clock tree path to the chip's other sinks gives. Any skew left between that register and
the block's reference comes out of the clock uncertainty, and beyond it out of the budget. The
reference arrival of ``hclk`` is 98.0 and 111.9 ps at SS, early and late (run r58).

The reference arrival is that of one register, the one that the constraints find nearest the mean
as they are read, before the parasitics. In r58 that is a register of the top
(``u_ingress.u_track0.g_slot[8].first_q[24]``) at SS and one of bank 1
(``u_bank1/u_alloc.bitmap_q[0]``) at FF for ``clk``, and ``u_regs.u_slave.ahb_hrdata[0]`` at
both corners for ``hclk``. Because the banks hold more than
half of the registers, the reference can be a bank register, and it then moves with the banks'
clock pins against the top's own registers (run r50). Flat timing counts every port path from
it, and ``make views`` writes it with its arrivals to ``build/views/readback/reference.txt``.


Resets
======

``rst_n`` and ``hresetn`` are asynchronous and active low. Inside, each goes through a synchronizer
whose assertion is also synchronous. The logic is in reset from the third clock edge after the pin
falls to the fourth after it rises, one edge later when the pin changes close to an edge, and the
banks one ``clk`` edge later again. Both clocks must run while their reset is applied, or the reset
is not seen. A ``rst_n`` pulse shorter than a cycle still resets the whole core.

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - Domain
     - Pin
     - Reset alone clears
     - Left running
   * - core (``clk``)
     - ``rst_n``
     - buffer, queues, pools, trim timers, registers and counters, the banks
     - the core half of the AHB crossing, which answers ERROR during the reset
   * - fabric (``hclk``)
     - ``hresetn``
     - the AHB slave and both halves of its crossing
     - traffic, configuration and counters

A core reset clears the whole buffer. Three neighbours must be reset with it, because the block
forgets what it owed them.

* The ingress MACs' credit counters must be cleared by the same reset. After it, the block returns
  fresh credits within 16 ``clk`` cycles of ``rst_n`` rising, and a MAC that kept old credits would
  overrun the write buffers.
* The egress scheduler must drop its outstanding requests. A request taken before the reset gets
  neither a packet nor an empty response.
* The egress MACs must discard a packet whose ``eop`` never came. A packet being sent when the reset
  asserts is cut short.

A fabric reset touches only the AHB slave and its crossing. Traffic and configuration carry on.


Port budgets
============

Each external delay is the part of the cycle that the chip may use outside the block, counted from
the reference arrival of the port's clock. The hold budget of every port is 0, so a chip register
may change a block input at once after the clock. Every input is timed from a ``BUFx4_ASAP7_75t_R``
and every output into 2 fF, as the sign-off configuration of the top sets them.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 36

   * - Ports
     - Clock
     - External delay, ``func``
     - Inside the block
   * - ``ig*`` inputs and ``ig*_credit``
     - ``clk``
     - 0.375 ns
     - input register at the pins, credit straight from its register
   * - ``eg*``
     - ``clk``
     - 0.333 ns
     - straight from the egress register
   * - ``sch*`` and ``sch_qstat_nonempty``
     - ``clk``
     - 0.300 ns
     - request register at the notch corner, answers from registers
   * - ``pfc_pause*``, ``pfc_xoff*``
     - ``clk``
     - 0.458 ns
     - registers near the pins
   * - ``ahb_*``
     - ``hclk``
     - 1.25 ns
     - short logic
   * - ``scan_in[7:0]``, ``scan_out[7:0]``; ``scan_in[8]``, ``scan_out[8]``
     - ``clk``; ``hclk``
     - 0.300 ns; 1.25 ns, idle in ``func``
     - first and last flop of a chain
   * - ``rst_n``, ``hresetn``
     - none
     - one ``clk`` period to the synchronizer, no hold check
     - reset synchronizers

In mode ``shift`` every port keeps 2.0 ns each way on its clock. Flat timing with the extracted
parasitics of both levels (run r58) has +10.5 ps of setup at SS and +5.1 ps of hold at FF in mode
``func``, and +122.5 ps and +5.1 ps in ``shift``. The link loop between the issue registers and the
banks keeps +281.3 ps of setup on the read command and +20.5 ps on the link back at SS.

Bank port budgets
-----------------

The bank partition carries one set of port budgets, which must hold in all four placements (the
windows stand in the bank's sign-off configuration, and the Deming-BM Design Specification,
Bank port budgets, derives them). ``make budgets`` times the top at each bank, once with the
bank's Liberty view and once flat, and sets what the top takes on each side of the bank's pins
against those windows. On the layouts of the release run r58 every one of its 88 rows holds. The
table gives the least margin of each group over the four banks, from either way of timing it.

.. list-table::
   :header-rows: 1
   :widths: 36 16 12 16 20

   * - Group
     - Window (ns)
     - Check
     - Least margin (ps)
     - At
   * - write buses (``wr0_*``, ``wr1_*`` data, index and tag), in
     - 0.025 to 0.645
     - setup, SS / hold, FF
     - 10.0 / 11.2
     - bank 1 / bank 0
   * - link writes (``lk0_*``, ``lk1_*`` index, link and tag), in
     - 0.025 to 0.63
     - setup / hold
     - 13.4 / 47.1
     - bank 0 / bank 1
   * - write enables, in
     - 0.025 to 0.42
     - setup / hold
     - 15.0 / 60.8
     - bank 0 / bank 2
   * - link-write enables, in
     - 0.025 to 0.45
     - setup / hold
     - 111.9 / 41.9
     - bank 1 / bank 1
   * - read commands, in
     - 0 to 0.35
     - setup / hold
     - 25.2 / 34.9
     - bank 3 / bank 3
   * - reset and trim codepoint, in
     - 0.025 to 0.30
     - setup / hold
     - 76.1 / 17.0
     - bank 2 / bank 0
   * - returned link (``rd_link*``), out
     - 0 to 0.65
     - setup / hold
     - 23.7 / 43.1
     - bank 3 / bank 2
   * - read data (``rd_data*``), out
     - 0 to 0.655
     - setup / hold
     - 31.0 / 15.0
     - bank 3 / bank 1
   * - status (``wr_done*``, ``wb_free*``, ``rd_block``, ``lk_done*``, ``alloc_*``), out
     - -0.01 to 0.63
     - setup / hold
     - 29.9 / 15.7
     - bank 0 / bank 2
   * - scan (``scan_in*``), in, mode ``func``
     - 0 to 0.60
     - setup / hold
     - 66.2 / 23.1
     - bank 1 / bank 0
   * - scan (``scan_out*``), out, mode ``func``
     - 0 to 0.60
     - setup / hold
     - 81.8 / 25.7
     - bank 0 / bank 3

The top's repair stages and its ECO time the banks through budget views, whose port arcs stand for
the windows, so the top shortens its side of each crossing to the window. A top built with the
banks' extracted views in its repair broke 3 of the 88 rows by up to 11.4 ps (run r50), since its
side of a crossing then lands wherever its placement puts it. A chip that builds its own top on
this bank should keep the windows the same way. The scan ports carry no data in mode ``func`` and
shift in mode ``shift`` only, but the sign-off times them in both.

Ingress MACs
============

The MAC sends a cell only while it holds a credit, and it may send in the cycle after it sees the
credit. It can hold up to 12 credits a port, twice the write-buffer depth of 6. The cells of a
packet come in order, from ``sop`` to ``eop``, and the cells of two packets never interleave on one
port.

The MAC fills ``pkt_len`` at the first cell whenever it knows the length. A lossy packet of unknown
length reserves 144 cells (a 9,216-byte frame) at admission, so under load it is dropped more often
than a packet of known length. ``arrival`` is stored and returned untouched. The trim rewrite
expects IPv4 packets without a VLAN tag, with the IP header at byte 14.

A cell sent without a credit is a protocol error. The block drops it and counts it in
NOCREDIT_COUNT. If it was a first cell the whole packet is lost, and otherwise the packet leaves one
cell short.


Egress MACs
===========

There is no back-pressure on the egress ports. The MAC must take a cell in any cycle, one cell a
cycle at most, with idle cycles possible inside a packet. A trimmed packet leaves as a single
64-byte cell with a rewritten IPv4 header, so the MAC must compute the frame check sequence of every
frame it sends.


Egress scheduler
================

The scheduler asks for one packet at a time per port with ``sch<e>_deq_valid`` and the class on
``sch<e>_deq_qid``, and it keeps both steady until ``sch<e>_deq_ready``. Ready comes from a register
and falls for at least one cycle after each request, so a port takes at most one request every two
cycles. That is the packet rate of 64-byte frames at 400 Gb/s.

Every request is answered once. Either its packet leaves on ``eg<e>`` (first cell 7 cycles after
the request at best, at most 8 without a bank conflict) or ``sch<e>_deq_empty`` pulses. The empty
pulse comes 3 cycles after the request when nothing waits, and it always answers the newest request
that transferred at least 3 cycles earlier. The scheduler can therefore match each empty pulse to
its request by time, without a tag. It can come before the packet of an earlier request, whose
first cell needs at least 7 cycles. Packets come back in request order, and their ``cls`` field
names the class that was asked for.

``sch_qstat_nonempty`` shows which queues hold a packet, one cycle late. Trim can also empty a
lossless queue at any time. A request made on a stale status bit is harmless and gets an empty
response. The block does not hold back dequeues of a paused class. Not requesting a class while
its egress port is paused is the PFC rule of that port, which the scheduler must keep. A request
that comes anyway is still served with its packet or an empty response, because the Interface
Specification (Where requests meet) defines what happens when a dequeue and a trim of one queue
meet.


PFC
===

``pfc_xoff0`` and ``pfc_xoff1`` are registered levels, one per class, for the PFC frame generators
of ingress MACs 0 and 1. Only lossless classes ever raise them. ``pfc_pause0`` and ``pfc_pause1``
are the pause levels that egress MACs 0 and 1 have received, one per class, synchronous to ``clk``.
The block only times them, to trim a lossless queue that stays paused longer than TRIM_TIMEOUT.

The headroom must hold the cells that still arrive after XOFF, over the link's PFC round trip. It is
what the three pool limits leave of the 1,024 cells. At reset that is 128 cells, or 64 cells for
each ingress port when both are paused, which is about 82 ns of traffic at 400 Gb/s. The block adds
little to the round trip. ``pfc_xoff`` rises 3 cycles after the cell that reaches the threshold is
at the ingress pins, or 4 through the pool condition. A longer link needs lower limits.


AHB-Lite registers
==================

The register slave runs on ``hclk`` and takes single 32-bit word transfers. Each legal access
crosses into the ``clk`` domain and back, which costs 5 to 7 wait states at the nominal clocks. A
transfer of another size, a misaligned address, an unmapped address and a write to a read-only
register all get ERROR, and change nothing.

During a core reset every access gets ERROR, and no write is ever replayed after the reset. An
access near either edge of the core reset either fails with ERROR or succeeds whole, so software can
simply retry an access that gets ERROR. After ``hresetn`` rises the slave stays in reset for four
``hclk`` edges, and it answers a transfer in that time with ERROR and ignores it. The fabric's first
access should come on the fifth ``hclk`` edge after ``hresetn`` rises or later, or be retried. At
the nominal clocks a configuration write is in effect everywhere by the time it ends with OKAY.
STATUS bit 0 tells software when credits have been enabled after a core reset.


Test
====

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 1.2 GHz, ``hclk`` 400 MHz
   * - ``shift``
     - 1
     - 1
     - both 100 MHz

``test_mode`` holds every internal reset released and ``scan_en`` opens every clock gate, so the
chains shift whatever the reset pins do. Each bank holds 8 chain segments of 596 or 597 flops, and
the top's 8 ``clk`` chains run through its own flops and the four banks in turn. Every scan flop is
``SDFH``, whose output is inverted, so a chain gives its pattern back inverted or not, as listed.
The lengths below come from the scan shift run on the final netlists of run r58 (``make
scan-shift`` in that run), which traces every chain and then shifts a pattern through it. Behind
the clock tree the top orders each chain's flops by leaf buffer (Deming-BM Design Specification,
Clock structure) but keeps its flops, start and end.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Scan flops
     - Output against input
   * - 0, 1, 4, 6
     - ``scan_in[n]`` to ``scan_out[n]``
     - ``clk``
     - 3,893 each
     - inverted
   * - 2, 5
     - ``scan_in[n]`` to ``scan_out[n]``
     - ``clk``
     - 3,897 each
     - inverted
   * - 3
     - ``scan_in[3]`` to ``scan_out[3]``
     - ``clk``
     - 3,894
     - not inverted
   * - 7
     - ``scan_in[7]`` to ``scan_out[7]``
     - ``clk``
     - 3,898
     - not inverted
   * - 8
     - ``scan_in[8]`` to ``scan_out[8]``
     - ``hclk``
     - 67
     - inverted

``scan_en`` enters on the north edge and reaches every scan flop and clock gate of the top and the
``scan_en`` pin of each bank, which buffers its own, 12,376 loads in all. It does so through a
planned tree of 1,215 buffers (run r58), which ``flow/scan_enable_tree.tcl`` builds after detailed
placement and holds against later repair. The tree splits the loads north and south of the middle
of the banks' row, then in halves down to leaves of at most 24 loads within 40 um, and a load more
than 60 um from its driver gets a repeater half way. The top's sign-off electrical check, slew
included, passes at SS, TT and FF in both modes on this layout, and the worst scan-enable pin sees
114.6 ps of slew at SS after the ECO (release run r58). Every clock gate takes its scan enable
from its nearest leaf after the clock tree step (run r49).
Both modes hold ``scan_en`` and ``test_mode`` constant, so the tester must set them before the first
shift edge and keep them for the whole shift.


Power
=====

The block has one supply and one ground, ``VDD`` and ``VSS``. Its mesh on M8 and M9 has a supply
and a ground strap of 1.6 um every 5.4 um on each layer over the whole outline, and the LEF gives
both layers as the supply pins. The mesh is fed from the chip's bumps on M9, which the block
expects on a 43.2 um array with supply and ground bumps alternating like a chessboard, the rows at
multiples of 43.2 um from the block's south edge, so that a row falls over the descriptor SRAMs at
259.2 um. Each bump's 16 um pad is centred on an M9 strap of its own net and joins the three straps
of that net under it (the Design Specification, Power grid, gives the grid, and the sign-off
configuration of the top lists every feed point).

The specification allows 3% static IR drop per rail. Because a bank's drop adds to the top's, the
block shares it out between its two levels, counted from the bumps.

.. list-table::
   :header-rows: 1
   :widths: 34 16 14 36

   * - Part
     - Share of 3%
     - At TT 0.70 V
     - Worst static drop
   * - bumps to bank pins and top cells
     - 2.0%
     - 14 mV
     - VDD 1.79%, VSS 1.78% (sign-off, release run r58), with the bank grids that add M7
       straps beside each bank's middle
   * - inside each bank
     - 1.0%
     - 7 mV
     - VDD 0.745%, VSS 0.728% (sign-off, release run r58)

.. list-table::
   :header-rows: 1

   * - Macro
     - Power each
     - Count
     - Total
   * - ``fakeram_256x128`` (cell data)
     - 4 mW
     - 16
     - 64 mW
   * - ``fakeregfile_64x64`` (link store)
     - 1.5 mW
     - 4
     - 6 mW
   * - ``fakeregfile_128x64`` (descriptors)
     - 2 mW
     - 8
     - 16 mW

The SRAM macros alone draw 86 mW. Each bank draws 45.8 mW in all in its own sign-off run (r58), with
the sustained workload's activity, and the top with its four banks 310.0 mW (release 1.1: 315.5
mW). The top's own cells draw 58.0 mW of it (release 1.1: 63.5 mW). The sign-off command runs
power and static IR on the top in every sign-off run, with each net's activity from the workload.
In the release run r58 both rails keep within the top's 2.0%: VDD 1.79% and VSS 1.78%.

The top's own power by kind of cell, from the sign-off command's report of each cell (``make
power-split``, run r58):

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - mW
   * - flops
     - 12,157
     - 17.05
   * - setup repair buffers
     - 8,895
     - 12.98
   * - slew, load and long-wire repeaters
     - 7,106
     - 11.15
   * - clock buffers
     - 1,049
     - 9.36
   * - logic from synthesis and rebuilt by repair
     - 28,846
     - 4.63
   * - port buffers
     - 2,288
     - 1.36
   * - hold buffers
     - 4,017
     - 1.31
   * - clock gates and their copies
     - 373
     - 0.20
   * - all
     - 65,946
     - 58.02

Most of the setup buffers' and repeaters' power is the switching of the 512-bit buses' long wires
that they drive, and the descriptor SRAMs add 52.7 mW as the report gives them. Each bank's current enters at
its supply pins, which the analysis joins at the middle of the bank's M6 straps, so each bank has a
grid of its own on M7 that repeats the core's straps over it and adds pairs beside its middle (run
r42); before them the drop at the banks' pins was 2.26% and 2.08% (release run r30). The two levels'
drops add to 2.53% on VDD and 2.51% on VSS against the specification's 3% per rail (run r58).

Keep-outs
=========

The block obstructs every layer inside the L, from the wells and implants to M9 and the pad
layer, because its signals use M1 to M7 and its mesh M8 and M9. Chip wiring must stay off the L and
reach each pin from outside its edge, on the pin's own layer, through the windows at the notch
pins. The notch itself is left free for the scheduler, and the bump pads land on the block's M9
straps at the sites above.


Hand-off views
==============

``make views`` builds every view from the final layouts into ``build/views``, after bringing the
bank's final layout and views, the top's ECO and flat timing up to date (``bank-final``,
``bank-views``, ``top-eco``, ``flat-timing``), so it runs from a clean checkout. With
``VIEWS_FROM=FOLDER`` it takes the layouts of another build folder as they stand, for example a
saved run, and where that folder holds no flat reports it times its layouts into ``build/flat``
first. Each view is read back once by the tool that takes it, and the target fails if a view is
missing or cannot be read. ``make views-fault`` cuts the bank's LEF in half beside the other views
and must see the read-back fail.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - View
     - Bank ``dbm_bank``
     - Top ``dbm_top``
     - Read back by
   * - layout
     - ``dbm_bank.gds``
     - ``dbm_top.gds``, with the four banks' layout merged in
     - KLayout: die area against the LEF, every pin label, the banks' cell against the bank's own
       GDS, nothing in the notch
   * - abstract
     - ``dbm_bank.lef``: pins, obstructions on M1 to M6, supply pins on M6
     - ``dbm_top.lef``: pins by edge, the L on the OVERLAP layer and as obstructions, supply pins
       on M8 and M9
     - the router (each pin on its planned edge, supply layers, obstructions, the top's routed DEF
       on the bank's abstract) and KLayout
   * - timing model
     - ``dbm_bank_slow.lib``, ``_fast.lib``, ``_typical.lib`` (SS, FF, TT)
     - ``dbm_top_slow.lib``, ``_fast.lib`` (SS, FF)
     - the timer: pins against the LEF, and each model against flat timing (below)
   * - netlist
     - ``dbm_bank.v``
     - ``dbm_top.v``, with ``dbm_bank.v`` beside it
     - flat timing, which must give the figures of the flat reports
   * - parasitics
     - ``dbm_bank.spef``
     - ``dbm_top.spef``
     - flat timing, with the bank's file under each of the four instances
   * - constraints
     - ``dbm_bank_func.sdc``, ``dbm_bank_shift.sdc``, ``dbm_common.sdc``
     - ``dbm_top_func.sdc``, ``dbm_top_shift.sdc``, ``dbm_common.sdc``
     - the timer, on the level's netlist
   * - reports
     -
     - ``flat/``: setup at SS and hold at FF in both modes, ``clock.txt`` with the flat insertion
       and skew over every flop and SRAM clock pin
     -

Each model is written in a timer session of its own corner, from the constraints without their
driving cell (``::dbm_for_views``), behind the built tree and on the level's extracted parasitics.
The top's models take the bank's model of the same corner, and they describe mode ``func``.
A model holds an input port's wire as a capacitance at its pin, so the chip's timer drives all of
it at once and puts the edge at the pin later than the layout does. The bank's models therefore
leave the wires of the input ports out of every early path (run r48). The top's models do that in
a first model, time each input with the sign-off's port driver on its extracted wire as flat timing
does and into that first model's pin as a chip would, and then keep of each wire's early delay the
share (0 to 0.95) that gives the chip the arrival of flat timing behind the port's driver
(``flow/write_top_model.tcl``). Leaving the whole wire out had cost the long ingress data wires up
to 25.1 ps of hold against 7.7 ps that the driver into the lumped pin gives back (release 1.2).
``build/views/manifest.txt`` lists every file with its checksum.

Some things the views cannot give:

* One SPEF a level serves every corner. The kit's extraction rules hold a single model, so there
  is no separate extraction for SS, TT or FF.
* The kit has no layout of its SRAMs. ``fakeram_256x128``, ``fakeregfile_64x64`` and
  ``fakeregfile_128x64`` are empty cells in both GDS, and the chip must merge their layouts.
* The SRAMs' views are typical only and are derated by 10%, so any timing through an SRAM is an
  estimate.
* The kit's technology LEF has its OVERLAP layer commented out. With that LEF the router warns and
  drops the L on the OVERLAP layer, and the obstructions alone give the outline, which a placer
  reads as the whole bounding box.
* The constraints count the port budgets from the mean clock arrival through the sign-off
  command's helper (``/opt/signoff/sdc.tcl``), which a chip flow must have at hand or replace.


Model accuracy
==============

Each Liberty model was timed in place of its layout and set against flat timing with the extracted
parasitics of both levels, port group by port group: setup at SS, hold at FF, and the worst path of
each group. The bank's model stands at its four placements in the routed top with the top's own
parasitics, and the top's model stands alone with its ports driven and loaded as in the table of
Port budgets. Because the top's budgets count from the reference arrival inside the block, the
top's model is timed from its clock pin and moved by the arrival of the reference register that
flat timing counts from (Clocks). Both levels are those of the release run r58 (release 1.4,
whose bank is that of release 1.2), and the table comes from ``make views`` on that run's build. A
positive difference is a model more optimistic than flat timing, and ``make views`` fails if any
group of the top's model has one, or has negative slack.

.. list-table::
   :header-rows: 1
   :widths: 10 30 6 9 9 9 9 9 9

   * - Level
     - Port group
     - Dir
     - SS flat (ps)
     - SS model
     - Diff
     - FF flat (ps)
     - FF model
     - Diff
   * - bank
     - write buses and link writes
     - in
     - 62.6
     - 61.7
     - -0.9
     - 46.7
     - 46.0
     - -0.7
   * - bank
     - read commands (estimate)
     - in
     - 62.9
     - 62.0
     - -0.9
     - 55.0
     - 54.1
     - -0.9
   * - bank
     - reset and configuration
     - in
     - 119.5
     - 118.0
     - -1.5
     - 74.4
     - 73.4
     - -1.0
   * - bank
     - returned link
     - out
     - 20.5
     - 18.8
     - -1.7
     - 59.2
     - 58.4
     - -0.8
   * - bank
     - read data
     - out
     - 24.8
     - 21.4
     - -3.4
     - 32.3
     - 32.9
     - 0.6
   * - bank
     - status
     - out
     - 35.4
     - 33.9
     - -1.5
     - 35.0
     - 35.4
     - 0.4
   * - top
     - ingress data
     - in
     - 132.7
     - 131.7
     - -1.0
     - 15.4
     - 14.7
     - -0.7
   * - top
     - ingress credits
     - out
     - 20.2
     - 1.3
     - -18.9
     - 164.5
     - 147.7
     - -16.8
   * - top
     - egress
     - out
     - 225.1
     - 214.8
     - -10.3
     - 12.5
     - 7.5
     - -5.0
   * - top
     - scheduler requests
     - in
     - 144.6
     - 144.1
     - -0.5
     - 16.4
     - 15.8
     - -0.6
   * - top
     - scheduler answers and queue status
     - out
     - 67.5
     - 48.5
     - -19.0
     - 28.3
     - 11.3
     - -17.0
   * - top
     - PFC pause
     - in
     - 106.0
     - 105.6
     - -0.4
     - 16.1
     - 15.5
     - -0.6
   * - top
     - PFC XOFF
     - out
     - 27.6
     - 17.7
     - -9.9
     - 42.6
     - 37.8
     - -4.8
   * - top
     - AHB inputs
     - in
     - 682.7
     - 682.2
     - -0.5
     - 14.9
     - 14.7
     - -0.2
   * - top
     - AHB outputs
     - out
     - 810.9
     - 801.7
     - -9.2
     - 47.2
     - 42.1
     - -5.1

The bank's model follows flat timing within 3.4 ps at every group. It is optimistic only on the
hold of the read data and the status outputs at FF, by 0.6 and 0.4 ps, where flat timing keeps
32.3 and 35.0 ps. The read commands' path at both corners ends at the
cell SRAMs' address pins, whose view is typical only, so that row is an estimate.

The top's model is at or below flat timing at every group, so a chip that times its port paths on
it, moved by the reference arrival, keeps at least the slack of flat timing, and every group keeps
positive slack under the port budgets, which ``make views`` checks. Its inputs lie 0.4 to 1.0 ps
below at SS and 0.2 to 0.7 ps below at FF. Its outputs lie 4.8 to 19.0 ps below, most at the scheduler answers at SS. A
model cannot know the clock path that its own registers share with the chip's reference, so it
gives up the credit that flat timing takes for it. The input wires' early delays assume the
sign-off's driver (BUFx4), and a weaker driver on the chip would make the model optimistic.

Release 1.2's model left every input wire out of its early paths, and read the ingress data's
hold at FF as -0.1 ps, 11.8 ps below flat timing (+11.7 ps): on ``ig0_data[335]`` the wire's early
delay was 25.1 ps, of which the driver into the lumped pin gave back 7.7 ps. The layout keeps the
margin, so the views changed and the layout did not.

Until run r48 the views moved the top's model by the arrival of another register, the one nearest
the mean once the parasitics are read (235.3 ps early at FF, against 229.8 ps for the register that
flat timing counts from), and wrote it with the input wires in its early paths. That model was
optimistic on the hold of the ingress data, scheduler requests and PFC pause inputs at FF by 4.9
to 5.4 ps and on the setup of the AHB inputs at SS by 0.9 ps. The views handed over with release
1.0.1 are of that kind. From commit f54167a on, ``make views`` writes the models as described
here (run r48).
