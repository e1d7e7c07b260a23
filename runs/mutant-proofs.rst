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
proof is undecided, and the mutant stays reasoned. Release 1.3's top sign-off mutant
run (record-13) draws the same mutation as number 109.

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

Slice mutant 90: ``final_wait`` loaded before the last lane
-----------------------------------------------------------

The energy unit loads ``final_wait`` with 6 when the head stage holds lane LANES-1 of a
pass's last strobe (``nc_index`` 3), and ``final_done`` is its count of 1. The mutant
inverts the lane compare: it loads ``final_wait`` in the head cycles of lanes 0 to
LANES-2 of that strobe and counts down from the cycle of the last lane. The other strobes
load nothing in either design, so ``final_done`` still comes once per pass, exactly one
cycle early. With c the head cycle of lane 23 at strobe 3, the two designs traced side
by side give:

.. list-table::
   :header-rows: 1

   * - event
     - unmutated
     - mutant
   * - tail write of lane 23 (the slot's last noncoherent write)
     - c+5
     - c+5
   * - ``final_done``
     - c+6
     - c+5
   * - ``slot_ready`` set
     - c+7
     - c+6
   * - ``drain_run`` rises, first drain read (lane 0)
     - c+8
     - c+7
   * - first ``result_out_valid`` (link free)
     - c+13
     - c+12

The drain still reads after the slot's last write, two cycles after it instead of
three, so the words it reads are final. The slot's lane masks are written only at the
first strobe of a pass in that slot, the next pass's writes go to the other slot, and
the drain order does not depend on when the drain starts. Every result word and the
order of the slice's own results are therefore unchanged, and finger groups stay
together. Only timing moves: a pass's results are offered one cycle earlier when the
drain is idle, ``room_out`` rises one cycle earlier, and under backpressure the lead
grows when a stall of ``result_out_ready`` begins in between, so the merge with the
outer slice may interleave differently.

No requirement tells the two apart. The interface note (Energy unit and results) fixes
the values, keeps a finger's words together, requires every granted lane to return
exactly its results and leaves any other order on a link free; it gives no latency for
results or room. The plan's throughput target is a rate that an earlier drain cannot
miss. A bench that caught the mutant would pin the RTL's own drain start, so none was
written, and the mutant stays reasoned.

The reasoning was checked in simulation, outside the repository, with the unmutated
slice and a renamed mutant copy on identical inputs: the slice vectors and four passes
of their own (lane 23 alone, no lane, all 24 lanes with mixed segments, one more as the
last), back to back, in three environments (random bubbles and stalls, steady flow,
frequent short stalls) with eleven seeds each. All 33 runs gave the same 178 results
(164 own, 14 outer) in the same order, with no forwarded-port difference and no slot
written while it drained; the mutant led on its own results by 0 to 4, 0 to 2 and 0 to
54 cycles in the three environments. A control copy that ends the pass after the second
strobe was reported with 59 errors. ``tb_srch_slice`` passes on the mutant too. The
comparison bench was not kept, the runs cover LANES = 24 only, and the top was not
simulated with the mutant.

Top mutant 0: the sorter's compare stage held by a full slot
------------------------------------------------------------

In the mutant, ``cmp_advance`` of ``u_peak_sorter`` loses its ``~fold_push`` term. A
link's compare stage then stops whenever its flush slot is full and the bin engine does
not take it in that cycle, also for a result that folds into the current bin or falls
below the floor. The lists stay the same and only the rate drops.

The unit bench ``tb_peak_sorter_rate`` checks the rate of the plan's throughput section:
the sorter takes one result per cycle and link while each link brings a bin's results
together, at bin widths of two and more. In each
case one window's hypotheses go to W and E in alternating runs, each link in rising
order of h. Both links offer bursts of 16 results that start in the same cycle, so both
flush slots fill together and one waits while the engine takes the other. A result that
is offered and not taken is a mismatch, and each list is checked against the bench's own
best 16 bins (bin threshold 256).

.. list-table::
   :header-rows: 1

   * - case
     - bin width
     - run per link
     - results
     - refused, unmutated
     - refused, mutant 0
   * - 0
     - 2
     - a whole bin
     - 256
     - 0
     - 8
   * - 1
     - 4
     - a whole bin
     - 512
     - 0
     - 16
   * - 2
     - 16
     - half a bin
     - 1,024
     - 0
     - 32

On the unmutated RTL the bench prints ``UNIT PASS tb_peak_sorter_rate: 3 cases, 1792
results, each taken in the cycle it was offered``; on the mutant ``MISMATCH case 0 link
E cycle 18: result h 15 offered and not taken`` and ``UNIT FAIL tb_peak_sorter_rate: 6
errors``, each in under 0.01 s after a 13 s build. Seeds 1 to 200 gave the same counts.
For the self-check every case runs at a bin width of one, where each result needs its
own table update, and the bench reports 32 of 96 cycles refused on W. The bench is not
the top's sign-off bench, so the sign-off count still lists mutant 0 as a survivor.

The stated rate does not hold for every order that the interface allows, and the bench
keeps to the orders where it does: the first result of every run stays above the floor.
The shortfall is a finding of its own in the design review ("Review of release 1.0",
P7), with its runs in ``runs/sorter-rate.rst``.

Unit script
-----------

The unit script was run whole with the new rate bench, normally and with
``--self-check``: every bench passed (133 s at two threads), and every bench reported
its bad case.

Top mutant 16: the sample SRAM wrapper's second guard cycle dropped
-------------------------------------------------------------------

Release 1.3's top sign-off mutant run (record-13) left this mutant standing, as release
1.1's runs did. It replaces
the compare that loads ``switched_q`` in ``u_sample_buffer.g_ant[1].u_sram``
(``sram_wrap_512x64``) with a constant 0::

  switched_q <= mode_q != bist_en_q;   ->   switched_q <= 1'b0;

The macro forbids any access in the cycle before and the cycle after A_BIST_EN changes.
The wrapper registers ``bist_mode`` into ``mode_q`` and drives A_BIST_EN from
``bist_en_q`` one edge later. ``busy`` covers the cycle in which the two differ and,
through ``switched_q``, the cycle after. In the mutant ``busy`` falls one cycle early, so
a waiting request reaches the macro at the first edge that samples the new A_BIST_EN.
The wrapper's own assertion reports this, but the mutant runs strip assertions. The
kit's functional model does not model the guard and reads and writes as usual, so the
data seen by the top's bench do not change.

The unit bench ``tb_sram_wrap_guard`` runs the wrapper alone with the kit's model. At
every rising edge it takes the values that the macro samples at its own pins. Where
A_BIST_EN differs from the edge before, A_MEN and A_BIST_MEN must be low at that edge and
at the one before. The check is bench code and does not depend on assertions. The bench
also checks that an enable is high exactly when a request of the selected port is taken
(``busy`` low), and keeps a reference array, so every read must return on ``rdata``, two
edges later, the word last written by either port. The stimulus is:

* directed writes and reads of 24 words in each mode, with the reads after each switch
  returning the words written in the other mode (96 reads checked)
* 2,000 toggles of ``bist_mode`` with both ports requesting in every cycle, then 2,000
  with random requests (three cycles in four per port)
* toggle spacing of 1 to 6 cycles for three toggles in four and 7 to 40 otherwise,
  random reads and writes, addresses mostly in the low 32 words

The random source is the bench's own generator with a fixed seed (``+seed=`` changes
it), so the run does not depend on the simulator's seed. The counts are checked as well:
one change of A_BIST_EN per toggle, and at least one read of a word written in the other
mode. With ``+self_check`` the bench forces the macro's A_MEN pin high in the first cycle
after A_BIST_EN rises. The force is applied to the pin and not to the wrapper's ``men``
because the wrapper's assertion would stop a build with assertions on before the bench
reports. The macro ignores A_MEN while A_BIST_EN is high, so the array stays intact.

