==============================
Deming-BM Design Specification
==============================

Deming-BM is the shared packet buffer of one 800G pipe. Two ingress ports write 64-byte cells into
four bank partitions, and two egress ports read them back when the egress scheduler asks for a
packet. A queue manager keeps 16 packet lists (two egress ports by eight classes) over the 1,024
cells of the buffer. Admission charges every cell to a lossless pool with PFC headroom, a lossy
pool, or a shared pool lent between the two. When a lossless queue stays paused too long, the trim
unit cuts its head packets down to their first cell and moves them to a lossy class.

The block runs at 1.2 GHz in ASAP7 and must take two cell writes and give two cell reads every
cycle. The clock comes from the line rate. Two 400GbE ports carrying 65-byte packets deliver 2.35
billion cells a second, because a 65-byte packet needs two cells and arrives every 1.7 ns on each
port. At 1.2 GHz that is 0.98 cells a cycle per port, so we need 1.96 writes a cycle in total.

The top level ``dbm_top`` holds admission, write steering, the queue manager, trimming, the egress
muxes and the AHB registers. The bank partition ``dbm_bank`` is hardened once and placed four times
(``u_bank0`` to ``u_bank3``). Our first estimate was about 23,000 cells in each bank and 15,000
at the top, with 28 SRAM macros in all, and the bank's synthesis figures are under Sizing. The
ports, registers and every cycle-level rule are in the Deming-BM Interface Specification. This
document gives the architecture, floorplan, clocking and budgets.


Cell flow
=========

We follow one packet through the block as an example. A 130-byte IPv4 packet of class 2 arrives on
ingress port 0 for egress port 1. It needs three cells, the last one holding 2 bytes.

Write
-----

Each cell is registered at the west edge, charged to its pool, and steered to a bank. Egress port 0
has banks 0 and 1 as its home banks and egress port 1 has banks 2 and 3. Steering picks a home bank
of the packet's egress port that has write-buffer room and a free cell index, preferring one that
is not being read and has the emptiest buffer. A cell goes to the other pair only when both home
banks are out of room or indices. Our three cells land in banks 2 and 3, and later reads of egress
port 1 come almost only from those two banks, so the two read ports rarely meet on one bank. Without
home banks the two in-order read ports meet on one of four banks a quarter of the time, which we
estimated at about 1.78 reads a cycle whatever the buffer depth.

The cell index comes from a short queue of six free indices (``ALLOC_DEPTH``) that each bank refills
from its free-cell bitmap, one index a cycle. The steering registers drive the write and link-write
buses into banks 0 and 1 directly. Banks 2 and 3 take them from the write stage halfway along the
north strip, a cycle later, so a cell for bank 2 or 3 reaches its bank two cycles after steering. The cell waits in
the bank's write buffer and is written to the cell SRAMs in a cycle when the bank is not read. A
write that has waited 16 cycles takes its bank ahead of a read, so no entry starves. Each bank
returns a write-done strobe for every cell and link it writes.

A packet is appended to its queue only when all its cells and links are written, and only after
every older packet of the same ingress port has been appended. The first rule means a read never
finds a cell still in a write buffer. The second keeps the packets of one flow in order even when
an earlier packet waits in a busy bank while a later one is written at once. Each port keeps its
packets in an in-order table of min(16, 2 x ``WB_DEPTH`` + 4) slots, 16 at depth 6. A slot is
freed four cycles after its packet's last write, so the table holds the port's full share of
credits and four slots more, enough for one-cell packets at one a cycle.

Credits
-------

The write buffers are the ingress storage, and there is no other input FIFO. A credit stands for a
usable entry, an empty write-buffer entry that comes with an unreserved free cell index. A bank's
usable entries are the smaller of its empty entries and its queued free indices, and the block
returns a credit only while their sum over the banks exceeds the credits outstanding plus the cells
in flight. An admitted cell therefore always finds a bank with room and an index, and
when the banks run out of indices the MACs are held back rather than cells lost. Each ingress port
holds at most half of the 4 x ``WB_DEPTH`` entries, which is 12 credits at our depth of 6, and a
credit also needs a free slot in the port's in-order table. A credit comes back when its cell
leaves a write buffer for the SRAM, or at once when admission drops the cell.

The credit loop runs from the SRAM write that frees an entry through the write-done strobe, the
credit register, the MAC, the ingress register and the steering register to the bank capture that
fills the entry again. It takes 5 cycles through banks 0 and 1 and 6 through banks 2 and 3, whose
cells also pass the write stage, and the Interface Specification gives its cycle-by-cycle timing.
The plan allowed 5 cycles. We gave the far banks one more because the write buses missed setup by
about 300 ps on their way to bank 3 in the routed top (see Floorplan), and at our depth the longer
loop still gives 1.96 writes a cycle (see Sizing below).

A bank's status shows a cell only from the cycle after its capture, so steering counts a cell as
on its way until then. That is one cycle for banks 0 and 1 and two for banks 2 and 3, the write
register and then the stage. Steering keeps its own copy of the stage's enables for this. For a far
bank the candidate index of a new cell skips the indices of every cell on its way, the room and
fill counts subtract them, and the credit count subtracts the cells in the stage as well as those in
the write registers. A far bank can thus have four cells on their way and two more being steered,
six in all, which its six queued indices just cover. Steering counts every cell in the stage, so
a credit still stands for an entry with room and an index.

Because a far bank takes a new cell a cycle later, it also writes one more buffered cell to its
SRAMs before then. Its write in the cycle of the status is known exactly, since a bank writes
whenever it holds a cell and is not read, so steering counts that entry as room of a far bank.
Without it the far banks look full a cycle longer than the others, and steering spills more of
their cells into the other pair, where they cost reads.

Links
-----

Each descriptor holds the addresses of the first three cells of its packet. The link store in each
bank holds, for cell i, the address of cell i+3 of the same packet. The ingress side keeps the last
three cell addresses of every packet in progress and writes link(i) when cell i+3 is allocated.

On the read side, a read of cell i returns link(i) three cycles after it was issued, just in time
to issue cell i+3. One egress port can thus read one cell a cycle from a packet of any length. The
loop runs from the issue register through the bank's link store (whose read address is not
registered at the partition boundary) and the bank link register back to the issue register. Our
three-cell packet needs no link at all, because the descriptor holds all three addresses. Returned
links go into a three-entry address queue in each dequeue engine, so a read that loses a
bank conflict delays its chain by a cycle and drops nothing. A cell address is
{bank[1:0], index[7:0]}.

Descriptors
-----------

