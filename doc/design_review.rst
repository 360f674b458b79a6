=======================
Deming-BM Design Review
=======================

The plan of Deming-BM was reviewed before any design work by readers who had only the requirements
and the plan. They worked concrete cases through it and recomputed its budgets. The first table
keeps their findings, the fix that the specification now holds, and the test or run that covers
each one. Ordinary operation is O1 to O5, limits, errors and mode changes are L1 to L5, and budgets
are B1 to B5.

Bench runs are those of the top testbench (Deming-BM Design Specification, section Verification),
and every one named here passes under the sign-off command at ``WB_DEPTH`` 6, which runs them
with seed 1. The Murphi models and their broken variants are described in the Deming-BM Protocol
Models document, and the unit benches are in tb/unit. A row says so where its test or run does
not exist or has not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 33 11 27 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - O1
     - A credit is out for at least 5 cycles (buffer drain, credit register, MAC, ingress and bank
       registers). At depth 2 a port holds 4 credits and carries at most 0.8 cells a cycle, 1.6
       writes a cycle for both.
     - misses the 1.96 target
     - The credit loop is held to 5 cycles through banks 0 and 1, and to 6 through banks 2 and 3,
       which take their writes through the write stage. The throughput model is closed-loop with
       the loop in. Depths 2 and 3 are ruled out (1.3333 and 1.7982 writes a cycle at line rate),
       and depth 6 gives each port 12 credits.
     - throughput model at line rate (1.9608 writes and reads at depth 6, 1.9607 writes and 1.9591
       reads with the far banks' longer loop), bench run workload at line rate (1.9610 writes and
       1.9580 reads a cycle, lone-cell credit return 5 cycles through bank 0 or 1),
       ingress unit bench (loop of 5 cycles through banks 0 and 1, 6 through banks 2 and 3). No run
       record of the loop yet.
   * - O2
     - With random destinations about 5% of cells spill into the other bank pair, and half of
       their reads meet the other port's read. An egress port at line rate has 2% slack, so reads
       settle near 1.94 a cycle and the buffer fills.
     - misses the target under random traffic
     - The workload is defined with evenly spread destinations, where depth 6 gives 1.96. The
       shortfall with random destinations is stated as a limitation (Design Specification, Sizing).
     - bench runs workload and random (random 1.9615 writes and 1.9130 reads a cycle with seed 1
       while the buffer fills), throughput model (1.8880 writes at depth 6)
   * - O3
     - A one-cell packet waits 18 to 28 cycles behind reads in bank 0, while the scheduler can ask
       for it 4 cycles after it is enqueued. The read returns the index's previous cell and the
       free releases the index twice. A link still in the link write queue fails the same way.
     - breaks function
     - Banks strobe write-done for every cell and link, and a packet is appended only when all are
       written. A write that has waited 16 cycles takes its bank.
     - bench run conflict (short packets requested at once from a bank kept busy by reads) with
       the scoreboard's data check, the banks' assertions, message model variant 2, ingress unit
       bench (no append before every write is done), bank unit bench (all five of its runs pass
       under the sign-off command, run r28).
   * - O4
     - Queue Q holds H and F, both in the head cache with F's next empty. P is appended by a masked
       write of F's next in the SRAM only. After H leaves, the cache still sees F as the tail, so P
       and everything behind it are lost and their cells leak.
     - breaks function
     - An append to a cached tail also updates the cached next field or fills the empty following
       slot, and a refill read that meets a waiting tail-link write takes its data.
     - queue manager pipeline model with variants 1, 2, 4 and 5, bench run queue (back-to-back
       packets into queues being drained), queue manager unit bench (reaches the case of variants 4
       and 5 in random traffic). The top bench's directed test of variants 4 and 5 (an append to a
       queue of one in the cycle its head arrives) is not written yet.
   * - O5
     - Egress 0 streams a 24-cell packet and loses bank 0 to egress 1 for one cycle. The link for
       cell 6 comes back while the issue register still holds cell 5, one address is overwritten,
       and the packet leaves a cell short.
     - breaks function
     - Each dequeue engine has a three-entry queue of returned addresses in front of its issue
       register.
     - bench run conflict (long packets that spill and meet the other port's reads) with the
       scoreboard's cell count, read side unit bench (conflict phases)
   * - L1
     - Banks 2 and 3 are full of a paused port's cells, and banks 0 and 1 are read every cycle, so
       their buffers never drain. The MACs still hold their credits and their cells have nowhere
       to go.
     - breaks function, lossless cells lost
     - A bank's usable entries are the smaller of its empty entries and its unreserved free
       indices, and credits are held back when none is usable.
     - bench run conflict (two banks filled while the other two are read, and the whole buffer
       filled until the credits stop), message model variant 4
   * - L2
     - A MAC holds 5 unused credits when ``rst_n`` falls and gets its full share again afterwards.
       A cell sent in the first cycle after the reset finds no index ready.
     - breaks function
     - The MACs' credit counters are cleared by the same reset, credits return only after every bank
       has primed its index queue, and a cell without a credit is dropped and counted.
     - bench run core_reset (a cell in the first cycle after each reset, first credit within 16
       cycles)
   * - L3
     - The AHB slave sees a core reset only through a synchronizer. An access in the first 5 to
       7.5 ns gets OKAY, waits in the cleared core half and is replayed into the fresh registers. A
       2-cycle core reset can be missed entirely.
     - breaks a stated rule and function
     - The core half of the crossing is reset by the fabric reset synchronized into ``clk``. While
       the core is in reset it answers ERROR and touches no register. A transfer while the slave
       itself is in reset gets ERROR too.
     - bench runs core_reset and fabric_reset, register block unit bench
   * - L4
     - Trim has freed cells 1 to 4 of a 10-cell head packet when the pause ends, and the scheduler
       then dequeues the same packet, reading and freeing cells that were already handed out again.
     - breaks function
     - Trim first pops the packet through the head-cache path, and only in a cycle in which its
       port's engine asks for no pop. It always finishes the packet, checks the pause only
       between packets, and frees a cell only with its link read.
     - message model variant 3, bench run trim (pause ending mid-trim with a request waiting),
       trim unit bench
   * - L5
     - A packet is dequeued while one of its cells is still in a write buffer, reached through
       reads that keep a bank busy. This is O3 again.
     - breaks function
     - as O3
     - as O3
   * - B1
     - Taking an output delay from the clock pin, outputs fail by up to 0.33 ns at 595 ps of
       insertion.
     - none as written
     - Not taken, because port budgets count from the mean clock arrival at the port registers, so
       insertion cancels. What stands is that each port's registers stay within about 30 ps of their
       mean, on one balanced branch.
     - sign-off clock and constraint checks: pass at both levels in the release runs r30 (port
       registers within 21 ps of their mean at the bank) and r47
   * - B2
     - One strip of 55 um gives 2,005 tracks on M4 and M6 for 2,150 wires.
     - blocks the floorplan
     - Write buses run along a north strip and read data along a south strip, each sized at 70% of
       its tracks, and the outline grows to about 590 by 270 um.
     - congestion and overflow of the top's global route (runs r04, r08, r13 to r17); the top of
       run r17 routes with 4,865 tracks of overflow on global route and no edge short of tracks;
       the release layouts route with 0 router faults and pass DRC (runs r30 and r47)
   * - B3
     - The 16.72 x 84 um cell SRAM has all its pins on one 84 um side. Turned to face a bus it is
       84 um wide, and four need 336 um in a 135 um bank.
     - breaks the bank floorplan
     - The SRAMs stand upright in four 34 um slices, each pin column facing the logic of its slice,
       and read data leaves from the lowest pins to the south edge.
     - bank floorplan script and its routed layout at depth 6 (runs r06, r18), the floorplan and
       scan target check in CI (passes on the placed bank) and on the routed layouts of the
       release runs r30 and r47
   * - B4
     - The credit loop counted from its stages is at least 5 cycles with no wait. This is O1 again.
     - misses the 1.96 target
     - as O1
     - as O1
   * - B5
     - With a bank's clock up to 100 ps later than the top's and OCV on about 0.3 ns of unshared
       clock path on each side, a stage from a bank register to a top register keeps about 0.55 ns,
       not 0.69. The link loop has no spare cycle.
     - costs margin on the loop that gives one cell a cycle
     - Crossing stages are budgeted separately, and the dequeue issue registers sit in the north
       strip beside the banks' read-command pins.
     - flat timing of the link loop with extracted parasitics at SS (make flat-timing): read command
       +271.7 ps and link back +36.5 ps on the release layouts of run r47 (+244.3 and +16.3 ps in
       run r30); the read command gained when its issue registers were held over the banks'
       command pins (run r26)


Second review
=============

Later changes to the architecture got the same kind of review. It found five more cases, and each
fix changed the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 33 11 27 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - Two one-cell packets of one flow arrive on ingress port 0. The first goes to bank 0, whose
       write buffer waits behind reads, and the second to bank 1, where it is written at once.
       Appended as each completes, the second packet leaves first.
     - breaks function, order within a flow
     - Packets are appended in arrival order per ingress port, so a finished packet waits for every
       older packet of its port.
     - message model variant 1, bench run mixed (order per flow), ingress unit bench
   * - R2
     - A dequeued lossless cell must lower the count of the ingress port and class it was charged
       to, but the descriptor did not hold the ingress port. With both ports feeding one queue,
       one port's XOFF could stay high or fall too early.
     - breaks function
     - The descriptor and the egress metadata carry the ingress port, and every release names it.
     - bench run lossless (both ingress ports into one queue)
   * - R3
     - The scheduler asks for a lossless queue that trim has emptied a cycle earlier. The request
       had no defined outcome, so the dequeue engine could wait for ever.
     - breaks function
     - The request is taken and answered with an empty response two cycles after its pop.
     - bench runs trim (requests in each cycle around the timeout) and queue (a request for every
       empty queue)
   * - R4
     - With the shared pool nearly full, two lossy 144-cell packets are each admitted on a first
       cell that fits. Their other 286 cells cannot be dropped once admitted and take the 128-cell
       headroom, which lossless cells in flight after XOFF need.
     - breaks the lossless guarantee
     - A lossy packet reserves its full length at its first cell (144 cells when the length is
       unknown) and releases the unused part at its last.
     - bench run lossy (exact admission against the bench's model)
   * - R5
     - The reset synchronizers asserted their output asynchronously, while logic outside that
       reset samples it (the crossing, the bank reset registers). An assertion in mid-cycle can
       reach those flops in different cycles or leave one metastable.
     - breaks function, rarely
     - Two plain flops follow each synchronizer, so its assertion is synchronous as well as its
       release.
     - bench runs core_reset and fabric_reset, sign-off crossing check (passes at both levels in
       the release run r30)


Review of the write stage
=========================

The write stage for banks 2 and 3 (Design Specification, Strips and core band) changed the
architecture after both reviews, because the routed top missed setup on the write buses to bank 3.
It registers both write buses and both link-write buses again for the far banks, so their cells
and links reach the bank a cycle later, their credit loop becomes 6 cycles and their write-done
and link-done strobes come a cycle later. Steering counts a far bank's cells as on their way for
two cycles and counts the known write of the status cycle as room.

The review read ``dbm_wr_stage``, its use in ``dbm_top``, and every line of the change in
``dbm_steer`` (the copy of the stage's enables, the cells on their way, the candidate index, room,
refill reach, the known write and the credit count), against the Design Specification (Cell flow,
Credits, Links, Read, Floorplan, Clocks, resets and modes) and the Interface Specification
(Credits, Scheduler, Bank partition, Where requests meet). It also read the parts of the bank and
the write tracker that the stage's timing reaches (write buffer, index queue, link queue, the
tracker's write counts). The bench ran under the sign-off command with all eleven runs passing
(1.960 writes and 1.958 reads a cycle, 1.960 and 1.894 with random destinations), and the conflict
run was also simulated with seed 4 and a probe on the steering state.
The change's own assertions (no two cells on their way to one bank hold one index, and steering
never counts more cells on their way than a bank has empty entries and queued indices) hold in
every run, and each was seen to fail on a fault planted in a copy of steering
(``make assertions-fault``). With a far bank's candidate indices skipping the cells in the write
registers but not those in the stage, ``index_in_flight_twice`` failed at 67.9 ns in the bench
run mixed with seed 1. With room against empty entries counting a far bank's cells only while
they are in the write registers, a cycle too short, the check against empty entries failed at
221.2 ns in the same run and seed with ``bank 3 has 2 cells on their way and 1 empty entries``.
With the same fault in room against queued indices instead, the check against queued indices
failed at 1,609.8 ns in run conflict with seed 1 with ``bank 2 has 2 cells on their way and 1
queued indices``. In each run the assertion was the first failure, and both runs pass on the RTL
as it stands.

The stage itself holds up. Both buses and both link buses pass one register together, so a far
bank gets its writes and links in the same relative order as a near bank, one cycle later. The
stage has no stall and a bank never refuses a cell, so nothing is lost or doubled in it. The
tracker counts a write when it enters the write register, before the stage, so a packet cannot be
appended while one of its writes is still in the stage. The stage's enables and steering's copy
of them are cleared by the core reset, the banks one edge later, and no credit comes before every
bank is primed. Steering skips, for a far bank, exactly the indices that the bank will pop before
the new cell arrives (the stage's cells, then those of the write registers), and the credit count
holds the stage's cells. The known write of the status cycle is exact, because ``read_busy`` is
the issue register that drives the bank's ``rd_en`` and the bank writes in every cycle that it
holds a cell without ``rd_en``. The read path, the dequeue latency of 7 cycles (8 with one bank
conflict), the read arbiter and ``rd_block`` are not touched by the change.

.. list-table::
   :header-rows: 1
   :widths: 5 33 11 27 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - W1
     - Banks 0 and 1 are full and nothing is read. Ingress port 1 has sent its last packet and
       draws credits while port 0 waits for a free slot in its in-order table. Port 1 then holds
       12 credits, the usable entries are the 6 and 6 of banks 2 and 3, the margin is 0, and port 0
       gets no credit until port 1 sends or a full bank is read, although banks 2 and 3 hold about
       370 free cells. Port 1's credits came while the room was already down to 12, and an idle
       port's 12 credits taken earlier block the other port the same way once two banks fill.
       The credit rule of ``dbm_steer`` predates the stage and the stage does not change the usable
       count.
     - stalls a port for as long as the full banks are not read
     - The Interface Specification (Credits) allows it, since a credit is given only while the
       usable entries exceed the credits outstanding on both ports together, and a port may hold
       12. The conflict run's step assumed a credit within 800 cycles, which the specification does
       not promise. The step now checks that a stall is one that the rule allows (the credits held
       are at least the fewest usable entries that the buffered cells leave) and then reads one
       fill packet to let the waiting cells in. A change of the credit rule that keeps entries back
       for the other port was tried in simulation (conflict passes with seeds 1 to 4) and is not in
       the design.
     - bench run conflict, seeds 1 to 8 in simulation outside the sign-off command with 2,000
       cycles for the meetings step; with that step's limit back at its 800 cycles, seed 1 under
       the sign-off command (the seed that it runs), and seeds 1 to 8 of every run in the simulator
       (run r31). The stall check was seen to fail on two bad inputs in scratch copies:
       a floor of usable entries one too high (``no credit for 60 cycles with 655 cells buffered, 12
       credits held and 13 or more entries usable`` at cycle 11787, seed 1) and a steering fault
       that withholds port 0's credits while port 1 holds 6 (among ten errors, the first an
       earlier credit check). The real RTL passes the same runs with seeds 1, 2 and 4.
   * - W2
     - The Interface Specification (Credits) said that the credits of the two ports are
       independent. They share the usable entries, so one port's credits can keep the other from
       any (W1).
     - the text was wrong
     - The section now says that each port's credits are counted on their own but draw on the same
       usable entries, with the case of W1 as its example.
     - the conflict run's stall check (W1)
   * - W3
     - The Interface Specification (Writes) says that the top sends two cells to one bank only when
       ``wb_free`` is at least 2 after the cells on their way. For a far bank steering also counts
       the bank's known write of the status cycle, so it can send two cells with ``wb_free``
       showing one entry after them. The bank has taken the second entry free by the time the
       cells arrive.
     - none in function, the text was wrong
     - The Interface Specification (Writes) now counts the known write of a far bank.
     - the bank's write-buffer overflow assertion, which holds in all bench runs
   * - W4
     - The stage's 1,092 data, index, tag and link registers load in every cycle with no clock
       gate, and one inverter a bit follows each of them, also for the cells of banks 0 and 1,
       which the stage never delivers.
     - costs power
     - Gating each bus's registers on its far enables, with ``scan_en`` as test enable, would keep
       them still for cells of the near banks. The steering registers load in every cycle as well,
       so the change is not needed for function.
     - the top's power check through the sign-off command (138 mW with the workload's activity,
       run r29); the gating was not tried, so its saving is not known

