r22: the top's power mesh, clock gate copies and trunk, and the route's leftover markers
========================================================================================

Three misses of the top after run r18 had one layout in common. The top's own IR check (added in
this run, ``make ir-top``) found 67.2 mV on VDD and 78.8 mV on VSS on the layout of r18, 9.60% and
11.26% of 0.70 V against the top's 2.0%. The flat clock reached 597.0 ps with 163.6 ps of skew,
from a tracker slot's gate whose registers stood in the north strip, the channel between banks 0
and 1 and the south strip on one subtree. And 220 pins broke the slew limit after the ECO. All
runs here are of the top alone, with the bank of r18 unchanged, at 4 threads. The runs a to h
follow each other, and only h was landed (commits 54ab894 and 55ab634).

Causes
------

The drop sat at the descriptor SRAMs in the north strip: each draws 8.6 mW (6.6 mW of Liberty
power, mostly at its clock pins, and the 2.0 mW of the limits) through an 8.4 um footprint that
one core M5 strap and at most one M7 strap of each net crossed. The M8 and M9 mesh had one strap
pair every 21.6 um, a coverage of 7.4% a net. A scratch analysis on the placed top gave each
fix's share (VDD and VSS worst drop at an activity of 0.49)::

    grid of r18                                     58.2 / 65.2 mV (activity 0.1)
    M8 and M9 every 5.4 um, SRAM grids, bump rows    13.8 / 16.0 mV
      at 43.2 um steps
    and pads joining the three straps of their net  10.3 / 13.4 mV (placed), 14.8 / 16.8 mV (routed)
    M5 core straps every 2.7 um                      11.6 / 12.5 mV (routed, not landed)
    M7 straps every 5.4 um, bump rows 10.8 um up     14.5 / 15.2 and 14.8 / 16.1 mV

The scan enable's slow chains ran through HB1xp67 cells. The platform bars every ``*xp*`` cell, but
the detailed placement stage and the ECO's session set no dont-use list, so their repairs sized
about 1,700 and 950 repeaters down to it.

The tracker slot's gate had one share of six registers or more and small ones far away, so the
copy rule left it whole. Copying every share took the tree five levels deeper everywhere (a, 345
to 599 ps before routing). Shares that join a larger one only in a neighbouring square gave 159
copies, and a buffer every 90 um of trunk in place of 60 took the registers from 573 to 479 ps
before routing. A tree built for skew alone (``-no_timing``) came at 433 ps but clocked the ingress
registers late against the mean, and 15,076 hold buffers went onto the ingress inputs (b, 15% of
the cell area), so the tree keeps its view of the data paths.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - Run
     - Change
     - Result
   * - a
     - a clock gate copy for every square with registers
     - 318 copies, tree 345 to 599 ps before routing; stopped after the route
   * - b
     - copies for far squares only, trunk buffer every 90 um, tree for skew alone, new mesh and
       SRAM grid
     - flat insertion 397.9 to 518.5 ps, skew 120.6 ps (bank pins 35 ps apart), flat setup -7.4 ps
       (-2.24 ns in all), hold buffers 15%, IR 2.11% and 2.40%
   * - c, d
     - M5 core straps every 2.7 um
     - the router shorted a signal to an SRAM's supply pin beside its pins; dropped
   * - e, f
     - keep-out strips on M6 beside the banks, a wider SRAM halo
     - the halo overlaps the cut rows (PDN-0008); the strips took twelve shorts in place of five;
       dropped
   * - g
     - the tree sees the data paths again, SRAM grids on the side away from the pins
     - hold buffers back to 5.0% behind the tree; one signal short elsewhere stopped extraction
   * - h
     - the route hook routes the marked nets again
     - 8 markers, then 1 after the second pass; ECO to +0.3 ps and +8.7 ps, 0 router markers

Run h after its ECO, from ``make flat-timing``, ``make ir-top`` and ``make targets-final``::

    func slow setup: worst slack 1.0 ps, total negative slack 0.0 ps
    slow clk all       31220 pins  insertion  395.3 ..  487.0 ps  skew   91.7 ps
    func fast hold: worst slack 7.6 ps, total negative slack 0.0 ps
    pass dbm_top ir VDD: worst drop 13.4 mV, 1.91% of 0.70 V (at most 2.0%), 342 sources, ...
    FAIL dbm_top ir VSS: worst drop 17.0 mV, 2.43% of 0.70 V (at most 2.0%), 333 sources, ...
    pass dbm_top hold buffers 13388, 1086.8 of 11374.6 um2 of cells, 9.55% (under 10%)
    final targets passed

.. list-table::
   :header-rows: 1

   * - Figure
     - r18
     - r22 h
   * - flat setup (SS)
     - -4.3 ps
     - +1.0 ps
   * - flat hold (FF)
     - +7.6 ps
     - +7.6 ps
   * - flat clock insertion, skew (SS)
     - 433.4 to 597.0 ps, 163.6 ps
     - 395.3 to 487.0 ps, 91.7 ps
   * - top cells, hold buffers
     - 76,574, 5.3%
     - 83,207, 9.55%
   * - static drop VDD, VSS (own check)
     - 9.60%, 11.26%
     - 1.91%, 2.43%

What is left: VSS misses its 2.0% at the top rows of the north strip above the SRAMs, where the
SRAMs' clock buffers stand farthest from the bump row at 259.2 um. Denser M5 straps cured it in
the analysis but not in routing. The top's hold buffers are close to their 10%. The ECO ended with
65 pins at or over a limit, which the sign-off's electrical check judges. The scratch analyses
above are not part of the flow, and only the own check's figures of run h are from the committed
scripts.