The mutation was applied to a copy of ``rtl/`` outside the repository. Every build used
the unit script's Verilator command line with ``-j 2``, and the mutant builds also ran
with ``--no-assert``, as the mutant runs do.

.. list-table::
   :header-rows: 1

   * - RTL, build
     - Lines printed
     - Simulated, wall time
   * - unmutated, ``--assert``
     - ``UNIT PASS tb_sram_wrap_guard: 4002 changes of A_BIST_EN, no enable at the 7525
       edges next to them, 23476 accesses, 14792 reads matched (6944 across modes)``
     - 343 us, 0.016 s (build 5.3 s)
   * - unmutated, ``--assert``, ``+self_check``
     - ``MISMATCH cycle 102: A_MEN 1, A_BIST_MEN 0 at the first edge after A_BIST_EN went
       to 1``, ``MISMATCH cycle 102: A_MEN 1, A_BIST_MEN 0 with req 0, bist_req 1, busy 1,
       A_BIST_EN 1``, ``UNIT FAIL tb_sram_wrap_guard: 2 errors``
     - 343 us, 0.027 s
   * - mutant 16, ``--no-assert``
     - ``MISMATCH cycle 102: A_MEN 0, A_BIST_MEN 1 at the first edge after A_BIST_EN went
       to 1`` and 19 more printed, ``UNIT FAIL tb_sram_wrap_guard: 3098 errors``
     - 343 us, 0.017 s (build 5.6 s)
   * - mutant 16, ``--assert``
     - ``[1045000] %Error: sram_wrap_512x64.sv:77: Assertion failed in
       tb_sram_wrap_guard.dut: sram_wrap_512x64: access next to a change of A_BIST_EN``,
       then ``Verilog $stop``
     - aborted at 1.045 us, exit 1, no verdict

