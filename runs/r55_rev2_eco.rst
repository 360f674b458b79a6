r55: revision 2, the counters' clear and ID as a functional ECO on the top of release 1.2
=======================================================================================

Revision 2 makes DROP_COUNT, NOCREDIT_COUNT and TRIM_COUNT clear on a write and sets ID to
0x44424D02 (Interface Specification, Register map and Revisions). It is made on the routed top of
release 1.2 (run r53, layouts of e38a440) without rebuilding it. The tree keeps the RTL, bench and
model of release 1.2, and the change is three patches in ``eco/`` that ``make rev2-source`` applies
to a copy in ``build/rev2/source``. This run developed the ECO on a build of the release's
commits, whose final DEFs equal those of r53 byte for byte. Run r56 is the release.

Gate-level change
-----------------

Synthesis of the patched RTL with the top's own script gives a netlist that differs from the
release's all over, because synthesis builds the whole top anew (39,061 cells against 39,111). No
tool computes the patch, so ``flow/rev2_patch.py`` derives it:

- Both netlists are simulated on 2,048 random values of every register, macro output and input
  port, with ``scan_en`` and ``test_mode`` at 0. Nets that the random values never move, such as an
  address decode or a high carry, get values from the solver (z3) that move them: 378 such nets gave
  240 patterns, and 42 were proved constant.
- A register changes where its next state differs on those values, or where the solver finds a
  difference between the two cones (3,656 registers with a rarely moving net in a cone of up to 400
  nets). 99 registers change: the 96 counter bits, ``ack_error`` and bits 0 and 1 of ``ack_rdata``.
  The scan outputs differ only because the layout stitched them. The other registers with larger
  cones (113) rest on the random values, and the sign-off equivalence check proves the result.
- Each changed register first tries one select s from either netlist: where s is low the new next
  state equals the old one, and where it is high it is 0 or 1. Both conditions are proved by the
  solver. The register then takes one AND2 or OR2 behind its old next state, which stays. Where no
  select serves, the register's new cone is copied from the patched netlist down to nets whose
  values the routed netlist already has, each such net proved equal by the solver.

Synthesis folded the ID's constant bits into the read multiplexer, so no tie cell holds them. The
two changed bits become an AND2 on the next state of ``ack_rdata[0]`` and an OR2 on that of
``ack_rdata[1]``, each under a decode of a read of address 0.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Registers
     - Count
     - Change
   * - counter bits from 2 (TRIM_COUNT from 1)
     - 91
     - AND2 of the old next state and the inverted clear
   * - bits 0 and 1 of DROP_COUNT and NOCREDIT_COUNT, bit 0 of TRIM_COUNT
     - 5
     - cone copied, 6 old gates swept
   * - ``ack_error``, ``ack_rdata[0]``, ``ack_rdata[1]``
     - 3
     - AND2 or OR2 under a select built from the patched netlist

In all, 148 new cells, 99 reconnected register pins and 6 removed gates (``build/rev2/patch``),
in 2 minutes 46 seconds.

Layout
------

``flow/rev2_eco.tcl`` runs on a copy of the release's final database in the flow variant
``rev2``. It takes out the fillers, creates the cells and nets and reconnects the registers, places
each new cell at the middle of its loads with every start cell locked, legalizes, routes the
touched nets incrementally, repairs the changed registers' cones on extracted wires, fills and
writes the database, from which the flow's final report and GDS merge follow. The builds of this
run:

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Build
     - Change
     - Result
   * - E1
     - placement at the middle of every pin on the new cells' nets, no repair
     - setup -116.5 ps on the counters' carries; the clears' inverters drive up to 31 loads, and
       one AND2 moved 16.8 um
   * - E2
     - repair, 3 rounds, 10 ps setup and 12 ps hold margins
     - setup -86.3 ps; gates placed toward far drivers pulled the ends apart
   * - E3
     - each new cell at the middle of its loads
     - setup +11.8 ps, but the second round put 1,503 buffers on the egress read buses
   * - E4
     - exact extraction for the repair
     - the same 1,500 buffers
   * - E5
     - no buffers in setup repair
     - setup -5.7 ps at ``nocredit_count[31]``: sizing alone cannot speed the 27-stage carry
   * - E6
     - buffers allowed, every cell and net outside the changed registers' fan-in cones dont_touch
     - setup +11.8 ps and hold +12.1 ps as before the change; the changed registers keep +27.3 ps
       and +28.4 ps; 108 repair cells in the cones

E6 is the ECO. Its repair added 78 buffers in the counters' cones, 23 slew buffers and 7 hold
buffers. The ECO and the final report took 102 seconds, against 9 minutes 23 seconds for the top's
whole rebuild from synthesis to its timing ECO in run r54.
