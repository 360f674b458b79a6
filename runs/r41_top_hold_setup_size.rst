r41: the top's hold buffers, its setup margin and the cell count of both levels
=================================================================================

This run changes no layout. It reads the layouts of run r22 (the top after its ECO) and run r18 (the
bank) and asks three things: which paths the top's 13,388 hold buffers pad and why there are twice
as many as in run r18, which class of path limits setup, and where the 156,631 cells of the flat
design come from against the specification's estimate of about 107,000. Every figure below comes
from the committed scripts (``make cell-census``, ``make hold-groups``, ``make hold-trial`` and
``make flat-timing``, at 2 threads) on a copy of the build of run r22, unless it is marked as a
scratch analysis.

Hold buffers at the top
-----------------------

``flow/hold_groups.tcl`` charges each buffer that hold repair named to the worst min-delay path
through its output, at one corner a session on the ECO database and its extracted parasitics, and
groups the buffers by where that path starts and ends. At FF:

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 8 10 14 14

   * - Group
     - Buffers
     - Area (um2)
     - Share
     - Endpoints
     - Hold slack now, mean (ps)
     - Left after the scratch trial (about)
   * - register to register inside the top
     - 6,760
     - 541.2
     - 49.8%
     - 4,407
     - 32.5
     - 1,584
   * - inputs ``ig*``
     - 5,053
     - 417.3
     - 38.4%
     - 1,041
     - 54.1
     - 1,839
   * - outputs ``eg*``
     - 887
     - 72.3
     - 6.7%
     - 220
     - 96.8
     - 3
   * - bank outputs into the top
     - 385
     - 31.4
     - 2.9%
     - 45
     - 121.3
     - 93
   * - descriptor SRAM inputs
     - 153
     - 12.2
     - 1.1%
     - 79
     - 46.6
     - 23
   * - inputs ``pfc*``
     - 120
     - 9.6
     - 0.9%
     - 16
     - 54.8
     - 59
   * - inputs ``sch*``
     - 30
     - 2.7
     - 0.3%
     - 10
     - 35.7
     - 13
   * - top into bank inputs, ``ahb*``, ``scan*``
     - 0
     - 0
     - 0
     - 0
     -
     -
   * - all
     - 13,388
     - 1,086.8
     - 9.55% of the cells
     - 5,818
     -
     - 3,614

Of the register-to-register buffers, 6,090 pad scan hops (a flop's output into the next flop's
scan input), 2,396 of them inside the queue manager and 2,237 inside the ingress, and 670 pad
functional inputs. The bank outputs are the allocation indices into ``u_ingress.u_steer.cand_q``.

No hold buffer sits on a path that needs it as it is. The path through each buffer keeps at least
18.8 ps of hold slack at FF (the first percentile, median 51 ps) and at least 50 ps at SS, where the
design's worst hold path is an unbuffered scan hop at +8.7 ps. The numbers that repair gives its
buffers tell the stage that added each one::

    clock tree stage (margin 10 ps)                                 6,601
    global routes, inside the setup round                             633
    global routes, hold round, up to the row where hold was met     1,677
    global routes, hold round, after hold was met (+9.0 ps, TNS 0)  4,134
    ECO                                                               343

The hold round on the global routes went on for 24 rows after its failing endpoints were closed::

    10 |     422 |    1677 |            0 |    +0.2% |   8.968 |   0.000 | ...body_q\[34\]$_DFF_P_/SI
 final |    1160 |    5811 |            0 |    +0.6% |   9.269 |   0.000 | ...end_q\[10\]$_DFF_P_/SI

By default the repair also pads endpoints that meet the margin narrowly. ``make hold-trial`` takes
a stage's hold buffers out, repairs hold again on that stage's parasitics with both corners
loaded, once padding only the endpoints that miss (``tools/hold_trial.tcl``) and once as the flow
does:

.. list-table::
   :header-rows: 1

   * - Stage, parasitics, margin
     - Failing endpoints with the buffers out
     - Padding only what misses
     - As the flow pads
   * - clock tree, placement estimates, 10 ps
     - 3,878, worst -48.3 ps
     - 6,147 (5.17%)
     - 6,603 (5.46%; the flow put 6,606)
   * - global routes, the clock tree stage's buffers kept, 4 ps
     - 255, worst -46.5 ps
     - 707 more
     - 4,839 more (the flow put 5,811)
   * - global routes, all taken out, 4 ps
     - 2,615, worst -83.2 ps
     - 6,778 (5.31%)
     - 12,290 (9.17%)
   * - ECO database, extracted, all taken out, 4 ps
     - 2,151 under 4 ps, worst -46.4 ps
     - 3,449 (2.70%)
     - 9,159 (6.92%)

