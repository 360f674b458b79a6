r51: release 1.1, with the egress read path relieved and the bank's budgets held
================================================================================

``make signoff`` (``THREADS=4``, ``SIGNOFF_CORES=8``) ran in a clean clone of commit e3dd22d with an
empty build folder, in 70 minutes, beside other runs of four threads. It builds both levels to GDS, signs each
off with ``--record``, and runs flat timing and the project's checks. Its layouts are those of
build E of run r50: the bank on the third set of windows, and the top with the pre-muxes of run
r49, its egress registers and port cells in tiles over their pins, and its repair held to the
bank's windows. It ended::

    dbm_bank: SIGNOFF PASS dbm_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    dbm_top: SIGNOFF PASS dbm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: both levels and the project's checks passed

The top's sign-off report, in part::

    PASS  slack        42 of 42 items passed, 446 s
          setup/func/SS 0.013585 ns (at least 0), u_ingress.u_steer.done_tag[7]$_DFF_P_/QN to u_ingress.u_track0.pending[9]$_DFF_P_/D
    PASS  ir           2 of 2 items passed, 1268 s
          drop/VDD 1.8081 % (at most 2), 12.7 mV at clock_macro_7 (118.854, 273.51)
          drop/VSS 1.7819 % (at most 2), 12.5 mV at u_qmgr.g_sram[7].u_sram.u_macro (273.694, 258.24)
    PASS  clocks       16 of 16 items passed, 1638 s
          port_skew/func/SS/clk 0.017511 ns (at most 0.04165), u_read.u_egress1.out_data[1]$_DFF_P_/CLK at 0.4647, mean 0.4472
    PASS  drc          3 of 3 items passed, 2695 s

and the project's checks::

    final targets passed
    budgets: pass, 88 rows within their budget, least margin 5.0 ps
    assertions-fault: every fault was caught by its assertion

Then ``signoff run signoff/dbm_bank.toml --release`` and ``signoff run signoff/dbm_top.toml
--release`` ran on the same build, and ``make views`` wrote the hand-off views from it::

    SIGNOFF PASS dbm_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dbm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Against release r47
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release r47
     - This run
   * - bank budget rows that break, worst
     - 25 of 56, -277.9 ps
     - 0 of 88, least margin +5.0 ps
   * - congestion over the south strip's middle (x 280 to 320 um, y 20 to 40 um), global route
     - 1,047
     - 202
   * - top cells, cell area
     - 74,713, 10,721.3 um2
     - 79,798, 11,176.2 um2
   * - top setup repair buffers
     - 16,499, 1,573.9 um2
     - 15,320, 1,474.0 um2
   * - top hold buffers
     - 7,816 (6.05%)
     - 10,072 (7.42%)
   * - flat setup at SS / hold at FF, mode ``func``
     - +10.8 / +7.6 ps
     - +11.4 / +4.7 ps
   * - flat clock at SS, insertion and skew
     - 388.2 to 480.4 ps, 92.2 ps
     - 442.7 to 496.5 ps, 53.8 ps
   * - sign-off setup / hold, bank and top
     - +27.4 / +7.1 ps, +18.0 / +9.4 ps
     - +19.1 / +4.1 ps, +13.6 / +3.0 ps
   * - static drop of the top, VDD / VSS (limit 2.0%)
     - 1.65% / 1.78%
     - 1.81% / 1.78%
   * - SLVT share, bank / top / flat
     - 6.1% / 14.1% / 10.0%
     - 16.9% / 19.6% / 18.2%
   * - worst scan-enable slew of the top at SS
     - not reported
     - 128.9 ps (bank 215.1 ps)
   * - mutants caught at the top, all / control
     - 90.0% / 100%
     - 90.0% / 100%
   * - coverage at the top, lines / branches
     - 99.4% / 98.6%
     - 99.4% / 98.6%
   * - buffers in series / hold chains opening beside another
     - 0 / 1 on 1 net
     - 0 / 1 on 1 net

The top holds 5,085 more cells than in r47, 2,256 of them hold buffers. ``make hold-groups`` on
this layout puts 5,564 of its 10,072 hold buffers on paths between its own registers, most of them
into scan inputs, 3,995 on the ingress inputs, 177 behind the bank outputs and 172 in front of the
bank inputs. Setup repair needs fewer buffers than in r47. The egress registers are clocked 470.9
to 487.6 ps at SS, against 472.8 ps for the mean of the top's registers. The flat clock starts
55 ps later than in r47, and its skew is 38 ps less.

What was not run
----------------

The one hold chain that opens beside another (``net32819``) stays, for the reason in the README's
known weaknesses.
