Peak sorter rate with every result above the floor
==================================================

The plan's throughput section gave the sorter one result per cycle and link at a bin
width of two or more. The RTL of release 1.1 (and of 1.0, whose sorter is the same)
holds that rate only while a link's results fold into its current bin. A result that
opens a new bin pushes the fold into the link's flush slot, and the bin engine starts one
slot per cycle, with three cycles for a bin that is already in use. A link whose slot is
still full when it must flush again is refused.

Unit level
----------

The unit bench ``tb_peak_sorter_rate`` keeps to the orders where the rate holds (each
link carries a bin's results together, the first of each run above the floor) and there
every result is taken in the cycle it is offered (``runs/mutant-proofs.rst``, top
mutant 0). Outside those orders, probe benches outside the repository found:

* at bin width 2, with whole bins on each link and one result in eight below the floor,
  1 to 4 of 256 results refused in 72 of 200 seeds, where both links drop the first
  result of a bin and flush in two cycles in a row;
* with W taking the even and E the odd hypotheses at bin width 2, 328 of 456 offered
  cycles refused on W;
* with two slices of 24 interleaved on each link, as the result link merges two slices
  that drain together, 240 of 336 refused at bin width 2 and 1,532 of 1,916 at 8.

Top level
---------

The top's bench was built again outside the repository with a copy of the workload run
that takes the bin threshold, bin shift, beat gap and measured span from plusargs, and
with counters bound into the sorter, the arbiter and the finger port
(``runs/sorter-rate-probe.diff``, against commit 75d48dc's bench; the RTL was that
commit's, the same as release 1.1's). Refused counts are cycles in which a result was
offered and not taken.

At a beat per cycle (the workload as the plan states it):

.. list-table::
   :header-rows: 1

   * - bin threshold, shift
     - ``dwell_cycles``
     - verdict
     - W refused of offered
     - E refused of offered
   * - 24000, 1 (the sign-off run)
     - 520
     - BENCH PASS
     - 0 of 896
     - 0 of 1,792
   * - 1, 0
     - 518
     - BENCH PASS
     - 693 of 1,589
     - 805 of 2,597
   * - 1, 1
     - 516
     - BENCH PASS
     - 1,925 of 2,821
     - 2,667 of 4,459
   * - 1, 2
     - 515
     - BENCH PASS
     - 2,583 of 3,479
     - 3,605 of 5,397
   * - 1, 3
     - 514
     - BENCH PASS
     - 2,912 of 3,808
     - 4,081 of 5,873

Every span held 30 passes and 120.8 search hypotheses per 640 cycles, with the same pass
start times as the sign-off case, because the passes are paced by the sample stream and
the slices keep two passes of results. The lower figures at threshold 1 come from the
span's first list ending about 95 cycles later, not from more throughput. The margin
shrinks with the bin width: room had come back at least 80 cycles before each plan
started at threshold 24000, 48 at shift 1, 22 at shift 2 and 6 at shift 3. All 132 finger
reports kept the sign-off case's times at shifts 0 and 1; at shifts 2 and 3 the last 12,
after the stream stops, moved by up to 18 cycles. No finger report was skipped, and
every pass carried search lanes.

At the air rate (a beat every 48 cycles, span of halves 2 to 4):

.. list-table::
   :header-rows: 1

   * - bin threshold, shift
     - ``dwell_cycles``
     - hypotheses per 640 cycles
     - passes bound by room
     - W refused of offered
   * - 24000, 1
     - 389
     - 158.1
     - 1 of 379
     - 0 of 18,292
   * - 1, 0
     - 389
     - 158.1
     - 1 of 379
     - 15,573 of 33,865
   * - 1, 1
     - 390
     - 157.5
     - 188 of 378
     - 43,977 of 62,217
   * - 1, 2
     - 411
     - 149.8
     - 180 of 360
     - 56,357 of 73,744
   * - 1, 3
     - 422
     - 145.8
     - 176 of 350
     - 61,792 of 78,688

Here the sorter binds: bin widths 4 and 8 stretch the passes by 6 to 8%, still well
inside 640 cycles. A pass counts as bound by room when room came back at most two
cycles before its plan started.

Reading
-------

The throughput target holds with every result above the floor, at both stream rates and
at every bin width, and the finger path is not held behind the sorter. The plan's rate
statement was wrong and now gives the measured behaviour (design specification,
"Throughput"). The RTL is unchanged in release 1.1. A deeper flush slot or a second
engine start per cycle are candidates for the stated rate, not tried; the design review
lists the item as open ("Review of release 1.0", P7).

Not checked or not clean
------------------------

* Every air-rate run ends in BENCH FAIL with three errors (``finger 2 at 85, path at
  82``, ``only 5 halves``, ``only 2 DRC reports``), also at threshold 24000, because the
  shortened span ends the run before the workload's own checks are met. The figures
  above are from those runs.
* At the air rate, threshold 1 and shift 2, one pass carried fingers only, while the
  list rule was not holding the window. The same pass was replanned after a half swap
  in the threshold-24000 run; a window waiting for the search base to catch up after a
  swap is the likely cause, and it was not checked.
* The probe builds compiled the simulator's C++ at ``-O0`` (3 minutes against 33); the
  threshold-24000 case gave the sign-off run's 520, and a second build repeated every
  count.
* The figures are from the probe, not from a sign-off run. Result waits inside the
  slices were seen only through the room signal and the finger latency.
