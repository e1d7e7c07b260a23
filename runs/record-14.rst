Record run of the top after the ring node's metal change (record-14)
====================================================================

The first release run of the ring node's mend, at commit 2412527, failed at the
top on its record check alone, with every other check passed (32 of 33)::

  FAIL  record       17 of 18 items passed, 0 s
          fail excepted_endpoints: 6340, recorded as 6324 (within 0.02)
  SIGNOFF FAIL nanay_srch (not signed off): 32 passed; failed: record; not applicable: rebuilt

The core reset's clear of the ready synchronizer adds endpoints under the
constraints' clk-to-ring_clk bound and its reason, 16 more excepted endpoints in
all modes, and the record still held release 1.3's figures. The slice's run of the
same ``make`` passed at the release bars with release 1.3's figures, so only the
top's record was renewed.

A whole ``--record`` run of the top (``signoff run -j 10 signoff/nanay_srch.toml
--record``) ran in that clone, on the same layouts and beside the slice's passing
run, with the lock beside the clone. It gave SIGNOFF PASS with 32 checks, the lock
and the ``[frozen]`` check against release 1.3's top included, and renewed the
top's rows of ``runs/signoff.csv`` (``record-14-top.txt``)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       5 of 5 items passed, 165 s
  PASS  mutants      2 of 2 items passed, 1284 s
  PASS  faults       3 of 3 items passed, 613 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS nanay_srch: 32 passed; not applicable: rebuilt, record

.. list-table::
   :header-rows: 1

   * - figure
     - recorded before (record-13)
     - record-14
   * - synthesized cells
     - 36,206
     - 36,189 (the mended RTL)
   * - timed endpoints
     - 42,261
     - 42,267
   * - excepted endpoints
     - 6,324
     - 6,340
   * - routed wire
     - 3,066,180 um
     - 3,066,460 um
   * - setup, hold, power
     - +0.789 ns, +0.073 ns, 268.04 mW
     - the same

The own checks of the failed release run's ``make`` ran in the same clone and
passed; the per-tap table that they wrote differed from the committed one only in
its header, which names the top's run verdict and DEF. It was written again from
record-14's passing folder and committed, so that a release run's clone stays
clean.