A packet's descriptor is stored at the address of its head cell, so allocating the head cell also
allocates the descriptor and no descriptor free list is needed. Descriptor SRAM {bank, index[7]}
holds it at word index[6:0]. The 64-bit descriptor holds the next descriptor, the addresses of
cells 1 and 2, the cell count, the bytes in the last cell, the class, the ingress port, the IPv4
flag, the arrival time and the lossless and trimmed flags.

An append takes effect in the cycle the queue manager accepts it, one per queue and cycle. It
writes the new descriptor into its SRAM in that cycle, whatever the queue holds, and links it
behind the tail with a masked write of the tail's next field. That write waits in a small register
of the appending source, which has the SRAM's write port ahead of new descriptors. Appends to one
queue are taken in the order they are offered, and in the order ingress port 0, ingress port 1,
trim among those offered in the same cycle.

Each queue keeps its head descriptor and the following one in a head cache, and refills the
following one from the SRAM behind every pop. A pop waits while the head itself is still being
read, so one queue gives a packet every two cycles at most. When the queue's tail sits in the head
cache, the append also updates the cached next field or fills the empty following slot, and a
refill read that meets a waiting tail-link write takes its data. Without this a packet appended
behind a cached tail would be lost with everything after it. Both cache slots of a queue load
through one path, so an append to a queue of one in the cycle its head arrives from the SRAM
cannot fill the following slot. It sets the head's next field instead, and the following
descriptor is refilled from the word that the append has just written.

Read
----

The scheduler asks for one packet of one class queue of its own port, in our example class 2 of
egress port 1. The engine's request register takes one request every second cycle, the rate at
which one queue can be popped, so ``sch*_deq_ready`` comes straight from a register. The dequeue
engine pops the head packet, issues its cells in order to their banks, and frees each cell as it
is read. Each bank returns the cell's data and link. When both engines want one bank in one cycle,
priority alternates between them.

Seven registers lie between the request pins and the egress pins: the request register, the head
cache response, the issue register, the SRAM, the bank read register, the bank output register
(after the header rewrite) and the egress register. The first cell therefore leaves 7 cycles after
the request is taken, or 8 when it loses one bank conflict. The limit is 8 cycles without a bank
conflict, and the testbench checks it. A request for a queue that holds no packet, for example one
that trim has just emptied, is taken and answered with an empty response.

Trim
----

Each lossless queue has a pause timer that counts while its class is paused on its egress port
(``pfc_pause``) and the queue is not empty. At the programmed timeout the trim unit takes head
packets one at a time for as long as the condition holds. It pops the packet from the lossless
queue through the same head-cache path as a dequeue, so a packet is either dequeued or trimmed and
never both. Trim is granted a pop only in a cycle in which the dequeue engine of that egress port
asks for no pop at all, so the engine always wins a queue that both want. The trim unit always
finishes a packet it has popped and checks the pause again only before the next one.

The trim unit then frees the payload cells (cell 1 onward). It finds them by link-only reads in idle
bank cycles, and for a packet of four or more cells it first reads the link of cell 0, without
freeing it, to find cell 3. A cell whose link is needed is freed in the same command that reads that
link, so a link is never read after its cell has been freed. Link-only reads and frees use the
bank's ordinary read command with the data read turned off. The unit keeps cell 0, marks the
descriptor trimmed with a count of one, releases the packet's charge from the pool it was charged
to, charges its one cell to the lossy pool and appends the packet to the configured lossy queue of
the same egress port. The charge is lossy when the packet's class turned lossless while it was
queued, and such a packet is trimmed like any other. As the trimmed cell leaves its bank, the bank
sets DSCP to the trim codepoint, cuts the IPv4 total length to the 64-byte frame and updates the
header checksum incrementally.

Admission
---------

RoCE classes go to the lossless pool and Ultra Ethernet classes to the lossy pool, and either may
borrow from the shared pool. At reset classes 0 to 3 are lossless, so our class 2 packet is charged
one cell at a time to the lossless pool and to the count of ingress port 0 and class 2. Lossless
cells are never dropped. They are charged one at a time, and per-class XOFF to the ingress MAC rises
at its threshold so that the headroom can take the cells still in flight. A lossy packet is admitted
or dropped whole at its first cell. To be admitted it must fit its full length into the lossy and
shared pools, taken from the length field or 144 cells (a 9,216-byte frame) when the length is
unknown. Without this reservation two lossy jumbo frames admitted near the limit could grow 286
cells past it and take the lossless headroom.

The occupancy registers take up to two charges and all releases in one cycle, and the next cycle's
check reads the updated values. Both cells of one cycle are checked in port order, port 1 seeing
port 0's charge. Every release names the ingress port from the descriptor, so a dequeued lossless
cell lowers the XOFF count of the port it came in on. The releases and the configuration come from
across the floorplan, so admission registers both where they enter and counts each release a cycle
later. The Interface Specification gives the exact rules and the delays that follow.


Units and memories
==================

.. list-table::
   :header-rows: 1
   :widths: 14 40 30

   * - Module
     - Contents
     - Placed in
   * - ``dbm_ingress``
     - ingress registers, credits, admission, steering, link generation, in-order write tracker
     - west end of the north strip, core band
   * - ``dbm_qmgr``
     - queue lists, head cache (about 2,000 flops), eight descriptor SRAMs, queue status
     - core band
   * - ``dbm_trim``
     - pause timers, trim sequencer
     - core band
   * - ``dbm_read``
     - dequeue engines, read arbiter, per-bank issue registers, egress muxes and registers
     - engines near the notch, issue registers beside each bank, egress in the south strip
   * - ``dbm_regs``
     - AHB-Lite slave, clock-domain crossing, configuration registers and counters
     - core band, beside the AHB pins
   * - ``dbm_wr_stage``
     - write stage, both write buses and both link-write buses registered again for banks 2 and 3
     - north strip, above the channel between banks 1 and 2
   * - ``dbm_top``
     - reset synchronizers, a reset register and a trim codepoint register for each bank, the
       units above
     - whole outline
   * - ``dbm_bank``
     - write capture for both buses, write buffer, bank arbiter, cell SRAMs, link store with its
       write queue, free-cell bitmap with its index queue, read pipeline with header rewrite
     - four partitions

SRAMs, clock gates and synchronizers are instantiated only through the wrappers
``dbm_sram_256x128``, ``dbm_rf_64x64``, ``dbm_rf_128x64``, ``dbm_clock_gate``, ``dbm_sync`` and
``dbm_reset_sync``.

