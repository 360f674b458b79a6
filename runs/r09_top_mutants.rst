r09: mutants at the top after the new directed tests
====================================================

The bench gained directed steps for the cases that the survivors of run r07 pointed at: trimmed
IPv4 headers with random TOS, length and checksum fields in every bank, the trim codepoint swept
through all 64 values, distinct values in every register at once and reads with each high address
bit set, trim with a zero timeout, trim beside a busy dequeue engine, and appends swept against
full-rate pops of short queues. The trimmed cell is now predicted by the incremental checksum rule,
which also holds for a header whose checksum was wrong on arrival. All eleven runs pass with the
same throughput figures (writes 1.96 and reads 1.955 a cycle, random destinations 1.96 and 1.904).

.. list-table::
   :header-rows: 1

   * - Run
     - All mutants caught
     - Control mutants caught
   * - r07
     - 22 of 30 (73%)
     - 15 of 20 (75%)
   * - r09
     - 26 of 30 (86.7%)
     - 19 of 20 (95%)

Both bars (85% and 70%) are met, so the pending row for the top's mutants was removed. The check
took 1,016 s with the layout flow running beside it. Four mutants of all logic and one of control
logic survive, and each is a weakness of the bench that stays listed here::

    dbm_bank_alloc.sv:55     one term of group_several stuck at 0 (free-index search, bank 0)
    dbm_ahb_slave.sv:78      req_addr[9] inverted
    dbm_rf_64x64.sv:13       the link store's write clock inverted (bank 2)
    dbm_steer.sv:137         a bit of reach stuck at 1 in the room compare
    dbm_qmgr_queue.sv:188    fix_head stuck at 1 (queue 2), control

Each of them still needs a better test. We have not worked out for each why the bench misses it.
The runs were made on commit 9a44881.