All 3,098 errors of the mutant are accesses at the first edge after a change, out of
4,002 changes. No read data and no enable outside the guard differed, so only the guard
check tells the mutant apart. With assertions on, the wrapper's assertion stops the run
at the same edge (cycle 102) before the bench can print a verdict, and the unit script
would count that as a failed bench. With ``+seed=1`` to ``100`` the unmutated RTL passed
every run and the mutant failed every run. A second copy of the RTL, with ``busy``
reduced to ``switched_q`` so that the first guard cycle goes instead, was also reported,
starting with ``MISMATCH cycle 302: A_MEN 1, A_BIST_MEN 0 at the last edge before
A_BIST_EN went to 1`` (3083 errors).

The bench was added to the unit script, which we ran whole at ``JOBS=2``. Every bench
passed (122 s), and with ``--self-check`` every bench reported its bad case (104 s), the
new one as ``caught  tb_sram_wrap_guard: MISMATCH cycle 102: A_MEN 1, A_BIST_MEN 0 at
the first edge after A_BIST_EN went to 1``. The bench is not the top's sign-off bench,
so the sign-off count still lists mutant 16 as a survivor. The top's mutant run was not
repeated, and the bench was not run on a netlist.

Top mutant 93: ``reach_top`` follows every search grant
-------------------------------------------------------

Mutant 93 is a survivor of release 1.3's top sign-off mutant run (record-13). In
``u_grant_arbiter`` the term ``top <= reach_top`` in the update of ``reach_top`` is stuck
at 1. The register should keep the lowest search lane that any plan of the pass granted,
and in the mutant it follows every search grant, so it holds the lowest lane of the latest
plan with search grants. The last plan withdraws the lanes from ``reach_top`` up that it
leaves free, and in the mutant it misses those that only an earlier, deeper plan granted.