.. list-table::
   :header-rows: 1
   :widths: 28 20 16 10 26

   * - Memory
     - Macro
     - Size (um)
     - Count
     - Use
   * - cell data, 256 x 128, single port
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 4 a bank, 16
     - one 128-bit quarter of every cell
   * - link store, 64 x 64, masked, 1R1W
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 1 a bank, 4
     - four 16-bit link slots a word
   * - descriptors, 128 x 64, masked, 1R1W
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 8 at the top
     - 1,024 descriptors

The kit's SRAM views are typical only, so sign-off derates them by 10%. Their clock to output is
0.218 ns (0.240 ns derated) and their setup and hold are 0.050 ns. The kit has no usable simulation
model of the register files, so the project keeps its own models of all three macros.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 0.833 ns (1.2 GHz)
     - everything except the AHB slave
   * - ``hclk``
     - 2.5 ns (400 MHz), asynchronous to ``clk``
     - AHB-Lite slave and its half of the crossing

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 0.833 ns, ``hclk`` 2.5 ns
   * - ``shift``
     - 1
     - 1
     - both 10 ns (100 MHz)

In ``shift`` the scan chains shift. Each clock has its own chains, so no chain crosses between
domains. ``test_mode`` holds every internal reset released, and ``scan_en`` is the test enable of
every clock gate.

Resets
------

``rst_n`` (core) and ``hresetn`` (fabric) are asynchronous active-low pins. Three synchronizers turn
them into synchronous resets. Each clears its first two flops asynchronously and passes the result
through two plain flops. Its output therefore falls at the second rising clock edge after the pin
falls and rises at the fourth edge after the pin rises, and both changes are synchronous. We need
the assertion synchronous too, because logic outside that reset samples it (the crossing, the bank
reset registers). An asynchronous assertion could reach those flops in the middle of a cycle and be
seen in different cycles by different flops. All other flops use a plain synchronous reset, because
the kit has no scan flop with an asynchronous reset and we want all of them in the scan chains.

.. list-table::
   :header-rows: 1

   * - Synchronizer
     - From
     - Clock
     - Resets
   * - core
     - ``rst_n``
     - ``clk``
     - all core logic, and the banks through one register each
   * - fabric
     - ``hresetn``
     - ``hclk``
     - the AHB slave
   * - crossing
     - ``hresetn``
     - ``clk``
     - the core half of the AHB crossing

A core reset alone clears all buffer state, the queues, the pools, the counters and the
configuration. The core half of the AHB crossing keeps running, because it is reset by the
crossing synchronizer and not by the core reset. While the core is in reset it answers every
forwarded access with an error and never touches a register, so the AHB master sees ERROR for any
reset width and no write is replayed after the reset. After a core reset the block returns credits
only once every bank has refilled its queue of free indices. The ingress MACs' credit counters must
be cleared by the same reset, as the Deming-BM Integration Notes require.

A fabric reset alone resets the AHB slave and both halves of its crossing. Traffic, configuration
and counters are untouched. The slave answers ERROR to a transfer that comes while it is still in
reset, including the few ``hclk`` cycles between the rise of ``hresetn`` and the synchronized
release, so no port accepts a transfer while the logic behind it is in reset. The Interface
Specification, section Resets, lists what every port does during each reset.


Floorplan
=========

The outline is an L in a bounding box of 597.24 by 276.48 um, 152,271 um2 in all. The egress
scheduler of this pipe fills a notch 297.54 um wide and 43.2 um deep in the northeast quarter. The
floorplan follows the data flow. Writes come in at the west edge and run east along a north strip,
each bank takes its writes and commands on its north edge and gives read data on its south edge,
and read data runs along a south strip to the egress pins on the south edge.

.. code-block:: text

  275.40 +------------------------------+
         | core band (43.2 um)          |   notch (egress scheduler)
  232.20 +------------------------------+-----------------------------+ 233.28
     ig  | north strip (56.16 um)                                     |
  176.04 +-------------+-+-------------+-+-------------+-+-------------+
         |    bank 0   | |    bank 1   | |    bank 2   | |    bank 3   |
         | 133.92 sq.  | |             | |             | |             |
   42.12 +-------------+-+-------------+-+-------------+-+-------------+
         | south strip (41.04 um)                                     |
    1.08 +------------------------------------------------------------+
       0    eg0                              eg1
         0                          299.70                        597.24

From south to north the heights are a 1.08 um margin, the south strip (41.04 um), the banks
(133.92 um), the north strip (56.16 um) and the core band (43.2 um), with another 1.08 um margin
inside the outline. The figure's heights are those of the core's edges, inside the outline's
276.48 um, and its widths are the outline's. The notch's floor lies 1.08 um above the north strip,
at 233.28 um, and the egress pins stand on the outline's south edge. Across, four banks of 133.92 um stand between five channels of 11.88 um (one at
each end and three between banks), inside 1.08 um margins, which gives 597.24 um. The bank's square
comes from its synthesized netlist at 53% utilization, and the layout scripts derive the outline
from the bank's abstract, so these figures follow the bank.

The RTL is frozen as of its last change, the write stage for banks 2 and 3, with the outline
above: a bounding box of 597.24 by 276.48 um, 152,271 um2 inside the L, and a bank of 133.92 um
square. A later change of the RTL needs a reason from a report, a review or a failing test.

Banks
-----

The four banks sit side by side across the middle, all in the same orientation, so one abstract
serves all four placements. Each bank is cut into four slices of about 34 um, one for each cell
SRAM and its 128-bit quarter of the buses. The SRAMs stand upright along the bank's south edge with
their pin column (all pins on one long side, on M4) facing about 17 um of logic in their own slice.
They are mirrored in pairs, so SRAMs 0 and 1 face each other across a shared channel of logic, as
do SRAMs 2 and 3, and SRAMs 1 and 2 stand back to back in the middle. Read data leaves from the
lowest pins and runs down to the south edge, and write data comes down from the north edge. The link
store and the bank's control sit near the north edge, close to the read-command pins, because the
read address goes into the SRAMs without a register.

Strips and core band
--------------------

The north strip runs above all four banks, from the ingress registers at the west end to bank 3.
It carries both write buses, the link writes, the read commands and the bank status back to
steering, and under the notch it is the only way to banks 2 and 3. The dequeue issue registers sit
in it beside each bank's read-command pins.

The write stage sits in the north strip above the channel between banks 1 and 2. The steering
registers drive both buses east to banks 0 and 1 and the stage, and the stage drives them on to
banks 2 and 3, so no write bus runs more than about 300 um and every cut of the strip carries one
set of buses. Without the stage each 512-bit bus ran 450 to 520 um to bank 3, and the routed nets
detoured and missed setup by about 300 ps. A second copy of the buses from the west end would have
doubled the wires in the west half of the strip, whose height is set for one set. The link writes
pass the stage too, because flat timing of the same layout had them 62 to 146 ps short at bank 3. A
link only has to be written before the bank's own link-done strobe, which then comes a cycle later
and delays the packet's append by as much. The flops of the kit have an inverted
output alone, and a third register between the ingress pins and a bank cannot keep the polarity of
the data without an inverter. The stage's registers therefore take each bus as it comes, and one
inverter a bit follows each of them and drives the east half of the bus.

