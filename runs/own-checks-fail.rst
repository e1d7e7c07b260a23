Own checks on bad inputs
========================

We ran each own check of the sign-off target on a copy of a
good input with one fault put into it, and on an input that is missing.
``tests/own_checks/run.sh`` (``make own-checks-fail``) makes every copy under
``OWN_FAIL_WORK`` (``build/own_fail`` by default) and runs the check there.
A case passes only if the check exits non-zero and prints the line that
names the fault. The good inputs are the final layouts and sign-off folders
of both levels, the ones that ``signoff-08`` and ``signoff-top-08`` passed
(commit ``38d5c85``), and ``make own-checks`` passes on them.

Cases
-----

The 18 cases took 637 s on four threads, with flat timing beside the
single-thread cases and the clock and scan cases after it, on a machine
shared with other runs. The first runs, on the layouts of commit ``3600937``
before the clock check had bars, gave the same table except for
``clocks_sink``.

Seven cases were added with the per-tap table, the view check and the pin
order check. All 25 then ran in one ``make own-checks-fail`` at commit
``dbefbc8`` on the same layouts of ``38d5c85``, with the mirrored slice
solve made for them by ``scripts/ir_em.tcl``: every case passed (788 s on
two threads beside a sign-off run, ``own_checks: PASS``). Its lines match
the table below except ``clocks_sink``, whose spread read 0.807 ns.

.. list-table::
   :header-rows: 1

   * - case
     - bad input
     - failing line
     - result
   * - ``floorplan_slice``
     - slice ``place.def``, SRAM ``u_sram_b`` turned to FS
     - ``SRAM u_energy_unit.u_sram_b.u_sram is FS, not N (pins south)``
     - pass
   * - ``floorplan_top``
     - top ``finish.def``, ``u_slice1`` 12 um east
     - ``channel of 32.16 um`` (20.16 um on the good layout)
     - pass
   * - ``floorplan_missing``
     - no DEF
     - ``No such file or directory``, exit 1
     - pass
   * - ``taps_moved``
     - ``taps.csv``, VDD tap 0 50 um east, onto the VSS strap
     - ``tap 0 VDD at (758.88, 714.75): the landing meets ['VSS']``
     - pass
   * - ``taps_missing``
     - no ``taps.csv``
     - ``check_taps: FAIL: missing input``, exit 2
     - pass
   * - ``ir_drop``
     - top ``VDD.voltage.csv``, every drop times 8
     - ``VDD: top and slice drop 2.548% at 1.25x over 2.0%`` (0.750%)
     - pass
   * - ``ir_density``
     - slice ``VSS.current.csv``, every current times 1.1
     - ``VSS: slice Metal1 at (780.5, 684.2) carries 77% of its DC limit``
       (69.9%)
     - pass
   * - ``ir_missing``
     - top sign-off folder without ``report.json``
     - ``ir_per_tap: FAIL: missing input``, exit 2
     - pass
   * - ``flat_period``
     - ``func.sdc`` copy, ``clk`` at 5.5 ns instead of 8.477 ns (6.5 ns
       before release 1.3)
     - ``slow grant: setup slack -0.451 ns`` (+2.526 ns), on release 1.3's
       layouts
     - pass
   * - ``flat_missing``
     - empty slice sign-off folder
     - ``slow: the timing session failed``
     - pass
   * - ``clocks_cut``
     - top ``finish.def``, ``ring_clk`` port cut from its root buffer
     - ``ring_clk: no latency or skew in the report``
     - pass
   * - ``clocks_sink``
     - slice ``finish.def``, one ``clk`` sink moved 1.1 mm
     - ``clk: spread 0.728 ns over 0.5 ns`` (0.432 ns on placement
       estimates); the insertion delay bar fails too (2.126 ns)
     - pass
   * - ``clocks_truncated``
     - report of ``clocks_cut`` without its last line
     - ``the report has no clock latency section``, exit 2
     - pass
   * - ``scan_cut``
     - slice netlist, SCD of ``acc[0][0]`` tied to its own D net
     - ``chain 1: net g_lane[0].u_lane.dump_entry[18] leads to 0 scan inputs``
     - pass
   * - ``scan_enable``
     - slice netlist, SCE of ``acc[0][0]`` tied low
     - ``scan: FAIL, 1 chains`` (chain 1, 30 errors in 65 bits)
     - pass
   * - ``scan_missing``
     - no netlist
     - ``scan: FAIL: missing netlist``
     - pass
   * - ``reset_removed``
     - RTL copy, reset of ``finger_valid`` removed
     - ``finger_valid 500 805`` (unknown in all 500 samples)
     - pass
   * - ``reset_no_simulator``
     - no simulator command
     - ``reset_x: FAIL: SIM is not set``
     - pass
   * - ``table_column``
     - mirrored slice solve, ``VSS.current.csv`` without its current column
     - ``tap_table: FAIL: ... unexpected header``, exit 2
     - pass
   * - ``table_net``
     - mirrored slice solve without ``VSS.voltage.csv``
     - ``tap_table: FAIL: missing input``, exit 2
     - pass
   * - ``views_arc``
     - top slow Liberty, setup arc of ``drc_ready`` removed
     - ``drc_ready: input without a setup arc or a path to an output``
     - pass
   * - ``views_pin``
     - top LEF without the pin ``drc_data[3]``
     - ``drc_data[3]: netlist port without a LEF pin``
     - pass
   * - ``views_missing``
     - no slow Liberty
     - ``check_views: FAIL: missing input``, exit 2
     - pass
   * - ``pins_swapped``
     - top ``finish.def``, pins ``sample_data[3]`` and ``[4]`` swapped, held
       against a note written from the good layout
     - ``pin_order: FAIL: moved along their edge: sample_data[3], sample_data[4]``
     - pass
   * - ``pins_missing``
     - no DEF
     - ``pin_order: FAIL: ... No such file or directory``
     - pass