Not read: the layout of the stage (placement over the middle channel and its inverters), the
throughput model's rows with the longer loop, the ingress unit bench's loop counts, and the scan
chains through the stage's flops. Why port 0's in-order table stayed full for about 120 cycles of
one-cell packets before the stall in W1 was not read either. It lies in the appends of the queue
manager, outside the change.


Review of the egress read path
==============================

The egress read path changed the architecture after the release 1.0 runs, because the top built
on a new bank left 97 opens in the south strip's middle (run r46). Each half of the south strip
now picks between its own two banks for each egress port (``dbm_egress_half``), so only two
512-bit words cross the middle, the pre-muxes stand under their banks with the dequeue engines'
select registers, and the egress registers stand over their pins (Deming-BM Design
Specification, Strips and core band). No register stage was added. The change was reviewed by a
reader who had no part in it and was given only the requirements and the changed plan
(Floorplan, Budgets and Strip heights, with the second set of bank windows). The reader worked
the tracks across the south strip's cuts, the far bank's read data to the egress register at SS,
hold at FF, the dequeue latency, and the budgets of every bank port group at all four placements.
A first reading of an earlier draft, before the link writes had a window of their own, stopped
before its end; its findings were the far bank's read data (E2), the worst placement argued for
one bank only (E2) and the windows' lower ends (E4), and the register stage that it proposed for
the far bank's read data is ruled out by the dequeue latency that the bench holds.