The south strip runs below the banks and holds the egress muxes and egress registers. Each half of
the strip first picks between its own two banks, once for each egress port. A pre-mux
(``dbm_egress_half``) takes the read data of its two banks and the two select bits of one port and
gives one 512-bit word, so each half holds two pre-muxes. The two words of a port meet in an OR
ahead of the port's egress register. Egress 0's word from the east half and egress 1's word from
the west half cross the middle channel, 1,024 wires in all, and nothing else of the read data
does. With one mux over all four banks for each port (release 1.0), both ports' muxes gathered on
either side of the middle channel, the read data of all four banks ran to them, and about 2,060
wires crossed there.

The strip is laid out in three bands. The pre-muxes stand in the upper 12 um, under the banks'
read-data pins, with the dequeue engines' last select registers, each of which drives the 512
gates of one pre-mux. The egress registers, for data, metadata and valid, stand in the lowest
8 um, each over its own pin. The words that cross the middle run in the rows between. The
pre-muxes add no register: a cell still passes the bank output register, the two mux levels and
the egress register in consecutive cycles, and the dequeue latency stays 7 cycles.

The strips lie between the banks and the outline, so they are not channels, and their height comes
from their track count (see Budgets). The gaps between banks are channels of 12 um at most. Over a
bank the top routes only on M7, which runs north and south. Traffic between the strips therefore
runs in the channels and over the banks on M7.

The core band lies above the north strip in the west leg, on the north edge next to the PFC and AHB
pins. It holds the descriptor SRAMs, the queue manager, admission, trim and the AHB registers. Its
43.2 um take the descriptor SRAMs standing upright (33.6 um) against the north edge, and keep
8.5 um of rows under them open on every layer, so the queue manager can cross the band on M2 and
M4 along its whole length. The
dequeue engines sit at its east end, next to the notch's inner corner where the scheduler pins are.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - west, beside the north strip
     - ``ig0_*``, ``ig1_*``
     - 1,156
   * - south, each port under its home banks
     - ``eg0_*`` (west half), ``eg1_*`` (east half)
     - 1,154
   * - notch, inner edges near the inner corner
     - ``clk``, ``rst_n``, ``sch0_*``, ``sch1_*``, ``sch_qstat_nonempty``
     - 30
   * - north edge of the west leg
     - ``pfc_*``, ``ahb_*``, ``hclk``, ``hresetn``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - 140

The ingress pins use the horizontal layers M4 and M6, which give 36.5 tracks a micron (20.8 on M4
at 48 nm and 15.6 on M6 at 64 nm). The 1,156 pins need 32 um of edge at full use, so the 56 um
beside the north strip holds them at 57%. The egress pins use M5, 0.48 um apart, spread evenly
under each port's two home banks in bit order west to east as the read data leaves a bank. A far
bank's read data then runs up to about 440 um along the strip to the egress register of its bit
(bank 0 to the high bits of egress 1). Pins packed into 150 um beside the middle channel would
cut that to about 310 um, but the two tops so built ended global route 221 and 128 ps short,
against 198 and 66 ps with the pins spread (run r49).

The bank has one pin plan for all four placements. Write buses, link writes, read commands,
allocation and status pins, ``clk`` and the scan pins are on its north edge, and ``rd_data`` is on
its south edge.


Power grid
==========

Each bank has cell rails on M1 and M2 and straps on M5 and M6, and its M6 straps are its supply
pins. The top adds the same rails and straps in its own areas, M7 straps every 10.8 um, which join
the banks' M6 straps where they cross them and leave the top's signals most of M7, and a mesh on M8
and M9 over the whole outline. The sign-off's drop analysis feeds a block's whole current into the
middle of each of its supply pins, so each bank has a grid of its own on M7 that keeps the core's
straps and adds pairs on either side of the bank's middle (one for banks 0 and 2, where a core pair
already stands close to it, three for banks 1 and 3). M8 and M9 carry no signals, so the mesh has a supply and a ground
strap of 1.6 um every 5.4 um on each (the kit allows 2 um at most). Each descriptor SRAM has its own
grid, because its 8.4 um width is crossed by only one of the core's M5 straps of each net: M5 straps
every 1.08 um on its M4 supply pins, and M6 and M7 straps every 2.7 um up to the mesh.

The mesh is fed on M9 at the chip's bump sites. We take them as a 43.2 um array with supply and
ground bumps alternating like a chessboard, so each rail has a bump every 61 um along the
diagonals. The block sits with the array's rows at multiples of 43.2 um from its south edge, so
that a row falls over the descriptor SRAMs at 259.2 um. Each bump's 16 um pad is centred on an M9
strap of its own net and joins the three straps of that net under it. The sign-off configuration of
the top feeds each of those straps at three points, 6 um apart.

The requirement allows 3% static IR drop per rail. Because a bank's drop adds to the top's, we
share it out as 1.0% inside a bank and 2.0% from the bumps to the bank pins and the top's cells. At
the typical corner (0.70 V) that is 7 mV and 14 mV. The macros alone take 17.5 mW in each bank (four
cell SRAMs at 4 mW and the link store at 1.5 mW) and 16 mW at the top (eight descriptor SRAMs at
2 mW), 86 mW in all. The logic's share comes from the sustained workload's activity once the
netlist exists.


Clock structure
===============

``clk`` enters at the notch's inner corner. A trunk runs along the north strip as an H. It first
splits east and west at the pin, runs 147 um to the point between two banks, and splits again to
the middle of each bank's north edge. Every bank clock pin is then about 275 um of trunk from the
clock pin, so the four banks see the same trunk delay. Branches feed the core band and, down the
channel under the clock pin, the south strip.

Every flop and SRAM clock pin must be reached within 595 ps (flat, across the top and all four
banks), and the flat skew must stay within 100 ps. The banks' own trees drive wide SRAM clock
pins and run long, so the top's own sinks are delayed to the same flat arrival. We plan the split
below.

.. list-table::
   :header-rows: 1

   * - Part
     - Budget (ps)
   * - top trunk, clock pin to a bank clock pin
     - 200
   * - bank tree, bank clock pin to its sinks
     - 300
   * - margin
     - 95
   * - flat insertion, at most
     - 595