Moving ``u_slice1`` also narrows the top bay as the check measures it, so the
same run flags the 64x64 and 256x32 SRAMs as outside the bay. With the
shorter period the ``results`` group fails as well (-0.062 ns), and so does
the worst path of all (-1.684 ns), while hold at the fast corner is unchanged.

The clock check had no bar
--------------------------

In the first runs ``scripts/check_clocks.py`` printed each clock's latency
spread next to an allowed figure but failed only when a clock had no
latency or skew in the report. A slice register moved 1.1 mm from its leaf
buffer raised the slice spread from 0.432 ns to 0.728 ns, and the check
still passed:

.. code-block:: text

   clock       period  lat_min  lat_max  spread allowed setup_skew
   clk          8.480    1.398    2.126   0.728   0.300      1.334
   check_clocks: PASS

The plan gave no bar, and at the top each slice's clock pin counted without
the slice's own tree. The plan now sets bars at the slow corner (spread
0.5 ns in the slice and 0.75 ns at the top, insertion delay 2.0 ns and
3.0 ns), the check counts the slices' internal latency from their views,
and ``make own-checks`` reads the flow's extracted parasitics. The final
layouts read 0.389 ns and 1.612 ns in the slice, 0.497 ns and 2.303 ns at
the top. ``clocks_sink`` judges the moved register on placement estimates,
since the good layout's SPEF does not follow the move, and now fails.

Other observations
------------------

* An outline one row taller (1,421.28 um) passes the floorplan check, with
  aspect 4.99 and the widest channel 22.68 um. It keeps to the 5:1 outline
  (checked to 0.1) and the 30 um channels, so it is not listed as a miss.
* ``scripts/check_floorplan.py`` ends with a Python traceback on a missing
  file instead of a FAIL line. The exit status is 1.
* In ``tests/scan/run.sh`` the failures of chain tracing and of the bench
  stop the script at the pipe (``set -e`` with ``pipefail``), so its own
  ``scan: FAIL: see ...`` lines for those two steps are never printed. The
  exit status is non-zero, and the tracer or the bench prints the fault.
* ``scripts/flat_timing.tcl`` sets no time limit on its corner sessions.
  ``run.sh`` puts a limit around every check (``OWN_FAIL_TIMEOUT``, 600 s by
  default), and a check that times out fails its case.

