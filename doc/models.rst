==========================
Deming-BM Protocol Models
==========================

The queue lists are the main protocol of Deming-BM, so we check them in two Murphi models beside the
RTL. The message model runs enqueue, dequeue, trim and credits on one queue as messages between the
units. The queue manager pipeline model steps ``dbm_qmgr`` cycle by cycle with its head cache,
descriptor SRAM latency and tail-link writes. A transaction-level reference model of the whole block
in Python gives the expected outcome of every port transfer, and a closed-loop cycle model of the
cell path sets ``WB_DEPTH``.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Model
     - File
     - Run by
   * - message model
     - ``model/murphi/dbm_queue.m``
     - ``make model`` (outside CI)
   * - queue manager pipeline model
     - ``model/murphi/dbm_qmgr.m``
     - ``make model`` (outside CI)
   * - reference model and its tests
     - ``model/dbm_model.py``, ``model/tests/``
     - ``make model-test`` (in CI)
   * - throughput model
     - ``model/throughput.py``
     - ``make throughput``

``make model`` needs Debian's ``rumur`` package and a C compiler. Each model is generated to C,
compiled with ``-O2 -mcx16`` and run on two threads, and a run that takes more than five minutes
fails. Every model also has broken variants, selected by its ``VARIANT`` constant, and ``make model``
requires each of them to fail with its own error, which shows that every check can fail. A broken
variant runs on one thread, so that its counterexample is the shortest and the same every time.


Message model
=============

Each unit is a set of rules, and a rule is one step of one unit: the MAC starts a packet or sends a
cell on a credit, the block returns a credit, steering captures a cell into a bank's write buffer, a
bank writes a buffered cell or a link and sends a write-done, the write tracker takes a write-done or
appends a packet, the scheduler makes a request, the dequeue engine pops, issues reads and takes
their data, and the trim unit pops, reads a link, frees a cell or appends. The checker tries the
steps in every order. A message that arrives where its receiver does not expect it, such as a
write-done for a packet with no write outstanding or read data for a cell that is not being read,
is an error.

The model holds two banks of two cells, each bank with one write-buffer entry, one ingress port,
one lossless queue and the lossy queue that trim appends to. Packets have one to four cells, so a
four-cell packet fills the whole buffer and has one link (cell 0 names cell 3). Two packets can be
in the block at once, and packet numbers are reused, so traffic never ends. This is the smallest
buffer in which two packets contend for cells and credits and the cells of one packet are written
out of order. A second run gives each bank two write-buffer entries.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - How
   * - ownership
     - A cell is free, buffered, stored (written and held by its packet) or being read. The packet
       that holds a cell must name it and the cell must name the packet, so a leaked or doubly held
       cell fails. Freeing a free cell is an error.
   * - data
     - A bank write stores the packet and cell number, and a free clears them. A read must return
       the packet and cell number of the cell it asked for, and a link must have been written
       before it is read.
   * - order
     - A packet may leave the lossless queue only after every older packet of its port has left
       it, and trimmed packets leave the lossy queue in arrival order.
   * - credits
     - A cell that the MAC sends on a credit must find a bank with an empty entry and a free index.
   * - progress
     - From every state the buffer can drain, every request can be answered (an empty queue
       included), and the trim unit can finish its packet. A state with no step is an error.
   * - pop
     - Dequeue and trim take a packet only from the head of a queue, so a packet is never taken by
       both.

The block has six write-buffer entries and a queue of six pre-allocated free indices in each bank,
and twelve credits a port. A model bank has only two cells, so a buffer deeper than two would never
fill, and an index queue of six holds every free cell of such a bank. The model therefore lets
steering take any free cell and counts usable entries as the smaller of a bank's empty entries and
its free cells, which is what the index queue gives once it has refilled. The RTL's count trails
the bitmap by the refill, which only lowers it. The model's one port may hold a credit for every
entry, where a port of the block holds half of them, so credits meet the buffer limit more often
than in the block.

The model leaves out the second ingress port and the second egress port (the pipeline model has
several appending sources), the pools, XOFF and lossy drops, the pause timer (trim may start at any
time, which covers every timeout), the scheduler's classes, bank timing and the starvation rule
(every interleaving is tried instead), and the header rewrite. Packets of more than four cells,
which need links of links, are not in it.


