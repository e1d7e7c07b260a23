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

![The slice srch_slice, routed: two 256x32 SRAMs along the north edge, lanes below](runs/slice.png)

![The top nanay_srch, routed: four slices, the centre bay with the two sample buffer SRAMs at the south edge and the finger state and peak bin SRAMs at the north edge](runs/top.png)

The specification is in `doc/plan.rst` (structure, clocking, floorplan, power
grid and their budgets) and `doc/interface.rst` (ports, registers, protocols),
the review findings in `doc/design_review.rst`, and the notes for chip
integration in `doc/integration.rst`.

## Targets and results

Figures come from the runs named, at the commit given; `runs/README.rst` lists
every run and its record. "signoff-08" and "signoff-top-08" are the final
sign-off runs of this state, made in turn, the slice first, from the tree of
commit 38d5c85.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock, setup at slow_1p08V_125C | 8.477 ns, 0.25 ns uncertainty, 5% OCV | met in every mode at both levels; slice +0.293 ns, top +0.979 ns, flat across both +0.293 ns | signoff-08, signoff-top-08, own checks, 38d5c85 |
| hold at fast_1p32V_m40C | 0.05 ns uncertainty | met in every mode at both levels; slice +0.055 ns, top +0.037 ns, flat +0.037 ns | signoff-08, signoff-top-08, own checks, 38d5c85 |
| dwell: 4 x LANES hypotheses with twelve fingers tracking | 640 cycles | 520 cycles | bench, signoff-top-08, 38d5c85 |
| arbiter pass rate (review case S4) | 4 x LANES hypotheses per 640 cycles | 151 at the air rate, 116 at a beat per cycle | `make unit`, 38d5c85 |
| grant to lane, port flops included | 4 cycles | 2 (inner slices), 3 (outer) by construction | `doc/plan.rst` |
| slice size | 17,000 cells planned, 51,000 accepted | 42,708 cells at LANES = 24 | signoff-08, 38d5c85 |
| top size | 14,000 cells planned, 42,000 accepted | 31,315 cells | signoff-top-08, 38d5c85 |
| slice utilization | 52% to start | 51.9% at the floorplan, 56.6% routed | signoff-08, 38d5c85 |
| outline | 5:1, channels at most 30 um | 7,088.80 x 1,417.50 um (5.00:1), channels 20.16 um | own checks, 38d5c85 |
| static IR drop, slice share at 1 x power | 0.9% | 0.39% (4.7 mV) at 35.1 mW | signoff-08, 38d5c85 |
| static IR drop, top share at 1 x power | 0.7% | 0.21% on VDD (2.5 mV), 0.19% on VSS, at 191.8 mW in all | signoff-top-08, 38d5c85 |
| static IR drop, both levels at 1.25 x | 2% per rail | 0.75% VDD, 0.73% VSS | own checks, 38d5c85 |
| current density at 1.25 x | 70% of the LEF DC limit | 69.9% slice (Metal1 rail beside the VSS tap), 34.5% top | own checks, 38d5c85 |
| DRC, LVS, antennas | none | 0 at both levels | signoff-08, signoff-top-08, 38d5c85 |
| scan shift through every chain | all chains | 4 slice chains, 9 top chains pass | own checks, 38d5c85 |
| clock spread and insertion delay, slow corner | spread 0.5 ns slice, 0.75 ns top; insertion 2.0 ns and 3.0 ns | slice 0.39 ns and 1.61 ns, top 0.50 ns and 2.30 ns | own checks, 38d5c85 |
| mutants caught | 85% of all, 70% of control | slice 90% and 90% (18 of 20 control), top 90% and 70% (14 of 20 control) | signoff-08, signoff-top-08, 38d5c85 |

## Status

Both levels are signed off: SIGNOFF PASS for `srch_slice` in run signoff-08
and for `nanay_srch` in run signoff-top-08, both from the tree of commit
38d5c85.

Closed:

* Both levels pass every check of the sign-off command in one full run
  each at commit 38d5c85: timing in func, shift and mbist at the slow,
  typical and fast corners, clocks, constraints and exceptions, crossings,
  equivalence, the RTL check, DRC and LVS on the merged GDS, antennas,
  electrical rules, power and static IR drop, the bench, coverage, mutants
  and gate simulation from every start.