Port budgets count from the mean clock arrival at the port registers, so insertion does not eat
them. Sign-off holds the registers on each port's paths within about 30 ps of their mean, so each
port's flops hang on one balanced branch. Hold into the banks' unregistered SRAM inputs must close
at FF, and the SRAM pins need 50 ps of hold at every corner.

Scan flops (``SDFH``, inverted output) replace the plain flops after floorplan and are stitched by
location after global placement. Each bank holds 8 chain segments. The top's 8 ``clk`` chains run
through the four banks in turn and pick up the top's own ``clk`` flops, and a ninth chain holds the
``hclk`` flops. Clock gates use ``ICG`` with the test enable
on ``scan_en``.

Behind the top's tree, each chain keeps its flops, its start and its end but is stitched again one
leaf buffer's flops after another, nearest first within a leaf. A scan hop between two leaves
needs hold padding, because the derate on the unshared part of the tree outgrows a flop's
clock-to-output, and a hop within one leaf needs none. Ordered so, the top's clk chains cross
between leaves 1,094 times instead of 9,405, and the hold buffers between the top's registers fell
from 5,564 to under 1,000 (run r52).


Budgets
=======

Stage budget
------------

Every register-to-register stage gets the same budget. We take the scan flop ``SDFHx1`` in LVT at
the slow corner (SS, 0.63 V, 100 C), with 40 ps clock slew and a light load. Its clock to output is
77 ps and its setup 23 ps. Sign-off derates the launch clock and the data path 5% late and the
capture clock 5% early. On the roughly 125 ps of clock path that launch and capture do not share
inside one tree, that costs about 12 ps.

.. list-table::
   :header-rows: 1

   * - Item
     - Stage inside one level (ps)
     - Stage between bank and top (ps)
   * - period
     - 833
     - 833
   * - setup uncertainty
     - -25
     - -25
   * - capture setup
     - -23
     - -23
   * - skew between the bank's clock and the top's
     -
     - -100
   * - OCV on unshared clock paths
     - -12
     - -30
   * - left for clock to output, logic and wire at 5% late derate
     - 773
     - 655
   * - the same before derate (divided by 1.05)
     - 736
     - 624
   * - launch clock to output
     - -77
     - -77
   * - left for logic and wire
     - about 660
     - about 550

A stage that crosses between a bank and the top keeps about 0.55 ns. Up to 100 ps of skew can lie
between a bank's clock and the top's, and each side has about 300 ps of clock path of its own, so
OCV takes 30 ps. The link loop has no spare cycle to give. Its crossing stages (bank link register
to issue register, issue register to link store) must therefore fit this budget with few logic
levels next to the boundary. The stage from the issue register to the SRAM address also pays the
SRAM's 50 ps setup in place of the flop's 23 ps and keeps about 0.52 ns, most of it wire from the
north strip into the bank.

An SRAM read stage starts from the derated clock to output of 240 ps. We also keep 50 ps for the
macro's clock pin, which hangs on the bank tree and can arrive after the flops that capture its
data. That leaves 833 - 25 - 23 - 12 - 50 - 240 = 483 ps, or about 0.46 ns after the 5% data
derate. The SRAM figures rest on the typical-only views and are estimates.

The longest crossing carries read data from a far bank's output register through the pre-mux of
its own half and across the middle to the egress register over its pin: about 450 to 470 um of
wire along and down the strip, through an AND-OR and an OR. It must fit the crossing budget with
repeaters and nothing else, and its window (Bank port budgets) gives the top most of the stage.
The pre-mux's select comes from the dequeue engine's last select register, which stands in the
pre-mux region of its half and drives the 512 AND-OR gates of one pre-mux through a buffer tree
over up to about 250 um of the region. That is a stage inside the top, with about 0.66 ns.

Port budgets
------------

Each external delay counts from the mean clock arrival at the port's registers. The registers can
sit 30 ps from that mean, and we keep that much. An input has the rest of the cycle to the
register's setup. An output's time includes the register's own clock to output (77 ps).

.. list-table::
   :header-rows: 1

   * - Ports
     - External delay (ns)
     - Left inside (ns)
     - Rule
   * - ``ig*`` inputs
     - 0.375
     - 0.380
     - register at the pins
   * - ``ig*_credit``
     - 0.375
     - 0.403
     - straight from the credit register
   * - ``eg*`` outputs
     - 0.333
     - 0.445
     - straight from the egress register
   * - ``sch*`` inputs
     - 0.300
     - 0.455
     - request register at the notch corner
   * - ``sch*`` outputs
     - 0.300
     - 0.478
     - from registers
   * - ``pfc_pause*``
     - 0.458
     - 0.297
     - register near the pins
   * - ``pfc_xoff*``
     - 0.458
     - 0.320
     - straight from a register near the pins
   * - ``ahb_*`` (on ``hclk``)
     - 1.25
     - 1.172 in, 1.195 out
     - short logic allowed

The left-inside figures are the period less the external delay, the 25 ps uncertainty, the 30 ps
register spread and, for inputs, the 23 ps setup, to the picosecond. The PFC ports have the least room, so their
registers sit at the pins on the north edge.

Bank port budgets
-----------------

The bank has one set of port budgets for all four placements. Each crossing between a bank and the
top is one stage, and its window gives the top's share of it, counted from the mean clock arrival
at the bank's registers: for an input the earliest and latest change at the bank pin, for an
output the time that the top takes from the pin to its register. The bank keeps the rest of the
stage. Inside it, an input has 833 ps less the window's upper end, the 25 ps uncertainty, the
capture register's 23 ps setup (50 ps at an SRAM) and 30 ps for the spread of the bank's registers,
and an output has the same less the window but for the setup. The bank's own 5% derate on its
clock and data paths takes about 15 ps of that share, and the table's figures include it.

The upper ends come from the routed top at the worst of the four placements, flat at SS. The mean
register arrivals of the four banks lie within 14 ps of one another (412.3 to 426.3 ps at SS in
release r47), and a top built on a new bank moves them by that much, so each window keeps at least
15 ps above the top's figure and is rounded up to 5 ps. The lower ends are 25 ps for the inputs,
the earliest clock to output of the top's registers at FF, and the bank closes its own hold
against them. The top meets them itself: its hold repair times the banks through a view whose
input arcs ask for 5 ps over the windows' lower ends. A hold buffer at a bank input would cost
about twice its FF delay at SS out of the bank's short share. The read commands start at the
bank's mean clock instead, because their issue registers were clocked up to 8 ps early against
it at FF, and the bank pads its own paths from them to the SRAMs, which keep over 370 ps at SS.