On the extracted database, padding only what misses leaves hold at +4.1 ps (FF) and +12.0 ps (SS)
with 3,449 buffers, and setup goes from +0.3 to +1.3 ps. So two things inflate the count. Repair
pads endpoints that already meet, which doubles it at the global routes, and the stages' estimates
ask for about twice the padding that extraction does. The global routes' estimate clocks the top's
registers at about 327 ps at FF against 268 ps extracted, and every skew and derate grows with it.
The trial's changed nets keep their parasitics as the tool re-estimates them, so its figures are
estimates and no route was made.

Run r18 ended at 5.3% with 76,574 cells. Its stages' logs are gone, so its split by stage is not
known, and its tree was already of SLVT buffers. The logs of run r22's variants give the clock tree
stage 7,952 buffers with the 60 um trunk and a gate copy for every square (variant a), and 5,938 to
6,606 with the 90 um trunk and the copies of far squares (b to g). The hold round on the global
routes gave 2,422 in variant a (after 3,379 in its setup round), 4,517 and 15,076 with the trees
built for skew alone, and 3,083, 3,347 and 5,811 in d, f and g. So the 90 um trunk and the new copy
rule lowered the clock tree stage's count. What doubled the total is the round on the global
routes, whose padding of endpoints that already meet swings with how many endpoints the setup round
before it leaves just above the margin (in run r22 that round resized 17,851 cells and added 8,362
buffers).

What is left once only misses are padded has three causes at FF:

- Inputs. The input delays of 0 ps count from the reference register
  ``u_qmgr.g_queue[10].u_queue.g_slot[0].body_q[46]``, which is clocked at the top's mean (269.0 ps
  against 269.3 ps). The hold check takes that register's early arrival (252.0 ps) against the
  capture register's late one (287.3 ps for ``u_ingress.u_port1.data[194]``), a window of 34 ps
  that is all derate, since no common clock path is credited to a port. With the 8 ps of
  uncertainty and 6.6 ps of hold time, an ingress bit needs about 24 ps (median) past its port
  buffer. The PFC registers in the trim unit are clocked about 10 ps after the mean as well and
  need 44 ps.
- Scan hops between flops of different leaf buffers. Even at no skew between their middles, the
  derate on the unshared part of the tree outgrows the 30 ps clock-to-output of the flop, so 502 of
  1,552 scan hops with a skew of 0 to 5 ps need padding. Every one of the 6,090 scan-hop buffers
  sits on a hop between two leaf buffers, and no hop within one leaf has any.
- The bank's outputs are not a cause. The abstract's early clock-to-output agrees with the flat
  timing within 1.7 ps (``alloc_index[41]`` of bank 2: 193.5 ps in the abstract, 193.9 ps flat).

Fixes, with what they should bring:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Change
     - Expected effect
     - Cost
   * - Hold repair pads only the endpoints that miss, at the clock tree, on the global routes and
       in the ECO (a tools/ wrapper of the repair, since the setting is the tool's own)
     - 13,388 to about 7,000 (6.1% with the clock tree stage's buffers as they are, 5.3% with the
       hold repair on the global routes alone)
     - none seen; hold ends nearer its margin (+4.1 ps instead of +8.7 ps at FF)
   * - The ECO takes out the hold buffers that its extracted slack allows and repairs again as
       above
     - to about 3,450 (2.7%), setup of the pfc inputs +0.3 to +1.3 ps and better
     - about 8,000 nets routed again in the ECO
   * - A minimum input delay of 25 ps for the ingress, PFC and scheduler inputs, from the
       sender's register (the platform's scan flop gives 30 ps from clock to output at FF with the
       early derate), written as an integration requirement
     - about 1,700 fewer input buffers (a rough model: 2,470 at 0 ps, 765 at 25 ps, 260 at 35 ps)
     - the sender must drive these pins from a register with nothing faster between
   * - Scan chains ordered by leaf buffer after the tree is built, so that each hop stays on one
       leaf
     - most of the 1,500 scan-hop buffers
     - the scan shift simulation again; chains and their lengths stay

Setup margin
------------

``flow/flat_timing.tcl`` now ends its report with the worst endpoints by class. At SS in the
functional mode the worst 50 flat endpoints are:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ps)
     - Mean (ps)
     - Such as
   * - top to bank
     - 23
     - 1.0
     - 7.9
     - ``u_wr_stage.lk1_index[3]`` to bank 3's link queue, write data to bank 3's buffer
   * - inside the top
     - 14
     - 1.6
     - 7.9
     - ``u_ingress.u_steer.room_q[10]`` to ``track_addr_n[16]``
   * - bank to top
     - 8
     - 2.7
     - 5.5
     - ``u_bank3/u_link.done_tag_q[1]`` to ``u_ingress.u_steer.done_tag[29]``
   * - output ports (eg, ig credit, scan)
     - 4
     - 1.0
     - 5.7
     - ``eg0_data[417]``
   * - link loop
     - 1
     - 10.6
     - 10.6
     - the link back from bank 3; the read command has 18.4 ps

