Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: area and pins against the floorplan, budgets across the levels
and corners, the clock and power plans, and the design's own hazards. Each
row gives the failing case found, its severity, the fix now in the
specification (or why there is none) and the test or run that covers it.
The runs named are those of the top-level testbench (``+test=NAME``) and of
the flow. The status column says what those runs show on the current
design; ``runs/README.rst`` lists the runs themselves. The run named is
the first that passed; every bench run passes again in signoff-top-09, the
release run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - At a beat per cycle, a pass of 344 cycles starts at 688 with PN states
       for the old half and reads at 1,032, after the half filled at 1,024:
       it meets overwritten words, or every hypothesis is 512 chips off.
     - high
     - A pass is bound to the read half at its first grant. If the half is
       swapped before its first read, the buffer refuses the pass and the
       arbiter plans it again for the new half. A pass that has started stays
       ahead of the writer.
     - ``workload``: a beat per cycle over more than ten swaps, with stream
       pauses just before some, every peak delay and finger checked.
     - passes (``workload``, signoff-top-01)
   * - R2
     - With ``peak_ready`` low across window ends, finger sums queue behind
       search energies and undrained results are overwritten. At the air rate
       with every result above threshold, the sorter falls behind the passes.
     - high
     - A pass starts only while both result links report room. Finger reports
       keep the newest state per finger and the DRC link the newest report. A
       fold register per link keeps the sorter at one SRAM update per bin.
     - ``backpressure``: each ready held low over several windows and slots,
       fingers keep tracking, no result lost.
     - passes (``backpressure``, signoff-top-01)
   * - R3
     - EV-DO lanes dumping after word 151 meet the dump chain of the 128- and
       256-chip lanes, which still holds 8 to 16 lanes at the air rate.
     - high
     - Every dump happens on the common 128-chip strobe. An EV-DO lane stops
       adding after chip 303 and dumps at the strobe after word 191.
     - ``airrate``: EV-DO finger lanes and 256-chip search lanes in one slice,
       every sum checked. The lanes now keep dump registers read one a cycle
       by the energy unit, and an assertion there holds that no dump lands
       during the readout.
     - passes (``airrate``, signoff-top-01); the assertion runs in every run
   * - R4
     - TopMetal1 is vertical. With both taps of a pair at a bay centre, or
       placed symmetrically about it, a mirrored slice puts both taps on one
       net or a tap on the wrong net.
     - high
     - The slice's TopMetal1 straps alternate VDD and VSS at one pitch with a
       VDD strap on its centerline, the same in R0 and MY. VDD tap k on the
       bay's centre strap at x = (2k+1)W/10, VSS one strap pitch east.
     - The flow's tap list (ten coordinates), the net under each tap read
       back from the top DEF, then the grid and LVS checks at the top.
     - passes: tap nets (``scripts/check_taps.py``, pnr-04), grid and IR
       (signoff-top-02), LVS at the top (signoff-top-lvs)
   * - R5
     - The 64x64 and 256x32 SRAMs side by side need 1,201 um against a bay of
       about 1,170 um, and block Metal1 to Metal4 along the port edge.
     - medium
     - The 64x64 lies on the north edge and the 256x32 below it, pins facing
       south, with a pin channel between.
     - The floorplan check in CI (macro legality, bay, orientation, pin
       sides) and ``signoff run --early`` on the top.
     - passes (floorplan check, pnr-03)
   * - R6
     - A clean pilot at amplitude 100 with 128-chip segments gives 5.24e9
       after four segments. A 32-bit sum wraps to 0.95e9 and ranks the
       strongest path below weaker ones.
     - medium
     - Each segment energy is shifted right by ``nc_shift`` before the add,
       and the sum saturates at 2^32 - 1.
     - ``overflow``: amplitudes 100 and 127, 128-chip segments. Model
       self-test of the same case.
     - passes (``overflow``, signoff-top-01; model self-test)
   * - R7
     - ``rst_n`` alone during a ring read returns 0 or mixed bits as valid.
       ``ring_rst_n`` alone between the synchronized request and the capture
       writes a torn value.
     - medium
     - Only the handshake and synchronizer flops are reset. The holding
       registers are not, and are never reloaded during a handshake, so an
       access completes whole or is dropped.
     - ``resets``: each reset alone across the cycles of a ring write and a
       ring read, then an access in the first cycle after release.
     - passes (``resets``, signoff-top-01)
   * - R8
     - A synchronized ``trst_n`` holds the TAP in Test-Logic-Reset for two TCK
       edges, so a host that scans IR from the first edge lands in
       Run-Test/Idle.
     - medium
     - ``trst_n`` resets the controller directly and is timed against
       ``tck``. Only the TAP's outputs into ``clk`` are synchronized.
     - ``mbist``: ``trst_n`` pulsed with TCK stopped, IR scanned from the first
       edge, IDCODE and the BIST result read, and ``trst_n`` pulsed mid-march.
     - passes (``mbist``, signoff-top-01)
   * - R9
     - The MBIST start arrives at any ``clk`` cycle, so an A_BIST_EN change
       lands next to a buffer or NC access. Neither the Liberty nor the model
       shows it.
     - medium
     - The SRAM wrapper holds both memory enables low in the cycle on each
       side of an A_BIST_EN change. MBIST start first stops the scheduler and
       the buffer writes. A core reset is needed after MBIST.
     - Assertion in the SRAM wrapper. ``mbist``: started mid-pass at a beat
       per cycle, and aborted mid-march.
     - passes (``mbist``, signoff-top-01)