.. list-table::
   :header-rows: 1

   * - Bank ports
     - Top's figure, worst placement (ps)
     - Window (ns)
     - Left inside (ps)
     - Reason for the top's figure
   * - ``wr*_data``, ``wr*_index``, ``wr*_tag``
     - 627.8 (bank 3, r47)
     - 0.025 to 0.645
     - 110
     - steering registers at the west end for banks 0 and 1, the write stage over the middle
       channel for banks 2 and 3, up to about 300 um of north strip
   * - ``lk*_index``, ``lk*_link``, ``lk*_tag``
     - 613.1 (bank 3, r47)
     - 0.025 to 0.63
     - 125
     - the same
   * - ``wr0_en``, ``wr1_en``
     - 402.7 (bank 0, r46)
     - 0.025 to 0.42
     - 335 to the write buffer's clock gates
     - the same registers, with steering's choice of bank in front
   * - ``lk0_en``, ``lk1_en``
     - 430.2 (bank 0, r46)
     - 0.025 to 0.45
     - 305 to the link queue's clock gate
     - the same
   * - ``rd_en``, ``rd_link_en``, ``rd_index``, ``rd_free``, ``rd_rewrite``
     - 334.6 (bank 3, r47); hold 16.8 (bank 2, r49)
     - 0 to 0.35
     - 378 to the SRAM address pins, whose setup is 50 ps
     - issue register just above the bank's command pins
   * - ``rst_n``, ``cfg_trim_dscp``
     - 191.8 (bank 3, r47)
     - 0.025 to 0.30
     - 455
     - bank reset register and configuration register beside the bank
   * - ``rd_link``
     - 634.0 (bank 0, r49)
     - 0 to 0.65
     - 128
     - the dequeue engines at the notch choose the next address from it in the same cycle
   * - ``rd_data``
     - 637.0 (bank 0, r49)
     - 0 to 0.655
     - 123
     - pre-mux of the bank's half and the egress register over its pin, up to the other half
   * - status (``wr_done*``, ``lk_done*``, ``wb_free``, ``rd_block``, ``alloc_*``)
     - 611.3 (bank 0, r49)
     - -0.01 to 0.63
     - 148
     - steering at the west end uses it in the same cycle
   * - ``scan_in``, ``scan_out`` in mode ``func``
     - 583.0 and 565.5 (r49)
     - 0 to 0.60
     - 155 and 178
     - the chains link the banks over 100 to 200 um of the top

The outputs leave straight from registers at the bank's edge, and the inputs go to the bank's
first register with little logic, so the short shares inside are wire and buffers. The write
enables and the read commands keep more inside, because they open clock gates or address the SRAMs
without a register. The status outputs may be taken up to 10 ps before the bank's mean clock,
because the top's allocation index register beside bank 2 was 1.4 ps short of 0 in release r47.
That is the top's share, which the budgets' hold rows hold the top to; the bank's own share, its
clock to output and the wire to the pin, is checked against it by the bank's sign-off, and nothing
else is claimed for it. The
scan ports carry no data in mode ``func``, but the sign-off times them there too.

In release 1.0 the windows were estimates from the plan (0.35 ns for the write buses, 0.45 ns for
the read data), and the top's figures broke 25 of the 56 rows by up to 278 ps. The first set
written from the top's figures took the north strip's crossings from the routed top of release 1.0
(release r47, and for the enables the check with one group for each name pattern of run r46),
which the egress change does not touch, and the read data from the new top's global route (about
585 ps, 0.60 ns). At 0.645 ns for the link writes too, the bank built on it ended 0.9 ps short on
``lk1_index``, so the link writes got a window of their own (the second set). The new top built on
release 1.0's bank then took 637.0 ps for the read data, 634.0 ps for the link return, 611.3 ps
for the status and 583.0 ps for the scan input, and 16.8 ps for the hold of the read commands
(run r49), which the table's third set takes.

The top's setup repair times the banks through a view whose input and output arcs stand for these
windows, as its hold repair does for the lower ends. Timed through the banks' extracted views, the
top's side of a crossing lands wherever its placement puts it, 15 to 25 ps either way from one
build to the next: the top built on the third set that way took 655.1 ps for the write buses into
bank 3 and broke 3 of the 88 rows, and one built on windows widened to its figures broke 3 others.
With the repair held to the windows, the top built on the third set keeps every row (run r50).

Strip heights
-------------

A strip's height is set by the wires that cross its widest cut. It runs east and west, so its wires
use M4 and M6 (36.5 tracks a micron together), and we plan 70% use, or 25.5 wires a micron.

.. list-table::
   :header-rows: 1

   * - North strip, cut just east of bank 0
     - Wires
   * - write buses (512 data, 8 index, 4 tag, twice)
     - 1,048
   * - write enables of banks 1 to 3
     - 6
   * - link writes (8 index, 10 link, 4 tag, twice) and their enables
     - 50
   * - read candidates to the issue registers of banks 1 to 3
     - 40
   * - status of banks 1 to 3 to steering (allocation 60, write and link done 12, buffer room 3,
       read block 1)
     - 228
   * - links from banks 1 to 3 to the dequeue engines
     - 30
   * - resets, trim codepoint
     - 10
   * - total
     - 1,412

The north strip needs 1,412 / 25.5 = 56 um.

With one mux for each port the south strip's widest cut lay at the middle channel, between the
halves. Its 41.04 um give 1,498 tracks on M4 and M6.

.. list-table::
   :header-rows: 1

   * - South strip, cut at the middle channel
     - One mux for each port (release 1.0)
     - Pre-muxes in each half
   * - read data of the other half's two banks, for each port
     - 2,048
     -
   * - pre-mux words of the other half, for each port
     -
     - 1,024
   * - select, valid and egress register wires
     - about 10
     - about 10
   * - total
     - about 2,060
     - about 1,030
   * - share of the M4 and M6 tracks
     - 138%
     - 69%

With the pre-muxes the middle cut needs 1,030 / 25.5 = 40 um, which the strip gives. With one mux
for each port the wires over the tracks went to M2 and M3 and round the middle, and the router was
at its limit there (run r46).

With the pre-muxes the widest cut moves west and east of the middle, under banks 1 and 2. Under
bank 1 it carries the west half's word for egress 1 on its way to the middle, the east half's word
for egress 0 on its way to the egress registers that stand west of the cut, and the read data of
banks 0 and 1 on its way to the pre-mux gates between their pins: about 1,145 to 1,202 wires
(Deming-BM Design Review, Review of the egress read path, E1), or 76% to 80% of the tracks, which
would need 45 to 47 um at 70%. The outline is frozen, so the strip stays 41.04 um and the router
takes what lies over 70% on the other layers; the global route's congestion under banks 1 and 2
is in run r50.
A 12 um channel holds about 300 wires at 70% of M5 and M7, which is enough for the egress metadata
and the few control lines that run between the strips.