Queue manager pipeline model
============================

This model follows the queue manager RTL register by register. Appends are offered by their
sources and held until taken, and of two appends to one queue, or with heads in one descriptor SRAM,
the one offered first goes ahead (the lower source among those offered in one cycle). Every taken
append writes its new descriptor (W1) in its own cycle. An append behind a tail that the head cache
does not hold also loads the tail's next field (W2) into its source's tail-link register, which has
its SRAM's write port before new descriptors.

The head cache of a queue has two positions, the head and the follow (the descriptor after it).
Each position is empty, valid, pending a refill or landing, and has a next field and a fixed bit,
which an append sets when it writes the next field of a cached tail. States, fixed bits and next
fields move with the positions on a pop, while the two descriptor bodies stay in their slots and a
head-slot bit names the head's. Both slots load from one body bus per queue, which carries the
landing refill or else the offered append. So an append to a queue of one in the cycle its head
lands cannot fill the follow slot: it fixes the head's next field, and the follow position becomes
pending with the new descriptor's address and is refilled from the word that the append has just
written.

Refill requests are registered per SRAM group, and one read per group wins each cycle. The SRAM
returns the word in the next cycle as it was before that cycle's write, and the landing data takes
the next field of any tail-link write that was waiting in the read cycle. A fixed next field wins
over the landing data. A pop is granted when the queue is empty or its head position is valid.
Trim is granted only in a cycle in which the engine of its port asks for no queue at all, so the
engine also wins a queue that both ask for.

Each cycle the model first chooses the inputs one at a time (new appends, pop requests, the trim
unit dropping its request, and which queue wins a contested refill group) and then steps every
register at once. A reference list of each queue, updated as appends are taken and heads are
popped, is compared with the head cache at every pop and with the queue's registers after every
cycle. Descriptor fields that no register holds are undefined, and descriptors are cleared when
popped, so any use of stale data is an error.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - How
   * - order and data
     - A granted pop of a queue that holds packets takes the reference head, with that packet's
       descriptor and the right next field in the cache. A pop of an empty queue takes nothing and
       is answered empty. A descriptor is never appended twice.
   * - state
     - The queue status, the one-packet flag and the head and tail pointers match the reference.
       A queue never has two refills, a position is in one state, the head is cached or on its
       way exactly when the queue holds packets, and the follow position is in use only in a queue
       of several and always once the head of such a queue is valid. The refill request bits name
       the group of the pending position's address and nothing else.
   * - hazards
     - No tail-link register is overwritten, and no two of them wait to write one descriptor. No
       SRAM write port takes two writes in a cycle. A refill reads only a descriptor that a queue
       holds and whose word has been written, never one written in the same cycle, and its data
       lands in the position that asked for it. At most one waiting tail link matches a landing
       word, and a tail link writes only a descriptor that a queue holds.
   * - progress
     - From every state every append can be taken, every pop granted, and the queues drained.

The model holds two queues of egress port 0 (a lossless class and the trim class) and four
descriptors. Descriptors 0 and 1 share one SRAM, descriptor 2 has another SRAM of the same group and
descriptor 3 is in the other group, so two writes can meet on one write port and two refills on one
group read. Both ingress sources append to either queue, the trim source appends what it popped to
the trim class, engine 0 pops either queue and trim pops the lossless one. Four descriptors are the
fewest with which a tail outside the head cache can be appended to while trim holds a packet.

The model leaves out the other 14 queues and engine 1, whose queues meet these two only at the SRAM
ports and refill groups. The rotating refill priority is replaced by a free choice, a popped
descriptor may be offered again in the next cycle, sooner than the cell path allows, and the engine
may ask again in the cycle after its grant, where the dequeue engine takes a request every second
cycle at most. These only add behaviour. Descriptor contents are reduced to the packet they belong
to and the next field. The pop response registers are not modelled, and a pop is checked in its
grant cycle against the values that they load. Reset and scan are left out, and a register on a
gated clock is a register with a load enable.

Where a register holds a value that no state qualifies, the RTL keeps it stale and the model makes
it undefined: the next field of an empty position and of a pending one that no append has fixed, a
body slot that is not valid, the landing group between refills and the pointers of an empty queue.
The model thus proves that none of them is read, which is why they need no reset. A fixed bit is
read only while its position is pending or landing, and a position becomes pending only with its
fixed bit cleared, so the model clears the fixed bit of an empty or valid position. An append
offered but not taken loads the next field and fixed bit of a cached tail in the RTL, and the model
does the same. It also loads an empty body slot and the head pointer of an empty queue, which stay
undefined in the model because their state does not change.