The harness itself was also seen to fail. With ``check_taps.py`` weakened in a
scratch copy of the tree so that it ignored a landing on the wrong net,
``taps_moved`` still exited 1, because no VDD shape lay under the landing
point. The case failed because the landing line was missing, and the run
ended with ``own_checks: FAIL, 1 of 2 cases``.

Not run
-------

* The top's scan bench on a bad netlist (about 7 minutes). It is the same
  script and bench as the slice's.
* A slice SPEF with scaled loads for flat timing. The shorter period was
  used instead, and it fails setup only. No hold failure was made.
* A utilization fault in the slice floorplan, the current density of a via
  array and the check of a taps file with the wrong header.
* The clock check on a bad SPEF. ``clocks_sink`` runs it on placement
  estimates, while ``make own-checks`` reads the extracted parasitics.

Tap table with a frozen start DEF
---------------------------------

A sign-off run with a ``[frozen]`` section names two DEF inputs, the final
layout's and the start database's (``build/base/...``), and
``scripts/tap_table.py`` stopped on the whole runs of release 1.1 with
``names 2 DEF inputs, expected one``. It now leaves the start build's DEF out
before it ties its figures to the layout's DEF. Given the start DEF as the
top's layout, it fails, by hand on the record-10 folders::

  tap_table: FAIL: build/base/build/nanay_srch/route.def is not the build/nanay_srch/finish.def
  that build/signoff/nanay_srch signed off (sha256 cea821780ef3, sign-off read 6742b6cd568a)

With the final DEF it writes the same table as before. This case is not in
``make own-checks-fail``.

Run on the patched layouts of release 1.1
-----------------------------------------

``make own-checks-fail`` ran all 30 cases on the patched layouts and the
record-10 run folders (588 s on four threads): 29 passed and one failed,
``own_checks: FAIL, 1 of 30 cases``. The failing case was ``ir_density``,
which scales the slice's VSS currents by 1.1 and expects the density check
to fail. The factor dates from the layouts of ``signoff-08``, whose worst
slice rail stood at 69.9%; since the grid fix of grid-02 the worst VSS rail
is at 28.8% (R0), so 1.1 times that is no fault, and the check rightly
passed (exit 0). The case now scales by 2.6, which puts that rail at 75%.
Run by hand with the new factor on the same folders, the check fails with
the expected line::

  FAIL: VSS: slice Metal1 at (859.5, 759.8) carries 75% of its DC limit at 1.25x, limit 70%
  ir_per_tap: FAIL

The whole set was not run again after the change. The new cases of release
1.1 (``spares_dropped``, ``views_landing``, ``handoff_sdc_delay``,
``antenna_over``, ``antenna_truncated``) passed in this run.

Run on the release layouts
--------------------------

``make own-checks-fail`` ran all 30 cases in the clone of the release run
(commit ``237c0cb``), on the final layouts and the signoff-10 and
signoff-top-10 folders. The first attempt failed the two antenna cases
(``own_checks: FAIL, 2 of 30 cases``), because their good input, the strict
deck's report, had been written outside ``build/own/antenna``. Given that
folder with ``STRICT_ANTENNA_DIR``, all 30 cases passed (691 s, ``own_checks:
PASS``), ``ir_density`` with the factor of 2.6 among them::

  ir_density              1    45  PASS     FAIL: VSS: slice Metal1 at (859.5, 759.8) carries 75% of its DC limit at 1.25x, limit 70%
  antenna_over            1     1  PASS     strict_antenna: FAIL: srch_slice: 1 markers over 220 or not listed
  spares_dropped          1     9  PASS     FAIL: xor2: no spare of this kind
  30 cases in 691 s, table in .../build/own_fail/results.txt
  own_checks: PASS

Run on release 1.3's layouts
----------------------------

``make own-checks-fail`` ran all 41 cases on the layouts and record-13
folders of release 1.3 (commit bccd045). Six cases failed
(``own_checks: FAIL, 6 of 41 cases``), each because the case, not the
check, still followed release 1.1's layouts or an earlier form of a check:

