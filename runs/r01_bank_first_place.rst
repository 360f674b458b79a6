r01: first placement of the bank
================================

The bank at write-buffer depth 4 placed at 53% in a 126.36 um square with 13,420 cells, the four
cell SRAMs upright at the south edge in mirrored pairs and the link store at the north edge. Timing
after detailed placement, before any timing repair, missed the period in two places::

    cfg_trim_dscp[2] (input)  ->  g_quarter[1].u_quarter.out_q[64..79]    -86 .. -46 ps
    wr0_en (input)            ->  u_alloc.total_q[6..8]                  -48 .. -19 ps

The first is the checksum update of the trim rewrite, which started from an input pin that the top
drove from its register block across the die. The second is the allocation count, which took the
pops straight from the write-bus enables. We gave each bank its own register of the trim codepoint
at the top (beside its reset register, placed over its control pins), and the flow gained timing
repair after placement. The same bank placed at +27.6 ps in run r04.

The floorplan and scan target check passed on this placement, and a copy with one SRAM turned away
from its slice failed it.
