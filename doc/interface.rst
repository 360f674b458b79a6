=================================
Deming-BM Interface Specification
=================================

Deming-BM stores the cells of two ingress ports in four bank partitions and sends them out on two
egress ports when the egress scheduler asks for a packet. What is seen at the ports of ``dbm_top``
and of the bank partition ``dbm_bank`` is specified here, fully enough for the testbench to be
written from it. The architecture behind these rules is in the Deming-BM Design Specification.

Times are counted in cycles of the port's clock. Cycle t ends with a rising edge, and a signal "in
cycle t" is the value that this edge samples. Every output of the block is driven from registers,
with no combinational path from an input. ``WB_DEPTH`` is 6, and a figure that depends on it gives
the formula too.


Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 22 7 6 7 58

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - 1
     - in
     -
     - core clock, 1.2 GHz
   * - ``rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``hclk``
     - 1
     - in
     -
     - AHB clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - 1
     - in
     - async
     - fabric reset, active low
   * - ``ig0_valid``, ``ig1_valid``
     - 1
     - in
     - clk
     - a cell is on the port in this cycle
   * - ``ig0_data``, ``ig1_data``
     - 512
     - in
     - clk
     - cell data, byte k in bits [8k+7:8k]
   * - ``ig0_meta``, ``ig1_meta``
     - 64
     - in
     - clk
     - ingress metadata (see Ingress metadata)
   * - ``ig0_credit``, ``ig1_credit``
     - 1
     - out
     - clk
     - one credit for each cycle it is high
   * - ``eg0_valid``, ``eg1_valid``
     - 1
     - out
     - clk
     - a cell is on the port in this cycle
   * - ``eg0_data``, ``eg1_data``
     - 512
     - out
     - clk
     - cell data, byte k in bits [8k+7:8k]
   * - ``eg0_meta``, ``eg1_meta``
     - 64
     - out
     - clk
     - egress metadata (see Egress metadata)
   * - ``sch0_deq_valid``, ``sch1_deq_valid``
     - 1
     - in
     - clk
     - dequeue request of egress port 0 or 1
   * - ``sch0_deq_qid``, ``sch1_deq_qid``
     - 3
     - in
     - clk
     - class of the requested queue on that port
   * - ``sch0_deq_ready``, ``sch1_deq_ready``
     - 1
     - out
     - clk
     - the port takes a request in this cycle
   * - ``sch0_deq_empty``, ``sch1_deq_empty``
     - 1
     - out
     - clk
     - a request found its queue empty
   * - ``sch_qstat_nonempty``
     - 16
     - out
     - clk
     - bit 8e+c is high while queue (egress port e, class c) holds a packet
   * - ``pfc_xoff0``, ``pfc_xoff1``
     - 8
     - out
     - clk
     - XOFF level per class for ingress port 0 or 1
   * - ``pfc_pause0``, ``pfc_pause1``
     - 8
     - in
     - clk
     - pause level per class received on egress port 0 or 1
   * - ``ahb_hsel``
     - 1
     - in
     - hclk
     - slave select
   * - ``ahb_haddr``
     - 12
     - in
     - hclk
     - byte address
   * - ``ahb_htrans``
     - 2
     - in
     - hclk
     - transfer type
   * - ``ahb_hwrite``
     - 1
     - in
     - hclk
     - write when high
   * - ``ahb_hsize``
     - 3
     - in
     - hclk
     - transfer size, only 2 (word) is legal
   * - ``ahb_hwdata``
     - 32
     - in
     - hclk
     - write data
   * - ``ahb_hready``
     - 1
     - in
     - hclk
     - the bus's ready, the previous data phase ends in this cycle
   * - ``ahb_hreadyout``
     - 1
     - out
     - hclk
     - this slave's ready
   * - ``ahb_hresp``
     - 1
     - out
     - hclk
     - high for ERROR
   * - ``ahb_hrdata``
     - 32
     - out
     - hclk
     - read data
   * - ``scan_en``
     - 1
     - in
     - static
     - shift enable and clock-gate test enable
   * - ``test_mode``
     - 1
     - in
     - static
     - holds every internal reset released
   * - ``scan_in``
     - 9
     - in
     - clk, hclk
     - chains 0 to 7 on ``clk``, chain 8 on ``hclk``
   * - ``scan_out``
     - 9
     - out
     - clk, hclk
     - chains 0 to 7 on ``clk``, chain 8 on ``hclk``


Ingress
=======

Credits
-------

The ingress ports are credit based. Each cycle in which ``ig<p>_credit`` is high gives the MAC of
port p one credit. The MAC holds no credit after a core reset, sends a cell only while it holds a
credit, and uses up one credit for each cell. It may send in the cycle after it sees the credit.
A cell is one cycle with ``ig<p>_valid`` high, with its data and metadata in the same cycle. The
block counts a credit from the cycle in which ``ig<p>_credit`` is high, so a cell in that same
cycle already has it.