.. list-table::
   :header-rows: 1
   :widths: 5 33 11 27 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - E1
     - The south strip's widest cut is no longer at the middle but under bank 1 (and bank 2):
       the west half's word for egress 1, the east half's word for egress 0 on its way to the
       registers west of the cut, and the read data of banks 0 and 1 on its way to the pre-mux
       gates between their pins, about 1,145 to 1,202 wires, which at 70% use need 45 to 47 um
       against the strip's 41.04 um.
     - risk to routing
     - The outline is frozen, so the strip keeps its height and plans 76% to 80% of its M4 and M6
       tracks there, with the rest on the other layers. The Strip heights section now gives that
       cut.
     - global route's congestion under banks 1 and 2 and over the middle, and the detailed
       route's opens, of both new tops (run r50)
   * - E2
     - The far bank's read data runs 454 to 471 um of wire from its pin to the egress register
       of the other half. At 0.60 ns for the read data window the top keeps no margin, and the
       worst placement was argued for one bank only.
     - misses the budget
     - The window is 0.655 ns, from the new top's 637.0 ps at bank 0 on release 1.0's bank with
       15 ps for the banks' clock spread (run r49), and the bank closes with 123 ps inside. Every
       window is checked at all four placements by the budget check.
     - ``make budgets`` in the release run r51 (every row at u_bank0 to u_bank3, SS and FF,
       through the bank's views and flat)
   * - E3
     - The pre-mux's select register drives 512 AND-OR gates over about 246 um, and the plan's
       Stage budget gave that path no figure.
     - misses timing if unplanned
     - The select registers stand in their pre-mux's region (``regions.tcl`` finds them from the
       pre-mux's buffers), and the Stage budget now names the path as a stage inside the top.
     - the top's setup at SS in its sign-off (run r51)
   * - E4
     - The inputs' lower end of 25 ps is the top's earliest clock to output at FF, but the
       bank's own hold inside its short share was not worked, and the reader proposed about
       45 ps, padded by the top.
     - risk to hold
     - Kept at 25 ps: the bank closes its hold against it, and a higher lower end would put hold
       buffers on the top's 4,368 write-bus and link-write bits, whose setup share is the tighter one.
       The top's hold repair asks for 5 ps over the lower end through the fast budget view,
       because the view reads up to 5 ps better than the budget check.
     - the bank's hold in its sign-off and the budgets' hold rows (run r51)
   * - E5
     - The read commands go without a register to the SRAM addresses, whose hold at FF the bank
       must pad inside its share.
     - costs setup inside the bank
     - The bank keeps 378 ps inside for them, and their lower end is now 0, since the top's issue
       register was clocked up to 8 ps early at bank 2 (16.8 ps against 25, run r49); the bank
       pads its SRAM paths against it.
     - the bank's setup and hold in its sign-off and the read commands' hold rows (run r51)
   * - E6
     - The plan said that the bank's clock to output covers the status outputs' lower end of
       -10 ps many times; the reader's arithmetic gives no such margin.
     - the text was wrong
     - The sentence is gone. The lower end is the top's share, which the budgets' hold rows hold
       the top to, and the bank's sign-off checks its own share against it.
     - the status hold rows of ``make budgets`` (run r51)
   * - E7
     - The left-inside figures did not count the bank's own 5% derate, about 15 ps.
     - the text was incomplete
     - The Bank port budgets section says that the derate takes about 15 ps of each inside share.
     - the bank's sign-off at SS (run r51)
   * - E8
     - "The banks' clock pins reach their mean arrivals within 14 ps" named the mean register
       arrivals as clock pin figures.
     - the text was wrong
     - The sentence now speaks of the banks' mean register arrivals.
     - none needed
   * - E9
     - The Port budgets table's left-inside figures were rounded to 10 ps, so some did not follow
       from the rule (0.45, 0.46, 0.30, 1.20 against 0.445, 0.455, 0.297 and 1.195).
     - the text was inexact
     - The table gives them to the picosecond.
     - none needed
   * - E10
     - The floorplan figure's heights (43.20, 177.12, 233.28) counted two margins under the banks,
       while the text counts one.
     - the text was wrong
     - The figure gives the core's edges (42.12, 176.04, 232.20, 275.40) and says that the notch's
       floor lies at 233.28 um.
     - ``flow/dbm_top/die.tcl``, which computes them

The reader found that the rest holds. The dequeue latency stays 7 cycles (8 with one bank
conflict), since the pre-mux adds two gate levels and no register to the stage from the bank's
output register to the egress register; the bench's latency assertion covers it in every run.
The cut at the middle carries about 1,030 wires against about 2,060 before (69% against 138% of
the M4 and M6 tracks). The windows' arithmetic of the second set is right as written.

Not read: the RTL of ``dbm_egress_half`` and ``dbm_egress`` (the equivalence run of run r49 proves
the changed top equal to the frozen RTL), the floorplan scripts, the layouts and the budget view.
