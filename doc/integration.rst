=============================
Deming-BM Integration Notes
=============================

Deming-BM is the packet buffer of one 800G pipe, between two ingress MACs, two egress MACs, the
pipe's egress scheduler and the AHB-Lite register fabric. The surrounding logic owes it a few
things that the ports alone cannot enforce, and they are collected here. Every cycle-level rule is
in the Deming-BM Interface Specification.


Placement and pins
==================

The block is an L in a bounding box of about 590 by 272 um. The pipe's egress scheduler fills the
notch in the northeast quarter, about 295 um wide and 40 um deep.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west, upper part
     - ingress ports ``ig0_*`` and ``ig1_*``
   * - south
     - egress port ``eg0_*`` in the west half, ``eg1_*`` in the east half
   * - notch, inner edges near the inner corner
     - ``clk``, ``rst_n``, ``sch0_*``, ``sch1_*``, ``sch_qstat_nonempty``
   * - north edge of the west leg
     - ``pfc_*``, ``ahb_*``, ``hclk``, ``hresetn``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``

The block uses every metal layer, with signals up to M7 and its power mesh on M8 and M9, so chip
wiring must go around it.


Clocks and resets
=================

``clk`` (1.2 GHz) enters at the notch's inner corner and ``hclk`` (400 MHz, asynchronous to
``clk``) on the north edge next to the AHB pins. In scan shift both run at 100 MHz.

``rst_n`` and ``hresetn`` are asynchronous and active low. Inside, each goes through a synchronizer
whose assertion is also synchronous. The logic is in reset from the third clock edge after the pin
falls to the fourth after it rises, one edge later when the pin changes close to an edge. Both
clocks must run while their reset is applied, or the reset is not seen. A ``rst_n`` pulse shorter
than a cycle still resets the whole core.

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
response. The block does not hold back dequeues of a paused class, so the scheduler must stop
requesting a class while its egress port is paused.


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

``scan_in[7:0]`` and ``scan_out[7:0]`` are eight ``clk`` chains that run through the top and the
four banks in turn. ``scan_in[8]`` and ``scan_out[8]`` are one ``hclk`` chain. ``test_mode`` holds
every internal reset released and ``scan_en`` opens every clock gate, so the chains shift whatever
the reset pins do. The chain lengths are known once the chains are stitched after placement.


Power
=====

The block has one supply and one ground. Its M8 and M9 mesh is fed from the chip's bumps on M9,
which the block expects on a 43.2 um array with supply and ground bumps alternating, the rows at
multiples of 43.2 um from the block's south edge, each bump's 16 um pad centred on an M9 strap of its
own net (the Design Specification, Power grid, gives the grid). The block keeps
its static IR drop within 2.0% from the bumps to its partitions and 1.0% inside each partition,
out of the 3% that the rail allows. The SRAM macros alone draw 86 mW. The total comes
from the sustained workload's activity and is given with the hand-off.


Hand-off
========

The repository's Makefile builds every view from a clean checkout. The timing views cover the
slow (SS, 0.63 V, 100 C), typical (TT, 0.70 V, 25 C) and fast (FF, 0.77 V, 0 C) corners. The
kit's SRAM views are typical only and are derated by 10%, so any figure that depends on an SRAM's
timing is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - View
     - Bank partition ``dbm_bank``
     - Assembled top ``dbm_top``
   * - layout
     - GDS
     - GDS with the four banks merged in
   * - abstract
     - LEF
     - LEF
   * - timing model
     - Liberty at each corner
     - Liberty at each corner
   * - netlist
     - Verilog
     - Verilog
   * - parasitics
     - SPEF
     - SPEF
   * - constraints
     - SDC for ``func`` and ``shift``
     - SDC for ``func`` and ``shift``
   * - reports
     -
     - flat timing across both levels at each corner and mode, flat clock insertion and skew

The top's timing model is made from its own layout with each bank as its Liberty view. Flat timing
with the extracted parasitics of both levels is what sign-off holds the design to.