At most 2 x ``WB_DEPTH`` = 12 credits are outstanding on a port, counting in each cycle the credits
up to and including that cycle's pulse less the cells of earlier cycles. The block returns a credit
when a cell leaves its write buffer for the SRAM, or at once when admission drops it. It gives a
credit only while the usable write-buffer entries exceed the credits outstanding plus the cells in
flight.
A bank's usable entries are the smaller of its empty entries and its unreserved free indices, and
the block sums them over the four banks. When the banks run out of free cells the credits stop and
no cell is lost. A port also needs a free slot in its in-order table for every credit it holds. The
table has min(16, 2 x ``WB_DEPTH`` + 4) = 16 slots, and a packet keeps its slot until it is passed
on to its queue, so credits can pause while many short packets wait to be appended. Each port's
credits are counted on their own, and either port may get a credit in consecutive cycles, but both
ports draw on the same usable entries. A port that holds credits and sends nothing can therefore
keep the other port from getting any once the banks are nearly full: with banks 0 and 1 out of free
cells, the usable entries are the 6 and 6 of banks 2 and 3, and a port that holds 12 credits leaves
none for the other until cells are read.

The credit loop takes 5 cycles from the SRAM write that frees an entry in bank 0 or 1 to the capture
of a new cell into it, and 6 cycles for bank 2 or 3, whose write buses pass one more register.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - t
     - a bank writes the cell of entry E to its SRAMs
   * - t+1
     - ``wr_done`` and ``wb_free`` show the empty entry, and the credit register loads
   * - t+2
     - ``ig<p>_credit`` is high
   * - t+3
     - the MAC sends a cell
   * - t+4
     - steering picks a bank and an index, and the steering register loads
   * - t+5
     - ``wr<p>_en`` is at bank 0 or 1, which captures the cell into entry E
   * - t+6
     - ``wr<p>_en`` is at bank 2 or 3, which captures the cell into entry E

After a core reset no credit comes until every bank has filled its queue of free indices (STATUS
bit 0). The first credits come within 16 cycles of ``rst_n`` rising.

Cells and packets
-----------------

The cells of a packet arrive in order on one port, with ``sop`` on the first cell and ``eop`` on the
last (both on a one-cell packet). There may be idle cycles between them, but the cells of two
packets never interleave on one port. The two ports are independent. A packet has at most 255
cells, and the largest frame of the switch (9,216 bytes) has 144.

The block reads ``dst``, ``cls``, ``ipv4``, ``pkt_len`` and ``arrival`` from the first cell and
``last_bytes`` from the last cell, and ignores those fields on other cells. It stores all 64 bytes
of every cell and returns them unchanged, except the header rewrite of a trimmed packet (see Trim).
Packet byte 0, the first byte of the Ethernet destination address, is byte 0 of cell 0. An IPv4
packet (``ipv4`` = 1) has no VLAN tag, so its header starts at byte 14. The TOS byte is byte 15,
the total length is in bytes 16 and 17, and the header checksum in bytes 24 and 25 (most
significant byte first).

Packets of one ingress port leave in the order they arrived, within each queue. Packets from the two
ingress ports into one queue may be in either order, unless they are appended in the same cycle
(see Where requests meet).

Ingress metadata
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Field
     - Bits
     - Meaning
   * - ``sop``
     - [0]
     - first cell of a packet
   * - ``eop``
     - [1]
     - last cell of a packet
   * - ``dst``
     - [2]
     - egress port
   * - ``cls``
     - [5:3]
     - class, so the queue is {``dst``, ``cls``}
   * - ``ipv4``
     - [6]
     - the packet is IPv4 with a 20-byte header at byte 14
   * - ``last_bytes``
     - [12:7]
     - bytes used in the last cell, 0 meaning 64
   * - ``pkt_len``
     - [26:13]
     - packet length in bytes, 0 when unknown
   * - ``arrival``
     - [39:27]
     - arrival time from the MAC, stored and returned
   * - reserved
     - [63:40]
     - ignored


Admission
=========

Every cell is charged to a pool. A class c is lossless (RoCE) when bit c of LOSSLESS_MASK is set
and lossy (Ultra Ethernet) otherwise, and the mask is read at the packet's first cell. What the
three limits leave of the 1,024 cells (1024 - LOSSLESS_LIMIT - LOSSY_LIMIT - SHARED_LIMIT, 128 cells
at reset) is headroom for lossless cells in flight. The shared pool is what either class uses beyond
its own limit::

   shared_occ = max(0, lossless_occ - LOSSLESS_LIMIT) + max(0, lossy_occ - LOSSY_LIMIT)

Lossless cells are never dropped. Each one is charged to ``lossless_occ`` and to the count of its
ingress port and class, ``pc_occ[p][c]``.

A lossy packet is admitted or dropped whole at its first cell. Its reservation R is
ceil(``pkt_len`` / 64), or 144 when ``pkt_len`` is 0, and at least 1. The packet is admitted when
``shared_occ``, computed with ``lossy_occ`` + R, stays within SHARED_LIMIT. An admitted packet adds
R to ``lossy_occ`` at its first cell, its cells use the reservation, and at its last cell the unused
part is released. A cell beyond R is charged on its own and is never dropped. A dropped packet's
cells are all dropped, their credits come back at once, and DROP_COUNT counts the packet once.

For example, take the limits at reset with ``lossy_occ`` at 484, so that the lossy class already
borrows 100 cells of the shared pool. A lossy jumbo packet of unknown length then needs 144 cells
and is dropped, while a 1,500-byte one needs 24 and is admitted.

