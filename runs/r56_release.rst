r56: release 1.3, revision 2 on the rebuilt release 1.2
======================================================

The clean clone of run r54 (release 1.2 rebuilt from 0e88832) was pulled to commit cbc1620, and
``make rev2-signoff`` ran in it: make rebuilt no stage of release 1.2, and the patched sources,
their synthesis, the gate-level change and the ECO ran (107 seconds for the ECO and its final
report). The ECO's DEF is byte for byte that of run r55's build E6. In place of the target's plain
sign-off, ``signoff run signoff/dbm_top_rev2.toml --release`` ran on that build (62 minutes),
then ``make rev2-checks`` and ``make rev2-views``. The gate-level change as applied is
``r56_rev2_patch.tcl`` beside this record, written by ``flow/rev2_patch.py``.

The sign-off, in part::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        6 of 6 items passed
          cells_moved 0 (at most 0), cells_added 256 (at most 298), cells_removed 6 (at most 16),
          nets_rerouted 521 (at most 1260), cells_resized 0
    FAIL  record       22 of 23 items passed
          fail power_mw: 309.69, recorded as 126.47 (within 2.53)
    SIGNOFF FAIL dbm_top_rev2 (not signed off): 30 passed; failed: record

The recorded power came from run r55, whose copy of the bank's sign-off run the command did not
take as the bank's run, so the banks' 183.2 mW were left out there. The record was renewed from
this build with ``signoff run ... --only power --record`` (309.69 mW). The whole ``--release``
run has not run again on it, so revision 2 has no whole run that ends ``SIGNOFF PASS``.

The project's checks on the changed top all passed: flat setup +12.3 ps and hold +5.1 ps in mode
``func``, +81.7 ps and +5.1 ps in mode ``shift`` (148.6 ps in r53, on the path from the AHB
request address to ``ack_error``), insertion 449.6 to 514.3 ps and skew 64.7 ps, budgets 88 of 88
rows with 5.4 ps at the least, every scan chain shifted, the four-state run, SLVT 13.6% and hold
buffers 3.14%. The top holds 67,031 cells and 9,802.4 um2, and its own cells draw 57.75 mW on the
patched bench's workload (total 309.7 mW). The views' models keep positive slack at every group.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (r53)
     - Revision 2 (r56)
   * - Top cells, area, own power
     - 66,781, 9,778.5 um2, 57.74 mW
     - 67,031, 9,802.4 um2, 57.75 mW
   * - Sign-off setup, hold
     - +19.3, +4.3 ps
     - +19.3, +4.3 ps
   * - IR drop VDD, VSS
     - 1.81%, 1.77%
     - 1.81%, 1.77%
   * - Top model, ingress data hold at FF
     - -0.1 ps
     - +9.5 ps
   * - Layout time
     - 9 min 23 s (top rebuild, r54)
     - 107 s (ECO and final report)

Not run: the bench's seeds on this clone (96 of 96 passed in run r55 on the same sources), and
the sign-off of release 1.2's top under the split configuration files (a run in r55 was killed by
the machine running out of memory beside the revision 2 run).