Considered and not changed:

* The locked cell counts (34,000 a slice, 28,000 at the top) are twice the
  planned 17,000 and 14,000. They are ceilings for the size check. LANES and
  the floorplan follow the first synthesis count, not the ceilings.
* TDO launches on the falling edge of TCK, so its route has about 10 ns of
  the 40 ns budget, not 25. The budget still holds.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - S1
     - Halves start 256 chips after a half-slot boundary, so every second
       half holds no EV-DO pilot burst. EV-DO lanes there would add data chips
       or nothing, and EV-DO fingers would feed a false sample to their
       filters.
     - high
     - Halves are numbered. Only even halves carry a burst. EV-DO hypotheses
       are granted, and EV-DO fingers are due, only in even halves.
     - ``airrate`` and ``workload``: EV-DO finger updates and EV-DO peaks
       only from even halves.
     - passes (``airrate``, signoff-top-01)
   * - S2
     - With ``peak_ready`` low, window n-1's list blocks the scan of window
       n while window n+1's results arrive, block both result links, and
       stop finger tracking.
     - high
     - Window n+1's first hypothesis is granted only after window n-1's list
       has left on the peak link. Granted results then wait at most one scan.
     - ``backpressure``: ``peak_ready`` low across several window ends,
       fingers keep tracking.
     - passes (``backpressure``, signoff-top-01)
   * - S3
     - Three passes of 344 cycles exceed a 1,024-cycle half, so a finger pass
       drifts until its grants go out before the previous update has
       returned, and the late update moves the finger by half a chip under
       the new grant.
     - high
     - A finger is granted only after its previous update is stored. Search
       lanes are granted meanwhile.
     - ``workload``: finger positions checked against the path delays over
       many halves.
     - passes (``workload``, signoff-top-01)
   * - S4
     - At the air rate, a pass bound by the earliest possible swap waits for
       the write half to fill: about 12,000 idle cycles of every 49,152.
     - high
     - Every pass is planned for the current read half. If the half is
       swapped before the pass's first read, the pass is planned again for
       the new half (the R1 fix).
     - ``airrate``: the cycles between passes stay near the pass length.
       The unit bench ``tb_grant_arbiter_rate`` (``make unit``) runs the
       sample buffer and the arbiter at a beat per cycle and at the air rate,
       with swaps landing inside plans, and fails on a mean below 4 x LANES
       hypotheses per 640 cycles or on passes more than 640 cycles apart.
     - passes: 151 hypotheses per 640 cycles at the air rate, 116 at a beat
       per cycle, passes at most 388 and 465 cycles apart. The worst single
       stretch of 640 cycles holds 79, where a window's short last pass
       meets a swap. No withdrawing grant occurs in this bench (every finger
       is 1x)
   * - S5
     - A two-entry skid buffer on the DRC link keeps slot 1's report while
       ``drc_ready`` is low, so the MAC gets a report four slots old.
     - medium
     - One report register at the east edge, overwritten by every new
       report, behind an always-ready relay. The specification says that
       ``drc_data`` can change while it waits.
     - ``backpressure``: ``drc_ready`` low over several slots, then only the
       newest report is delivered.
     - passes (``backpressure``, signoff-top-01)
   * - S6
     - The ring cannot stall. While ``rst_n`` is low, a second access either
       overwrites the held one (torn on release) or vanishes.
     - medium
     - The holding registers are never reloaded during a handshake. An
       access that arrives then, or during a core reset, returns retry
       status, and the master repeats it.
     - ``resets``: accesses during a core reset return retry and are repeated.
     - passes (``resets``, signoff-top-01)

Found in verification
---------------------

