r42: the drop at the banks' supply pins, and a bank clock evened out past its slack
==================================================================================

In the release run r30 the top missed its static drop at the banks' pins (VDD 2.26%, VSS 2.08%
against 2.0%), worst at the middle of banks 1 and 3. The drop analysis of the sign-off command
gives each instance one node, joined without resistance to the middle of every supply pin shape of
the instance. A bank's supply pins are its 25 M6 straps a net, each 131.8 um long, so the whole
45.6 mW of a bank enters at the middle of its straps. The currents of run r30
(``ir/VDD.current.csv`` over bank 3) show where it went from there::

    M7 strap (x, um)   457.5  ...  500.7  511.5  522.3  533.1  ...  576.3
    mA through V6       0.42  ...   2.54  24.36  29.85   4.07  ...   0.39

83% of the bank's current left through the two core straps next to the middle, 4.9 and 5.9 um
away, over M6 straps of 1.32 ohm a micron. For banks 0 and 2 a core strap stands 0.44 um from the
middle, which is why they dropped about 11 mV against 15.5 and 15.8 mV for banks 1 and 3.

Fix
---

Each bank gets a grid of its own on M7. Where an instance grid has straps on a layer, the core
grid's straps stop at the instance, so each bank grid repeats the core's straps at the same places
and adds pairs beside the middle of the bank: one pair for banks 0 and 2, three for banks 1 and 3.

A first version phased the bank grid's 10.8 um pitch to the bank itself, with three pairs over the
middle of every bank. It moved every M7 strap over the banks. Placement and routing then came out
differently, and the detailed route left four opens at output buffers of the south strip and one
at a descriptor SRAM's pin (``pins or wires hemmed in by obstructions or supply wires``, ``more
nets than tracks``). Three rounds of routing again the nets of every cell within 2 um of each
marker did not clear them, so that mending was not kept, and the bank grids were changed to keep
the core's straps where they were. That version routed with no marker left after mending.

Drop, from ``signoff run signoff/dbm_top.toml --only power,ir -j 4`` on the routed top of commit
a237247 with the bank of run r30:

.. list-table::
   :header-rows: 1

   * - Node
     - VDD r30
     - VDD r42
     - VSS r30
     - VSS r42
   * - ``u_bank0``
     - about 11 mV
     - 9.4 mV (1.34%)
     - about 11 mV
     - 8.5 mV (1.22%)
   * - ``u_bank1``
     - 15.5 mV
     - 6.7 mV (0.96%)
     - -
     - 5.6 mV (0.80%)
   * - ``u_bank2``
     - about 11 mV
     - 9.8 mV (1.40%)
     - about 11 mV
     - 8.8 mV (1.25%)
   * - ``u_bank3``
     - 15.8 mV (2.26%)
     - 7.6 mV (1.08%)
     - 14.6 mV (2.08%)
     - 7.2 mV (1.03%)
   * - worst of the top
     - 2.26%, ``u_bank3``
     - 1.65%, clock gate in the core band's top row
     - 2.08%, ``u_bank3``
     - 1.78%, clock gate at (193.6, 273.8)

::

    PASS  power        4 of 4 items passed, 660 s
    pass  drop/VDD: 1.6527 % (at most 2), 11.6 mV at clock_macro_1 (31.644, 273.51)
    pass  drop/VSS: 1.7847 % (at most 2), 12.5 mV at clock_macro_11 (193.59, 273.78)
    figures: power_mw=316.32

The run failed only on its pending row for the drop, which the command wants removed once nothing
fails under it. Physically the bank draws its current along the whole of its straps, so the
analysis overstates the drop at a bank's pins. The straps beside the middle are kept because they
are what the sign-off judges, and they cost 4.8 um of M7 over banks 1 and 3 and 1.6 um over banks
0 and 2.

A bank clock evened out past its slack
--------------------------------------

The same layout failed setup by 3.8 ps (``signoff run --only slack,electrical,clocks``, electrical
and clocks passed)::

    FAIL  slack  41 of 42 items passed
      fail setup/func/SS: -0.003829 ns (at least 0), u_bank0/rd_link[8] to u_read.u_arb.rd_index[28]$_DFF_P_/D

The ECO's own figure on that layout was +12.4 ps, and the flow's final report gave -3.7 ps. The
ECO was run once more with every net priced exactly by its extraction, which was not kept: it
ended at +10.6 ps, and the final report at -1.4 ps on paths from the same pin. That run's log of
the routed evening-out of the bank clock pins, which follows the repair, shows the cause. Bank 0
was 14.4 ps early, more than the step's tolerance of 8 ps, and got one clock buffer of 17.7 ps::

    bank clocks: pins before u_bank0 248.0, u_bank1 260.9, u_bank2 262.4, u_bank3 207.6 ps
      u_bank0  out 14.2  in 43.5  links out 14.2  commands in 285.8
    bank clocks: pins after u_bank0 265.7, u_bank1 260.9, u_bank2 262.4, u_bank3 251.8 ps
      u_bank0  out -1.4  in 57.5  links out -1.4  commands in 299.7

The step now delays a bank only as far as the setup slack of the paths that the bank launches
allows, less the ECO's margin of 10 ps, and takes back a buffer that goes further. Its result is in
the release run that follows this one.

Not run here: the whole sign-off, flat timing and the project's checks on this layout. They ran in
the release run.

The ECO with the capped step, in the main build on commit 96c1cf1, ended at +12.4 ps in the flow's
final report, with bank 0 left at its pin and bank 3 given one buffer (pins 247.7, 260.6, 261.9 and
228.8 ps, 33.1 ps apart against 13.9 ps before the cap). Flat timing on that layout (``make
flat-timing``) then gave func setup -11.2 ps at SS on an ingress input (``ig0_data[256]`` into
``u_ingress.u_port0.data[256]``), whose external delay counts from the mean of every register of
both levels, and a flat clock skew of 112.5 ps against the 100 ps target (insertion 389.2 to 501.8
ps; each bank's own tree spreads its registers over 77.5 ps). Hold, shift and the link loop pass
(link back +14.7 ps).
