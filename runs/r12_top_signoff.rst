r12: the top's first whole sign-off run, on the layout of run r08
================================================================

The sign-off command ran every check of the top on the routed layout of run r08 (commit 09b3a34,
`signoff run signoff/dbm_top.toml -j 6`), with the bank of run r10. It was stopped after 3 hours,
during the DRC deck, once the layout it judged had been replaced. What it had reported by then:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - What was seen, and what followed
   * - lock, size, design, placement, crossings, grid, bench, coverage, parasitics, corners,
       macros, lvs, gatesim, routing, mutants
     - pass
     - crossings 6 of 6 with the AHB request and acknowledge named; mutants 27 of 30
   * - structure
     - fail
     - 40 constant outputs (reserved egress metadata bits) and 65 unread inputs (reserved
       ingress metadata bits, write data above the 16-bit registers, ``ahb_htrans[0]``), now
       listed with their reasons
   * - equiv, rtl
     - fail
     - bank 0's scan inputs wired from the top's chain ends where the RTL ties them to the scan
       ports; the chains now run through the banks first. The RTL check also left 231 of 11,037
       registers undecided, with those differences elsewhere
   * - electrical
     - fail
     - 33 pins over the 0.32 ns slew limit, all scan enable pins (worst 0.54 ns); the enable's
       nets are now repaired after placement and after the clock gates are copied
   * - slack
     - fail
     - setup -307.9 ps at SS and -21.5 ps at TT, on the write buses to bank 3 (463 endpoints)
   * - power, ir
     - error
     - ``power.macro_mw: fakeram_256x128 must be a macro of the layout``: the top's locked limits
       give macro powers for the cell SRAMs and link stores, which sit inside the banks
   * - sdc, exceptions, clocks, constrained
     - error
     - the constraint audit had not finished after 60 minutes (patience 3); its log repeats
       ``No common period was found between clocks clk and hclk``
   * - drc, levels, goals, faults, record
     - not reached
     - stopped

The drop and the constraint audit are open items; the others were fixed in the layouts that
followed.
