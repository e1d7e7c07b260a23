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

![nanay_srch as released, 7.09 by 1.42 mm: the four slices framed, the twelve SRAMs in orange, the placed logic cells in green; supply straps and wires are not drawn](runs/top.png)

The specification is in `doc/plan.rst` (structure, clocking, floorplan, power
grid, size plan and budgets) and `doc/interface.rst` (ports, registers,
protocols), the review findings in `doc/design_review.rst`, and the notes for
chip integration in `doc/integration.rst`, `doc/pin_order.rst`,
`doc/power_grid.rst` and its per-tap table `doc/power_taps.rst`.

## Release 1.0

Release 1.0 is commit dbefbc8. `make signoff` in a clean clone of it gave
SIGNOFF PASS with the release bars (`signoff run --release`) for
`srch_slice` (run signoff-09) and for `nanay_srch` (run signoff-top-09), and
the own checks that follow passed on the same layouts (`runs/signoff-09.rst`).
The layouts had been built by the same `make` in a clean clone of commit
377f9b2, whose flow inputs are the release's; every content stamp matched, so
the run rebuilt nothing. The sign-off command refuses `--record` with
`--release`, so `runs/signoff.csv` was written before, by `--record` runs on
these layouts (`make record`), and the release runs' record check compared
against it. Figures below come from these runs unless a row names another.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at slow_1p08V_125C | 8.477 ns, 0.25 ns uncertainty, 5% OCV | met in every mode at both levels; slice +0.428 ns, top +1.011 ns, flat across both +0.712 ns | signoff-09, signoff-top-09, own checks |
| hold at fast_1p32V_m40C | 0.05 ns uncertainty | met in every mode at both levels; slice +0.076 ns, top +0.063 ns, flat +0.053 ns | signoff-09, signoff-top-09, own checks |
| dwell: 4 x LANES hypotheses with twelve fingers tracking | 640 cycles | 520 cycles | bench, signoff-top-09 |
| arbiter pass rate (review case S4) | 4 x LANES hypotheses per 640 cycles | 151 at the air rate, 116 at a beat per cycle | `make unit`, commit 38d5c85 |
| grant to lane, port flops included | 4 cycles | 2 (slices 1 and 2) and 3 (slices 0 and 3), measured by assertions on every grant of every bench run | signoff-top-09 |
| slice size | 17,000 cells estimated, 43,000 corrected plan, 51,000 accepted | 42,708 cells at LANES = 24 | signoff-09 |
| top size | 14,000 cells estimated, 31,000 corrected plan, 42,000 accepted | 31,315 cells | signoff-top-09 |
| outline | 5:1, channels at most 30 um; die at most 10,048,400 um2 (slice 1,928,500) | 7,088.80 x 1,417.50 um (5.00:1), 10,048,374 um2, slice 1,928,489 um2, channels 20.16 um | signoff-09, signoff-top-09, own checks |
| slice utilization | 52% to start | 51.9% at the floorplan, 56.7% routed | signoff-09 |
| static IR drop, slice share at 1 x power | 0.9% | 0.43% VDD, 0.43% VSS, at 35.5 mW | signoff-09 |
| static IR drop, top share at 1 x power | 0.7% | 0.21% on VDD (2.6 mV), 0.20% on VSS, at 193.9 mW in all | signoff-top-09 |
| static IR drop, both levels at 1.25 x | 2% per rail | 0.80% VDD, 0.80% VSS | own checks |
| current density at 1.25 x, every wire and via | 70% of the LEF DC limit, 60% aimed | at most 41.3% at both levels (top bay Metal1 rail); slice 40.1% VDD, 33.6% VSS in the worse orientation; 69.9% before the grid fix | own checks |
| DRC, LVS, antennas | none | 0 at both levels | signoff-09, signoff-top-09 |
| MBIST and TAP on the final netlist | proven in simulation | every bench run passes on the routed netlists from four start states (list below) | signoff-top-09 |
| scan shift through every chain | all chains | 4 slice chains, 9 top chains pass | own checks |
| clock spread and insertion delay, slow corner | spread 0.5 ns slice, 0.75 ns top; insertion 2.0 ns and 3.0 ns | slice 0.38 ns and 1.95 ns, top 0.40 ns and 2.62 ns | own checks |
| mutants caught | 85% of all, 70% of control | slice 90% and 90% (18 of 20), top 90% and 85% (17 of 20) | signoff-09, signoff-top-09 |
| coverage | 90% of lines and branches | slice 98.8% and 98.4%, top 98.4% and 96.0% | signoff-09, signoff-top-09 |
| faults planted by sign-off | each caught | SRAM bit flip, TAP decode, extra grant register: all three caught | signoff-top-09 |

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

A pass shows that every march reported done without a miscompare, not that
each march walked its whole SRAM: the SRAM models hold no faults, and a
march that skips its elements passes too (design review, C2). The
scan-shift simulation through all thirteen chains and the four-state reset
run were repeated on the release netlists in the own checks.

## Status

Closed:

* Both levels pass every check of the sign-off command at the release
  bars in one run each (signoff-09 and signoff-top-09): timing in func,
  shift and mbist at the slow, typical and fast corners, clocks,
  constraints and exceptions, crossings, equivalence, the RTL check, DRC
  and LVS on the merged GDS, antennas, electrical rules, power and static
  IR drop, the bench, coverage, mutants, gate simulation from every start,
  the record of figures and the three planted faults.
* Grid margin: the slice's rails beside its tap straps carried 69.9% of
  their DC limit at 1.25 times the power. The via stacks under the three
  tap straps were the cause and are gone; every wire and via is now at or
  below 41.3% at both levels, in both orientations of the slice, with the
  drops inside their shares (`runs/grid-02.rst`).
