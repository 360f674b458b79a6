r40: the bank's port budgets against the four placements of run r22
===================================================================

The sign-off judges the bank against its port budgets and the top against the bank's extracted
views, but nothing held the two to each other. The new check ``make budgets`` takes every port
group of the bank's sign-off configuration in mode ``func`` and, for each of ``u_bank0`` to
``u_bank3``, finds the worst pin time that the top gives at the bank's pin: the latest arrival of
an input and the earliest required time of an output at SS for setup, and the reverse at FF for
hold. Like the sign-off's budgets, each figure counts from the mean clock arrival at that bank's
registers (midway between early and late, macros and clock gates left out). An output's figure is
the period less the setup uncertainty and less the time from that mean to the required time, which
is the output delay that the bank would need in its own constraints. Hold uses the 8 ps hold
uncertainty in the same way.

Each corner is timed twice, in sessions of its own: the routed top with the bank's Liberty view,
and flat with both netlists and their parasitics. A third, short session of the bank alone gives
its clock latency behind the pin, at the slew that each placement sees there, to turn the clock at
a view's pin into the mean of its registers. The two timings agree within 0.7 ps on the means,
within 2.4 ps on the figures at SS (5.4 ps on ``scan_in`` of bank 0, which comes from a port of
the top) and within 10.4 ps at FF (``rd_link`` of bank 2). The flat figure is the one to trust, and
a row fails when either breaks.

The run was made on commit 7a00e20 against the layouts of run r22 (the top after its ECO and the
bank of run r18), kept in a saved copy of that build (SAVED below), at 2 threads, in 1 minute 19
seconds::

    make budgets THREADS=2 \
      BUDGET_TOP_RESULTS=SAVED/dbm_top/results/asap7/dbm_top/eco \
      BUDGET_BANK_RESULTS=SAVED/dbm_bank/results/asap7/dbm_bank/base \
      BUDGET_BANK_VIEWS=SAVED/dbm_bank/abstract

    budgets: FAIL, 26 of 56 rows break their budget, worst -289.2 ps (group 6 scan_in* output
    setup at u_bank2, SS)

Results
-------

Margins in ps from flat timing. A negative margin breaks the budget. Setup is at SS against the
upper end of each window, hold at FF against its lower end.

.. list-table::
   :header-rows: 1

   * - Group, window (ns)
     - Check
     - ``u_bank0``
     - ``u_bank1``
     - ``u_bank2``
     - ``u_bank3``
   * - write buses and link writes, input [0.025, 0.35]
     - setup
     - -218.4
     - -273.8
     - -116.3
     - -275.4
   * -
     - hold
     - +2.1
     - +38.8
     - +52.1
     - +106.8
   * - read commands, reset, trim codepoint, input [0.025, 0.30]
     - setup
     - -269.0
     - -47.1
     - +23.4
     - -223.5
   * -
     - hold
     - +35.9
     - +45.4
     - +42.6
     - +28.1
   * - ``rd_link``, output [0.0, 0.55]
     - setup
     - -58.5
     - +6.6
     - -0.8
     - -87.6
   * -
     - hold
     - +137.6
     - +59.6
     - +56.5
     - +120.0
   * - ``rd_data``, output [0.0, 0.45]
     - setup
     - -50.8
     - +19.5
     - +23.7
     - -48.9
   * -
     - hold
     - +53.2
     - -8.1
     - -7.4
     - +57.8
   * - status, output [0.0, 0.50]
     - setup
     - -105.2
     - +19.3
     - -81.1
     - -103.4
   * -
     - hold
     - -10.4
     - +6.0
     - +17.8
     - +19.5
   * - ``scan_in``, input [0.0, 0.30]
     - setup
     - -143.3
     - -262.0
     - -198.2
     - -272.4
   * - ``scan_out``, output [0.0, 0.30]
     - setup
     - -217.2
     - -174.4
     - -289.2
     - -182.9

The scan ports' hold rows pass with 33 ps or more. The figures of single name patterns and pins
below come from the same views sessions, run once more with one group for each name pattern. A
count over every pin shows how wide the breaks are: 1,018 of the 1,096 write-bus and link-write inputs of bank 1 and 1,090 of bank
3 are over 0.35 ns, as are 70 of bank 0 and 168 of bank 2. At FF, 18 output pins are under their
window (9 status pins of bank 0, 7 and 2 ``rd_data`` pins of banks 1 and 2).

Causes
------