* ``flat_period``: at 6.5 ns the new layout's grant paths keep +0.549 ns,
  and only the worst path of all failed. The case now cuts the period to
  5.5 ns.
* ``joint_drop`` and ``joint_density`` judged the good joint solve, which
  is made with the glitch allowance, without it, and the check stopped at
  that mismatch (exit 2). The cases now give the check the allowance that
  ``make own-checks-fail`` passes on, and so does ``joint_power``, whose
  own solve then takes it too. Their lines no longer hold the factor.
* ``scan_cut`` expected the name of the net before ``acc[0][0]`` in release
  1.1's chain; its line no longer names a net. ``scan_outside`` bridged
  release 1.1's neighbours of ``acc[0][0]``, so on the new chain order it
  cut the chain instead; it now finds the flop's neighbours in the netlist
  (``tests/own_checks/scan_neighbours.py``).
* ``glitch_clock`` found no glitch run in the build folder. It ran after
  ``make glitch`` (``glitch-02.rst``), and its line no longer holds the
  count of clock pins.

With these changes all 41 cases passed in one ``make own-checks-fail`` on
release 1.3's folders (at commit 9c9acac with the ``joint_power`` change), the
joint solve at the allowance of 1.32:

.. code-block:: text

   flat_period             1   210  PASS     FAIL: slow grant: setup slack -0.451 ns at u_slice1/u_slice_input.grant_hit[21]$_DFF_PP0_/D
   joint_drop              1    38  PASS     FAIL: VDD: joint drop 4.777% at 1.65x over 2.0%, u_drc_estimator.sum_noise[27]$_DFFE_PP0P_ at (4192.1, 982.8)
   joint_density           1    42  PASS     FAIL: VSS: Metal1 wire (0.44 um) at (3586.56, 706.86) carries 140.6% of its DC limit at 1.65x, limit 70%
   joint_power             1   284  PASS     FAIL: VSS: joint drop 4.771% at 1.65x over 2.0%, u_drc_estimator.sum_signal[24]$_DFFE_PP0P_ at (4244.9, 895.9)
   scan_cut                1     3  PASS     scan: FAIL: srch_slice chain 1: net g_lane[1].u_lane.acc[1][1] leads to 0 scan inputs or ends, not one
   scan_outside            1     4  PASS     scan: FAIL: srch_slice: g_lane[0].u_lane.acc[0][0]$_DFF_P_ (sg13g2_sdfrbpq_1) is outside the chains and not listed
   glitch_clock            1     3  PASS     glitch: FAIL: 1 of 12749 clock pins toggle differently
   41 cases in 524 s, table in .../build/own_fail/results.txt
   own_checks: PASS

Run on release 1.5's layouts
----------------------------

``make own-checks-fail`` ran all 42 cases, the new ``spares_used`` among them, in a
clone of commit 2412527 on the layouts of release 1.5 (the slice as release 1.3's,
the top with the ring node's metal change) and the folders of that clone's first
release run, with record-14's top folder in place of its failed one. 39 cases
passed. Three failed because their good input was not yet on this machine, not
because of their check:

* ``antenna_over`` and ``antenna_truncated`` read the slice's strict antenna
  report, which the strict deck was still writing. They passed once it had
  finished (0 markers on the slice, and 0 on the top's GDS of release 1.5).
* ``glitch_clock`` reads the folder of ``make glitch``, which had not been run.
  It passed after ``make glitch`` in the same clone, which measured the slice's
  timed power at 1.315 times its untimed power, as ``glitch-02.rst`` did on the
  same slice.

.. code-block:: text

   spares_dropped          1     6  PASS     FAIL: xor2: no spare of this kind
   spares_used             1     7  PASS     FAIL: xor2: no spare of this kind
   antenna_over            1     0  PASS     strict_antenna: FAIL: srch_slice: 1 markers over 220 or not listed
   antenna_truncated       2     0  PASS     strict_antenna: FAIL: .../antenna_truncated/srch_slice.lyrdb: cannot parse the report: unclosed token: l
   glitch_clock            1     4  PASS     glitch: FAIL: 1 of 12749 clock pins toggle differently
