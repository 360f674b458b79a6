r14 to r16: holding the write stage, and what it pushed aside
=============================================================

Three layouts of the top followed run r13, each from its global placement, with the bank of run
r11 rebuilt with the scan-enable repair (setup +21.0 ps, hold +7.6 ps). Each was judged at global
route, and the last one also in detailed route.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed setup (ps)
     - Global route
     - Outcome
   * - r14
     - stage held in a 60 x 50 um region over the channel between banks 1 and 2
     - +12.7
     - failed (GRT-0116), tightest area 206% at (13.7, 173.3) um
     - stopped
   * - r15
     - as r14, and soft blockages over all five channels beside the banks
     - -92.7
     - 16,949 tracks of overflow, 10,074 of them in the middle of the south strip
     - stopped
   * - r16
     - as r14, and a soft blockage over the channel west of bank 0 only
     - -23.7
     - 6,665 tracks of overflow (r08: 6,470), tightest area 122% in the core band; setup
       -229.5 ps, hold -73.7 ps after repair
     - detailed route left 535 faults

In r14 the ingress and steering registers went down the 11.88 um channel west of bank 0 (median
y = 111 um against the strip's foot at 178 um, and ingress pins drawn together at y = 176 to 208
um), and their wires overflowed that channel. Blocking every channel in r15 kept them in the strip
but pushed the read-data logic out of the middle channel into the south strip. Blocking only the
west channel in r16 brought the overflow back to the level of run r08.

In r16 the worst setup paths were inside steering, from the registered fill level to the write
index and the trackers' address copies::

    u_ingress.u_steer.level_q[1] -> u_ingress.u_steer.wr0_index[2]/D         -229.45
    u_ingress.u_steer.wr1_en[3]  -> u_ingress.u_track1.g_slot[15]... /ENA    -210.07
    u_ingress.u_steer.wr0_en[0]  -> u_ingress.u_steer.cand_q[29]/D           -202.60

and two hold misses, into a tracker register (-73.7 ps) and a descriptor SRAM's write enable (-53.2
ps). Its detailed route stopped with 535 faults, 447 of the 470 in the router's report within the
stage's region at the foot of the strip, where the banks' pin rows and the channel's mouth are.
The stage's region was then raised 20 um above the foot of the strip and widened to 80 um (run
r17).