These faults were found after the RTL freeze, by benches of the top, or
for V3 by analysis that a bench then confirmed. They are the reasons for the
freeze's later RTL changes.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - V1
     - A half completes in the first cycle of a plan, the cycle in which the
       arbiter takes its snapshot of the search position. The replan
       restores the previous plan's snapshot, the pass grants hypotheses
       already measured, and the window gets more results than hypotheses.
     - high
     - A replan in a plan's first cycle keeps the search position and the
       window flags, which still hold the plan's start.
     - ``replanreload``, first part: the end of a half swept against the
       start of planning, every window's list checked.
     - passes (``replanreload``, signoff-top-06); fails on the arbiter
       before commit 3e29dbe
   * - V2
     - Software loads a finger between the arbiter's query of it and the
       last grant of its lanes. The datapath drops the pass as stale, but
       the grant clears the finger's due flag, so the finger skips the half
       given with the load and updates one half late.
     - medium
     - Each finger has a reloaded flag. A load during a query makes the
       arbiter query the finger again, and a load after the handover leaves
       the finger due and not pending.
     - ``replanreload``, second part: fingers 0 to 2 loaded in turn 0 to
       17 cycles after each swap, each finger's next update checked against
       the load's half.
     - passes (``replanreload``, signoff-top-06); fails on the arbiter
       before commit 3e29dbe
   * - V3
     - A load that waits in the datapath (its finger's previous update is
       still in the pipeline) while the arbiter queries the finger. The
       query reads the state from before the load, its write-back goes
       stale, and the arbiter cannot see it, so the finger skips the load's
       half.
     - medium
     - A query's first read waits while a load of the same finger is
       pending in the datapath.
     - ``replanreload``, third part: fingers 0 to 3 loaded in turn, one in
       each half, while the finger's update of that half is still arriving
       or being stored, each finger's next update checked against the
       load's half.
     - passes (``replanreload``, signoff-top-08); fails on the datapath
       before commit 47db7a8
   * - V4
     - A load written in the cycle of its finger's first result word. That
       word is not yet in the datapath's finger register, so the load is not
       blocked, the update is formed from the loaded position and the old
       pilot, and the dropped pass that follows leaves the arbiter's pending
       flag set. The finger never updates again until a core reset.
     - high
     - A result word of the load's finger blocks the load by its own tag.
     - ``replanreload``, third part, as V3.
     - passes (``replanreload``, signoff-top-08); fails on the datapath
       before commit 47db7a8

Closure
-------

These were found while closing with margin, from the sign-off reports and
the bench's survivors, or by reading the layout. None changes what the block
does.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - C1
     - The slice's Metal1 rail east of the VSS landing carried 69.9% of its
       DC limit at 1.25 times the power (limit 70%). The via stack under
       the landing held the rails at the landing's voltage, and they carried
       current sideways in parallel with Metal5. One ECO buffer near the tap
       could break the limit.
     - medium
     - The slice's three tap straps have no via stacks down to the rails,
       and feed them through Metal5 and the Metal4 straps beside them.
     - Own checks: density per tap on both nets at both levels, the slice
       in R0 and MY (``doc/power_taps.rst``).
     - passes: every wire and via at most 41.3% at both levels, slice 40.1% VDD and 33.6% VSS (own checks, signoff-09)
   * - C2
     - Six control mutants of the top survived the bench, which caught 14 of
       20, exactly the bar.
     - medium
     - Three new checks in ``resets`` and ``replan`` catch three of them
       (the arbiter's reach register, the ring node's armed flag, the
       core-ready wait). The finger state SRAM's BIST enable without reset
       and the sorter's window flag stuck valid are equivalent by reasoning
       (the first differs only before the first edge in reset, the second
       needs a result of a closed window, which no reset order gives). The
       sample SRAM's march that skips its elements is a miss: the bench
       cannot place a fault in an SRAM model.
     - The sign-off run's mutants.
     - 17 of 20 caught (signoff-top-09); the march skip is a listed miss; the two equivalences are reasoned, not proved
   * - C3
     - The four-cycle grant-to-lane rule was met by construction only, and
       nothing would have shown a register added on the grant path.
     - medium
     - Assertions time every grant from the arbiter's register to each
       slice's input register and tie each lane's load to the next cycle;
       they fail above four cycles and off the plan's two (inner) and three
       (outer), and print the latency.
     - Every bench run; the fault ``grant_extra_register``.
     - passes: 2 cycles for slices 1 and 2, 3 for slices 0 and 3 in every run; the fault is caught (signoff-top-09)
   * - C4
     - The SRAM bit-flip fault patch stood in the repository but no run
       planted it, and nothing showed that the bench catches a broken TAP.
     - low
     - Both are faults of the top's sign-off configuration, with a TAP
       whose IDCODE decode is moved.
     - The sign-off run's faults.
     - both caught (signoff-top-09)
   * - C5
     - The third part of ``replanreload`` reaches the V3 and V4 windows only
       through today's result latency, and no coverage point showed it.
     - low
     - Two unread flags in the finger datapath are set in branches taken
       only in those windows, so line coverage lists a missed window.
     - The sign-off run's coverage.
     - both lines covered (signoff-top-09); the V4 line is listed as uncovered when the third part is left out
   * - C6
     - The top's worst hold path, from the finger datapath's write register
       to the finger state SRAM's address, had 37 ps at the fast corner. The
       slack rested on the SRAM's hold arc (0.33 ns) and 0.08 ns of clock
       skew, not on a detour.
     - low
     - The flow gives the SRAMs' clock pins 0.05 ns more hold uncertainty,
       so that repair keeps 0.15 ns at their inputs.
     - The sign-off run's slack.
     - passes: top hold +0.063 ns, the worst path now the peak bin SRAM's BIST port (signoff-top-09)
   * - C7
     - A rebuilt slice met setup by 0.26 ns in the flow and missed it by
       0.045 ns at sign-off, on a broadcast word path. The flow used one
       wire capacitance for both corners; sign-off scales it by 1.12 and
       0.88.
     - medium
     - The flow scales its estimates and its extracted parasitics per
       corner as sign-off does, in the stages and in the views.
     - The sign-off run's slack.
     - passes: the flow within 0.06 ns of sign-off at both levels (pnr-08, signoff-09)
   * - C8
     - The pin placer chose the top's pins afresh in each build: the final
       layout had moved 151 pins and changed the order of five since the
       pin order note was given out.
     - medium
     - The top's floorplan fixes every pin at the note's position and stops
       on a port that the note lacks.
     - Own checks: ``scripts/pin_order.py --check``.
     - passes: 250 pins and 10 taps match the note (own checks, signoff-top-09)

