r48: the top's Liberty model against flat timing, its reference register and its input wires
==============================================================================================

The top's models in the views of release r47 gave 4.9 to 5.4 ps more hold slack than flat timing
on the ingress data, scheduler request and PFC pause inputs at FF, and 0.9 ps more setup slack on
the AHB inputs at SS. A model handed to the chip must not promise slack that the layout does not
have, so we took one port apart term by term. This run is ``make views`` with ``VIEWS_FROM`` on the
saved build of release r47 with ``THREADS=4``, once after each of the two commits below, set
against r47's own views. No layout step ran, and the read-back reproduced r47's flat figures
(+10.8 ps setup, +7.6 ps hold) each time.

The reference register
----------------------

The top's model is timed from its clock pin and moved by the arrival of the register that the port
budgets count from. The constraints pick that register as they are read, and flat timing reads
them before its parasitics, so it counts from ``u_qmgr.g_queue[15].u_queue.follow_next[1]`` at FF.
The views asked for the register again after the parasitics were in and got ``u_bank0``'s
``bitmap_q[247]``, whose early arrival is 5.5 ps later. Here is the hold check of ``pfc_pause0[6]``
into ``u_trim.pause[6]`` at FF, with the model's arc written as the capture clock plus the hold time
less the data path, all counted from the clock pin:

.. list-table::
   :header-rows: 1

   * - Term
     - Flat timing
     - r47's model
     - This run
   * - reference arrival, early (launch)
     - 229.75 ps
     - 235.30 ps
     - 229.75 ps
   * - input driver into the pin
     - 1.12 ps
     - 1.14 ps
     - 1.14 ps
   * - clock driver into the pin, late
     - 6.42 ps
     - 7.52 ps
     - 7.52 ps
   * - clock path 253.26 + hold 6.04 - data path 73.68 (flat), or the model's hold arc
     - 185.62 ps
     - 185.15 ps
     - 185.27 ps
   * - uncertainty
     - 8.00 ps
     - 8.00 ps
     - 8.00 ps
   * - slack
     - 30.84 ps
     - 35.77 ps
     - 30.10 ps

Of r47's 4.93 ps, 5.55 ps is the reference register. The clock driver takes 1.10 ps back, and the
arc, whose clock slew at the pin is 17.8 ps in place of flat timing's 19.4 ps, gives 0.47 ps
away. ``flow/flat_timing.tcl`` now keeps each clock's register as the constraints chose it, and
the views take its arrival (commit afd14d4)::

    flat timing: the port budgets of clk count from u_qmgr.g_queue[15].u_queue.follow_next[1]$_DFF_P_/CLK
    fast clk 229.8 262.0 u_qmgr.g_queue[15].u_queue.follow_next[1]$_DFF_P_/CLK
    slow clk 385.4 433.7 bank_rst_n[2]$_DFF_P_/CLK

At SS the register is ``bank_rst_n[2]``, 4.1 ps earlier on its late arrival than the one the views
had taken (437.9 ps), so the input setup of the model lost the caution that had hidden the next
term.

The input wires
---------------

A model holds each input's wire as a capacitance at its pin, so the driver outside is timed into
all of it at once. The setup check of ``ig0_data[256]`` at SS, counted from the clock pin:

.. list-table::
   :header-rows: 1

   * - Term
     - Flat timing
     - Reference only (afd14d4)
     - Input wires out of early paths (f54167a)
   * - reference arrival, late (launch)
     - 433.73 ps
     - 433.73 ps
     - 433.73 ps
   * - input driver into the pin
     - 5.72 ps
     - 5.79 ps
     - 5.79 ps
   * - clock driver into the pin, early
     - 13.77 ps
     - 14.67 ps
     - 14.67 ps
   * - clock path 356.44 - setup 33.98 - data path 305.91 (flat), or the model's setup arc
     - 16.55 ps
     - 16.14 ps
     - 14.22 ps
   * - slack
     - 23.87 ps
     - 24.29 ps
     - 22.37 ps