A cell at the ingress pins in cycle t is checked and charged in t+1, and the check in t+2 sees the
charge. The occupancy registers take up to two charges and all releases in one cycle. When both
ports bring a first cell in one cycle, port 0 is checked first and port 1 sees port 0's charge. The
unused reservation that a last cell hands back is a release, which the checks see from the next
cycle. That includes port 1's check in the same cycle, which sees port 0's charge but not what port
0's last cell hands back.

Every cell read by a dequeue releases one cell. A lossless cell releases ``lossless_occ`` and
``pc_occ`` of the ingress port and class in its descriptor, and a lossy cell releases
``lossy_occ``. Trimming an n-cell packet releases n from the pool that it was charged to and
charges 1 to ``lossy_occ``. A lossless packet releases n from ``lossless_occ`` and ``pc_occ``. A
packet charged lossy (its class turned lossless while it was queued) releases n from ``lossy_occ``
and is charged 1 there, with no change to ``lossless_occ`` or ``pc_occ``. Releases come in through
a register, so the checks see a dequeued cell's release from two cycles before the cell leaves on
``eg<e>``, and a trim's release from the third cycle after the trimmed packet is appended to its
lossy queue.

Admission keeps its own copy of the configuration. It uses a new LOSSLESS_MASK, XOFF_THRESH or
XON_THRESH from the second cycle after the register changes, and new pool limits from the fourth,
so a check in between uses the old value.

XOFF
----

``pfc_xoff<p>[c]`` is only ever high for a lossless class. It rises when ``pc_occ[p][c]`` reaches
XOFF_THRESH. It also rises when the lossless cells have used up their own pool and the part of the
shared pool that the lossy class leaves them, which is when ``lossless_occ`` >= LOSSLESS_LIMIT +
SHARED_LIMIT - max(0, ``lossy_occ`` - LOSSY_LIMIT). This second rule raises XOFF for every lossless
port and class whose ``pc_occ`` is above 0. XOFF falls when ``pc_occ[p][c]`` is below XON_THRESH and
the pool condition is gone, and holds its value in between. Where the conditions to rise and to fall
both hold, as they can with XON_THRESH above XOFF_THRESH, XOFF rises. A cell at the ingress pins in
cycle t that takes ``pc_occ`` to XOFF_THRESH raises ``pfc_xoff`` in t+3. ``pc_occ`` enters the pool
rule with the same timing, and only the pool condition comes a cycle later. A cell that takes
``pc_occ`` above 0 while the pool condition holds therefore raises XOFF in t+3, and a cell that
brings about the pool condition raises it in t+4. A dequeued cell lowers ``pc_occ`` two cycles
before it leaves on ``eg<e>``, and XOFF can fall one cycle before it leaves.


Egress
======

Each cycle in which ``eg<e>_valid`` is high carries one cell with its data and metadata. There is
no back-pressure, so the egress MAC must take a cell in any cycle. The cells of a packet leave in
order, ``seq`` 0 first with ``sop`` and ``seq`` = ``count`` - 1 last with ``eop``. A bank conflict
or a starving write can leave idle cycles inside a packet. Packets never interleave on one port, and
they leave in the order of the requests that asked for them.

The metadata comes from the packet's descriptor, with ``sop``, ``eop`` and ``seq`` added for each
cell. Its reserved bits are 0, and in a cycle without a cell both data and metadata are 0. The
exception is the cycle after the first edge of a core reset, in which they still carry the cell
that was on its way while ``eg<e>_valid`` is already low (see Resets).

Egress metadata
---------------

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Field
     - Bits
     - Meaning
   * - ``sop``
     - [0]
     - first cell of the packet
   * - ``eop``
     - [1]
     - last cell of the packet
   * - ``cls``
     - [4:2]
     - class, equal to the requested queue's class
   * - ``ipv4``
     - [5]
     - IPv4 flag from the first ingress cell
   * - ``last_bytes``
     - [11:6]
     - bytes used in the last cell, 0 meaning 64, valid with ``eop``
   * - ``count``
     - [19:12]
     - cells in the packet
   * - ``seq``
     - [27:20]
     - cell number within the packet
   * - ``trimmed``
     - [28]
     - the packet was trimmed
   * - ``lossless``
     - [29]
     - the packet was charged to the lossless pool
   * - ``in_port``
     - [30]
     - ingress port
   * - ``arrival``
     - [43:31]
     - arrival time as it came in
   * - reserved
     - [63:44]
     - 0


Scheduler
=========

Requests
--------

Each egress port e has its own request port. ``sch<e>_deq_qid`` names a class, and the request is
for the queue (e, class). A request transfers in a cycle where ``sch<e>_deq_valid`` and
``sch<e>_deq_ready`` are both high, and asks for exactly one packet. Once valid is high it stays
high, with the class unchanged, until the request transfers.

``sch<e>_deq_ready`` is a register output and does not depend on valid in the same cycle. It is low
in the cycle after every transfer and stays low until the engine has popped that request's queue.
A port therefore takes at most one request every two cycles, which is the packet rate of 64-byte
frames at 400 Gb/s and the rate at which one queue can be popped. Ready is also low while the core
is in reset.

