Bench runs for faults P1 to P3 of release 1.0
==============================================

The design review lists three faults of release 1.0 (commit ``dbefbc8``) that no bench run
reached: P1, a lagging search base that keeps the arbiter replanning, P2, a finger load
followed by a replan that leaves a finger dead, and P3, MBIST leaving the finger report path
running. One or two runs were written for each and run on the RTL of commit ``dbefbc8``
before any change, with the benches of this tree. Each run failed there, and is kept as it is.

P1 runs in the arbiter's unit bench, because it needs more than 1,100 halves at a beat per
cycle, about 1.2 million cycles, which the top bench cannot afford. P2 and P3 run in the top
bench.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it does
     - what it checks
   * - ``tb_grant_arbiter_rate +base=never``
     - Twelve 1x fingers and a 128-hypothesis search at a beat per cycle for 1,174 halves,
       with ``SRCH_PN_I``, ``SRCH_PN_Q`` and ``SRCH_HALF`` never written.
     - At every swap: a pass started within the last 2,048 cycles, a window closed within
       the last 4,096, and every finger granted for one of the last two halves.
   * - ``tb_grant_arbiter_rate +base=late``
     - As above, with ``SRCH_HALF`` written 0 at the start and again after 1,150 halves,
       then 24 halves more.
     - The same.
   * - ``fingerreplan``
     - Finger 1 is loaded with the PN states of a half 3000 halves back, so every plan that
       hands it over is cut by the next swap. Finger 0 is granted in each such plan. In half
       H it is loaded again after its grant, with the states of half H+1, and finger 1 is
       switched off, so the plan of half H+1 grants finger 0 again and its pass runs.
     - Finger 0 reports every update from half H+1 on (reference model), its last report is
       of half H+4 or later, and it ends within two eighth-chips of its path.
   * - ``evdoreplan``
     - As above with finger 0 an EV-DO finger. The cut plan is that of even half H, and
       finger 0 is loaded again in odd half H+1 with the states of half H+2.
     - The same, from half H+2 on, with the last report of half H+6 or later.
   * - ``mbisttrack``
     - Twelve fingers track three paths with the search off. ``MBIST_GO`` lands about 270
       cycles after the end of a half, while its finger pass runs, so the pass's result
       groups arrive during the march. The run ends with a core reset after the march.
     - No finger report leaves from 16 cycles after ``MBIST_GO`` until the core reset, and
       every report before matches the reference.

The top bench may hold twelve runs, and release 1.0 used all twelve. The new top runs are
therefore chained behind existing ones in one entry, ``+test=A+B``, each test after the first
starting from a core reset with the bench controls at their defaults. The entries are
``replan+fingerreplan+evdoreplan`` and ``mbistsearch+mbisttrack``, and ``overflow`` and
``lanes`` now share ``overflow+lanes``, which leaves one entry free. Every test still runs
alone with ``+test=NAME``.

No short top run was added for P1. The base only lags past about 1,000 halves, which
takes about 9 ms of simulated time at a beat per cycle, and the hold of up to 32,767 cycles at
the air rate needs a read half past 32,768.

Results on release 1.0
----------------------

The unit runs came from a copy of ``tests/unit/run.sh`` pointed at the RTL of commit
``dbefbc8``. The top runs came from the sign-off bench build (same simulator options), with
that RTL, this tree's bench and ``+period_ns=8.477``. Both long unit runs fail, and the other
unit benches pass on the same RTL. Times are simulated times.

.. list-table::
   :header-rows: 1

   * - run
     - result on 1.0
     - first lines
   * - ``+base=never``
     - fails, 625 errors
     - ``MISMATCH cycle 988691: long run: 12 fingers not granted since half 961, now at half 964``,
       then ``no pass for 2728 cycles, now at half 969`` and ``no window closed for 4436 cycles,
       now at half 971``
   * - ``+base=late``
     - fails, 63 errors
     - ``MISMATCH cycle 1184275: long run: no pass for 2207 cycles, now at half 1155``
   * - ``fingerreplan``
     - fails, 2 errors
     - ``BENCH FAIL 103139000 fingerreplan: finger 0 reloaded for half 4: last report is of half
       3, 9 halves completed`` and ``ref: finger 0: last report is of half 3, last update of
       half 8``
   * - ``evdoreplan``
     - fails, 3 errors
     - ``BENCH FAIL 137865000 evdoreplan: EV-DO finger 0 reloaded for half 6: last report is of
       half 5, 13 halves completed``
   * - ``mbisttrack``
     - fails, 4 errors
     - ``BENCH FAIL 78879000 ref: finger 8 report p=0 pilot 0 0 0 0 matches no update after half
       2`` and ``BENCH FAIL 78884000 mbisttrack: finger 8 report p=0 after MBIST_GO``, the same
       for finger 0

In the ``+base=never`` run, the walk from half 0 to the read half outlasts a half from about
half 960 on. After the first stalled plan no pass starts again, fingers included. In the
``+base=late`` run, the window opened after the late write never gets its first pass. In
``fingerreplan`` and ``evdoreplan`` finger 0 sends no report after its load, which is the dead
finger of P2. In ``mbisttrack`` the two reports carry position 0 and zero pilots, the state
that the march left, under real finger numbers.