A replan restores the search position, and a plan with search lanes fills lanes from the
top down until they or the window run out. Such a plan leaves free no lane that an earlier
plan granted for search, and a last plan can leave such lanes free only when it grants no
search lane, as for an EV-DO window in an odd half. The mutant then differs only if a
plan between the first and the last granted some search lanes, but fewer than the first,
before it was cut. With halves one apart the plans alternate between even and odd, so the
case takes four plans. After a resync the next half is two on, and three plans do.

The unit bench ``tb_grant_arbiter_withdraw`` drives the arbiter directly. Behind the
sample buffer two swaps are at least 1,024 beats apart while a plan takes about 100
cycles, so a second cut would need a plan held up for a whole half. The bench sets the
read half itself and swaps after a chosen number of grants, at a pass request or while a
plan waits for room. A small model starts passes as the buffer does: a request waits for
the running pass and is refused when the read half has moved. The finger state answers
after random latencies from a fixed seed per variant, and updates are stored 300 cycles
after a pass starts. The search window is an EV-DO window of 4,000 hypotheses.

The scoreboard keeps for every lane whether it holds a grant of the current plan, a grant
of a discarded plan or a withdraw, with a plan told by its half. It checks the rules of
the interface note (Grant word):

* At every pass request each lane holds a grant of the requested plan, a withdraw or no
  grant.
* When the arbiter goes idle without a request no lane holds a grant, because the next
  plan starts afresh and would withdraw none of them.
* A withdraw never goes to a lane of the current plan, or to a lane that no plan of the
  pass granted.
* No plan grants a lane twice, and no grant follows a request.

A variant must also produce its case. At one of its plan ends the pass must have had
three plans or more, and the last plan must have had lanes to withdraw that only the
first plan granted, below the search lanes of every plan in between. A variant that
falls short is an error.

.. list-table::
   :header-rows: 1

   * - variant
     - fingers
     - cuts
     - halves of the plans
     - search lanes
     - left to withdraw
     - of them the first plan's
   * - 1
     - none
     - two in search
     - 4, 6, 7
     - 81, 33, 0
     - 81
     - 48
   * - 2
     - none
     - two in search, one lane in the second plan
     - 4, 6, 7
     - 46, 2, 0
     - 46
     - 44
   * - 3
     - none
     - three in search
     - 4, 6, 8, 9
     - 91, 62, 22, 0
     - 91
     - 29
   * - 4
     - twelve
     - search, fingers, search
     - 4, 5, 6, 7
     - 83, 0, 21, 0
     - 48
     - 27
   * - 5
     - four
     - search, withdraws, search
     - 4, 5, 6, 7
     - 72, 0, 33, 0
     - 59
     - 26
   * - 6
     - twelve
     - search, search, then at the request and in the wait for room
     - 4, 6, 7 (then 8, 9)
     - 88, 20, 0
     - 48
     - 28
   * - 7
     - six EV-DO, six 1x
     - search, fingers, search
     - 4, 5, 6, 7
     - 78, 0, 16, 0
     - 72
     - 56
   * - 8
     - four
     - three in search
     - 4, 6, 8, 9
     - 91, 41, 12, 0
     - 80
     - 39