Every transferred request is answered exactly once, either by its packet on ``eg<e>`` or by one
empty response.

Timing
------

With the request transferred in cycle T and no waiting, the cycles are these.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Packet found
     - Queue empty
   * - T
     - request transfers
     - request transfers
   * - T+1
     - request register, pop of the queue's head
     - request register, pop of the queue's head
   * - T+2
     - head-cache response, cell 0 wins its bank
     - head-cache response (empty)
   * - T+3
     - cell 0 read command at the bank
     - ``sch<e>_deq_empty`` high
   * - T+7
     - cell 0 on ``eg<e>`` with ``sop``
     -

The first cell leaves 7 cycles after the transfer when nothing waits, and 8 when cell 0 loses one
bank conflict. Without a bank conflict it never takes more than 8, and the testbench checks this
bound whenever the engine has no earlier packet still to send. Later cells follow one a cycle
unless a bank conflict or a starving write delays one.

Empty response
--------------

A request for a queue that holds no packet is taken like any other and answered by
``sch<e>_deq_empty`` high for one cycle, two cycles after the pop is granted. That is cycle T+3 when
the pop does not wait. The pop can wait while the engine still holds a packet it has not started to
send, or while the queue's head descriptor is still being read from its SRAM (after a trim pop, or
after an append to a queue of one packet in the cycle its head arrived). Ready stays low until the
pop, so no later request of the port has transferred by then. An empty response in cycle c therefore
always answers the newest request that transferred in cycle c-3 or earlier.

Queue status
------------

``sch_qstat_nonempty[8e+c]`` is high while queue (e, c) holds at least one packet. It rises in the
cycle after the packet is appended and falls in the cycle after the pop that takes the last packet.
A trim pop counts like a dequeue. The status lags the queue by a cycle, and trim can empty a queue
at any time, so a request made on a high status bit can still be answered empty.


Trim
====

Every lossless queue (e, c) has a pause timer. It counts ``clk`` cycles while ``pfc_pause<e>[c]``
is high, the queue holds a packet and TRIM_CTRL bit 0 is set, and it is cleared otherwise. When it
reaches TRIM_TIMEOUT (0 trims at once), the trim unit trims the queue's head packets one at a time
for as long as the pause holds and the queue is not empty. It finishes every packet it has popped,
even if the pause ends meanwhile. When several queues have timed out, the order in which they are
served is free. Trim pops a queue of egress port e only in a cycle in which the dequeue engine of
port e asks for no pop, so the engine wins a queue that both want.

With ``pfc_pause<e>[c]`` high at the pins from cycle t on and ``sch_qstat_nonempty[8e+c]`` high
from t+1 or earlier, the first trim pop comes in t + TRIM_TIMEOUT + 4 at the earliest, and later
when the engine of port e asks for a pop. As after a dequeue, ``sch_qstat_nonempty[8e+c]`` falls
in the cycle after a trim pop that takes the last packet.

The trim unit frees a packet's cells with the bank's read command and the data read off. For a
packet of four or more cells it first reads the link of cell 0, without freeing cell 0, to find
cell 3. It then frees cells 1 to n-1 in order, each in the command that reads its own link when
cell i+3 exists.

A trimmed packet keeps only its first cell. Its other cells are freed, TRIM_COUNT counts it, and
then it is appended to queue (e, TRIM_CTRL class). On egress it is a one-cell packet with
``trimmed`` = 1, ``lossless`` = 0, ``count`` = 1 and ``cls`` = the trim class. ``in_port``,
``ipv4`` and ``arrival`` are kept. ``last_bytes`` is 0 (64 bytes) when the packet had more than one
cell and is kept otherwise. The trim class must be a lossy class, and with a lossless one the
outcome is not defined.

The cell of a trimmed IPv4 packet is rewritten as it leaves its bank.

* DSCP (TOS bits [7:2]) becomes TRIM_CTRL bits [13:8], and ECN (TOS bits [1:0]) is kept.
* The total length becomes min(old, 50), the IPv4 part of a 64-byte frame.
* The header checksum is updated for the two changed 16-bit words, bytes 14 and 15 and bytes 16 and
  17, with HC' = ~(~HC + ~m + m') in ones' complement arithmetic for each word changed from m to m'.

Other packets and other cells are never changed.


PFC
===

``pfc_xoff0`` and ``pfc_xoff1`` are registered levels, one bit per class, for the PFC generators of
ingress MACs 0 and 1 (see XOFF). ``pfc_pause0`` and ``pfc_pause1`` are levels from the PFC receivers
of egress MACs 0 and 1, synchronous to ``clk``. The block uses them only for the trim timers. It
does not stop dequeues of a paused class, which is the scheduler's job.


AHB-Lite
========

The register port is an AHB-Lite slave on ``hclk`` with 32-bit data. There are no burst, protection
or lock ports, and every transfer is treated as a single. An address phase is taken at a rising
edge of ``hclk`` with ``ahb_hsel`` = 1, ``ahb_htrans`` NONSEQ or SEQ and ``ahb_hready`` = 1. IDLE
and BUSY transfers get a zero-wait OKAY. The slave handles one access at a time and takes the next
address phase in the last cycle of the current data phase.