Sizes, run times and broken variants
====================================

These are the runs of ``make model`` on two threads, against the queue manager RTL after its area
and timing rework. The whole of ``make model``, with its C compiles and the broken variants, takes
about four minutes.

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - Model
     - Configuration
     - States
     - Time
   * - message
     - as above
     - 384,537
     - 12 s
   * - message
     - two write-buffer entries a bank, 4 credits
     - 479,679
     - 17 s
   * - queue manager pipeline
     - as above
     - 3,325,224
     - 102 s

About half of the pipeline model's time goes into the progress checks after the states are
explored. The model of the RTL before its rework had 4,945,856 states. With three cells in each
bank the message model ran past five minutes, so it stays at two. The pipeline model with three
descriptors has 175,476 states and takes 5 s, and the broken variants of the pipeline model run at
that size.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Variant
     - What is broken
     - Error found
   * - message 1
     - the write tracker appends in write-completion order
     - packet left the lossless queue ahead of an older packet of its port
   * - message 2
     - a packet is appended before its link is written
     - trim read a link before it was written
   * - message 3
     - trim works on the head packet before popping it
     - dequeue took a packet that is not queued
   * - message 4
     - a credit counts an empty entry in a bank with no free index
     - an admitted cell always finds a usable entry (invariant)
   * - pipeline 1
     - an append to a cached tail writes the SRAM only (finding O4)
     - a queue that holds packets knows its head and tail (invariant)
   * - pipeline 2
     - a refill ignores a waiting tail-link write
     - refill address taken from a next field that was never written
   * - pipeline 3
     - a pop is granted while the head is being refilled
     - pop answered from a head slot that holds no descriptor
   * - pipeline 4
     - an append to a queue of one fills the follow slot while the head lands, so the slot takes
       the landing refill from the shared body bus
     - pop answered with another packet's descriptor
   * - pipeline 5
     - a new descriptor is written only when its queue already holds several, as in the RTL before
       the rework
     - refill read a descriptor that was never written

The intended design passed both models, so they found no fault in the specification or in the
queue manager RTL. Each counterexample is the shortest one (one thread, breadth first), and each is
a directed test.

* Message 1 is the case of two single-cell packets A and B of one port and queue, with A held in a
  busy bank's write buffer while B is written at once. B must not leave before A (bench run mixed).
* Message 2 is a four-cell packet whose link of cell 0 is still in its bank's link write queue when
  its cells are written. It must not be appended until the link is written, and a trim of it right
  after must free cells 1 to 3 once each (bench run trim).
* Message 3 is a dequeue pop and a trim pop of a one-packet queue in one cycle. The dequeue gets the
  packet and no cell is freed twice (bench run trim).
* Message 4 is a bank whose buffer drains while it has no free index left. No credit may be given
  for its empty entries (bench run conflict).
* Pipeline 1 is an append to a queue of one packet in the cycle that packet is popped. The next pop
  must return the appended packet (bench run queue).
* Pipeline 2 is an append behind a tail beyond the head cache in the cycle the head lands, so that
  the next cycle's refill of that tail reads its word in the cycle the tail-link write drains. The
  packet behind it must not be lost (bench run queue).
* Pipeline 3 is a pop held on a queue whose head is being refilled. Grants come at t, t+1, t+3, t+5
  and never in the cycle the head lands (bench run queue).
* Pipelines 4 and 5 share one case. A queue holds A, B and C, with C refilled from the SRAM. Pops
  of A and B leave C as the head in flight, and a new packet D is appended in the cycle C lands.
  D's follow slot is refilled from the word written that cycle, so the pop of C is granted one
  cycle after the landing, the pop of D one cycle after D's own landing, and D comes out with its
  own descriptor (bench run queue). In the shortest trace D reuses B's descriptor address.


What the models decided
=======================

Writing the models forced a few choices that the Deming-BM Interface Specification must state.

* A packet waits for its link writes as well as its cell writes before it is appended.
* Trim finds cell 3 of a packet of four or more cells by a link-only read of cell 0 that does not
  free cell 0.
