r07: first mutant run at the top
================================

The sign-off mutant check at the top caught 22 of 30 mutants drawn over all modules (73%, at least
85% needed) and 15 of 20 in control logic (75%, at least 70% needed), in 408 s. The survivors::

    dbm_bank_alloc.sv:55     group_several, one term stuck at 0 (free-index search)
    dbm_qmgr.sv:174          same_sram_ahead, one address bit inverted
    dbm_bank_rewrite.sv:28   bit 3 of the checksum term stuck at 0 (bank 1)
    dbm_ahb_slave.sv:78      req_addr[9] inverted
    dbm_rf_64x64.sv:13       the link store's write clock inverted (bank 2)
    dbm_top.sv:403           bank 3's trim codepoint bit 0 inverted
    dbm_steer.sv:137         room compare, one bit stuck at 1
    dbm_trim.sv:136          timeout-is-zero compare stuck at 1
    control: dbm_qmgr_queue.sv:188 and 191 (twice), dbm_trim.sv:188, dbm_qmgr.sv:368

Each points at a case the bench does not drive: trimmed IPv4 headers with varied fields in every
bank, trim codepoints that set each bit, AHB addresses with the high bits set, a zero timeout,
appends to the shortest queues while they drain, and long packets through every bank. These are
the next tests; the item stays in the pending list until the bars are met.