A legal access is a word access (``ahb_hsize`` = 2) with ``ahb_haddr[1:0]`` = 0. Write data is
taken in the first cycle of the data phase. The access crosses into the ``clk`` domain and back,
and ``ahb_hreadyout`` is low until it returns. That takes 5 to 7 wait states at the nominal clocks,
depending on their phase, and one more when a synchronizer resolves late. The master must not rely
on the number.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Access
     - Response
   * - legal, mapped, core out of reset
     - OKAY after the wait states, read data in the last cycle
   * - ``ahb_hsize`` other than 2, or ``ahb_haddr[1:0]`` not 0
     - ERROR at once, without wait states and without crossing
   * - legal, address not in the register map
     - ERROR after the wait states
   * - legal write to a read-only register
     - ERROR after the wait states
   * - legal, served while the core is in reset
     - ERROR after the wait states
   * - any, while the AHB slave is in reset, including the cycles between the rise of
       ``hresetn`` and the slave's release
     - ERROR at once (see Resets)

ERROR takes two cycles, the first with ``ahb_hreadyout`` low and ``ahb_hresp`` high and the second
with both high. An access that ends in ERROR changes nothing. Unused read bits are 0, and unused
write bits are ignored.


Register map
============

The registers are in the ``clk`` domain and take their reset values on a core reset. A fabric reset
leaves them as they are. The occupancy registers count cells (a lossy reservation counts in full),
and the counters wrap. This map is that of revision 2, which is releases 1.3 and 1.4 (see Revisions).

.. list-table::
   :header-rows: 1
   :widths: 9 18 14 34 25

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0x000
     - ID
     - RO
     - [31:0] block identifier, the revision in [7:0]
     - 0x44424D02
   * - 0x004
     - STATUS
     - RO
     - [0] primed, credits enabled
     - 0
   * - 0x010
     - LOSSLESS_MASK
     - RW
     - [7:0] lossless classes
     - 0x0F
   * - 0x014
     - LOSSLESS_LIMIT
     - RW
     - [10:0] cells
     - 384
   * - 0x018
     - LOSSY_LIMIT
     - RW
     - [10:0] cells
     - 384
   * - 0x01C
     - SHARED_LIMIT
     - RW
     - [10:0] cells
     - 128
   * - 0x020
     - XOFF_THRESH
     - RW
     - [10:0] cells per ingress port and lossless class
     - 40
   * - 0x024
     - XON_THRESH
     - RW
     - [10:0] cells per ingress port and lossless class
     - 24
   * - 0x030
     - TRIM_CTRL
     - RW
     - [0] enable, [6:4] trim class, [13:8] trim DSCP
     - 0x00000171 (enable, class 7, DSCP 1)
   * - 0x034
     - TRIM_TIMEOUT
     - RW
     - [15:0] ``clk`` cycles
     - 1000
   * - 0x040
     - LOSSLESS_OCC
     - RO
     - [10:0] ``lossless_occ``
     - 0
   * - 0x044
     - LOSSY_OCC
     - RO
     - [10:0] ``lossy_occ``
     - 0
   * - 0x048
     - SHARED_OCC
     - RO
     - [10:0] ``shared_occ``
     - 0
   * - 0x050
     - DROP_COUNT
     - read, write to clear
     - [31:0] lossy packets dropped at admission
     - 0
   * - 0x054
     - NOCREDIT_COUNT
     - read, write to clear
     - [31:0] cells that arrived without a credit
     - 0
   * - 0x058
     - TRIM_COUNT
     - read, write to clear
     - [31:0] packets trimmed
     - 0

Any other address is unmapped. Both ingress ports can count in one cycle, so DROP_COUNT and
NOCREDIT_COUNT may step by 2. Both count a cell in cycle t+2 when it is at the ingress pins in
cycle t.

A write of any value to DROP_COUNT, NOCREDIT_COUNT or TRIM_COUNT gets OKAY and clears that counter
in the cycle in which the register changes, while the events counted in that same cycle are kept.
The counter then holds that cycle's events alone (0, 1 or 2, and at most 1 for TRIM_COUNT), and no
event is lost. For example, with one drop counted in cycle c-1, two in cycle c and a clear in cycle
c, DROP_COUNT reads 2 afterwards. A write to any other read-only register gets ERROR and changes
nothing, and so does a clear while the core is in reset.

Revisions
---------

The low byte of ID is the revision.

.. list-table::
   :header-rows: 1
   :widths: 12 14 16 58

   * - Revision
     - Release
     - ID
     - Differences
   * - 1
     - 1.2
     - 0x44424D01
     - DROP_COUNT, NOCREDIT_COUNT and TRIM_COUNT are read-only, and a write to them gets ERROR
       and changes nothing
   * - 2
     - 1.3, 1.4
     - 0x44424D02
     - a write clears DROP_COUNT, NOCREDIT_COUNT or TRIM_COUNT and gets OKAY

The two revisions have the same ports, clocks, banks and other registers.


Resets
======