Bank size
---------

A bank holds 5,852 um2 of macros (four 16.72 x 84 um cell SRAMs and one 8.36 x 28 um link store).
Our estimate of 23,000 cells counted about 3,700 flops at the planned depth of 4 (the write buffer's
2,100, the read and output registers' 1,024, the 256-bit bitmap and the link write queue). At 0.36
um2 a scan flop and about 0.12 um2 for an average logic cell, the cells take about 3,650 um2. At 53%
utilization (cells and macros over the core) a bank needs 9,500 / 0.53 = 17,900 um2, which is a
square of 134 um. We plan 135 x 135 um, which also gives four slices of 34 um for the four SRAMs.
The bank came out much smaller than the estimate (see Sizing), so the layout scripts size its square
from the synthesized netlist at 53% and derive the outline from it. At depth 4 that gave a bank of
128.52 um and an outline of 570.24 by 259.2 um. At depth 6 the bank is 133.92 um square and the
outline 597.24 by 276.48 um.


Sizing
======

``WB_DEPTH`` is the write-buffer depth of a bank and the block's sizing parameter. The RTL works
for any depth from 2 to 6, the accepted range, as long as the sustained workload still shows 1.96
writes a cycle. Each entry adds a 512-bit cell register with its index and tag, about 530 flops and
their input muxes, to every bank. The queue of pre-allocated indices (``ALLOC_DEPTH``) holds six
indices at every depth, as many as the deepest buffer has entries, because credits count only
queued indices. With four a bank, the two ports could hold only 16 credits between them instead of
24 at depth 6.

We set the depth to 6. The table gives the bank's first synthesis at each depth (SS, before scan
and repair buffers), the closed-loop throughput model with evenly spread destinations and its
5-cycle loop (``make throughput``), and the testbench's workload run (seed 1, in the simulator
with ``make bench-seeds``). Both pace the MACs and schedulers at line rate, 50 cells in 51 cycles
a port, so a design that keeps up shows 1.9608 writes and reads a cycle.

.. list-table::
   :header-rows: 1

   * - Depth
     - Cells
     - Flops
     - Cell area (um2)
     - Model, writes / reads a cycle
     - Workload run, writes / reads a cycle
   * - 2
     - 7,703
     - 2,627
     - 1,140
     - 1.3333 / 1.3333
     -
   * - 3
     - 9,329
     - 3,159
     - 1,392
     - 1.7982 / 1.7982
     -
   * - 4
     - 11,123
     - 3,691
     - 1,692
     - 1.9608 / 1.9605
     - 1.8615 / 1.8605
   * - 5
     - 12,264
     - 4,223
     - 1,928
     - 1.9608 / 1.9608
     -
   * - 6
     - 13,489
     - 4,755
     - 2,192
     - 1.9608 / 1.9608
     - 1.9610 / 1.9580

No depth comes near the 23,000-cell estimate, and depth 6 comes nearest. The model keeps up from
depth 4 on, but the workload run at depth 4 gives only 1.8615 writes and 1.8605 reads, because
under load the banks are busy with reads, the write buffers drain late and 8 credits a port do not
cover the wait. Its MACs wait for a credit in 139 and 138 of 2,000 cycles. At depth 6 they never
wait, they hold 3.98 and 3.44 of their 12 credits on average, and the run shows 1.9610 writes and
1.9580 reads a cycle, with the buffer at 45 cells when the window opens and 51 when it closes. The
figures are the same with seeds 1 to 9.

Our 5-cycle credit loop ends with the capture that fills the freed entry. The throughput model
counts on to the entry's next SRAM write and calls the same loop 6 cycles. Both of its loop lengths
give 1.9608 writes and reads at depth 6 (Deming-BM Protocol Models, section Throughput model). The
write stage makes the loop through banks 2 and 3 one cycle longer, 7 in the model's count, and
depth 6 then gives 1.9607 writes and 1.9591 reads a cycle with evenly spread destinations, so the
model's buffer grows slowly, and 1.9142 writes and 1.9149 reads with random ones.

With random destinations no depth keeps up. The model gives 1.8880 writes and 1.8882 reads a cycle
at depth 6 (1.9093 and 1.9094 with its 6-cycle loop). The testbench's random run still writes
1.9615 a cycle over its window (seed 1) but reads only 1.9130, and the buffer grows by about 100
cells meanwhile, so the writes would fall once the buffer fills. Over seeds 1 to 9 the writes lie
between 1.9600 and 1.9625 and the reads between 1.8965 and 1.9140, 1.9087 on average. Cells that
spill into the other bank pair meet the other engine's reads, and an egress port at line rate
cannot make up the read slots it loses. We state this as a limitation of the block and do not tune
it away.


Planned size against the layouts
--------------------------------

Our plan counted about 107,000 cells as placed, 23,000 a bank and 15,000 at the top. The routed
layouts hold 4 x 19,701 + 65,946 = 144,750 standard cells without taps and fill (``make
cell-census`` on the layouts of the release run r58). The table splits them by kind.

.. list-table::
   :header-rows: 1

   * - Kind
     - Bank cells
     - Bank um2
     - Top cells
     - Top um2
   * - logic from synthesis
     - 8,905
     - 927.6
     - 28,073
     - 2,865.8
   * - logic rebuilt by timing repair
     - 447
     - 49.1
     - 773
     - 85.4
   * - flops
     - 4,771
     - 1,739.0
     - 12,157
     - 4,431.7
   * - clock gates and their copies by region
     - 32
     - 8.4
     - 373
     - 97.9
   * - clock buffers
     - 272
     - 50.1
     - 1,049
     - 208.3
   * - scan-enable buffers
     - 275
     - 21.9
     - 1,215
     - 196.2
   * - port buffers
     - 1,711
     - 137.7
     - 2,288
     - 168.6
   * - setup repair buffers
     - 600
     - 53.5
     - 8,895
     - 788.3
   * - slew, load and long-wire repeaters
     - 6
     - 0.5
     - 7,106
     - 591.1
   * - hold buffers
     - 2,682
     - 200.4
     - 4,017
     - 342.9
   * - all
     - 19,701
     - 3,188.1
     - 65,946
     - 9,776.1
   * - taps and end caps (apart)
     - 2,523
     - 73.6
     - 12,593
     - 367.2

