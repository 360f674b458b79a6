r59: the release bars of release 1.4 with the pending row power-split
=======================================================================

``signoff run signoff/dbm_bank.toml --release -j 7`` and ``signoff run signoff/dbm_top.toml
--release -j 7`` ran side by side on the build of the release run r58 (the layouts of commit
b8a1460), from a checkout of commit 54850fe with the pending list of commit ed7d601, whose one row
``power-split`` lists the top's own power (58.02 mW against release 1.2's 58 mW). The question
was whether the sign-off command counts a row of the project's own as open at a release. It does
not: both runs ended as on r58's build with an empty list::

    PASS  lock         3 of 3 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS dbm_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  lock         3 of 3 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       24 of 24 items passed
    SIGNOFF PASS dbm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The bank's run took 15 minutes and the top's 69. Neither log names the row. ``signoff lock``
passes with the row, and with its key misspelled (``power-spli``) it fails: "1 pending rows are
not on the locked list".

Not run: ``make signoff``; no layout was built.