In variants 4 to 8 a first pass of half 4 takes the fingers, and room is held back until
their updates are stored, so the next plan of half 4 is search alone. The bench is built
with the unit script's compile line and runs in ``tests/unit/run.sh``. The mutated copy
was built with ``--no-assert``, as in the sign-off mutant runs, and with assertions on.

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
     - Simulated, wall time
   * - unmutated
     - ``UNIT PASS tb_grant_arbiter_withdraw: 8 variants, 23 cuts, 525 lanes left to withdraw after two or more cuts (297 of the first plan below later search lanes), each withdrawn; 0 errors``
     - 54 us, 0.009 s (build 10 s)
   * - unmutated, ``+self_check``
     - ``MISMATCH variant 1 cycle 225: 81 lanes, 15 to 95, still hold grants of discarded plans with the arbiter idle (lane 15 from the plan for half 4)``, ``MISMATCH variant 9 cycle 5527: self-check, a single cut: no triple cut with first-plan lanes left below later search lanes (2 plans, 1 cuts, 0 deep lanes)``, ``UNIT FAIL tb_grant_arbiter_withdraw: 2 errors``
     - 55 us, 0.006 s
   * - mutant 93, ``--no-assert``
     - ``MISMATCH variant 1 cycle 177: 48 lanes, 15 to 62, still hold grants of discarded plans with the arbiter idle (lane 15 from the plan for half 4)`` and one such line in each other variant, ``UNIT FAIL tb_grant_arbiter_withdraw: 8 errors``
     - 50 us, 0.007 s (build 10 s)
   * - mutant 93, assertions on
     - the same lines
     - 50 us, 0.004 s (build 10 s)

In the mutant the lanes left holding a grant are exactly the first plan's lanes of the
table in variants 1, 2 and 4 to 7. In variants 3 and 8 the lanes of the second plan below
the third plan's search lanes stay as well (69 and 68 lanes). For the self-check the
scoreboard ignores the withdraws of variant 1's last plan, and a ninth variant with a
single cut must be reported as missing its case. With 200 further seed sets, from a
scratch copy of the bench that offsets the seeds and is not kept, every variant still
produced its case on the unmutated RTL, and the mutant was reported in all eight variants
of every set. The unit script was run whole at two jobs, normally (119 s) and with
``--self-check`` (110 s), and every bench passed and reported its bad case. The bench is not the top's
sign-off bench, so the sign-off count still lists mutant 93 as a survivor.

Slice mutant 9: the slice's reset synchronizer with one stage
-------------------------------------------------------------

Slice mutants 9, 20 and 25 survived the slice's general draw in release 1.3's record
run (record-13), as they did in the earlier record runs. Each was applied to a copy of
``rtl/`` outside the repository, and the whole unit script was run on the copy twice,
once with ``--no-assert`` as in the sign-off mutant runs and once with assertions on.

In mutant 9 every reader of ``u_slice_input.u_reset_sync.stage[0]`` sees 1. The only
reader is ``stage[1]``, which then loads 1 at the first edge after ``rst_n`` rises, so in
functional mode the slice leaves reset one edge early. The interface note (Top-level
ports) rules this out: the logic behind a two-stage synchronizer leaves reset with the
second rising edge after the reset input rises, and the plan gives each slice its own
two-stage ``rst_n`` synchronizer (Clocks, resets and modes). Test mode bypasses the
synchronizer and is not changed.

The existing bench ``tb_slice_test_reset`` already catches the mutant. It holds
``bcast_in_valid`` high and counts the edges from the release of ``rst_n`` until
``bcast_out_valid`` rises, three in functional mode.

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
     - Simulated, wall time
   * - unmutated
     - ``test_mode 0: bcast_out_valid rose 3 edges after the reset pin``, ``test_mode 1: ... 1
       edges``, ``test_mode 0: ... 3 edges``, ``UNIT PASS slice test-mode reset``
     - 196 ns, under 1 ms
   * - mutant 9, ``--no-assert``
     - ``MISMATCH test_mode 0: bcast_out_valid rose 2 edges after the reset pin, expected 3``
       for both functional releases, test mode 1 edge, ``UNIT FAIL slice test-mode reset: 2
       errors``
     - 176 ns, under 1 ms
   * - mutant 9, assertions on
     - the same lines
     - 176 ns, under 1 ms

No other bench of the unit script failed on the copy (93 s with ``--no-assert``, 117 s
with assertions). ``tb_srch_slice`` starts its traffic ten cycles after the release, so
the early release does not show there. No new test was written. The bench is not the
top's sign-off bench, so the sign-off count still lists mutant 9 as a survivor.

Slice mutant 20: the march of SRAM b requests during its settle time
--------------------------------------------------------------------