Each reset pin goes through a synchronizer whose assertion and release are both synchronous. The
core logic is in reset at the rising edges of ``clk`` from the third after ``rst_n`` falls to the
fourth after it rises, and the banks one edge later on both ends. The AHB slave is in reset at the
edges of ``hclk`` from the third after ``hresetn`` falls to the fourth after it rises. A pin that
changes close to an edge can add one edge. A ``rst_n`` pulse shorter than a cycle still gives a
full reset of two edges. ``hresetn`` must stay low for at least three rising edges of ``hclk``.
After a shorter pulse the slave may not yet be in reset at the first edges after the rise, where
the rules below have it answer ERROR at once. Both clocks must run while their reset is applied.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Port
     - Core reset (``rst_n``) alone
     - Fabric reset (``hresetn``) alone
   * - ``ig*`` cells
     - ignored and not counted
     - unaffected
   * - ``ig*_credit``
     - low, then credits as after any core reset (see Credits)
     - unaffected
   * - ``eg*``
     - ``eg*_valid`` low, a packet being sent is cut short, and data and metadata are 0 from the
       second cycle of the reset
     - unaffected
   * - ``sch*_deq_ready``
     - low
     - unaffected
   * - ``sch*_deq_empty``
     - low, requests taken before the reset get no answer
     - unaffected
   * - ``sch_qstat_nonempty``
     - 0, all queues are empty after the reset
     - unaffected
   * - ``pfc_xoff*``
     - low
     - unaffected
   * - ``pfc_pause*``
     - ignored
     - unaffected
   * - AHB
     - ERROR for every access that reaches the core half during the reset
     - ERROR at once for a transfer while the slave is in reset, which lasts four ``hclk`` edges
       past the rise of ``hresetn``, and ``ahb_hreadyout`` high otherwise
   * - registers and counters
     - reset values
     - kept
   * - buffer, queues, pools, trim timers
     - cleared
     - kept

Seen from the AHB pins, an access whose address phase comes two or more ``hclk`` cycles after
``rst_n`` falls and whose data phase would end before ``rst_n`` rises gets ERROR. An access that
overlaps either edge of ``rst_n``, including one in the first cycle after it rises, ends either in
ERROR with no effect or in OKAY with its full effect, and never in between.

While ``hresetn`` is low the AHB masters are normally in reset too and make no transfer. The slave
leaves reset four ``hclk`` edges after ``hresetn`` rises. A transfer while it is in reset, in the
first cycle after the rise for example, gets the two-cycle ERROR and changes nothing. An access in
progress when ``hresetn`` falls is abandoned, and its write has either been done whole or not at
all.


Test ports
==========

In mode ``func`` both ``scan_en`` and ``test_mode`` are 0. In mode ``shift`` both are 1, both clocks
run at 10 ns, and the chains shift from ``scan_in`` to ``scan_out``. Chains 0 to 7 hold ``clk``
flops and run through the top and the four banks, and chain 8 holds the ``hclk`` flops. The chains
are stitched after placement, so in the RTL ``scan_out`` is 0 and ``scan_in`` is unused.


Bank partition
==============

Every bank port is on ``clk``. Direction is seen from the bank. The read command pins go to the
SRAM and link store address pins without a register, and every output comes from a register.

.. list-table::
   :header-rows: 1
   :widths: 22 7 6 65

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``clk``
     - 1
     - in
     - core clock
   * - ``rst_n``
     - 1
     - in
     - synchronous reset from the top's reset register for this bank
   * - ``scan_en``
     - 1
     - in
     - shift enable and clock-gate test enable
   * - ``scan_in``, ``scan_out``
     - 8
     - in, out
     - scan chains 0 to 7
   * - ``cfg_trim_dscp``
     - 6
     - in
     - trim DSCP from TRIM_CTRL, through the top's register for this bank
   * - ``wr0_en``, ``wr1_en``
     - 1
     - in
     - a cell from ingress port 0 or 1 for this bank
   * - ``wr0_index``, ``wr1_index``
     - 8
     - in
     - cell index, taken from ``alloc_index``
   * - ``wr0_tag``, ``wr1_tag``
     - 4
     - in
     - the packet's slot in the port's in-order table, returned with ``wr_done``
   * - ``wr0_data``, ``wr1_data``
     - 512
     - in
     - cell data
   * - ``wr_done``
     - 1
     - out
     - a buffered cell was written to the SRAMs in the previous cycle
   * - ``wr_done_port``, ``wr_done_tag``
     - 1, 4
     - out
     - that cell's ingress port and tag
   * - ``wb_free``
     - 3
     - out
     - empty write-buffer entries, 0 to ``WB_DEPTH``
   * - ``rd_block``
     - 1
     - out
     - a starving write takes the bank in the next cycle
   * - ``lk0_en``, ``lk1_en``
     - 1
     - in
     - a link write from ingress port 0 or 1 for this bank
   * - ``lk0_index``, ``lk1_index``
     - 8
     - in
     - index of cell i, whose link slot is written
   * - ``lk0_link``, ``lk1_link``
     - 10
     - in
     - address of cell i+3 of the same packet
   * - ``lk0_tag``, ``lk1_tag``
     - 4
     - in
     - the packet's tag, returned with ``lk_done``
   * - ``lk_done``
     - 1
     - out
     - a link was written in the previous cycle
   * - ``lk_done_port``, ``lk_done_tag``
     - 1, 4
     - out
     - that link's ingress port and tag
   * - ``alloc_index``
     - 48
     - out
     - queue of ``ALLOC_DEPTH`` = 6 free indices, entry k in bits [8k+7:8k], entry 0 first
   * - ``alloc_count``
     - 3
     - out
     - valid entries in ``alloc_index``, 0 to 6
   * - ``alloc_free``
     - 9
     - out
     - free cells including the queued ones, 0 to 256
   * - ``rd_en``
     - 1
     - in
     - read the cell at ``rd_index``
   * - ``rd_link_en``
     - 1
     - in
     - read the link of ``rd_index``
   * - ``rd_index``
     - 8
     - in
     - index of the read command
   * - ``rd_free``
     - 1
     - in
     - free ``rd_index``
   * - ``rd_rewrite``
     - 1
     - in
     - rewrite this cell's IPv4 header (with ``rd_en``)
   * - ``rd_link``
     - 10
     - out
     - the link read two cycles earlier, held until the next link read
   * - ``rd_data``
     - 512
     - out
     - the cell read three cycles earlier

