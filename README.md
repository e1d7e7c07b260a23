# Nanay-SRCH

Nanay-SRCH is the pilot searcher and finger filter of a CDMA2000 1x/EV-DO
handset modem, built in IHP SG13G2 at 117.96 MHz (96 times the chip rate). It
keeps 1,024 chips of chipx2 samples from two antennas in a sample buffer,
broadcasts them to four correlator slices of 24 lanes each, and turns the
correlations into search peaks, filtered finger pilots with early-late timing,
and one DRC index per EV-DO slot. The slice `srch_slice` is hardened once and
placed four times in the top `nanay_srch`, which holds the sample buffer, the
grant arbiter, the finger datapath, the DRC estimator, the peak sorter, the
register ring node and the TAP with its memory BIST.

![nanay_srch as laid out for release 1.3 (run pnr-10, commit e043622), whose cells release 1.5 keeps in place, 7.09 by 1.42 mm: the four slices framed and drawn from their own layout, the twelve SRAMs in orange, the logic cells shaded green by how much of the area they cover, the spare cells in crimson; supply straps and wires are not drawn](runs/top.png)

The specification is in `doc/plan.rst` (structure, clocking, floorplan, power
grid, size plan and budgets) and `doc/interface.rst` (ports, registers,
protocols), the review findings in `doc/design_review.rst`, and the notes for
chip integration in `doc/integration.rst`, `doc/pin_order.rst`,
`doc/power_grid.rst` and its per-tap table `doc/power_taps.rst`.

## Releases

### Release 1.5

Release 1.5 is commit 9eb3061, signed off by runs signoff-14 and
signoff-top-14 (`runs/signoff-14.rst`): one `make signoff` in a clean clone
of that commit, with the lock beside it, built the slice from its sources,
rebuilt release 1.3's top from commit 0da2fcf under `build/start`, changed
it in metal alone, and gave SIGNOFF PASS at the release bars at both
levels, the top's `[frozen]` check against release 1.3's top included. It
stays buildable from its commit. It mends one fault of release 1.3's RTL
(design review, "Review of release 1.3's RTL"):

* P20 (medium): the ring node took a write whose header came at the first
  or second ring edge after `rst_n` fell, and performed it after the
  wake-up. The core reset now clears the node's ready synchronizer at once,
  so every header taken while `rst_n` is low is answered status 2, and an
  access held when `rst_n` falls is dropped unless its acknowledge has come
  back. After a core reset every register holds its reset value until the
  next write.

The slice's layout is release 1.3's, built from its unchanged sources. The
top's is release 1.3's with 19 pins moved between nets, three spare cells
taken and 12 nets rerouted (`runs/eco-03.rst`); no cell is added, moved,
resized or removed. The top's record was renewed by a whole `--record` run
on these layouts (`runs/record-14.rst`), after the first release run had
failed on its excepted-endpoint count alone.

### Release 1.4

Release 1.4 is commit 0a1ccfa, signed off by runs signoff-13 and
signoff-top-13 (`runs/signoff-13.rst`): one `make signoff` in a clean clone
of that commit, with the lock beside it, built both levels from the RTL and
gave SIGNOFF PASS at the release bars at both levels. It stays buildable
from its commit. It changes only the interface note, in three statements
that were false of the design: the ring node answers retry until up to
eight ring cycles after a core reset's release at 20 MHz, a sync that comes
a whole number of slots after the last one keeps the slot count, and the
port table's links name the headings of the finger, peak and DRC links.
Its RTL, constraints, flow and layouts are release 1.3's, and so are its
figures.

### Release 1.3

Release 1.3 is commit 0da2fcf, signed off by runs signoff-12 and
signoff-top-12 (`runs/signoff-12.rst`): one `make signoff` in a clean clone
of that commit, with the lock beside it, built both levels from the RTL and
gave SIGNOFF PASS at the release bars at both levels. It stays buildable
from its commit. The first release runs, signoff-11 and signoff-top-11 at
commit 6d78f60 (`runs/signoff-11.rst`), passed as well on the same layouts;
the own checks' glitch allowance was raised after them
(`runs/glitch-02.rst`). It mends six faults of release 1.1's RTL (design review,
"Review of release 1.1's RTL", P14 to P19) and lays both levels out anew
from that RTL, since the first of them changes every lane:

* P14 (high): the short codes are the standard cdma2000 pilot sequences,
  with the zero inserted after the run of 14 zeros (period 32,768 chips, 64
  halves), in every lane, in the arbiter's jumps and back steps and in the
  finger datapath.
* P15 (high): a finger loaded with an old `FNG_HALF` is caught up in at most
  63 jumps, once, instead of a walk that every swap restarted.
* P16 (high): a finger loaded again while a pass of it is out is granted
  again only once that pass is back and dropped, so every update after a
  load comes from the loaded state.
* P17 (medium): a search window opens only on a base at the read half.
* P18 (low): an access in the first cycle after `ring_rst_n` is served.
* P19 (low): the MBIST result crosses into `tck` with done four core cycles
  after the fail bits and cleared before them at a core reset.

The layouts come from one `make` of the RTL (`runs/pnr-10.rst`). The flow
builds in its normal stages what release 1.1's patch and the unreleased
metal-only ECO added: the spare clusters at placement, the spare flops'
clocks with the tree, the slice's pin diodes before global routing. The
slice keeps the released outline. A whole `--record` run of each level on
these layouts is record-13 (`runs/record-13.rst`). The commits after the
release, up to release 1.4, add records, this README's account of the
release, a correction of one case of the own checks on bad inputs
(`joint_power`) and the interface note's corrections; the RTL,
constraints, flow and sign-off configuration stay those of the release.

Known fault of releases 1.3 and 1.4, mended in release 1.5: P20 above.

### Release 1.2 (not made)

Release 1.2 was to be a metal-only ECO of release 1.1's layouts, answering
the review of release 1.1 (P8 to P13, L1). Its checks and notes are in the
tree and serve release 1.3: power over the sustained span, the joint IR and
current-density solve with the glitch allowance, one copy of each kit cell
in the hand-off GDS, the view check at three corners, the spare flops'
clock rule, every flop in a scan chain or listed. Its layouts were recorded
(record-12) but never released, and release 1.3's new layout replaces them.
The ECO's scripts stay in `flow/eco_1_2`, outside the build; they run at
commit 590e386.

### Release 1.1

Release 1.1 is commit 237c0cb, signed off by runs signoff-10 and
signoff-top-10 (`runs/signoff-10.rst`): one `make signoff` in a clean clone
of that commit, with the lock beside it, built every layout from its
sources (release 1.0's databases from commit dbefbc8, then a functional
patch) and gave SIGNOFF PASS at the release bars at both levels. It fixed
faults P1 to P3 of release 1.0 and added spare cells and the slice's pin
diodes (`runs/eco-01.rst`). It stays buildable from its commit.

Known faults of release 1.1, mended in release 1.3: P14 to P19 above. Its
power and per-tap figures are averages over the whole workload run, solved
level by level, which the review of release 1.1 found to understate peak
power and the top bay's current (P8, P9): on its own layouts the corrected
figures are 51.86 mW for the slice copy that draws most over the sustained
span and 266.18 mW for the block (`runs/power-span-01.rst`,
`runs/ir-joint-01.rst`).

Known open finding against every release: the peak sorter takes one result
per cycle and link only while a link's results fold into its current bin,
not at every bin width of two or more as the plan had it (design review P7,
`runs/sorter-rate.rst`). The throughput target still holds with every
result above the floor.

### Release 1.0

Release 1.0 is commit dbefbc8, signed off by runs signoff-09 and
signoff-top-09 (`runs/signoff-09.rst`), and stays buildable from its commit.
Its faults P1 to P3 (design review, "Review of release 1.0") were fixed in
release 1.1.

## Targets and results