* Own checks on the final layouts (`make own-checks`): flat timing across
  both levels, scan shift through all thirteen chains, the net under each
  of the ten tap landings, IR drop and current density per tap on both
  nets, floorplan and scan targets, clock spread and insertion delay
  against the plan's bars, the four-state reset run.
* Each own check fails on a bad input: `make own-checks-fail` puts one
  fault into a copy of each check's good input, 18 cases in all
  (`runs/own-checks-fail.rst`).
* Four faults found after the RTL freeze are fixed and covered by the run
  `replanreload`, which fails before each fix: two in the grant arbiter
  (design review, Found in verification, V1 and V2) and two finger load
  races in the finger datapath (V3 and V4).
* Both levels build from a clean checkout to GDS with no router marker or
  antenna violation, and `make handoff` collects the views for the chip.
  The top's route stage stops with an error if the router leaves either.
* CI runs the test command in a clean clone with an empty home folder. It
  passed in 29 minutes at commit 38d5c85, on this machine while other runs
  shared it (25 minutes alone at commit 7abf77f).

Open (each stands in `signoff/pending` with its figure and reason):

* The slice is 2.5 times its planned cells at the smallest allowed LANES.

Weaknesses that pass their checks:

* The slice's Metal1 rail beside its VSS tap carries 69.9% of its DC
  limit at 1.25 times the power, against the 70% limit.
* The flow's RC model uses one rule set for both corners; sign-off scales
  it by 1.12 and 0.88 for max and min RC.
* The top's worst hold path, from the finger datapath's write register to
  the finger state SRAM's address, has 37 ps at the fast corner.
* The worst single stretch of 640 cycles in the arbiter's rate bench holds
  79 hypotheses, where a window's short last pass meets a swap; the bar
  holds on the mean.
* The third part of `replanreload` meets the V3 and V4 windows through load
  times tied to the present result latency. A pipeline change of a few
  cycles could move it off both, and no committed coverage point would
  show it.
* The 656 slice-to-slice pins in the 20 um channels get no antenna diode,
  since the channels hold no rows. The kit's antenna deck, run by hand on
  the final top GDS with diodes not counted (50 minutes, not a make
  target), reports no marker.

RTL freeze: declared at commit a47e10c. Later RTL changes need a reason from
a report, a review or a failing test. Since then the grant arbiter fix of
commit 3e29dbe (design review V1 and V2) and the finger datapath fix of
commit 47db7a8 (V3 and V4) went in, each after a bench run that fails
without it.

## Building and testing

The test command, which `.ci/run` calls:

    make -j4 test

It runs the model's self-test, then four groups side by side: the testbench
on the RTL through the sign-off command at the top (lock, design, bench,
coverage); the slice's lock and design checks with the unit benches (the
slice's bench is the top's, so CI runs it once); the slice's flow
through placement, the equivalence check of its placed netlist, the
floorplan check and the slice's early sign-off checks; and the top's
synthesis with its early checks. Mutants are left to the full sign-off run
(`make signoff`), where the top's take about 25 minutes.

Other targets:

* `make signoff`: every level from a clean checkout to GDS, then the whole
  sign-off run of each level and the project's own scripts.
* `make handoff`: the views for the chip (GDS, LEF, Liberty, netlists, SPEF,
  SDC) in `build/handoff`.
* `make unit`: the unit benches against the reference model's vectors.
* `make own-checks`: the project's own checks on the built layouts and
  sign-off folders; `make own-checks-fail` runs each of them on a copy of
  its input with one fault put in, and passes only if every one fails.
* Layouts repeat exactly at a pinned thread count; the recorded ones were
  built with `make -j2 handoff NUM_THREADS=7`.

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
| `tests/` | unit benches, generated vectors, fault patches, scan and reset checks |
| `constraints/` | SDC per level and mode |
| `flow/` | floorplan, grid, placement, clock tree, routing, finishing and ECO scripts |
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configuration and the locked limits of each level |
| `tools/` | everything that names the flow's tools |
| `runs/` | the run table and the record of each run that decided something |
| `doc/` | specification, interface, review, integration notes |
