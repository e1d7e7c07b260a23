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

The specification is in `doc/plan.rst` (structure, clocking, floorplan, power
grid and their budgets) and `doc/interface.rst` (ports, registers, protocols),
the review findings in `doc/design_review.rst`, and the notes for chip
integration in `doc/integration.rst`.

## Targets and results

Figures come from the runs named, at the commit given; `runs/README.rst` lists
every run and its record. "signoff-03" and "signoff-top-02" are the final
sign-off runs of this state, made from a clean worktree of commit a47e10c.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock, setup at slow_1p08V_125C | 8.477 ns, 0.25 ns uncertainty, 5% OCV | met in every mode at both levels; slice +0.293 ns, flat across both +0.293 ns | signoff-03, signoff-top-02, a47e10c |
| hold at fast_1p32V_m40C | 0.05 ns uncertainty | met in every mode at both levels; slice +0.055 ns, flat +0.041 ns | signoff-03, signoff-top-02, a47e10c |
| dwell: 4 x LANES hypotheses with twelve fingers tracking | 640 cycles | 520 cycles | bench, signoff-top-02, a47e10c |
| grant to lane, port flops included | 4 cycles | 2 (inner slices), 3 (outer) by construction | `doc/plan.rst` |
| slice size | 17,000 cells planned, 51,000 accepted | 42,710 cells at LANES = 24 | synth-02a, 09b1f74 |
| top size | 14,000 cells planned, 42,000 accepted | 31,257 cells | pnr-04, 4bf5894 |
| slice utilization | 52% to start | 51.9% at the floorplan, 57% routed | pnr-03, b369252 |
| outline | 5:1, channels at most 30 um | 7,088.80 x 1,417.50 um (5.00:1), channels 20.16 um | pnr-04, 4bf5894 |
| static IR drop, slice share at 1 x power | 0.9% | 0.39% (4.7 mV) at 35.1 mW | signoff-03, a47e10c |
| static IR drop, top share at 1 x power | 0.7% | 0.17% on VDD and on VSS (2.0 mV) | signoff-top-02, a47e10c |
| static IR drop, both levels at 1.25 x | 2% per rail | 0.73% VDD, 0.69% VSS | grid-01, b369252 |
| current density at 1.25 x | 70% of the LEF DC limit | 68.7% slice (Metal1 beside the tap), 30.8% top | grid-01, b369252 |
| router markers, antennas | none | 0 and 0 at both levels | pnr-04, 4bf5894 |
| scan shift through every chain | all chains | 4 slice chains, 9 top chains pass | pnr-04, 4bf5894 |

## Status

The slice `srch_slice` is signed off: SIGNOFF PASS in run signoff-03 at commit
a47e10c. The top `nanay_srch` is not signed off yet.

Closed:

* Slice sign-off, every check, with static IR drop of 0.39% against its 0.9%
  share and 90% of mutants caught (signoff-03).
* At the top, in signoff-top-02: slack in every mode and corner, clocks,
  constraints and exceptions, crossings, equivalence, the RTL check,
  routing, electrical rules, power, static IR drop on both nets against the
  top's 0.7% share, the bench, coverage and gate simulation from every start.
* Own checks on the final layouts: flat timing across both levels (setup
  +0.293 ns, hold +0.041 ns; grant, broadcast and result paths positive),
  scan shift through all thirteen chains, the net under each of the ten tap
  landings, floorplan and scan targets, the four-state reset run.
* Both levels build from a clean checkout to GDS with no router marker or
  antenna violation, and `make handoff` collects the views for the chip.

Open (each stands in `signoff/pending` with its figure and reason):

* Top mutants in control logic: 12 of 20 caught, the bar is 14 (all
  mutants: 28 of 30, passing).
* Top DRC did not finish within the session. The top's LVS, which read
  the slice's verdict while the slice's run was still going, passes with
  the `levels` check in a run made after the slice's PASS
  (signoff-top-lvs).
* The slice is 2.5 times its planned cells at the smallest allowed LANES.
* The air-rate pass rate of the review's case S4 is measured outside the
  repository only, and per-tap VSS currents at the top are not readable by
  `scripts/ir_per_tap.py`.

RTL freeze: declared at commit a47e10c. Later RTL changes need a reason from
a report, a review or a failing test.

## Building and testing

The test command, which `.ci/run` calls:

    make -j4 test

It runs the model's self-test, then four groups side by side: the testbench
on the RTL through the sign-off command at the top (lock, design, bench,
coverage); the same at the slice with the unit benches; the slice's flow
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