Writes
------

A cell with ``wr<n>_en`` high in cycle t goes into an empty buffer entry at the end of t. Both
buses may bring a cell in one cycle, and the top does so only when ``wb_free`` is at least 2 after
the cells already on their way. For bank 2 or 3 the top also counts the SRAM write that the bank
makes in the cycle of that ``wb_free`` (a cycle without ``rd_en`` while a cell is buffered), since
that entry is empty again before its cells arrive. In a cycle without ``rd_en`` the bank writes its oldest buffered
cell to the SRAMs. If that write happens in cycle w, ``wr_done`` with the cell's port and tag is
high in w+1 and ``wb_free`` counts the entry again from w+1.

Reads come first, but no buffered cell waits more than 16 cycles. When the bank needs a cycle for
a waiting cell it raises ``rd_block`` in cycle t, the top must not drive ``rd_en`` in t+1, and the
bank writes in t+1. The bank raises ``rd_block`` exactly when, with every unreserved cycle a read,
some buffered cell would otherwise wait longer, so a cell captured in cycle t is written by t+17.

Link writes go into an 8-entry queue and are written one a cycle, in arrival order, into their
16-bit slot of the link store. Two links of one cycle go in either order and are told apart by
port. A link at the bank's pins in cycle t is written in t+1 at the earliest. If a link is written
in cycle v, ``lk_done`` with its port and tag is high in v+1.

Allocation
----------

``alloc_index`` shows up to six free indices. At the end of every cycle the bank removes as many
entries from the front as it got cells (``wr0_en`` plus ``wr1_en``), and port 0's cell takes the
first. The index of a cell captured in cycle t leaves ``alloc_free`` from t+1. The top's write
register is one cycle ahead of that removal for banks 0 and 1 and two cycles ahead for banks 2 and
3, so the top skips the entries of the cells that it has sent and the bank has not yet taken. The
bank adds an index from its bitmap only at the end of a cycle that starts with fewer than
``ALLOC_DEPTH`` queued indices, and then adds one while free cells remain. A full queue that gives
up two cells therefore holds four in the next cycle. A cell freed in cycle t counts in
``alloc_free`` from t+2 and may enter the queue from t+2. The bank queues the lowest free index of
a group that it chooses, so a freed cell can wait while others are free. When it is the bank's only
free cell, it enters by t+3 if the queue has room.
After reset ``wr_done``, ``lk_done`` and ``rd_block`` are low, ``wb_free`` is 6, ``alloc_count`` is
0 and ``alloc_free`` is 256, and the queue fills by one index a cycle, so a bank is primed
(``alloc_count`` = 6) six cycles after its reset.

Read commands
-------------

The read command carries data reads, link reads and frees in one port, so a link-only read for trim
or a free is the same command with ``rd_en`` low.

.. list-table::
   :header-rows: 1

   * - Command in cycle t
     - Result
   * - ``rd_en``
     - the SRAMs read ``rd_index`` at the end of t, the bank read register loads at the end of t+1,
       and ``rd_data`` shows the cell in t+3 (after the rewrite if ``rd_rewrite`` was set)
   * - ``rd_link_en``
     - the link store reads the word at the end of t, the bank link register loads at the end of
       t+1, and ``rd_link`` shows the link in t+2
   * - ``rd_free``
     - ``rd_index`` is free at the end of t

``rd_link_en`` may come with or without ``rd_en``, and ``rd_free`` with or without either. A free in
the same command as the cell's link read is how trim frees a cell only once its link is read.
``rd_data`` holds when no read is made, and its value then has no meaning. Assertions in the bank
check that no index is freed twice, and that no cell waiting in the write buffer is read or freed.


Formats
=======

Descriptor
----------

