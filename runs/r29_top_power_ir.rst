r29: the top's power and static IR drop through the sign-off command
=====================================================================

The locked limits of the top now give a macro power for the descriptor SRAMs alone, and the bank
partitions bring their own sign-off power. The command's power and IR checks ran on the routed top
of run r22 after its ECO, with the bank's power from its run r18, as ``signoff run
signoff/dbm_top.toml --only lock,power,ir -j 4`` on commit 377fec5::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  power        4 of 4 items passed, 730 s
    PASS  ir           2 of 2 items passed, 1803 s
            note: static, with ideal supplies: VDD at the 342 points of power.sources; VSS at the 333 points of power.sources
    figures: power_mw=138

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Share of 0.70 V
     - Where
     - The project's own check (run r22)
   * - VDD
     - 11.4 mV
     - 1.64%
     - descriptor SRAM 1, west end of the core band (50.5, 258.6)
     - 13.4 mV, 1.91%
   * - VSS
     - 12.4 mV
     - 1.77%
     - descriptor SRAM 7, east end of the core band (273.7, 258.2)
     - 17.0 mV, 2.43%

Both rails passed the top's 2.0%, so the project's own IR check of the top, which stood in while
the command could not run here, and its fault target were removed. This run, though, did not
count the banks' power. The bank was being rebuilt in the same build (run r25), so the bank's
sign-off run no longer matched the bank's GDS, and the command took the bank at what its Liberty
view states, as its note says (``the power of dbm_bank, fakeregfile_128x64 is only what Liberty
and power.macro_mw state``). The 138 mW are the top's own cells and SRAMs. The release run r30,
with the bank's run in place (``each dbm_bank counts with the 45.6 mW of its own run``), puts the
drop at the banks' pins over the limit. The own check had every net switch
at 0.49 a cycle, while the command takes each net's activity from the workload run, so its drops
were higher on both rails.

Drop by region, from the command's ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` (worst and
mean over the cell pins of the region):

.. list-table::
   :header-rows: 1

   * - Region
     - VDD worst / mean (mV)
     - VSS worst / mean (mV)
   * - core band (descriptor SRAMs, queue manager)
     - 11.45 / 3.71
     - 12.40 / 4.18
   * - north strip
     - 7.38 / 2.46
     - 6.52 / 2.26
   * - south strip
     - 6.43 / 1.69
     - 5.63 / 1.43
   * - banks' row and channels
     - 4.95 / 1.00
     - 5.35 / 0.94

Without the banks, the two rails differed where the bumps stand, not in the grid. Every strap pattern of the top and of
the SRAM grids has as many supply as ground straps. The bump array alternates the rails like a
chessboard from a supply bump at the first column, and the core band spans seven columns under its
top row at 259.2 um. That row gets supply bumps at columns 0, 2, 4 and 6 (x = 7.8, 88.8, 175.2
and 261.6 um) and ground bumps at columns 1, 3 and 5 (48.3, 134.7 and 215.7 um). Over the whole L
that leaves 38 supply bumps and 37 ground bumps, each fed at nine points, so the mesh is fed at 342
supply points and 333 ground points. The descriptor SRAM at the band's east end, the worst ground pin, lies 58 um
from the nearest ground bump in its row but 12 um from a supply bump. Its worst supply pin is at
the other end, where supply bumps stand at both columns 0 and 2 but 40 um away. No change to the
grid was made on the strength of this run.