The clock reaches the model's pin 0.90 ps late (2.32 ps at ``hclk``, 19.60 against 17.28 ps),
and the lower slew there gives 0.41 ps back. ``flow/write_abstract.tcl`` now takes
``ABSTRACT_CAUTIOUS_INPUTS``, which leaves the nets of the input ports out of every early path, and
the views write the top's models with it (commit f54167a). That moves the clock of an input's
setup and the data of its hold earlier by the wire's own delay, 2.7 ps on the ``clk`` net and
6.1 ps on the ``hclk`` net at SS, which is more than a driver into the lumped pin can lose. The
late paths, the outputs' arcs and the model's clock tree path (338 to 368 and 435 to 465 ps at SS)
stay as they were.

``flow/compare_models.tcl`` now fails when a group of the top's model gives more slack than flat
timing. On the slack files of r47's own views it gives::

    FAIL models: the top's model of the ingress data gives 5.4 ps more slack than flat timing (hold at FF)
    FAIL models: the top's model of the scheduler requests gives 4.9 ps more slack than flat timing (hold at FF)
    FAIL models: the top's model of the PFC pause gives 5.0 ps more slack than flat timing (hold at FF)
    FAIL models: the top's model of the AHB inputs gives 0.9 ps more slack than flat timing (setup at SS)

and ``make views-fault`` sees it fail on a copy of the new slacks with the ingress data's hold raised
to 99.9 ps.

Before and after
----------------

Model less flat timing, in ps; a positive figure is an optimistic model.

.. list-table::
   :header-rows: 1

   * - Port group of the top
     - r47's views, SS / FF
     - Reference only, SS / FF
     - Both, SS / FF
   * - ingress data
     - -3.8 / +5.4
     - +0.4 / -0.1
     - -1.5 / -2.4
   * - ingress credits
     - -11.7 / -25.0
     - -7.4 / -18.3
     - -7.4 / -18.3
   * - egress
     - -11.7 / -9.5
     - -7.4 / -2.8
     - -7.4 / -2.8
   * - scheduler requests
     - -3.7 / +4.9
     - +0.5 / -0.6
     - -1.4 / -0.6
   * - scheduler answers and queue status
     - -11.6 / -28.0
     - -7.3 / -21.3
     - -7.3 / -21.3
   * - PFC pause
     - -4.0 / +5.0
     - +0.2 / -0.5
     - -1.7 / -0.7
   * - PFC XOFF
     - -20.2 / -9.4
     - -15.9 / -2.7
     - -15.9 / -2.7
   * - AHB inputs
     - +0.9 / -1.3
     - +1.4 / -1.6
     - -2.9 / -2.4
   * - AHB outputs
     - -8.6 / -5.5
     - -8.8 / -4.9
     - -8.8 / -4.9

The outputs stay on the cautious side because a model cannot take the credit that flat timing
takes for the clock path that the launching register shares with the reference register (6.17 ps
at SS on ``ig1_credit``).

What was not run or not changed
-------------------------------

The sign-off and the project's checks were not run, because no layout changed, and ``make views``
ran only on the saved build, not from a clean checkout. Flat timing keeps its reference registers,
which the constraints pick on arrivals without wire parasitics: at FF that register lies about
6 ps before the register nearest the mean of the extracted arrivals, at SS within 0.2 ps of it.
Whether the budgets should count from a register picked after the parasitics is a question for
flat timing and the sign-off, which this run left as they are. The bank's views are written as
before, because the top was built and signed off on them. Written with the same rule in a trial,
the bank's model would lie 1.2 to 2.4 ps below flat timing on its inputs at SS and 0.9 ps below at
FF, in place of +0.7 and +0.8 ps on the write buses and read commands at SS. The margin of the
input wires was measured with the constraints' ``BUFx4_ASAP7_75t_R`` driver only.

Later, in the views of release 1.3 (run r56), the long ingress data wires showed that leaving the
whole wire out can cost far more than the lumped driver gives back: 25.1 ps of early delay against
7.7 ps on ``ig0_data[335]`` at FF, which put the top's model at -0.1 ps of hold. The top's model
now keeps the share of each input wire that matches flat timing behind the port's driver
(``flow/write_top_model.tcl``). The bank's models are written as here.