Of the worst 3,000 endpoints, 1,727 are top to bank. Crossings into the banks limit setup. The worst
one, from the write stage in the north strip to bank 3, spends 116 ps in its flop (an SDFHx1 output
at 111 ps of slew into 10.5 fF) and about 410 ps in six BUFx3 repeaters around the notch, and bank
3's register is clocked 62 ps before the launching register. Moving the banks' clocks later would
not help, because the bank-to-top paths and the link back have as little left. Stronger drivers and
repeaters on these nets, or the upper layers for them, are what the crossing needs.

The top's own report after the ECO gives +0.3 ps, on ``pfc_pause0[4]`` into ``u_trim.pause[4]``.
That path carries 9 hold buffers, 259 ps at SS, and keeps 158.8 ps of hold slack at SS and 58.5 ps at
FF. Flat, the same path has +11.9 ps, because the flat timing finds its reference register again
among all registers, and the banks' earlier ones pull the mean down. So the top's own worst setup
path is set by its hold padding, which the first two fixes above remove. The sign-off's +4.4 ps was
not traced to its path here.

Cells by kind
-------------

``flow/cell_census.tcl`` sorts the cells of the final layouts by where they sit (the clock and scan-
enable trees are followed from their ports) and by the step that named them. Fill and decap cells
are left out and taps are counted apart.

.. list-table::
   :header-rows: 1

   * - Kind
     - Bank (r18) cells
     - Bank area (um2)
     - Top (r22) cells
     - Top area (um2)
   * - logic from synthesis
     - 8,935
     - 922.2
     - 24,896
     - 2,590.2
   * - logic rebuilt by repair
     - 298
     - 30.1
     - 939
     - 103.5
   * - flops
     - 4,771
     - 1,740.4
     - 12,141
     - 4,426.0
   * - clock gates, gate copies
     - 32, 0
     - 8.4
     - 231, 161
     - 102.9
   * - clock buffers
     - 268
     - 49.9
     - 1,333
     - 206.2
   * - scan-enable buffers
     - 271
     - 22.9
     - 788
     - 82.3
   * - port buffers
     - 1,711
     - 112.3
     - 1,782
     - 137.6
   * - setup repair buffers
     - 596
     - 53.9
     - 19,167
     - 1,860.6
   * - slew, load and long-wire repeaters
     - 3
     - 0.2
     - 8,381
     - 778.6
   * - hold buffers
     - 1,471
     - 110.3
     - 13,388
     - 1,086.8
   * - all cells
     - 18,356
     - 3,050.7
     - 83,207
     - 11,374.6
   * - taps (apart)
     - 2,523
     - 73.6
     - 12,593
     - 367.2

The flat design holds 4 x 18,356 + 83,207 = 156,631 cells against the estimate of 4 x 23,000 +
15,000 = 107,000. The bank is 80% of its estimate. Its synthesis gave 13,489 cells at depth 6,
because the estimate's logic per flop was high, and layout adds 4,350: a buffer on nearly every
one of its 1,731 pins, 1,471 hold buffers and 1,137 of repair, clock and scan enable. The top is
5.5 times its estimate. Its logic and flops (37,976, against 37,921 synthesized) are 2.5 times the
estimate, because it holds 12,141 flops: the head cache, the queues' slots, the trackers, the write
stage of 1,100 flops for the far banks and the egress registers. Layout then adds 45,231 cells,
most of them for the long top-level wires (19,167 setup buffers and 8,381 repeaters for the 512-bit
buses across 600 um and round the notch), and 13,388 hold buffers.

Cells that serve no function:

.. list-table::
   :header-rows: 1

   * - What
     - Bank
     - Top
   * - hold buffers that no hold check needs (13,388 less the 3,449 of the trial)
     - not measured
     - about 9,900
   * - buffers behind another buffer within 5 um, with no other load between
     - 0
     - 126 (24 repeaters, 102 setup buffers)
   * - hold chains that start beside another on one net
     - 2
     - 51
   * - cells whose outputs drive nothing
     - 0
     - 0

What was not checked
--------------------

Run r18's top database and stage logs are no longer kept, so its split of hold buffers by stage is
not known. The trials ran on saved stages with the tool's own re-estimate of the changed nets, and
no trial was routed or signed off. The split of the 3,614 buffers that stay comes from taking out
9,774 buffers that the extracted slack allowed and repairing the three endpoints left, not from the
3,449 of the full trial. The input model with a minimum delay is rough (14 ps a buffer), and the
minimum delay itself is an integration requirement that nobody outside this block has agreed to.
The bank's hold buffers were not tried.