A packet's descriptor is one 64-bit word, stored at the address of its head cell in descriptor
SRAM {bank, index[7]} at word index[6:0].

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Field
     - Bits
     - Meaning
   * - ``next``
     - [63:54]
     - head cell address of the next packet in the queue, no meaning in the tail
   * - ``cell1``
     - [53:44]
     - address of cell 1, no meaning for a one-cell packet
   * - ``cell2``
     - [43:34]
     - address of cell 2, no meaning below three cells
   * - ``count``
     - [33:26]
     - cells in the packet, 1 to 255
   * - ``last_bytes``
     - [25:20]
     - bytes used in the last cell, 0 meaning 64
   * - ``cls``
     - [19:17]
     - class
   * - ``lossless``
     - [16]
     - charged to the lossless pool
   * - ``trimmed``
     - [15]
     - trimmed
   * - ``in_port``
     - [14]
     - ingress port, which the releases need
   * - ``ipv4``
     - [13]
     - IPv4 packet
   * - ``arrival``
     - [12:0]
     - arrival time from the first ingress cell

A cell address is {bank[1:0], index[7:0]}.

Link store
----------

The link of cell index i is in word i[7:2], slot i[1:0] of its bank's link store. A slot is 16 bits
with the link in bits [9:0] and 0 above, and a write changes only its own slot. The link of cell i
is the address of cell i+3 of the same packet, and a packet of n cells has links for cells 0 to
n-4.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - two ingress cells for one bank in one cycle
     - Both are captured. Port 0's cell takes the first free index in the queue and port 1's the
       second. The order of their SRAM writes is free.
   * - both engines read one bank in one cycle
     - One is granted and the other issues in a later cycle. The engine that lost the previous
       meeting at that bank wins. The delayed cell leaves with an idle cycle before it, in order.
   * - an engine read and a trim link read or free on one bank
     - The engine goes first. Trim uses only a cycle in which no engine reads that bank.
   * - a read and a starving write on one bank
     - The write goes first in the cycle after ``rd_block``, and the read issues later, leaving an
       idle cycle on its egress port.
   * - a dequeue pop and a trim pop of one queue in one cycle
     - The dequeue takes the head packet. Trim pops only in a cycle in which the engine of that
       port asks for no pop, and then takes the next head if the queue is still paused and not
       empty. A packet is never both dequeued and trimmed.
   * - a pop and an append to one queue in one cycle, queue not empty
     - The pop takes the head and the new packet goes behind the tail.
   * - a pop and an append to one queue in one cycle, queue empty
     - The pop is answered empty. The new packet can be popped from the next cycle on.
   * - two or three appends to one queue
     - One is taken a cycle, in the order they were offered, and in the order ingress port 0,
       ingress port 1, trim among those offered in the same cycle.
   * - an append behind a tail held in the head cache
     - The cached next field is updated, or the empty following slot is filled, in the same cycle.
       A refill read that meets a pending write to the same descriptor takes the write data. No
       packet is lost and the order is kept.
   * - a request for a queue that trim has just emptied
     - The request is taken and answered with an empty response (see Empty response).
   * - the pause ends while a packet is being trimmed, with a request waiting
     - Trim finishes that packet. The request gets the next head packet, or an empty response.
   * - packets of one ingress port that finish writing out of order
     - They are appended in arrival order, so a packet whose cells are written first still waits for
       every older packet of its port.
   * - a link read and a link write to one link store word
     - The read returns the word as it was before the write. The slot being read is never the one
       being written, because a packet is appended only after all its links are written.
   * - a free and an allocation of one index
     - The freed index can enter the allocation queue from the next cycle on, while the freed
       cell's data may still be in the bank's read pipeline. Which free index a bank hands out is
       free. An index in the allocation queue or in the write buffer is never freed.
   * - first cells of both ingress ports charging the pools in one cycle
     - Port 0 is checked first and port 1 sees port 0's charge.
   * - charges and releases in one cycle
     - All are applied together, and the next cycle's checks see the result.
   * - a cell without a credit
     - The cell is dropped and NOCREDIT_COUNT counts it, and no credit comes back for it. It still
       opens or closes its packet. If it carries ``sop`` the whole packet is dropped without a count
       in DROP_COUNT, and its later cells are dropped with their credits back at once (counted only
       if they too lack a credit).
       If it is a later cell the packet goes on without it, is closed by its ``eop``, and leaves one
       cell short. When the lost cell is the last one, the packet's ``last_bytes`` still comes from
       that cell's metadata.
   * - ingress cells, scheduler requests or AHB accesses during a core reset
     - See Resets. No credit, no request is taken, and every AHB access gets ERROR.
   * - AHB access during a fabric reset
     - See Resets. ERROR at once until four ``hclk`` edges after ``hresetn`` rises.
   * - an AHB write to a configuration register while traffic runs
     - Every unit uses the new value before the write ends with OKAY, which at the nominal clocks
       comes more than ten ``clk`` cycles after the register changes. A decision made in between
       may use either value (see Admission for its delays). LOSSLESS_MASK is read once per packet,
       at its first cell. A pause timer takes the TRIM_TIMEOUT of the cycle before it starts to
       count (pause, a packet in the queue and trim enabled), and a write while it counts applies
       from the next time it starts to count.
   * - an AHB read of a counter or occupancy in the cycle it changes
     - The old or the new value is returned.
   * - a clear of a counter and a count in one cycle
     - The count is kept. The counter holds the events of that cycle (0, 1 or 2) and no event is
       lost (see Register map).