Review of release 1.0
---------------------

The RTL of release 1.0 was read again against the interface note, for faults
that no bench run reaches. Each was first shown by a run that fails on the 1.0
RTL, kept in as it is, and the RTL was then changed. Release 1.1 carries the
fixes as a functional patch on release 1.0's routed databases. The runs are
recorded in ``runs/bench-p1p3.rst``, the patch in ``runs/eco-01.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - P1
     - A window copies its start from the search base, and a plan walks the
       sequencer one half per cycle from there to the read half. A base that
       lags by more than about 1,000 halves (``SRCH_HALF`` written as an old
       half, or the base registers never written, so that the base reloads
       half 0 every cycle) is never caught up at a beat per cycle: every swap
       restarts the walk, the plan is redone without end, and no pass starts,
       fingers included.
     - high
     - The base counts as loaded from the first read half on, and follows
       the read half one step per cycle. A window opens only once the base has
       caught up, so the walk never outlasts a half.
     - Arbiter unit bench, ``+base=never`` and ``+base=late``: a beat per
       cycle past 1,100 halves, passes and finger grants checked to go on.
     - fails on 1.0 (625 and 63 errors); passes on 1.1 (``make unit``)
   * - P2
     - (a) Finger f is handed over and granted for half H, and ``FNG_CMD``
       for f lands after the handover. Half H+1 completes before the pass's
       first read, the plan is redone and grants f again, and the write-back
       clears ``drop_done`` but leaves ``drop`` set, so f's group is dropped
       with no update done. (b) An EV-DO finger granted in an even-half plan
       that is redone for the odd half keeps ``in_flight`` with no group
       coming, and its next load arms a drop. In both, ``pending[f]`` never
       clears and f never reports again.
     - high
     - The arbiter tells the datapath which fingers a redone plan had
       granted (``fw_cancel``). A finger still in flight is cleared, a drop
       armed against the cancelled pass is disarmed, and a load in the same
       cycle arms none. No flops.
     - ``fingerreplan`` (a) and ``evdoreplan`` (b), in the ``replan`` run:
       the finger must report again from the half after its load.
     - fails on 1.0 (finger 0 silent after its load); passes on 1.1 (bench check, record-10-top and the release run signoff-top-10)
   * - P3
     - Groups that arrive after ``MBIST_GO`` mark finger reports pending
       while the march refuses their state writes, and after the march the
       link sends reports of what the march left (position 0, zero pilots)
       under real finger numbers.
     - medium
     - The finger report path halts when the march starts and stays halted
       until the core reset, as the peak sorter and the energy unit do. One
       flop and two gates.
     - ``mbisttrack``, in the ``mbistsearch`` run: ``MBIST_GO`` with twelve
       fingers tracking, no finger report after the march starts.
     - fails on 1.0 (two reports after ``MBIST_GO``); passes on 1.1 (bench check, record-10-top and the release run signoff-top-10)
   * - P4
     - Control mutant 94 of the top (the sample SRAM's march skipping its
       elements) survived, because no run puts a fault into an SRAM.
     - medium
     - A run that corrupts three words of each of the twelve SRAM models'
       arrays between the march's first write element and its first read,
       at addresses spread over each array, in three MBIST runs; MBIST_RES
       must show exactly the corrupted units. It runs in the unit bench
       ``tb_sram_faults`` (the whole searcher with the kit's SRAM models):
       the sign-off design check refuses a top bench that reaches into the
       design (``runs/mutant94-top-bench.diff``, ``runs/mutant-proofs.rst``).
     - ``make unit``: ``tb_sram_faults``.
     - unit bench catches mutant 94; the sign-off mutant run still counts it
       as a survivor, a listed miss
   * - P5
     - Control mutants 96 (the finger state SRAM's BIST enable without reset)
       and 110 (the sorter's window flag stuck valid) of the top stood as
       equivalent by reasoning only.
     - low
     - Equivalence runs of each mutant against its unmutated module, reset
       held for two cycles and inputs free afterwards
       (``tools/mutant_proofs.sh``).
     - ``runs/mutant-proofs.rst``.
     - both differ only on inputs that the reasoning rules out (a reset
       asserted again, a slice out of step with the top); the checker cannot
       state those constraints, so the proofs are undecided and both stay
       reasoned
   * - P6
     - Control mutants 90 (the energy unit's last-lane compare inverted in
       ``final_wait``) and 96 (the reset synchronizer's test-mode select
       stuck off) of the slice and 0 (the peak sorter's ``cmp_advance``
       ignoring ``fold_push``) of the top survived release 1.0's runs.
     - low
     - Slice 96: the unit bench ``tb_slice_test_reset`` counts the cycles
       from the reset's release to the first broadcast in functional and in
       test mode. Top 0: the unit bench ``tb_peak_sorter_rate`` offers
       bursts on both links together at bin widths 2, 4 and 16, and every
       result must be taken in the cycle it is offered. Slice 90 brings
       ``final_done`` one cycle early, in the cycle of the slot's last
       write, so the drain starts two cycles after that write instead of
       three. Result words, their order and the finger groups stay the
       same, and only the time at which results and ``room_out`` leave
       moves, which neither the interface note nor the plan states. No
       test was written for it, since it would pin the RTL's own drain
       latency.
     - ``make unit``: ``tb_slice_test_reset``, ``tb_peak_sorter_rate``;
       ``runs/mutant-proofs.rst``, including a side-by-side simulation of
       slice 90 in 33 runs.
     - slice 96 and top 0 caught by unit benches (not by the sign-off
       mutant run, whose bench keeps test mode low and checks no sorter
       rate); slice 90 equivalent at the slice's ports
       apart from timing that no document states, reasoned, and still a
       survivor of the sign-off mutant run
   * - P7
     - The plan gave the sorter one result per cycle and link at a bin width
       of two or more. The RTL holds it only while a link's results fold
       into its current bin: with every result above the floor, a link
       flushes for most results, both links' slots fill together, and up to
       seven in ten offered cycles are refused (the top bench's ``lanes``
       run at bin width 2: 7,962 of 11,259 on W). No run checked the rate.
     - low
     - RTL unchanged in release 1.1; the plan now states the measured rate.
       The workload run at the air rate and at a beat per cycle, with every
       result above the floor at bin widths 1 to 8, measured the dwell
       against the target, the finger reports and the grants of search
       lanes.
     - ``runs/sorter-rate.rst``: a probe copy of the workload run with the
       bin threshold and shift from plusargs.
     - open: the dwell stays at 514 to 520 cycles at a beat per cycle and
       389 to 422 at the air rate (target 640), fingers are not held; the
       stated rate itself is not met

Review of release 1.1
---------------------

Release 1.1's sign-off record and hand-off views were read against the
requirements. Each finding was first shown on release 1.1's layouts, which
the metal-only ECO of release 1.2 starts from (``runs/eco-02.rst``), and a
check that finds it was seen to fail there before the fix. Release 1.2 was not
made, and the layouts of release 1.3, laid out anew from the mended RTL,
carry each fix in the flow's normal stages (``runs/pnr-10.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - P8
     - Sign-off averaged power over the whole workload run, power-up,
       register configuration over the ring and the 2,000 cycles after the
       stream stops included. On release 1.1's layouts the slice draws
       35.07 mW over the whole run and 44.15 mW over the sustained span
       (slice 1), and the copies differ: slice 3 draws 51.86 mW. The block
       draws 192.80 mW over the whole run and 266.18 mW over the span with
       each copy at slice 3's power.
     - high
     - The workload run prints ``sustained_start_ns`` at the end of the
       first peak list after two halves and ``sustained_end_ns`` when the
       stream stops, and the locked limits set sign-off's power window to
       them. The slice's configuration measures ``u_slice3``, the copy that
       draws most.
     - Sign-off's power check of both levels over the span;
       ``runs/power-span-01.rst``.
     - measured on release 1.1; release 1.2's figures in the README
   * - P9
     - In the top's IR solve each slice is an abstract with one supply node,
       and the slice's own solve feeds it at its centre pair alone, so no
       solve carried the current that passes through a slice's straps. The
       per-tap table of release 1.1 had the top bay's pair feeding
       14.9 mA against its own load of about 43.8 mA.
     - high
     - A joint solve of both levels: the four slices' grids and cells are
       placed into the top's grid as one flat network, each instance at its
       sign-off power, at 1.25 times the span's power with the glitch
       allowance, fed at the ten tap landings. It judges the drop per rail,
       every wire and via against its DC limit, and writes the current of
       each tap and the TopVia2 cuts for the 60% aim.
     - Own checks: ``scripts/flat_grid_def.py``, ``scripts/ir_em.tcl``,
       ``scripts/ir_joint.py``; ``runs/ir-joint-01.rst``.
     - fails on a solve with its drops or power four times over and on
       currents 2.5 times over; on release 1.1's layouts at the span's
       power, each copy at its own, 0.84% per rail at 1.25 times and every
       wire and via at most 38.3% of its limit, the top bay's pair feeding
       45.5 mA (``runs/ir-joint-01.rst``); release 1.2's figures in the
       README
   * - P10
     - The top's GDS merge kept the slice's copy of the 256x32 SRAM as a
       second cell ``RM_IHPSG13_1P_256x32_c2_bm_bist$1``, and 288 renamed
       copies of kit cells in all. The merged GDS was never checked with
       the slices inside, since sign-off's top-level decks black-box them.
     - high
     - The merge reads the slice's GDS apart from the kit's files and folds
       every copy whose content equals a kit cell into that cell. The
       hand-off check fails on any cell that the kit, the slice or the top
       does not own, and on a kit cell whose content differs from the
       kit's.
     - Own checks: ``scripts/check_gds_cells.py``;
       ``runs/gds-merge-01.rst`` (DRC and LVS of the merged top with the
       slices inside).
     - the cell check fails on release 1.1's top GDS (288 second copies)
       and passes on the fixed merge and on release 1.2's GDS (362 cells);
       the kit's DRC deck on the merged top with the slices inside finds
       only fill density (no fill drawn) and off-grid markers on the kit
       SRAMs' own pins; LVS of the merged top gave no verdict (open,
       ``runs/gds-merge-01.rst``)
   * - P11
     - The view check read the slow Liberty view alone, so a fast view
       written with slow arcs, which hides hold misses at the chip, would
       have passed it.
     - medium
     - The view check runs on the slow, typical and fast views, each
       against the kit's cells of its corner, compares each port's setup
       and hold in the view with sign-off's slack at that corner, and
       checks that every delay arc gets faster from slow to typical to
       fast.
     - Own checks: ``scripts/check_views.py``; ``runs/views-01.rst``.
     - fails on a fast view with slow arcs (179 ports of output hold
       optimistic by up to 3.46 ns); passes on release 1.1's three views.
       Open weakness: the fast view shows up to 0.143 ns more input hold
       slack than sign-off (within the check's 0.20 ns tolerance), because
       its hold constraints carry no clock-tree derate.
   * - P12
     - Sign-off's activity comes from a run without cell delays, so glitch
       power is counted nowhere. The tap table sized each landing's TopVia2
       cuts at the 70% bar, not at the 60% aim.
     - medium
     - Slice 1's netlist (release 1.1's, and again release 1.3's) timed at
       the typical corner with its extracted parasitics over the whole
       sustained span, against the same
       window without delays, both priced by the same power analysis. The
       joint solve and the tap table take every instance at 1.32 times its
       sign-off power, and each landing's TopVia2 cuts are sized at the 60%
       aim, a 3 by 5 array at every landing.
     - ``runs/glitch-01.rst``, ``runs/glitch-02.rst`` (``make glitch``);
       ``scripts/tap_table.py``.
     - glitches are 23.2% of the slice's power on release 1.1's slice
       (1.302 times the untimed power) and 24.0% on release 1.3's (1.315
       times); the clock check between the two runs
       fails on a bad input; the tap table fails when a landing needs more
       than its array; measured on one slice at one corner only
   * - P13
     - The patch hung every spare flop on a live leaf, 79 of each slice's 86
       behind clock gates, where a spare serves only logic under the same
       enable. Slice insertion delay rose from 1.945 to 1.985 ns (a spare
       flop was the latest sink), the top's spread from 0.402 to 0.452 ns
       (a spare 301 um from its leaf buffer was the latest sink), and flat
       hold at ``sample_data[3]`` fell from +0.053 to +0.030 ns: the patch
       put three spare flops on ``clknet_leaf_26_clk``, the leaf of the
       port register ``u_sample_buffer.in_data[3]``, whose stubs added
       18 ps to the leaf buffer and 26 ps to the capture clock.
     - medium
     - Once the tree is built, a spare flop takes a clock only from an
       ungated leaf whose buffer is within 100 um along the axes and that
       clocks no port register. Every other spare flop has its clock pin
       tied low until a fix takes it. The spare check reports each spare
       flop's clock and fails on a gated one.
     - Own checks: ``scripts/check_spares.py`` with its clock table, flat
       timing, clock spread and insertion delay.
     - spare check fails on release 1.1's slice (79 spare flops behind
       clock gates) and passes on release 1.3's layouts (2 slice and 6 top
       spare flops clocked, none gated); clock spread and insertion delay
       0.377 and 1.820 ns in the slice, 0.501 and 2.408 ns at the top
       (``runs/pnr-10.rst``)
   * - L1
     - The full-scan check counted only scan cells, so it could not see
       ``u_finger_datapath.halted``, a plain flop outside the chains. The
       ``[frozen]`` exceptions were written from the finished layout, so
       that check could not fail on a removal.
     - low
     - The scan check counts every flop and latch, slices included, and
       fails on any outside the chains that its list does not name. A new
       layout swaps ``halted`` into a chain with every other register; it
       was a plain flop only because release 1.1's patch added it after the
       swap. Release 1.3 is a new layout and has no ``[frozen]`` section;
       the frozen list of a metal-only change is written from that change's
       own list of removed cells (``flow/eco_1_2``).
     - Own checks: ``tests/scan/run.sh``.
     - scan check fails on release 1.1's top (``halted`` outside the
       chains) and passes on release 1.3's layouts