The mutant is described as "the value after 'wait_count <= wait_count + 3'd1;' stuck at
1, in the logic of u_mbist_engine.u_march_b.bist_req". We read ``mbist_march`` with the
sign-off command's elaboration steps (Yosys with slang, ``proc`` and its ``opt`` passes).
The ``if`` at line 78 gets five multiplexers, and the one-bit ones carry ``bist_req`` and
``bist_we``. The mutant's multiplexer holds ``bist_req`` while ``wait_count`` counts and
sets it when the wait ends. Stuck at 1, it sets ``bist_req`` in every cycle of ENTER, in
``u_march_b`` alone. The copy used a second march module for ``u_march_b`` with
``bist_req <= 1'b1`` added to its ENTER branch.

The march then requests from the first edge in ENTER, with ``bist_we`` low and
``bist_addr`` at 0, instead of five edges later with the first write. The slice's marches
get no ``busy``, but the wrapper still gates ``A_BIST_MEN`` with its own ``busy``, which
covers the guard around the change of A_BIST_EN. The macro therefore sees two extra
reads of address 0, at the two edges after the guard and before the first write of
element 0. The march compares only the reads of RUN, and the energy unit is halted from
the start of the march, so the read data reach no output. The wrapper's read register
holds the word until the march's next read, and nothing uses it there either.

No requirement tells the two apart. The guard of the kit's datasheet (Operation Tables:
no operation one cycle before and after A_BIST_EN changes) is kept, the extra reads
change no stored word, and March C-, MBIST_RES and the times of ``mbist_done`` are
unchanged (the interface note, MBIST). The sign-off count sets aside mutants that
change only a RAM's unused reads; this one changes the march's own request, and the
record run counted it as a survivor. The whole unit script passed on the copy (105 s with ``--no-assert`` and
105 s with assertions), ``tb_sram_faults`` included, which runs MBIST through the whole
searcher.

The reasoning was checked in simulation, outside the repository. One scratch bench was
built against the unmutated RTL and against the copy, and run on identical inputs with
seeds 1 to 20. It printed at every edge all outputs of the slice and the pins of both
SRAM macros with the wrappers' read registers. Each run has two MBIST runs from idle
without a reset between, one started among the words of a pass, one with a pass's results
waiting behind a held link, a reset 0 to 5 cycles after a start, then all seven slice
passes and a last MBIST run.

.. list-table::
   :header-rows: 1

   * - compared over 20 runs (17,647 to 18,846 edges each)
     - edges that differ
   * - slice outputs, ``mbist_done`` and ``mbist_fail`` included
     - 0
   * - SRAM b, ``A_BIST_MEN`` with ``A_BIST_REN`` at address 0 (two per MBIST run, none to
       two for the runs cut by reset)
     - 207
   * - SRAM b, functional pins and read register, with A_BIST_EN 1 and A_MEN 0 in both
     - 15,482
   * - SRAM a, the same
     - 121
   * - any other pin
     - 0

The macro takes its address, data and enables from the BIST pins while A_BIST_EN is 1,
so the functional pins are not used in those edges. ``mbist_fail`` was 0 at the end of
all 100 complete MBIST runs of both designs. No test was written, because a bench that
caught the mutant would have to forbid reads that the interface allows. The mutant stays
reasoned. The comparison bench was not kept, and the top was not simulated with the
mutant.

Slice mutant 25: the result FIFO's count kept through a reset
-------------------------------------------------------------

In mutant 25, ``u_energy_unit.fifo_count`` loses its asynchronous clear and keeps its D
input, while ``fifo_write`` and ``fifo_read`` are still cleared. The difference needs a
short reset. While the slice is in reset the result link's output register is empty, so
the link takes a word from the FIFO at every edge, and the mutant's count falls by one
per edge. The slice's reset lasts the edges with ``rst_n`` low and the two edges of its
synchronizer. A pulse across two rising edges or more therefore empties the count of the
4-entry FIFO, and the two designs agree after it. After a shorter reset with the FIFO
full, the mutant offers the stale words left in the FIFO, and its count and pointers stay
out of step until the next long reset, so later passes lose results and repeat old ones.

