r20: two ECO variants against the slew misses (not landed)
===========================================================

The whole sign-off run r19 found 220 pins over the 0.32 ns slew limit at SS on the top after its
ECO, 175 of them scan-enable pins of flops and clock gates, the worst 0.474 ns at a repeater's
input. The ECO's own count at its end was 92 pins at or over a limit. Two variants of the ECO were
run on a copy of the build of run r18, each from the same routed database. Neither was landed,
and the committed ECO is the one of run r18.

.. list-table::
   :header-rows: 1

   * - Variant
     - Repair after the ECO (setup, hold)
     - ECO's count of pins at or over limits
     - Sign-off electrical (slew at SS)
   * - r18 (landed): 3 rounds, estimated wires beside the exact ones
     - +0.1 ps, +8.9 ps
     - 92
     - 220 pins over, worst 0.474 ns (run r19)
   * - 6 rounds and more rounds, design repair with 10% margins
     - stopped after round 6 at +0.7 ps
     - 60
     - not run
   * - 4 rounds, every net extracted exactly, design repair with 10% margins on ports under case
       analysis too
     - +1.7 ps, +8.9 ps
     - 94
     - 209 pins over, worst 0.433 ns

More rounds and exact extraction change little: the scan-enable nets stay over the limit after the
ECO, although design repair is told to cover them. We have not found why yet; the next step is to
look at the enable's buffer tree as the layout leaves it before the ECO. The variants' settings are
given here only, and the committed ECO script has neither.