The top's repair times the banks through their extracted views, whose inside is much faster than
the budgets leave it, so it had no reason to make the crossings fast. Every breaking path has
positive slack. ``wr0_data[390]`` of bank 1 arrives 623.8 ps after the bank's mean against 0.35 ns
and still has +18.4 ps against the view, because the bank needs only an input buffer and one gate
before the register. The limiting paths run through chains of BUFx2 and BUFx3 cells from slew
repair, at 40 to 100 ps a stage and 1.0 to 1.9 ps a micron along the path. The BUFx6f stages that
the same top uses on the status of bank 3 take 37 to 64 ps for 13 to 20 fF of load, which we
estimate at about 0.6 ps a micron::

    group 1 input setup u_bank1 SS
      flat: wr0_data[390] figure 623.8, margin -273.8
        from u_ingress.u_steer.wr0_data_n[390]$_DFF_P_/QN
        register clock +35.3 ps and its output +126.5 ps after the bank's mean, 497.3 ps from there to the pin
        7 top cells (7 buffers or inverters), 259 um along them (195 um straight)

Several paths also wander. ``lk1_index[3]`` of bank 3 runs 487 um along its repeaters for 215 um
straight, ``lk0_index[7]`` of bank 0 328 um for 157 um, and ``rd_link[1]`` of bank 3 378 um for
161 um.

The read-command registers of banks 0 and 3 are far from the command pins. The floorplan puts the
issue registers in the north strip above each bank's command pins, but the placement holds only
the reset and trim codepoint registers there, and those pass at every bank with 60 to 107 ps. The
issue registers of bank 0 (``u_read.u_arb.rd_free[0]``, ``rd_en[0]``, ``rd_index[2]`` and the
others) stand 220 to 300 um from its pins in a straight line and those of bank 3 80 to 200 um.
Those of bank 2 are within 60 um and pass, and those of bank 1 within 100 um, where ``rd_rewrite``
and ``rd_index`` still miss by 42 to 47 ps.

The top's registers on the limiting paths are clocked 1 to 38 ps after the banks' mean at SS and
8 to 39 ps after it at FF. That costs the inputs up to 38 ps and helps the outputs' setup. At FF
it sets the 18 hold misses: an egress or steering register clocked 16 to 26 ps late behind a
single gate needs the bank's data later than its mean plus the hold uncertainty.

Budgets against the specification
----------------------------------

The windows in the configuration are those that the specification's Budgets section derives, with
two exceptions. The scan ports have windows of 0.30 ns each way in ``func`` that no part of the
specification derives, and the top's links between the banks' chains (97 to 203 um) take about 260
to 390 ps on the top's side alone. Without the scan rows, 18 of 40 rows break. The outputs' lower
end of 0.0 ns takes no credit for the bank's own registers, although the specification says that the
outputs leave straight from registers at the bank's edge and grants the inputs 25 ps for the same
reason. Timed alone with its own constraints at FF, the bank gives its earliest output 50.1 ps after
its mean (``scan_out[2]``, and 51.2 ps on ``rd_data``), so a lower end of -0.025 ns would hold in
the bank with 17 ps to spare and would clear the 18 hold misses.

Fixes on the top's side
-----------------------

- Time the top's placement, clock tree and route repair against the budgets, with a budget view
  of the bank (setup, hold and clock-to-output arcs at the windows' ends, with the bank's own clock
  latency), and keep the extracted view for the sign-off.
- Hold each bank's issue registers (``rd_en``, ``rd_link_en``, ``rd_index``, ``rd_free``,
  ``rd_rewrite``) over its command pins with a region, as the reset and trim registers are held.
- Repeat the north strip's crossings with larger buffers on straight paths. At 0.6 ps a micron,
  the 300 um from the write stage to bank 3 take about 180 ps, which fits 0.35 ns behind a register
  output at +95 to +154 ps.
- Give the 18 output pins that miss at FF up to 11 ps of hold delay, or take the lower end of
  -0.025 ns above into the specification.

Not checked
-----------

The groups' ``driver`` and ``load_ff`` are not judged. The top drives the limiting inputs with
slews of 47 to 155 ps at SS, where the bank's sign-off assumes a BUFx4 at the pin. Mode ``shift``,
the typical corner, and bank outputs that nothing on the top loads (``alloc_free`` among them) are
not judged. The fault target ``make budgets-fault`` raises the lower end of the ``rd_link`` window
to 0.2 ns, and it failed the four hold rows of that group, which pass with the committed window
(``budgets-fault: the raised window was caught``).
