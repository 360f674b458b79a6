r54: release 1.2 rebuilt from a clean clone
===========================================

Before revision 2 was begun, ``make signoff`` (``THREADS=4``, ``SIGNOFF_CORES=8``) ran in a clean
clone of commit 0e88832, the last commit of release 1.2, with an empty build folder and an empty
HOME, in 82 minutes. It ended::

    dbm_bank: SIGNOFF PASS dbm_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    dbm_top: SIGNOFF PASS dbm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: both levels and the project's checks passed

The top's synthesized netlist and the final DEFs of both levels are byte for byte those of run
r53, and so is the flat timing summary. The top took 9 minutes 23 seconds from the start of its
synthesis to the DEF after its timing ECO, which is the time that revision 2's ECO is set against
(run r55). This build is the start of revision 2 in run r56.