The release 1.5 column gives the figures of its release runs (signoff-14
and signoff-top-14, commit 9eb3061, `runs/signoff-14.rst`) and of the own
checks of the same `make`, the joint solve at the glitch allowance of 1.32
(`runs/glitch-02.rst`). The column of releases 1.3 and 1.4 gives those of
their release runs (signoff-12 and signoff-top-12, commit 0da2fcf,
`runs/signoff-12.rst` with the tables in `runs/signoff-11.rst`;
signoff-13 and signoff-top-13, commit 0a1ccfa, `runs/signoff-13.rst`),
which are the same on the same layouts. Release 1.1's figures are in
`runs/signoff-10.rst`, with its corrected power and IR figures in
`runs/power-span-01.rst` and `runs/ir-joint-01.rst`, and release 1.0's in
`runs/signoff-09.rst`.

| target | limit | release 1.5 (signoff-14, signoff-top-14) | releases 1.3 and 1.4 (signoff-12, signoff-13) |
|---|---|---|---|
| core clock, setup at slow_1p08V_125C | 8.477 ns, 0.25 ns uncertainty, 5% OCV | slice +0.263 ns, top +0.789 ns, flat +0.558 ns | slice +0.263 ns, top +0.789 ns, flat +0.558 ns |
| hold at fast_1p32V_m40C | 0.05 ns uncertainty | slice +0.076 ns, top +0.073 ns, flat +0.070 ns (`finger_data[5]`) | slice +0.076 ns, top +0.073 ns, flat +0.070 ns (`finger_data[5]`) |
| dwell: 4 x LANES hypotheses with twelve fingers tracking | 640 cycles | 520 cycles | 520 cycles |
| arbiter pass rate (review case S4) | 4 x LANES hypotheses per 640 cycles | 157.7 at the air rate, 116.4 at a beat per cycle (`make unit`) | 157.7 at the air rate, 116.4 at a beat per cycle (`make unit`) |
| grant to lane, port flops included | 4 cycles | 2 (slices 1 and 2) and 3 (slices 0 and 3), by assertions on every grant of every bench run | 2 (slices 1 and 2) and 3 (slices 0 and 3), by assertions on every grant of every bench run |
| slice size | 17,000 cells estimated, 43,000 corrected plan, 51,000 accepted | 43,793 cells at LANES = 24, spares, ties and pin diodes not counted | 43,793 cells at LANES = 24, spares, ties and pin diodes not counted |
| top size | 14,000 cells estimated, 31,000 corrected plan, 42,000 accepted | 36,189 cells in the mended RTL's synthesis; the layout keeps release 1.3's netlist of 36,206, changed in metal by three spare cells | 36,206 cells (six jump tables of the short codes, about 800 cells each), spares and ties not counted |
| spare cells | a spare of each kind within about 100 um of every logic cell, about 1% of the cells | as release 1.3, with three spares of the top bay in use (cluster 108's inverter, NOR and mux); the free spares' worst distance 114.5 um slice, 122.9 um top, against the plan's 125 um; spare flops clocked 2 in the slice and 6 at the top, the others tied, none gated | slice 774 and 258 ties (1.48%), top bay 1,044 and 348 ties (2.49%); worst 114.5 um slice, 122.4 um top, against the plan's 125 um; spare flops clocked 2 in the slice and 6 at the top, the others tied, none gated |
| outline | 5:1, channels at most 30 um; die at most 10,048,400 um2 (slice 1,928,500) | 7,088.80 x 1,417.50 um (5.00:1), 10,048,374 um2, slice 1,928,489 um2 at 52.4% utilization, channels 20.16 um | 7,088.80 x 1,417.50 um (5.00:1), 10,048,374 um2, slice 1,928,489 um2 at 52.4% utilization, channels 20.16 um |
| peak power, sustained span | the workload's sustained span | slice 52.50 mW (`u_slice3`), block 268.04 mW (58.03 mW without the slices, each slice copy at 52.50 mW) | slice 52.50 mW (`u_slice3`), block 268.04 mW (58.03 mW without the slices, each slice copy at 52.50 mW) |
| static IR drop, slice share at 1 x power | 0.9% | 0.68% at 52.50 mW | 0.68% at 52.50 mW |
| static IR drop, top share at 1 x power | 0.7% | 0.25% VDD, 0.24% VSS at 268.04 mW | 0.25% VDD, 0.24% VSS at 268.04 mW |
| static IR drop, both levels at 1.25 x with the glitch allowance | 2% per rail | 1.19% VDD, 1.19% VSS in the joint solve (1.25 x 1.32); level drops added at 1.25 x 0.99% VDD, 0.96% VSS | 1.19% VDD, 1.19% VSS in the joint solve (1.25 x 1.32); level drops added at 1.25 x 0.99% VDD, 0.96% VSS |
| current density at 1.25 x with the glitch allowance, every wire and via | 70% of the LEF DC limit, 60% aimed | at most 56.2% in the block (Metal1, joint solve); 59.6% in the chip's TopVia2 cuts as the per-tap table sizes them | at most 56.2% in the block (Metal1, joint solve); 59.6% in the chip's TopVia2 cuts as the per-tap table sizes them |
| glitch share | counted in the power for IR and current | allowance 1.32; release 1.3's slice 1 timed draws 1.315 times its untimed power (`runs/glitch-02.rst`) | allowance 1.32; release 1.3's slice 1 timed draws 1.315 times its untimed power (`runs/glitch-02.rst`) |
| DRC, LVS, antennas | none | 0 at both levels, the top with the slices as black boxes after their own PASS; strict antenna deck 0 markers on release 1.5's top GDS and on the slice's (the `make strict-antenna` commands, in the first release run's clone) | 0 at both levels, the top with the slices as black boxes after their own PASS; strict antenna deck 0 markers (`make strict-antenna` on record-13's equal GDS) |
| MBIST and TAP on the final netlist | proven in simulation | every bench run passes on the synthesized and routed netlists from four start states (slice 20, top 22 items) | every bench run passes on the synthesized and routed netlists from four start states (slice 20, top 22 items) |
| scan shift through every chain | every flop in a chain or listed | 4 slice chains and 9 top chains pass; 8,883 slice flops, 8,797 of them in the chains and the 86 spare flops listed | 4 slice chains and 9 top chains pass; 8,883 slice flops, 8,797 of them in the chains and the 86 spare flops listed |
| clock spread and insertion delay, slow corner | spread 0.5 ns slice, 0.75 ns top; insertion 2.0 ns and 3.0 ns | slice 0.377 ns and 1.820 ns, top 0.501 ns and 2.408 ns, spare flops included | slice 0.377 ns and 1.820 ns, top 0.501 ns and 2.408 ns, spare flops included |
| mutants caught | 85% of all, 70% of control | slice 90% and 90% (18 of 20), top 93.3% and 80% (16 of 20), the same survivors as release 1.3; top survivors 16 and 93 caught by unit benches | slice 90% and 90% (18 of 20), top 93.3% and 80% (16 of 20); top survivors 16 and 93 caught by unit benches |
| coverage | 90% of lines and branches | slice 98.8% and 98.4%, top 98.6% and 96.3% | slice 98.8% and 98.4%, top 98.6% and 96.3% |
| faults planted by sign-off | each caught | SRAM bit flip, TAP decode, extra grant register: all three caught | SRAM bit flip, TAP decode, extra grant register: all three caught |
| bench time | 40 s (sign-off command) | top 37.7 s for its 11 entries beside three other runs (28.3 s in the first release run, 29.7 s in record-14) | top 25.7 s for its 11 entries |

The MBIST and TAP cases that the gate simulation runs on the routed netlists
of both levels (each bench run, from three random start states and from all
ones, on the synthesized and on the final netlist):

| case | run | check |
|---|---|---|
| IDCODE | `mbist`, `resets` | 32 bits read 0A5EC0DF after a TAP reset by `trst_n` with TCK stopped, after an IR scan of IDCODE, after a reset by TMS, and before a TAP reset in a scan |
| BYPASS | `mbist` | eight bits 5B shifted through the one-bit register come back as B6 |
| full MBIST pass of all twelve SRAMs | `mbist`, `mbistsearch` | MBIST_RES polled until done, with the fail bit and the eight unit bits (four slices, two sample buffer SRAMs, finger state, peak bins) clear; four passes in all |
| MBIST started during a search | `mbist`, `mbistsearch` | MBIST_GO 90 cycles into a peak list, and while a list leaves from a search on every lane; the run passes, and a search after a core reset gives its lists |
| MBIST cut by a core reset | `mbist` | core reset 1,300 cycles into the marches, MBIST_RES then reads not done, a new MBIST_GO runs to a pass, then search and four fingers work on the functional ports |
| TAP reset | `mbist`, `resets` | five TMS ones from Run-Test/Idle; a `trst_n` pulse while MBIST runs (IDCODE at once, the run goes on and passes); a `trst_n` pulse 14 TCK cycles into a DR scan |

A pass in the bench shows that every march reported done without a
miscompare, not that each march walked its whole SRAM, since the bench's
SRAM models hold no faults. The unit bench `tb_sram_faults` closes that gap
outside the sign-off bench: it corrupts three words of each of the twelve
SRAM models' arrays between a march's first write element and its read, in
three MBIST runs, and MBIST_RES shows exactly the corrupted units (design
review, P4). The
own checks repeat the scan-shift simulation through all thirteen chains on
the release netlists. Their four-state reset run simulates the RTL with the
kit's SRAM models.

## Status

Release 1.5 is signed off at commit 9eb3061 (`runs/signoff-14.rst`).
Closed:

* P20 has a run that fails on release 1.3's RTL, kept in as it is, and
  passes on the mended RTL (design review, "Review of release 1.3's RTL"):
  `ringcorereset` in the `resets` entry, with 10, 10 and 13 errors in its
  three parts on release 1.3's RTL.
* The mend is in release 1.3's top by a metal-only change: the sign-off's
  `[frozen]` check passes on the base layers, placement, pins, pin order
  and outline against release 1.3's top, and its equivalence and RTL
  checks prove the changed netlist against the mended RTL.
* Each of P14 to P19 has a run that fails on release 1.1's RTL, kept in as
  it is, and passes on the mended RTL (design review, "Review of release
  1.1's RTL"): `pnzero` and the unit bench `tb_pn_codes` (every state of
  both codes) for P14, `oldhalf` and `oldhalfnear` for P15, `reloadout` for
  P16, `baseahead` for P17, `ringfirst` for P18, and the MBIST result checks
  of the unit bench `tb_sram_faults` for P19, which a zero-delay top bench
  run cannot show. The runs of release 1.0's P2 (`fingerreplan`,
  `evdoreplan`) forced their replans with the walk that P15 removed; they
  now cut a plan with a stopped stream during three catch-up walks, and
  show the cut in the fingers' first reports.
