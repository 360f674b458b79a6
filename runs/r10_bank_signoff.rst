r10: the bank's first whole sign-off run
========================================

The bank was rebuilt from a clean build folder on commit 9a44881 (synthesis to GDS in about seven
minutes at eight threads) and came out as in run r06: 17,580 cells and 2,984 um2 routed, 51%
utilization, setup +40.4 ps and hold +7.7 ps in the flow's final report. The sign-off command then
ran every check on it (`signoff run signoff/dbm_bank.toml --record`, 34 minutes with the top's
layout running beside it). It passed 26 checks and failed one::

    FAIL  ir           0 of 2 items passed, 1836 s
            fail drop/VDD: 1.5161 % (at most 1), 10.6 mV at u_link.u_store.u_macro (66.928, 118.704)
            fail drop/VSS: 1.5084 % (at most 1), 10.6 mV at u_link.u_store.u_macro (66.928, 118.704)

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner (sign-off)
     - +43.9 ps
   * - hold slack, fast corner (sign-off)
     - +7.6 ps
   * - power at the sustained workload (typical corner)
     - 45.07 mW
   * - lines and branches covered by the bench
     - 97.0% and 93.3%
   * - DRC
     - passed, on 40 of the die's 196 windows (the command's sample)

The gate-level simulation from a random start now passes, since the RTL assertions wait for a
reset of two cycles. The figures went to runs/signoff.csv for the record check.

The worst point of the drop lies in the link store, next to the one supply strap pair on M5 that
crosses it. The macro's supply pins are M4 stripes across its 8.36 um width, and with straps 5.4 um
apart only one M5 strap of each net reaches them, through 17 via arrays, with five via arrays up to
the M6 straps above. All 1.5 mW of the link store and the cells around it pass through that one
strap. The fix is a second grid pitch on M5 of 2.7 um, which doubles the straps over every macro
(run r11).
