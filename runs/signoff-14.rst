Release sign-off 1.5: both levels at the release bars
=====================================================

Runs ``signoff-14`` (``srch_slice``) and ``signoff-top-14`` (``nanay_srch``) are the
release runs of commit ``9eb3061``, release 1.5. They came from one ``make signoff
NUM_THREADS=7 SIGNOFF="signoff run -j 15"`` in a clean clone of that commit, with an
empty build folder and the lock beside the clone: the slice from its sources to GDS,
release 1.3's top rebuilt by its own ``make`` from commit 0da2fcf under
``build/start`` and changed in metal by the top's finish stage (``eco-03.rst``), the
top's synthesis of the mended RTL, the views and hand-off, the two sign-off runs at
the release bars (the slice first), the own checks and the hand-off again.

The first release run of the same work, at commit 2412527, passed the slice and 32 of
the top's 33 checks and failed on the top's record alone; ``record-14.rst`` gives the
cause and the renewed record.

Results
-------

Both runs ended in SIGNOFF PASS at the release bars, the slice with 30 checks passed
and the top with 33, the lock check and the top's ``[frozen]`` check against release
1.3's top included, and each record check compared its 18 figures with
``runs/signoff.csv`` within its 2%. Excerpts of the command's output are in
``signoff-14-slice.txt`` and ``signoff-top-14.txt``::

  SIGNOFF PASS srch_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  frozen       5 of 5 items passed, 228 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS nanay_srch: 33 passed; not applicable: rebuilt

The slice's figures are release 1.3's, on a DEF byte for byte equal to it. The top's
DEF is that of the metal change, equal to the first release run's and to the working
build's, and its start equals release 1.4's top byte for byte. Its figures are release
1.3's but for the synthesized cells of the mended RTL (36,189), the endpoints
(42,267, 6,340 of them excepted) and the routed wire (3,066,460 um). The top's mutant
survivors are those of release 1.3 (0 and 16 of the general draw, control 93, 94, 96
and 109). The top bench took 37.7 s, with ``make own-checks-fail``, ``make glitch``
and the strict antenna deck running beside it; it took 28.3 s in the first release
run and 29.7 s in record-14.

Every own check of the same ``make`` passed with release 1.3's figures: flat timing
+0.558 ns setup and +0.070 ns hold, the joint solve at 1.25 x 1.32 with 1.194% on VDD
and 1.193% on VSS, the clocks (top 0.501 ns spread and 2.408 ns insertion, ring clock
0.115 ns spread), the views at three corners, the hand-off SDC, pin order, the GDS
cells, scan shift through all thirteen chains and the four-state reset run on the
mended RTL. The spare check names the three spares in use and passes with the free
ones (worst 122.9 um for the mux, against 125 um). The per-tap table that the own
checks wrote equals the committed ``doc/power_taps.rst``, so the clone stayed clean.
The whole ``make`` took 71 minutes. The strict antenna deck (0 markers on the slice's
and on the top's GDS) and ``make own-checks-fail`` (``own-checks-fail.rst``) ran in the
clone of the first release run, on the same layouts.