Review of release 1.1's RTL
---------------------------

The RTL of release 1.1 was simulated again at the block's ports against the
interface note, and read against the plan's crossing list. Each fault has a
run that fails on release 1.1's RTL, kept in as it is, and passes on the
mended RTL, which is laid out anew (``runs/pnr-10.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - P14
     - The short codes lacked the inserted zero of the cdma2000 pilot PN
       sequences (period 32,767 chips in place of 32,768). From the half in
       which the zero arrives every local code is a chip off: four fingers
       on one path at 2,422 half-chips lose their pilot power (7.9e7 to 4.0e7
       in half 6 and 2.2e7 in half 7) and walk from 9,690 to 9,692 eighth-chips.
       A window whose base is jumped across the zero lists the path at 2,424
       or 2,425, and hypotheses stepped back across it get wrong energies.
       The slip repeats every 32,768 chips.
     - high
     - The package's forward and back steps insert and remove the zero, and
       the 512-chip jump takes the states whose jump meets the zero from a
       table built at elaboration. Every lane, the arbiter's base, window and
       finger steps and the finger datapath use these functions. The codes'
       period is 64 halves.
     - ``pnzero`` (entry ``pnzero+longwindow``); unit benches ``tb_pn_codes``
       (every state of both codes), ``tb_pkg`` and ``tb_srch_slice`` (passes
       5 and 6 step lanes and hypotheses across the zero); the model's
       self-test.
     - fails on 1.1 (``pnzero``, ``longwindow``, 1,034 mismatches in
       ``tb_pn_codes``); passes on the mended RTL
   * - P15
     - A finger loaded with an ``FNG_HALF`` more than about 1,000 halves
       behind the read half stops every pass at a beat per cycle: the grant
       engine walks its state one half per cycle inside the plan, and every
       swap replans and restarts the walk. With a lag of 1,000 to 1,100
       halves other fingers skip halves. A window held open while plans are
       held off for as long does the same.
     - high
     - The finger's walk, and the window sequencer's, start (plan half -
       stored half) mod 64 halves back, since the codes repeat every 64
       halves, so a catch-up takes at most 63 cycles once. The write-back
       keeps the plan's half with the walked state.
     - ``oldhalf`` (lag 4,394) and ``oldhalfnear`` (lag 1,050) in the
       ``backpressure`` entry: fingers 0 to 3 report every half, lists go
       on, finger 4 reports from the read half.
     - fails on 1.1 (finger 0 reported once in the 8 halves after the
       load); passes on the mended RTL
   * - P16
     - A finger loaded again while passes granted after its first load are
       out gets an update from before the second load: a load cleared the
       arbiter's pending flag, so the finger could be granted again with a
       pass still out, and the datapath's single in-flight, drop and
       drop-done flags could not track two passes. A dropped group cleared
       the drop armed against the next pass, its done cleared the pending
       flag of the newer pass, and one half was applied twice.
     - high
     - A load leaves the arbiter's pending flag alone, so a finger loaded
       while a pass of it is out is granted again only once that pass's
       group is back and dropped. Every group that returns, stored or
       dropped, answers with its done. The datapath keeps one in-flight and
       one drop flag per finger, set at the write-back, and an assertion
       holds that a finger is never written back while a pass of it is out.
     - ``reloadout`` in the ``airrate`` entry: the second load 0 to 600
       cycles after the first in 13 steps, every report against the
       reference.
     - fails on 1.1 from a delay of 150 cycles on; passes on the mended RTL
   * - P17
     - A window whose base is ahead of the read half opens anyway and keeps
       that base: no list comes until the read half reaches it, neither a
       base write nor ``CTRL.search`` going low ends it, and a base 2^15
       halves or more behind counts as ahead (13.7 s at the air rate).
     - medium
     - A window opens only on a base at the read half. A base ahead opens
       nothing and can be written again, and the window opens with the
       registers' values when the read half reaches the base.
     - ``baseahead`` in the ``walsh`` entry: four windows of 16 to 96
       hypotheses, the base written for H+3 and then for H, with and without
       a ``CTRL.search`` toggle, lists against the reference.
     - fails on 1.1 (no list in 8,000 cycles); passes on the mended RTL
   * - P18
     - With ``rst_n`` high, an access whose header is taken at the third or
       fourth ring edge after ``ring_rst_n`` rises is answered retry and not
       performed: the synchronizer that brings core-ready into ``ring_clk``
       was cleared by the ring reset, although the core was never in reset.
     - low
     - The core-ready and acknowledge synchronizers have no reset, so they
       follow the core while the node is held.
     - ``ringfirst`` in the ``resets`` entry: ring reset held 20, 77 and 200
       cycles, a ``DRC_NOISE`` write at ring edges 3 to 5, status 1 and the
       value read back.
     - fails on 1.1 at edges 3 and 4; passes on the mended RTL
   * - P19
     - The MBIST fail bits were set one core cycle before done and a core
       reset cleared both at once, while one synchronizer takes all ten bits
       into ``tck`` under a bound of one core period. With the clock spread,
       a Capture-DR of MBIST_RES can read a failing MBIST as done without a
       fail. The constraints' comment called the MBIST request a toggle.
     - low
     - Done rises four core cycles after the fail bits are final. A core
       reset clears done at once and the fail bits four cycles after its
       release. The clk-to-tck bound of one core period leaves more than one
       and a half core periods of that order either way, and the constraint
       gives that reason; the tck-to-clk comment calls the request a level
       one TCK period long.
     - Unit bench ``tb_sram_faults``: at the TAP's input done stays two core
       cycles away from every change of the fail bits, at the rise and at a
       core reset, and the TAP's synchronizer never holds done with other
       than the run's fail bits. A zero-delay top bench run cannot show the
       race.
     - fails on 1.1 (4 errors); passes on the mended RTL

Review of release 1.3's RTL
---------------------------

The ring node of release 1.3 was simulated again around core resets at the
block's ports, against the interface note and the requirement that no port
accepts a transfer while the logic behind it is in reset. The fault has a
run that fails on release 1.3's RTL and passes on the mended RTL, which goes
into release 1.3's layout by a metal-only change of the top
(``runs/eco-03.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - P20
     - With ``ring_rst_n`` high, a write whose header is taken at the first
       or second ring edge after ``rst_n`` falls is answered status 1, held
       through the core reset and performed after the wake-up, so the
       register reads the written value instead of its reset value. After a
       core reset shorter than two ring cycles a write can be answered
       status 1 before the core is ready. The node saw the core reset only
       through the two-stage synchronizer that brings core-ready into
       ``ring_clk``. A node that asked the core again after a reset could
       also perform a write twice, when its acknowledge was still in the
       other synchronizer as the reset came.
     - medium
     - The core reset clears the ready synchronizer at once, so the node
       answers status 2 from the first ring edge in reset. The release
       needs no synchronizer of its own, because core-ready stays low for
       32 core cycles after it and then passes both stages. An access held
       when ``rst_n`` falls is dropped, unless its acknowledge has already
       come back, and never asked again, so every register holds its reset
       value after the release. The interface note states this once, the
       plan lists the crossing and the sign-off configuration gives its
       reason.
     - ``ringcorereset`` in the ``resets`` entry: ``rst_n`` falling 5 to
       45 ns after a ring edge with the header at the first or second edge
       after it (10 cases), core resets of 3 to 20 core cycles with a header
       at every ring edge after the release (15 passes), and ``rst_n``
       falling at 39 points of a taken write's handshake; every status and
       every register read back against the note.
     - fails on 1.3 (10, 10 and 13 errors in its three parts); passes on the
       mended RTL