The interface note rules this out. After ``rst_n`` alone, results and waiting reports
are lost (Resets), and every granted lane returns exactly its results, with none dropped or
repeated (Energy unit and results). No minimum width of the ``rst_n`` pulse is given, and
the top passes ``rst_n`` to the slices unsynchronized. No bench of the unit script
resets the slice with results waiting, and the script passed on the copy (95 s with
``--no-assert``, 105 s with assertions).

The unit bench ``tb_slice_reset_traffic`` runs the slice with the vectors of
``tb_srch_slice``, without the outer slice's words. In each case it holds
``result_out_ready`` low, sends the first pass and waits 400 cycles, so a result must be
waiting at the link. It then applies a reset pulse and opens the link. No pass is granted
for 300 cycles, and a result offered in that window is a mismatch. All seven passes
follow with a random ``result_out_ready``, and the slice's own 171 results must each
arrive exactly once.

.. list-table::
   :header-rows: 1

   * - case
     - ``rst_n`` pulse
     - edges with the slice in reset
     - stale words, mutant 25
   * - 0
     - one cycle, from a falling edge to the next
     - 3
     - 1
   * - 1
     - 2 ns, between two rising edges
     - 2
     - 2
   * - 2
     - eight cycles
     - 10
     - 0

Case 2 is a normal reset, which the mutant passes. With ``+self_check`` the first pulse is
left out, and the bench must report the waiting results as offered after the reset.

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
     - Simulated, wall time
   * - unmutated
     - ``UNIT PASS tb_slice_reset_traffic: 3 resets with results waiting, none offered after
       them, 513 results matched``
     - 119 us, 0.08 s (build 12 s)
   * - unmutated, ``+self_check``
     - ``MISMATCH case 0: 0300021015b88a8 (kind 0 lane 48 tag 0021 value 015b88a8) offered
       767 cycles after the reset pin rose (pulse left out for the self-check), with no pass
       since``, ``UNIT FAIL tb_slice_reset_traffic: 1 errors``
     - 119 us, 0.10 s
   * - mutant 25, ``--no-assert``
     - ``MISMATCH case 0: 035002614bf1964 (kind 0 lane 53 tag 0026 value 14bf1964) offered 3
       cycles after the reset pin rose (one-cycle pulse), with no pass since``, the same for
       case 1, unexpected and missing words in the passes after both, ``UNIT FAIL
       tb_slice_reset_traffic: 38 errors``
     - 119 us, 0.09 s (build 12 s)
   * - mutant 25, assertions on
     - the same lines
     - 119 us, 0.09 s (build 13 s)

The stale words appear on the link as soon as the slice leaves reset. After case 0 the
mutant matched 160 of the 171 results and after case 1 164, with the rest replaced by old
words. With seeds 1 to 100 the unmutated RTL passed every run, and the mutant was
reported in cases 0 and 1 of every run. The bench runs in
``tests/unit/run.sh`` with the unit script's compile line. The bench is not the slice's
sign-off bench, which is the top's, so the sign-off count still lists mutant 25 as a
survivor. The top's mutant run was not repeated.

The unit script was run whole at ``JOBS=2``. Every bench passed (131 s), and with
``--self-check`` every bench reported its bad case (118 s), the new one as ``caught
tb_slice_reset_traffic: MISMATCH case 0: 0300021015b88a8 (kind 0 lane 48 tag 0021 value
015b88a8) offered 767 cycles after the reset pin rose (pulse left out for the
self-check), with no pass since``. An earlier self-check run had reported the new bench
as not caught, because the script still searched for an older wording of the message,
and the pattern was corrected.
