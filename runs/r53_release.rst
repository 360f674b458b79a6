r53: release 1.2, a smaller top with every target of release 1.1 kept
=====================================================================

``make signoff`` (``THREADS=4``, ``SIGNOFF_CORES=8``) ran in a clean clone of commit e38a440 with an
empty build folder, in 84 minutes, beside other runs of four threads. Its top is the flow of
build B5 of run r52: the scan chains ordered by leaf behind the tree, no setup repair on the global
routes, and an ECO that trims the hold buffers that extracted slack spares and pads only the ends
that miss 12 ps. Its bank is that of release 1.1, and the bank's final DEF is byte for byte that of
run r51. The top's census equals that of B5 cell for cell. It ended::

    dbm_bank: SIGNOFF PASS dbm_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    dbm_top: SIGNOFF PASS dbm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: both levels and the project's checks passed

The top's sign-off report, in part::

    PASS  slack        42 of 42 items passed, 601 s
          setup/func/SS 0.019344 ns (at least 0), u_read.u_deq0.cell_select[14]$_DFF_P_/QN to u_read.u_egress0.out_data[288]$_DFF_P_/D
          hold/func/FF 0.004265 ns (at least 0)
    PASS  ir           2 of 2 items passed, 1710 s
          drop/VDD 1.8091 % (at most 2), 12.7 mV at clock_macro_7 (118.908, 273.51)
          drop/VSS 1.7744 % (at most 2), 12.4 mV at u_qmgr.g_sram[7].u_sram.u_macro (273.694, 258.24)
    PASS  power        4 of 4 items passed, 947 s
          total 309.7 mW on the run test=workload, mode func, corner TT
    PASS  clocks       16 of 16 items passed, 2133 s
          port_skew/func/SS/clk 0.022756 ns (at most 0.04165), u_read.u_egress0.out_data[381]$_DFF_P_/CLK at 0.4748, mean 0.452

and the project's checks::

    final targets passed
    budgets: pass, 88 rows within their budget, least margin 5.4 ps
    windows: pass, 1729 ports agree
    assertions-fault: every fault was caught by its assertion
    windows-fault: the changed window was caught

Then ``signoff run signoff/dbm_bank.toml --release`` and ``signoff run signoff/dbm_top.toml
--release`` ran on the same build, each in a folder of its own, and ``make views`` and ``make
doc-images`` wrote the hand-off views and the pictures from it::

    SIGNOFF PASS dbm_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dbm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make bench-seeds`` ran all 11 bench runs with seeds 1 to 8 on the same RTL: 88 of 88 passed. ``make
rtl-change-equivalence`` on the same build, with the job file now shared with the bank's
equivalence, gave ``Verdict: EQUIVALENT`` against the RTL of 4a025cd. The commit after the records
tidies the scan leaf order script, and the top rebuilt from its clock tree with it gives this
run's final DEF byte for byte.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release r51
     - This run
   * - top's placed cells, cell area
     - 79,798, 11,176.2 um2
     - 66,781, 9,778.5 um2
   * - top's logic from synthesis and rebuilt, flops
     - 29,943, 12,141
     - 29,072, 12,141
   * - top's setup repair buffers, repeaters
     - 15,320 (1,474.0 um2), 7,146 (670.4 um2)
     - 8,727 (757.7 um2), 7,979 (658.9 um2)
   * - top's hold buffers, share of cell area
     - 10,072, 7.42%
     - 3,686, 3.15%
   * - top's clock buffers, scan-enable buffers, port buffers
     - 1,257, 1,236, 2,273
     - 1,258, 1,235, 2,273
   * - bank's cells, cell area, hold buffers
     - 19,701, 3,188.1 um2, 2,682
     - the same layout
   * - top's own power at TT: clock, sequential, combinational
     - 9.74, 16.66, 37.12 mW (63.52 mW)
     - 9.73, 16.78, 31.24 mW (57.74 mW)
   * - top's power by kind: setup buffers, repeaters, hold buffers, logic, flops, clock buffers
     - 18.94, 10.55, 2.02, 4.25, 16.66, 9.51 mW
     - 12.19, 12.27, 1.09, 4.40, 16.78, 9.50 mW
   * - total power with the four banks
     - 315.5 mW
     - 309.7 mW
   * - sign-off setup / hold, bank and top
     - +19.1 / +4.1 ps, +13.6 / +3.0 ps
     - +19.1 / +4.1 ps, +19.3 / +4.3 ps
   * - flat setup at SS / hold at FF, mode ``func``
     - +11.4 / +4.7 ps
     - +12.3 / +5.1 ps
   * - flat setup / hold, mode ``shift``
     - +118.4 / +4.7 ps
     - +148.6 / +5.1 ps
   * - link loop, read command / link back, setup at SS
     - +232.8 / +70.3 ps
     - +255.6 / +17.4 ps
   * - flat clock at SS, insertion and skew
     - 442.7 to 496.5 ps, 53.8 ps
     - 449.6 to 514.2 ps, 64.7 ps
   * - static drop of the top, VDD / VSS (limit 2.0%)
     - 1.81% / 1.78%
     - 1.81% / 1.77%
   * - SLVT share, bank / top / flat
     - 16.9% / 19.6% / 18.2%
     - 16.9% / 13.6% / 15.4%
   * - bank budgets, least margin
     - 88 of 88, 5.0 ps
     - 88 of 88, 5.4 ps
   * - mutants caught at the top, all / control
     - 90.0% / 100%
     - 90.0% / 100%
   * - coverage at the top, lines / branches
     - 99.4% / 98.6%
     - 99.4% / 98.6%
   * - worst scan-enable slew of the top at SS
     - 128.9 ps
     - 139.5 ps
   * - buffers in series / hold chains opening beside another
     - 0 / 1 on 1 net
     - 0 / 0

The top's setup buffers and repeaters fell by 5,760 and its hold buffers by 6,386, and its
combinational power by 5.9 mW, most of it in the setup buffers. The link back from the banks keeps
17.4 ps instead of 70.3 ps, since the ECO now repairs setup only where extraction shows a miss.
The clock's latest register comes 17.7 ps later and the skew is 10.9 ps larger, both within their
limits.

What was not run
----------------

The planned bus drivers and repeaters were not built and the bank's hold buffers not touched (run
r52). The top's Liberty model reads the ingress data's hold at FF as -0.1 ps, 11.8 ps below flat
timing, which ``make views`` accepts because the model is on the cautious side; it is listed in
the README's known weaknesses.
