r32: mutants at the top after the step of pops that meet an append
===================================================================

Four mutants of the top survived the bench in runs r09, r18 and r23. We worked each of them back
from its exact change to what the ports could show, and the bench gained one step for the one that
the ports can show.

The append that meets a refill
------------------------------

The control mutant at ``dbm_qmgr_queue.sv:191`` inverts ``app_offer`` in the fixed bit that a pop
hands from the follow slot to the head slot, in queue 13 (egress 1, class 5). The bit matters in a
queue of two packets whose second one (the tail) is cached but still being fetched, when the first
is popped in the cycle that a new packet is offered behind the tail. The new head then has its next
field from the append, and the fixed bit keeps the refill that lands a cycle later from overwriting
it with the next field of the tail's descriptor word. That field is stale, because an append writes
only the body of its own descriptor and the tail's link went to the cache. With the mutant the
refill overwrites it, so the appended packet is lost and the queue follows a stale address.

In an uncontended queue the tail's refill is requested in the cycle after the pop that leaves the
queue at two and lands a cycle later, so the next pop must follow in the very next cycle. An engine
asks at most every second cycle, and only trim can pop in between. The append sweep of run r09
pauses the class on both egress ports, trim then serves egress 0's queue first, and egress 1's
queues never saw two pops in consecutive cycles with the append in the second. A probe on the
queue state counted the case in the queue run in queues 0 to 6 and 14, never in 8 to 13, and in
no other run.

The new step of the queue run does this for each lossless class of each egress port on its own. It
measures two times at the status pins of the empty queue: from a cell at the ingress pins to the
queue's status bit, and from the pause to trim emptying a queue of one. From these it pauses a
queue of A, B and C with timeout 0, so that trim pops A, asks the engine for B in the next cycle,
and sends D so that it is appended in that cycle. Three request and three append cycles around the
computed ones cover what the pins do not show. Every packet must leave once and in order, and the
status must be clear after each case. The probe saw the case at least twice in every lossless
queue, and the step adds about 11,800 cycles to the queue run (58,300 in all, so its watchdog went
from 60,000 to 80,000 cycles). With the mutant on, the queue run fails in the step::

    ERROR cycle 47945: packet 1828 (port 1 to 1 class 6, 1 cells) leaves egress 1 a second time

Mutants that the ports cannot show
----------------------------------

The other three change nothing at the ports that the Interface Specification fixes, for these
reasons.

``dbm_steer.sv:178``, ``reach`` of bank 3 bit 1 stuck at 1 in the room compare of ``gap1_rich``.
The compare changes only when bank 3 holds eight or more free cells, ``alloc_count`` is 2 or 3 and
``wb_free`` is at least ``alloc_count`` + 2. Once the banks are primed that state never occurs. The
difference ``wb_free`` - ``alloc_count`` does not change when cells arrive (each takes an entry and
an index), falls with each index taken from the bitmap, and rises only in a cycle in which the bank
writes a buffered cell and takes no index. That needs a full index queue, where the difference is
at most 0, or an empty bitmap. While the queue is not full the bitmap gains at most one free cell a
cycle and loses one in every cycle in which it holds one, so it holds at most one. Eight free cells
with a queue of 2 or 3 leave five or more in the bitmap, so the queue was full since the bitmap was
last empty, and the difference has not risen since then. Before priming
no cell is written, so ``wr_done`` is low and the registered compare feeds nothing. The probe saw
the state only in the priming cycles after each reset, in all eleven runs.

``dbm_rf_64x64.sv:13``, the write clock of bank 2's link store inverted. The write's enable,
address, data and mask all come from registers on ``clk``, so a write on the falling edge stores the
same word half a cycle earlier. Only a read of the same word at the rising edge that ends the
write's cycle can tell, and it returns the word after the write instead of before it. The read slot
is never the one being written (the Interface Specification, Where requests meet, and the
``read_of_pending_link`` assertion, which holds in every run), the mask leaves the other slots as
they were, and the bank passes on the read slot alone.

``dbm_bank_alloc.sv:55``, one term of ``group_several`` of bank 0 stuck at 0. The term is the pair
test of cells 192 to 195, so group 3 is taken to hold one free cell when its only free cells are
192 and 193, or 194 and 195. ``group_several`` is read only when the queue takes a cell from that
group. Group 3 then drops out for a cycle, so the next index comes from another group, or with no
free cell elsewhere the queue takes the remaining cell one cycle later. At the bank's pins this breaks
the rule of one refill a cycle while free cells remain. At the top's ports a different free index
is handed out, which the specification leaves free, or a credit comes a cycle later, which it also
allows, since it only bounds the credits by the usable entries. The probe saw this case once, in
bank 1 in the conflict run.

Figures
-------

Run with ``signoff run signoff/dbm_top.toml --only bench,mutants,coverage -j 3`` on commit
c3e2e4f, with the mutant draw of the earlier runs. The first run of the step (commit bbb85e3) gave
the same figures and survivors.

.. list-table::
   :header-rows: 1

   * - Run
     - All mutants caught
     - Control mutants caught
     - Lines, branches covered
   * - r23
     - 27 of 30 (90.0%)
     - 19 of 20 (95.0%)
     - 99.4%, 98.6%
   * - r32
     - 27 of 30 (90.0%)
     - 20 of 20 (100%)
     - 99.4%, 98.6%

The three survivors of all logic are the three above, and the mutant check took 1,148 s. The bench
passed all eleven runs in 17 to 24 s together, as loaded as the machine was, with writes at 1.960
and reads at 1.958 a cycle in the workload run and 1.960 and 1.894 with random destinations.

The bank's own check of bench, mutants and coverage, which also runs the top's bench, passed on
commit c3e2e4f with 30 of 30 and 20 of 20 mutants caught and all lines and branches covered. The
top's bench alone catches 36.7% and 70.0% of the bank's mutants and covers 97.0% of its lines and
92.0% of its branches, as in run r18.