* Test margin: three more control mutants of the top are caught (17 of 20);
  the SRAM bit flip, a broken TAP decode and an extra grant register are
  faults that the sign-off run plants and the bench catches; assertions
  measure every grant's latency to its lane; two coverage flags show
  whether a run reaches the V3 and V4 windows (`doc/design_review.rst`,
  Closure).
* The flow now scales wire capacitance per corner as sign-off does, and its
  slack lies within 0.06 ns of sign-off's; the SRAM inputs get hold margin
  (`runs/pnr-08.rst`).
* Hand-off: `make handoff` collects every view and note; the view check
  loads the LEF and Liberty against the netlist and holds every port to its
  budget; the top's pins are fixed at the pin order note's positions and
  checked against it; the power note gives the grid and the ten taps, with
  the per-tap table written from the solver's output of both nets at both
  levels.
* Own checks on the release layouts: flat timing across both levels, scan
  shift through all thirteen chains, the net under each tap landing, IR
  drop and current density per tap, the per-tap table, the views, the pin
  order, floorplan and scan targets, clock spread and insertion delay, the
  four-state reset run. Each fails on a bad input (`make own-checks-fail`,
  25 cases, `runs/own-checks-fail.rst`).
* CI runs the test command in a clean clone with an empty home folder. It
  passed at commit dbefbc8 in 38 minutes, at two threads a group beside the
  release sign-off run (29 minutes at commit 38d5c85 at three threads).

Open: nothing stands in `signoff/pending`.

Weaknesses that pass their checks:

* The CI run takes 29 to 38 minutes, against an aim of 20.
* The top's bench runs take 40.0 s together beside the other checks of a
  sign-off run (29 s for the slice's ten), at the design's 40 s.
* One control mutant of the top survives as a miss: the sample SRAM's march
  that skips its elements. Two more are equivalent by reasoning, not by
  proof (design review, C2).
* The grant latency assertions print each burst's latency and keep no
  largest value, since synthesis refuses state in an assertion's action. A
  register added inside the arbiter ahead of its grant register would not
  be seen.
* Eight of the ten tap landings lie on slice straps that the block's
  abstract covers with its TopMetal1 obstruction; the chip places those
  vias by coordinate (`doc/power_grid.rst`). Pins there stopped the router.
* The mode SDC files source the sign-off command's procedures for the mean
  clock arrival, which a chip flow must replace (`doc/integration.rst`).
* The slice's clock insertion delay is 1.95 ns against the plan's 2.0 ns
  at the slow corner.
* The top's power in `runs/signoff.csv` is signoff-top-08's (191.8 mW),
  since a partial run counts no slice power; the release run measured
  193.9 mW.
* The worst single stretch of 640 cycles in the arbiter's rate bench holds
  79 hypotheses, where a window's short last pass meets a swap; the bar
  holds on the mean.
* The 656 slice-to-slice pins in the 20 um channels get no antenna diode,
  since the channels hold no rows. The kit's antenna deck, run by hand on
  the earlier top GDS of commit 38d5c85 with diodes not counted, reported
  no marker; it was not run on the release GDS.

RTL freeze: declared at commit a47e10c. Later RTL changes need a reason from
a report, a review or a failing test. Since then the grant arbiter fix of
commit 3e29dbe (design review V1 and V2) and the finger datapath fix of
commit 47db7a8 (V3 and V4) went in, each after a bench run that fails
without it, and commit ad63194 added assertions and two unread coverage
flags, which leave both netlists byte for byte the same.

## Building and testing

The test command, which `.ci/run` calls:

    make -j4 test

It runs the model's self-test, then four groups side by side: the testbench
on the RTL through the sign-off command at the top (lock, design, bench,
coverage); the slice's lock and design checks with the unit benches (the
slice's bench is the top's, so CI runs it once); the slice's flow
through placement, the equivalence check of its placed netlist, the
floorplan check and the slice's early sign-off checks; and the top's
synthesis with its early checks. Mutants and faults are left to the full
sign-off run.

Other targets:

* `make signoff`: every level from a clean checkout to GDS, the hand-off
  views, the sign-off run of each level at the release bars, the project's
  own checks, and the hand-off again with the per-tap table they write.
* `make record`: renews the figures of `runs/signoff.csv` that a layout
  moves, in runs of their own, since a release run only compares.
* `make handoff`: the views for the chip in `build/handoff` (GDS, LEF,
  Liberty at three corners, netlists with and without supplies, SPEF at slow
  and fast, the SDC of each mode, the integration notes, the commit and the
  files' sums).
* `make unit`: the unit benches against the reference model's vectors.
* `make own-checks`: the project's own checks on the built layouts and
  sign-off folders; `make own-checks-fail` runs each of them on a copy of its
  input with one fault put in, 25 cases, and passes only if every one fails
  (`runs/own-checks-fail.rst`).
* Layouts repeat exactly at a pinned thread count; the released ones were
  built with `NUM_THREADS=7`.

The project needs the `signoff` command for sign-off, and the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, with
OpenROAD, KLayout, Verilator, Yosys and Python 3 with NumPy. `build/` may be a
link to a scratch disk.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | RTL, one module per file; `rtl/files.f` lists them in order |
| `tb/` | the top-level testbench |
| `model/` | the Python reference model, its self-test and vector generator |
| `tests/` | unit benches, generated vectors, fault patches, scan and reset checks, own checks on bad inputs |
| `constraints/` | SDC per level and mode |
| `flow/` | floorplan, grid, placement, clock tree, routing, finishing and ECO scripts |
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configuration and the locked limits of each level |
| `tools/` | everything that names the flow's tools |
| `runs/` | the run table and the record of each run that decided something |
| `doc/` | specification, interface, review, integration and power notes |
