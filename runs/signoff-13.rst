Release sign-off 1.4: both levels at the release bars
=====================================================

Runs ``signoff-13`` (``srch_slice``) and ``signoff-top-13`` (``nanay_srch``) are the
release runs of commit ``0a1ccfa``, release 1.4. They came from one ``make signoff
NUM_THREADS=7 SIGNOFF="signoff run -j 15"`` in a clean clone of that commit, with an
empty build folder and the lock beside the clone: synthesis, layout, views and hand-off
of both levels, the two sign-off runs at the release bars (the slice first), the own
checks and the hand-off again.

Release 1.4 changes only the interface note: the ring node's retry after a core reset
lasts up to eight ring cycles at 20 MHz (the core reset's two-stage release, 32 core
cycles of wake-up and two ring edges, at most 7.76 ring cycles), a sync a whole number
of slots after the last one keeps the slot count, and the port table's links name the
headings of the finger, peak and DRC links. The RTL, constraints, flow and sign-off
configuration are release 1.3's, and so are the layouts: the final DEF files of both
levels came out byte for byte equal to those that release 1.3's commit builds, and the
figures lines of both runs equal those of signoff-12.

Results
-------

Both runs ended in SIGNOFF PASS at the release bars, the slice with 30 checks passed
and the top with 32, the lock check included, and each record check compared its 18
figures with ``runs/signoff.csv`` within its 2%. Excerpts of the command's output are
in ``signoff-13-slice.txt`` and ``signoff-top-13.txt``::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS srch_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS nanay_srch: 32 passed; not applicable: frozen, rebuilt

Every own check of the same ``make`` passed with release 1.3's figures: flat timing
+0.558 ns setup and +0.070 ns hold (``finger_data[5]``), the joint solve at 1.25 x 1.32
with 1.194% on VDD and 1.193% on VSS, the clocks (slice 0.377 ns spread and 1.820 ns
insertion, top 0.501 ns and 2.408 ns), the views at three corners, scan shift through
all thirteen chains and the four-state reset run. The per-tap table that they wrote
equals the committed ``doc/power_taps.rst``, so the clone stayed clean. The whole
``make`` took 60 minutes beside another release run's layout and sign-off. The strict
antenna deck and ``make own-checks-fail`` were not run in this clone, since the layouts
are release 1.3's (``signoff-11.rst``, ``own-checks-fail.rst``).
