Mutant survivors of release 1.0: tests and proofs
=================================================

Release 1.0's sign-off left four control mutants of the top and two of the slice
standing. Each gets a test or a proof attempt here. The mutations were applied to copies
of the RTL outside the repository, and every test was run on the copy and on the
unmutated RTL.

Top mutant 94: the sample SRAM's march skips its elements
---------------------------------------------------------

The mutant sends ``u_mbist_engine.u_march_sample1`` from ENTER straight to DRAIN (bit 0
of the next state RUN is inverted), so the SRAM is never written or read and the march
reports a pass. Only a fault in the SRAM shows it.

The top's bench cannot hold that test. ``runs/mutant94-top-bench.diff`` adds it to the
top's bench as ``+test=sramfaults``, chained behind ``mbist`` so that the bench keeps its
number of entries, with hierarchical references into the twelve model arrays. The design
check refuses it (``signoff run signoff/nanay_srch.toml --only design`` on a copy of this
tree with the diff applied)::

  FAIL  design       13 of 14 items passed, 3 s
          fail bench/inside: 72 places where the bench reaches inside the design:
          tb/nanay_srch_tb.sv:1472 dut.u_sample_buffer, ... and 67 more

The sign-off rules allow no reference into the design. The gate-level and mutant runs
also simulate flat netlists, in which the SRAM macros are named
``\u_sample_buffer.g_ant[1].u_sram.u_sram`` (mutants) or
``\u_u_sample_buffer.g_ant[1].u_sram.u_sram`` (synthesized and final netlists), and no
define tells these builds from the RTL one, so a reference that resolves in one of them
stops the bench from building in the others. The diff is kept as the failing attempt;
it is not applied.

The test therefore stands as a unit bench, ``tb_sram_faults``, which runs the whole
searcher with its kit SRAM models. Each model is watched at its BIST pins. When it takes
the zero write of its last address in the first element of March C-, three words (low,
middle and high in the array, at offsets that differ from SRAM to SRAM) get one bit
set, before the second element reads them back. Three MBIST runs corrupt disjoint sets,
so that each slice SRAM is corrupted apart from its partner and every unit is seen once
failing and once passing. MBIST_RES must then show exactly the corrupted units.

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
     - Simulated, wall time
   * - unmutated
     - ``corrupted 215: MBIST_RES 157``, ``84a: 2ab``, ``5a0: 3c3``, UNIT PASS
     - 147 us, 0.76 s (build 35 s)
   * - mutant 94, assertions on
     - ``Assertion failed ... u_march_sample1.request_in_mode`` at 3.09 us
     - aborted
   * - mutant 94, ``--no-assert``
     - ``sample1: the march never wrote its last word``, ``corrupted 84a: MBIST_RES 2a3, expected units aa``, UNIT FAIL
     - 147 us, 0.67 s

The sign-off mutant runs strip assertions, so the second mutant row is the one that
compares with them. The unit bench's self-check leaves sample1 intact while still
expecting its unit to fail, and the bench reports it. Because the bench is not the
top's sign-off bench, the sign-off count still lists mutant 94 as a survivor.

Top mutant 96: the finger state wrapper's BIST enable without reset
-------------------------------------------------------------------

In the mutant, ``u_finger_datapath.u_state.bist_en_q`` keeps its D input
(``mode_q``) and loses its asynchronous clear. The equivalence checker compared the unmutated
``sram_wrap_64x64`` with the synthesized mutant in its reset mode, with ``rst_n`` held low for two ticks and free afterwards::

  the designs differ at u_sram.A_BIST_EN in frame 1; suspect cell bist_en_q$_DFF_P_
  witness: rst_n 0, bist_mode 0

The difference is the one that the review's reasoning sets aside. When the reset is
asserted again, the golden clears ``bist_en_q`` at once, while the mutant clears it at
the first edge in reset. The checker cannot hold the reset high after its start phase
(``rst_n in both constants and reset would never leave reset``), so the constraint of
the reasoning cannot be stated to it. The proof is undecided under that constraint, and
the mutant stays reasoned. A bounded or inductive proof with the open tools, which can
state the constraint, was not run.

Top mutant 110: the sorter's window flag stuck valid in ``head_ok``
-------------------------------------------------------------------

Link 0 of the mutant pops a result of parity 1 while window 1 is closed. The same job
on ``peak_sorter`` (reset for two ticks, inputs free) finds::

  the designs differ at srt_w_ready in frame 10

The witness pushes W-link results before window 1 opens and reopens a window while its
parity is in use, which only a slice that is out of step with the top could do. The
checker holds inputs constant at most and cannot express that input protocol. The
proof is undecided, and the mutant stays reasoned.

Slice mutant 96: the reset synchronizer's test-mode select stuck off
--------------------------------------------------------------------

In test mode the slice must leave reset at the reset pin's release, with no
synchronizer delay. The unit bench ``tb_slice_test_reset`` holds ``bcast_in_valid``
high and counts the edges from the release of ``rst_n`` until ``bcast_out_valid``
rises: three in functional mode and one in test mode.

.. list-table::
   :header-rows: 1

   * - RTL
     - test_mode 0
     - test_mode 1
     - Result
   * - unmutated
     - 3 edges
     - 1 edge
     - UNIT PASS
   * - mutant 96
     - 3 edges
     - 3 edges, ``expected 1``
     - UNIT FAIL

The slice's sign-off mutants run through the top's bench, whose runs keep
``test_mode`` low, so this unit test does not change the sign-off count either.

Not done
--------

* Slice mutant 90 (the energy unit's last-lane compare inverted in ``final_wait``) was
  analysed but not tested. The mutant reloads ``final_wait`` on every head cycle but the
  last, so ``final_done`` comes one cycle early. The drain still starts after the last
  lane's write and reads lane 0 first, so only the timing of the results moves. No test
  pins that latency.
* Top mutant 0 (``cmp_advance`` ignoring ``fold_push``) was not tested. It stalls the
  sorter's pipeline whenever a slot is full, even for a result that folds into its bin.
  It would need a rate check on ``srt_w_ready``.
* The repository's unit script was run only for the two new benches, normally and with
  ``--self-check``. The other unit benches were not run.