A bank comes to 86% of its estimate. Its synthesis gave 13,960 cells at depth 6, because the
estimate took more logic per flop than the design needs. Layout adds about 5,700: a buffer on
nearly every one of its 1,731 pins, 2,682 hold buffers, and the clock, scan-enable and repair
buffers. Its hold buffers doubled when the barred slow sizes left the repair (run r25).

The top comes to 4.4 times its estimate. Its logic and flops are 41,000, 2.7 times the estimate,
because it holds 12,157 flops where we counted the head cache's 2,000 and little else: the queues'
slots, the ingress trackers, the write stage of 1,100 flops for the far banks and the egress
registers are all at the top. Layout then adds 24,900 cells. Most of them serve the top-level
wires: 8,895 setup buffers and 7,106 repeaters carry the 512-bit buses over up to 600 um and round
the notch. The 4,017 hold buffers pad the ingress inputs above all (2,769 of 3,686 in run r52's
build B5, whose top release 1.2 repeats), because the ingress registers are clocked about 15 ps
after the mean that the inputs count from, and 237 of them pad the paths from the banks' outputs
to their windows (run r57). The scan-enable tree takes 1,215.

Release 1.1 held 79,798 cells at the top. Three causes were found (run r52). The global routes'
estimate read setup up to 87 ps worse than extraction, and the setup round there added about
10,700 cells to paths that kept 100 ps and more once extracted, so the global routes now repair no
setup. The scan chains were stitched by place before the tree, and 9,405 hops went from one leaf
buffer's flops to another's, each needing hold padding; they are now ordered by leaf behind the
tree, with 1,094 such hops. The ECO padded hold at ends that met its margin narrowly; it now pads
only misses, after taking out the hold buffers that extracted slack spares. Cells that serve no
function were looked for, and in r58 no cell drives nothing, no buffer stands in series with
another and no hold chain opens beside another. We neither pad the design nor cut its function to
reach the planned figure, so the planned size of this block is the table above.


Targets
=======

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - core clock, at SS 0.63 V 100 C with 5% OCV
     - 1.2 GHz (0.833 ns), hold also at FF
   * - AHB clock, scan shift
     - 400 MHz, 100 MHz
   * - uncertainty
     - setup 25 ps, hold 8 ps
   * - bank utilization, top channels
     - 53%, at most 12 um wide
   * - layers
     - bank to M6, top to M7, power on M8 and M9
   * - SLVT cells
     - at most 35%
   * - clock insertion, skew (flat, both levels)
     - at most 595 ps, at most 100 ps
   * - hold buffers
     - under 10% of cell area
   * - static IR drop
     - 3% per rail (1.0% bank, 2.0% top)
   * - writes per cycle, sustained workload
     - at least 1.96, with reads at most 0.005 a cycle behind
   * - dequeue to first cell, without bank conflict
     - at most 8 cycles


Verification
============

The queue lists are the block's main protocol, so we checked them in models before the RTL of the
queue manager. A Murphi model of the messages runs enqueue, dequeue, trim and credits on one queue
at the smallest size where requests collide. A second one steps the queue manager pipeline cycle
by cycle with its head cache and SRAM latencies. ``make model`` runs both, and each has broken
variants that must fail. The closed-loop throughput model, with the credit loop in it, chose
``WB_DEPTH``. The Deming-BM Protocol Models document says what each model covers, what it leaves
out and what it found.

The top testbench is self-checking and follows the Interface Specification, independently of the
RTL. A scoreboard checks every cell's data against what went in, every packet's cell count and the
order within each flow, so a read that met a pending write would show as wrong data. The bench also
checks the dequeue latency, and the banks assert that no cell is read or freed while it waits in a
write buffer. All twelve runs pass under the sign-off command at depth 6.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it does
   * - workload
     - 65-byte packets at line rate (50 cells in 51 cycles) on both ingress ports, each port
       cycling over both egress ports and all classes, with other values on later cells in the
       fields read from the first cell, and schedulers at line rate. It first measures the credit
       return of a lone cell (``FIGURE credit_return_cycles``), then prints ``FIGURE
       writes_per_cycle`` and ``FIGURE reads_per_cycle`` to four decimals from a 2,000-cycle window
       after 600 cycles of fill, and gives the window's times for the power activity.
   * - random
     - the same with random destinations and classes, printing its own figures
   * - mixed
     - sizes from 64 to 9,216 bytes, IPv4 and not, lengths known and unknown, at full rate
   * - lossless
     - XOFF of the right port with both ingress ports into one queue, the pool condition, and MACs
       that ignore XOFF with every lossless cell kept
   * - lossy
     - exact admission of lossy packets, so that jumbo packets never take headroom
   * - trim
     - trim at the timeout and never before, trimming disabled, the pause ending mid-trim with a
       request waiting, and requests in each cycle around the timeout for a queue that trim is
       emptying
   * - conflict
     - long packets that spill and meet the other port's reads, two banks filled while both ports
       read the other two and short packets are requested at once, and the whole buffer filled
       until the credits stop, then a cell without a credit
   * - queue
     - a request for every empty queue, one timed packet in each queue, back-to-back packets into
       queues being drained, and 24 packets from one queue at two cycles each
   * - core_reset
     - core reset alone in mid-traffic (60 cycles, 2 cycles and shorter than a cycle), AHB accesses
       during and across it, and an ingress cell and an AHB write in the first cycle after it
   * - fabric_reset
     - fabric reset alone in mid-traffic, an AHB write cut by it, and AHB accesses in the first
       cycle after it, with traffic untouched
   * - regs
     - register reset values, reads and writes, ERROR responses, pipelined AHB transfers
   * - clear
     - writes that clear DROP_COUNT, NOCREDIT_COUNT and TRIM_COUNT while drops, cells without a
       credit and trims stream in, with each count checked against the events after its clear,
       clears in the cycle of an event, during a core reset and in the first cycle after each
       reset, read-only registers refusing writes, and ID

Each unit of the top and the bank also has a unit testbench in tb/unit (bank, ingress, queue
manager, read side, registers, trim) that checks it against its own model, and ``make unit-tests``
runs them all. All pass at depth 6.

The bank is signed off where it stands, as bank 0 of the top testbench with all twelve runs, and its
power comes from the workload run alone. The bank's unit testbench runs beside them as an extra
bench for coverage and mutants, which the sign-off command counts outside a release only.

The sign-off command runs the bench on the RTL and the netlists, with coverage and mutants, and
checks equivalence, crossings, timing, layout and the decks. Our own scripts add a scan shift
simulation through every chain, a short four-state simulation in which no control output is unknown
after reset, flat timing across both levels, and the targets above that the command does not
measure (SLVT share, hold buffer area, flat insertion and skew).