The chained entries behave the same on 1.0: ``mbistsearch+mbisttrack`` fails with the four
errors of ``mbisttrack`` only, and ``replan+fingerreplan+evdoreplan`` with those of its two new
tests, after one more error that the chain itself caused. The last part of ``replan`` holds
the finger link, and the first chain took its core reset at a falling edge of ``clk``, where
the reference sampled the held ``finger_valid`` before the reset had cleared it
(``ref: valid out during core reset: finger 1 peak 0 drc 0``). The chain now takes the reset
1 ns after a rising edge. All other entries pass on 1.0.

Results on the fixed RTL
------------------------

The same runs on the RTL of commit ``504435f`` (the fixes), with the benches of this tree:
the unit runs from ``make unit``, the top runs from the sign-off command's bench check
(``signoff run signoff/nanay_srch.toml --only design,bench``, four runs side by side).
Every run passes.

.. list-table::
   :header-rows: 1

   * - run
     - result on 1.1
   * - ``+base=never``
     - ``UNIT PASS tb_grant_arbiter_rate +base=never: passes, windows and finger grants go on
       past 1150 halves; 0 errors``
   * - ``+base=late``
     - ``UNIT PASS tb_grant_arbiter_rate +base=late: passes, windows and finger grants go on
       past 1150 halves; 0 errors``
   * - ``replan+fingerreplan+evdoreplan``
     - ``BENCH PASS``: 6 lists, 131 finger reports, 312 ring accesses checked against the
       reference, with both new tests' checks of finger 0's reports after its load
   * - ``mbistsearch+mbisttrack``
     - ``BENCH PASS``: 9 lists, 33 finger reports, no finger report from 16 cycles after
       ``MBIST_GO`` to the core reset

The arbiter's rate bench keeps its bar on the fixed RTL: 157.7 hypotheses per 640 cycles at
the air rate and 116.4 at a beat per cycle, against 96. The whole bench passes on the fixed
RTL (16 of 16 items), and so do the other unit benches.

Bench time
----------

Release 1.0 took 40.0 s for its twelve entries. To make room for the new runs the existing
ones were shortened where a wait did not feed a check. The table gives simulated time, which
the wall time follows at about 90 us per second. Both "now" columns come from the
sign-off bench check on the fixed RTL, four runs side by side beside a sign-off run of the
slice, the wall time as the simulator reports it.

.. list-table::
   :header-rows: 1

   * - entry
     - 1.0 (us)
     - now (us)
     - now (s)
     - what was shortened
   * - ``workload``
     - 185
     - 177
     - 2.39
     - tail after the stream stops, 3000 to 2000 cycles
   * - ``resets``
     - 143
     - 143
     - 1.64
     - nothing
   * - ``mbist``
     - 336
     - 327
     - 4.36
     - tail 3000 to 2000 cycles
   * - ``backpressure``
     - 217
     - 205
     - 2.44
     - tail 4000 to 2500 cycles
   * - ``airrate``
     - 260
     - 252
     - 2.75
     - tail 3000 to 2000 cycles
   * - ``overflow+lanes``
     - 136 + 449
     - 457
     - 5.57
     - second phase of ``lanes`` (128-chip segments, cover 22) 17 to 6 halves
   * - ``walsh``
     - 191
     - 182
     - 2.27
     - tail 3000 to 2000 cycles
   * - ``mbistsearch+mbisttrack``
     - 117
     - 243
     - 2.09
     - new ``mbisttrack``, about 130 us
   * - ``longwindow``
     - 268
     - 259
     - 2.60
     - tail 3000 to 2000 cycles
   * - ``replan+fingerreplan+evdoreplan``
     - 447
     - 665
     - 7.27
     - tails of ``replan`` 3000 to 2000 and 3000 to 1000 cycles; new tests about 240 us
   * - ``replanreload``
     - 713
     - 645
     - 5.27
     - sweep of ``replanstart`` starting at a pause of 3 cycles instead of 1 (4 halves less,
       measured at 4 cycles and 6 halves less, where it checked 21 lists against the bar of
       20), gap after it 3000 to 1000 cycles, tails 3000 to 2000 cycles
   * - total
     - 3462
     - 3555
     - 38.3
     -

The finger updates of the last half reach the link within the reference's 1,500 cycles, so
the shorter tails keep every finger check. They do drop the last peak list or two of several
runs (``workload`` now checks 21 lists against 23, ``airrate`` 16 against 20), because those
lists leave after the stream has stopped. The second phase of ``lanes`` no longer lists every
hypothesis with 128-chip segments. Every lane is still listed with 256-chip segments in its
first phase and in ``mbistsearch``. The dwell figure of ``workload`` is unchanged at 520
cycles.

These cuts bring the existing entries from 3462 us to about 3200 us. With the new tests the
total is 3555 us of simulated time. The bench check measured 38.3 s of wall time for all
entries (``rtl_simulation_s``), under the sign-off command's 40 s; the release run's figure
is in the README.