* Usable write-buffer entries are counted per bank as the smaller of its empty entries and its
  unreserved free indices, and summed over the banks.
* A cell is freed by the read that takes its data, so its index may be handed out again while the
  data is still in the read pipeline.
* The next field of a newly written descriptor is left as it was and is never read before an
  append behind it writes it or fixes it in the head cache.
* Appends to one queue are taken in the order offered, and in source order (ingress port 0, ingress
  port 1, trim) among those offered in one cycle.
* Every new descriptor is written to its SRAM at its append, also one that the head cache takes
  directly, because a follow slot that cannot be filled while its head lands is refilled from that
  word (variant 5 shows the refill of an unwritten word otherwise). The pop of the packet behind
  such a head is granted one cycle later than after a direct fill.
* The head cache's stale fields (listed above) are never read, so they need no reset.
* Trim is held off while the engine of its port asks for any queue. The model's progress check
  shows only that a grant can come, so trim relies on the engine dropping its request at least
  every second cycle, which the engine's request register does. A pop that the queue manager
  withholds keeps the engine's request up, and trim waits behind it for those cycles.


Reference model
===============

``model/dbm_model.py`` models the block at transaction level, one port transfer at a time. It
covers admission with the lossless, lossy and shared pools, the reservation of lossy packets, XOFF
with its two thresholds and the pool rule, the 16 queues with per-port arrival order, dequeue with
the egress metadata, trim with the pause timer, the header rewrite and its incremental checksum,
credits with the per-port share (2 x ``WB_DEPTH``, 12 at the block's depth of 6) and the hold-back
when cells run out, and the register map. It also packs and unpacks the ingress metadata, egress
metadata and descriptor formats.

The model has no cycle timing. A packet is appended when its last cell arrives, a credit comes back
as soon as its cell is taken, and trim takes a head packet in the cycle after the pause timer
reaches TRIM_TIMEOUT. The order of packets from the two ingress ports in one queue follows the
order of the calls, while the block may take either, so a scoreboard compares order per ingress
port and queue. Bank placement, links and the head cache are not in it.

The 35 tests in ``model/tests/`` take under a second. They cover the formats, the header rewrite
against a full checksum, admission and XOFF, queue order and release, trim and credits, and a short
run of the throughput model at depths 2 and 6.


Throughput model
================

``model/throughput.py`` steps the cell path cycle by cycle with the credit loop closed. Two ingress
MACs offer 65-byte packets (two cells) and send on credits. Such a packet arrives every 1.7 ns on a
400GbE port, so each MAC offers 50 cells in 51 cycles at 1.2 GHz, and both together 100/51 = 1.9608
a cycle, a little more than the 1.96 writes that the block must sustain. The model keeps the rate as
an exact fraction, so a case that keeps up shows 1.9608 and a case that falls short shows less. The
block returns a credit to a port while the usable entries exceed the credits out and the cells in
flight, with at most 2 x ``WB_DEPTH`` per port. Each bank keeps a queue of six pre-allocated free
indices, refilled with one index a cycle from its bitmap, and steering and credits count only the
queued indices, as the RTL does. The RTL's credit count also counts up to two refills due before a
credited cell can arrive when the bank has eight or more free cells, so the model's count is a
little lower. Steering prefers the home banks of the destination, a bank not read this cycle and the
emptiest buffer, and spills to the other pair only when the home banks have no room or no queued
index. Each bank reads first and writes its oldest buffered cell otherwise, and a write that would
wait 16 cycles blocks the next read. A packet is appended four cycles after its last write and only
after every older packet of its port. Each scheduler asks at the same line rate with a four-cell
egress FIFO. Each engine takes a request while it holds at most three cells not yet granted and
reads its packets in order, with the stride-3 link walk (which never holds back a two-cell packet)
and alternating priority when both engines want one bank.

The credit loop is counted from the cycle t in which a bank writes a cell and frees its entry. With
a 5-cycle loop the credit is at the MAC in t+2, the cell is sent in t+2 and captured into the entry
in t+4, so the entry is written again at t+5 at the earliest. The 6-cycle loop adds one cycle at
the MAC, as when the MAC sends only in the cycle after it sees the credit. The RTL's loop is that
one, and its write stage puts one more register between steering and banks 2 and 3. The rows with
the loop 6/7 run the 6-cycle loop with that stage (``far_stage``), so cells for banks 2 and 3 are
captured a cycle later and steering counts them as on their way for two cycles.

The table below is the output of ``make throughput`` (seed 1, six pre-allocated indices a bank,
50,000 cycles of warm-up, then a window of 150,000 cycles, on two processes). Each entry gives the
writes and then the reads per cycle. The shares of cycles with a read conflict or with a read held
back for a starving write, quoted below, are the ``conflicts`` and ``blocked`` figures that
``throughput.run`` returns for the same cases.

.. list-table::
   :header-rows: 1

   * - Destinations
     - Loop
     - Depth 2
     - Depth 3
     - Depth 4
     - Depth 5
     - Depth 6
   * - even
     - 5
     - 1.3333 / 1.3333
     - 1.7982 / 1.7982
     - 1.9608 / 1.9605
     - 1.9608 / 1.9608
     - 1.9608 / 1.9608
   * - even
     - 6
     - 1.2381 / 1.2381
     - 1.6324 / 1.6324
     - 1.9606 / 1.9606
     - 1.9601 / 1.9602
     - 1.9608 / 1.9608
   * - even
     - 6/7
     - 1.1429 / 1.1429
     - 1.5513 / 1.5513
     - 1.8396 / 1.8396
     - 1.9607 / 1.9606
     - 1.9607 / 1.9591
   * - random
     - 5
     - 1.3820 / 1.3820
     - 1.7547 / 1.7547
     - 1.9076 / 1.9072
     - 1.9008 / 1.9013
     - 1.8880 / 1.8882
   * - random
     - 6
     - 1.2077 / 1.2077
     - 1.6045 / 1.6045
     - 1.8227 / 1.8227
     - 1.9213 / 1.9211
     - 1.9093 / 1.9094
   * - random
     - 6/7
     - 1.1365 / 1.1365
     - 1.5416 / 1.5417
     - 1.7824 / 1.7824
     - 1.9062 / 1.9064
     - 1.9142 / 1.9149

``WB_DEPTH`` is 6, the depth that brings the bank nearest its cell estimate (see Sizing in the
Deming-BM Design Specification). With evenly spread destinations it holds line rate, 1.9608 writes
and reads a cycle, with a 5-cycle and with a 6-cycle credit loop, and a window of 400,000 cycles
(``python3 model/throughput.py --window 400000``) gives the same. Depths 4 and 5 stay above 1.96
as well, up to 0.0007 short of line rate. Depths 2 and 3 cannot reach 1.96 (1.3333 and 1.7982 with
a 5-cycle loop), because their credits cover too little of the loop. An index queue as deep as the
bank (``--alloc-depth 256``) leaves every figure of the table unchanged, so the six pre-allocated
indices never hold a cell back in these cases.

With the write stage, depths 5 and 6 still take 1.9607 writes a cycle, while depth 4 falls to
1.8396 because its credits no longer cover the longer loop. At depth 6 the reads do not keep up.
They come to 1.9591, below 1.96, and the buffer grows to 363 cells by the end of the window, against
32 without the stage. Over 400,000 cycles the figures are 1.9604 writes and 1.9594 reads, with 544
cells in the buffer at the end. Writes wait longer behind reads (4.85 cycles on average against
2.87 without the stage), and in 0.80% of cycles a read is held back for a starving write, because
the model's steering prefers the bank that is not read in the current cycle, and a far cell reaches
its bank a cycle later than the others. The egress FIFO makes up most of those reads, but not all.

With random destinations no depth reaches 1.96, and depth 6 gives 1.8880 writes a cycle with a
5-cycle loop, 1.9093 with a 6-cycle loop and 1.9142 with the write stage. A burst of packets for one
egress port fills its home banks' buffers, 4 to 8% of the cells spill into the other pair, and there
they meet the other engine's reads. At depth 6 about 6.5 to 9% of cycles lose a read to such a
conflict, which an egress port at line rate cannot make up, and wherever the buffer fills it holds
760 to 930 cells at the end of the window. A deeper buffer does not help (1.9076 at depth 4, 1.8880
at depth 6, both with a 5-cycle loop). We state this as a limitation of the random workload and do
not tune it away.