* Release 1.3's layouts come from the RTL in one `make` (`runs/pnr-10.rst`),
  with the spare cells, the spare flops' clock rule and the slice's pin
  diodes in the normal stages, and the slice at its released outline.
* The record runs (record-13, and record-14 for the changed top) and the
  release runs of releases 1.3, 1.4 and 1.5 give SIGNOFF PASS at both
  levels. Release 1.3's layouts came out byte for byte equal from every
  clean build of them, the start of release 1.5's change included.
* Every own check of the release `make` passes: floorplan, taps, IR and
  density per tap, the joint IR and current-density solve with the glitch
  allowance, the views at three corners, the GDS cells, the hand-off SDC,
  pin order, spares, flat timing, clocks, scan shift through all thirteen
  chains and the four-state reset run.
  `make own-checks-fail` runs each own check on a bad input, and all 42
  cases fail as they must on release 1.5's folders
  (`runs/own-checks-fail.rst`).
* Each surviving mutant of the record and release runs has a unit bench
  that fails on it or a written reasoning (`runs/mutant-proofs.rst`); top
  mutants 16 and 93 and slice mutant 25 got their benches with release
  1.3, and release 1.5's runs keep the same survivors. The sign-off count
  does not read the unit benches.

Open:

* LVS of the merged top with the slices inside has no verdict: the kit's
  deck stalls on the via cells' pins, and the kit's SRAM CDL names a
  resistor differently from its layout (`runs/gds-merge-01.rst`, on release
  1.1's layouts). Sign-off's own top-level DRC and LVS take the slice as a
  black box once the slice has passed.
* Design review P7: the peak sorter's rate with every result above the floor
  (`runs/sorter-rate.rst`). The throughput target holds, the plan's rate
  per link does not; the RTL is unchanged. Nothing stands in
  `signoff/pending`.

Weaknesses that pass their checks, and misses:

* A finger loaded a second time in its due half, after its grant and while
  that pass is out, is updated first in the next half: the pass granted
  before the load is dropped, and the one-pass rule keeps the half from
  being granted again. The interface note allows it ("first updated in the
  read half at its load or in the next half that it is due in").
* `latecut`, in the `replan` run, no longer cuts a plan three times: it
  relied on the long catch-up walk that P15 removed, and the finger it
  loaded 3,000 halves back is now caught up in 55 jumps. The withdraws
  after a plan cut two and three times are tested only by the unit bench
  `tb_grant_arbiter_withdraw`, which drives the arbiter alone, so the top's
  sign-off count keeps control mutant 93 as a survivor.
* P19's order is shown by the unit bench and by reasoning on the bound:
  sign-off's timer does not time the clear-to-output arcs of a core reset,
  so the reset side of the order rests on that reasoning. In four-state
  simulation the fail bits are unknown until four cycles after the first
  core reset ends, with done 0.
* `reloadout` and `oldhalf` expect a loaded finger's first update in the
  read half at its load, and load early enough in the half for that; a
  design that grants the finger a half later would fail them. The
  reference still accepts a report of the old state up to 200 cycles after
  a load.
* `pnzero`'s first window still lists the path first on release 1.1's RTL;
  only the reference's exact list comparison catches the fault there, and
  its checks of the number of lists and reports have not been seen to fail.
* Control mutant 94 of the top (the sample SRAM's march skipping its
  elements) is caught by the unit bench `tb_sram_faults`, not by the
  sign-off's mutant run, whose design check refuses a top bench that
  reaches into the design (`runs/mutant94-top-bench.diff`,
  `runs/mutant-proofs.rst`). Control mutants 96 and 109 of the top stay
  equivalent by reasoning, slice mutant 90 with 33 side-by-side
  simulations and slice mutant 20 with 20. Top mutant 16 and slice mutants
  9 and 25 are caught by unit benches only, since the sign-off bench keeps
  the SRAM wrappers' guard cycles, the slice's reset depth and short reset
  pulses out of sight.
* Few spare flops keep a clock (2 in the slice, 6 at the top): the tree
  fills its ungated leaves to the fanout limit of 8, so a fix that uses a
  tied spare flop draws a clock wire from a leaf near it. The spare check
  does not judge the length of a kept spare's clock stub.
* The glitch allowance of 1.32 rests on one slice at the typical corner
  (release 1.3's slice 1 drew 1.315 times its untimed power,
  `runs/glitch-02.rst`); the other slices and corners were not timed.
* The top's 463 repeaters and relays in the channels have no spare of their
  own; a fix there is a rebuffer that the slices' spares cannot serve.
* The bench's ring tasks hand each access to a server process, so that the
  simulator compiles the access once (the bench's build fell from 44 to 4
  minutes). Two overlapping calls of the same ring task now fail the run
  instead of queueing; no run makes them.
* `ringcorereset` judges the note's bound of eight ring cycles of retry
  with about 12 ns to spare at 20 MHz, knows the first status 1 of a pass
  only to within three ring edges, and writes only: reads, and
  `ring_rst_n` falling together with `rst_n`, are not run around a core
  reset.
* Spare cluster 108 beside the ring node has given its inverter, NOR and
  mux to release 1.5's change; the free spares of those kinds now lie up
  to 122.9 um from the cells there, against the plan's 125 um.
* The grant latency assertions print each burst's latency and keep no
  largest value, since synthesis refuses state in an assertion's action.
* The worst single stretch of 640 cycles in the arbiter's rate bench holds
  79 hypotheses, where a window's short last pass meets a swap; the bar
  holds on the mean.

RTL freeze: declared at commit a47e10c. Later RTL changes need a reason from
a report, a review or a failing test. After release 1.0, commit 504435f
fixed faults P1 to P3 after the runs of commit 3914a20 had failed on the 1.0
RTL. After release 1.1, the RTL changes of release 1.3 mend P14 to P19, each
after a run that fails on release 1.1's RTL, and the slice's floorplan keeps
its outline because the grown netlist broke the die area limit. After
release 1.4, the RTL change of release 1.5 mends P20 after the run
`ringcorereset` failed on release 1.3's RTL.

## Building and testing

The test command, which `.ci/run` calls:

    make -j4 test

`.ci/run` in a clean clone of commit 9eb3061, with an empty home folder,
passed in 11 minutes on a machine of 15 cores beside the release run's own
checks (9 minutes at commit 65af0c5 on an idle machine), against CI's aim
of 20. It
runs the model's self-test, then four groups side by side: the testbench
on the RTL through the sign-off command at the top (lock, design, bench,
coverage); the slice's lock and design checks with the unit benches (the
slice's bench is the top's, so CI runs it once); the slice's flow
through placement, the equivalence check of its placed netlist, the
floorplan check and the slice's early sign-off checks; and the top's
synthesis with its early checks. Mutants and faults are left to the full
sign-off run.

Other targets:

* `make signoff`: the slice from a clean checkout to GDS (synthesis,
  floorplan, grid, placement with the spare cells, clock tree with the
  spare flops' clocks, routing, fill and views), release 1.3's top rebuilt
  by its own `make` from commit 0da2fcf under `build/start` and changed in
  metal by the top's finish stage, the top's synthesis of the mended RTL as
  the equivalence reference, the hand-off views (about seven minutes at
  seven threads in all), the sign-off run of each level at the release
  bars, the slice first, the project's own checks, and the hand-off again
  with the per-tap table they write.
* `make record`: whole `--record` runs of both levels, the slice first,
  which renew `runs/signoff.csv`; a release run only compares.
* `make glitch`: the glitch share of slice 1, timed against untimed over
  the sustained span (about an hour).
* `make handoff`: the views for the chip in `build/handoff` (GDS, LEF with
  the landing pins, Liberty at three corners, netlists with and without
  supplies, SPEF at slow and fast, the timer-written SDC of each mode, the
  integration notes, the commit and the files' sums).
* `make strict-antenna`: the kit's antenna deck with diodes not counted, on
  both final GDS (20 minutes for the slice, 51 for the top, on one core each).
* `make unit`: the unit benches against the reference model's vectors, the
  exhaustive check of the short codes, the arbiter's long P1 runs, the
  sorter's rate bench, the SRAM fault run and the slice's test-mode reset.
* `make own-checks`: the project's own checks on the built layouts and
  sign-off folders; `make own-checks-fail` runs each of them on a copy of its
  input with one fault put in, and passes only if every one fails
  (`runs/own-checks-fail.rst`).
* `make picture-top`, `make picture-slice`: the layout pictures in `runs/`,
  drawn from a stage's DEF (`STAGE=finish` by default).
* Layouts repeat exactly at a pinned thread count; release 1.3's were built
  with `NUM_THREADS=7`, and the Makefile pins the start's build at seven.
* The scripts of the unreleased metal-only ECO on release 1.1's layouts stay
  in `flow/eco_1_2`, outside the build; they run at commit 590e386.

The project needs the `signoff` command for sign-off, and the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, with
OpenROAD and its static timer `sta`, KLayout, Verilator, Yosys and Python 3
with NumPy. `build/` may be a link to a scratch disk.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | RTL, one module per file; `rtl/files.f` lists them in order |
| `tb/` | the top-level testbench |
| `model/` | the Python reference model, its self-test and vector generator |
| `tests/` | unit benches, generated vectors, fault patches, scan and reset checks, own checks on bad inputs |
| `constraints/` | SDC per level and mode |
| `flow/` | floorplan, grid, placement, clock tree, routing, finishing and ECO scripts; the top's `finish.tcl` is release 1.5's metal-only change, and `flow/eco_1_2` holds the unreleased metal-only ECO of release 1.1's layouts, outside the build |
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configuration and the locked limits of each level |
| `tools/` | everything that names the flow's tools |
| `runs/` | the run table and the record of each run that decided something |
| `doc/` | specification, interface, review, integration and power notes |
