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
every run.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock, setup at slow_1p08V_125C | 8.477 ns, 0.25 ns uncertainty, 5% OCV | slice: met in every mode and corner | signoff-02, a549b4a |
| hold at fast_1p32V_m40C | 0.05 ns uncertainty | slice: met in every mode and corner | signoff-02, a549b4a |
| dwell: 4 x LANES hypotheses with twelve fingers | 640 cycles | 520 cycles | bench, 5f01ce2 |
| slice size | 17,000 cells planned (51,000 accepted) | 42,710 cells at LANES = 24 | synth-02a, 09b1f74 |
| top size | 14,000 cells planned (42,000 accepted) | 31,257 cells | pnr-03, 881f829 |
| slice utilization at floorplan | 52% | 51.9% | pnr-02, a549b4a |
| outline | 5:1, channels at most 30 um | 7,088.80 x 1,417.50 um, channels 20 um | pnr-03, 881f829 |
| static IR drop per rail | 2% at 1.25 x peak power (slice 0.9%, top 0.7% at 1 x) | open | -- |
| supply current density | 70% of the LEF DC limit at 1.25 x | open | -- |

## Status

Closed:

* RTL, reference model and testbench; the testbench's six runs pass on the RTL.
* Both levels synthesize, place, route and stream to GDS from a clean
  checkout, with no router marker and no antenna violation.
* Slice sign-off: slack, clocks, constraints, routing, LVS, equivalence and
  the RTL check pass.

Open (each stands in `signoff/pending` with its figure):

* Sign-off of the top and the rest of the slice's sign-off run.
* IR drop and current density per tap (`scripts/ir_per_tap.py`).
* The slice is 2.5 times its planned size at the smallest allowed LANES.

RTL freeze: not declared yet.

## Building and testing

The test command, which `.ci/run` calls:

    make test

It runs the model's self-test, the testbench on the RTL through the sign-off
command (lock, design and bench at both levels), the slice's flow through
placement, the equivalence check of its placed netlist, the floorplan check,
and the early sign-off checks of both levels.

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
