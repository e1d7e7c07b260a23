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
| core clock, setup at slow_1p08V_125C | 8.477 ns, 0.25 ns uncertainty, 5% OCV | met in every mode at both levels (slice +0.350 ns in signoff-02) | signoff-03, signoff-top-02, a47e10c |
| hold at fast_1p32V_m40C | 0.05 ns uncertainty | met in every mode at both levels | signoff-03, signoff-top-02, a47e10c |
| dwell: 4 x LANES hypotheses with twelve fingers tracking | 640 cycles | 520 cycles | bench, signoff-top-02, a47e10c |
| grant to lane, port flops included | 4 cycles | 2 (inner slices), 3 (outer) by construction | `doc/plan.rst` |
| slice size | 17,000 cells planned, 51,000 accepted | 42,710 cells at LANES = 24 | synth-02a, 09b1f74 |
| top size | 14,000 cells planned, 42,000 accepted | 31,257 cells | pnr-04, 4bf5894 |
| slice utilization | 52% to start | 51.9% at the floorplan, 57% routed | pnr-03, b369252 |
| outline | 5:1, channels at most 30 um | 7,088.80 x 1,417.50 um (5.00:1), channels 20.16 um | pnr-04, 4bf5894 |
| static IR drop, slice share at 1 x power | 0.9% | 0.51% (signoff-02); 0.38% by the own script after grid-01 | signoff-02, grid-01 |
| static IR drop, top share at 1 x power | 0.7% | 0.20% VDD, 0.17% VSS by the own script | grid-01, b369252 |
| static IR drop, both levels at 1.25 x | 2% per rail | 0.73% VDD, 0.69% VSS | grid-01, b369252 |
| current density at 1.25 x | 70% of the LEF DC limit | 68.7% slice (Metal1 beside the tap), 30.8% top | grid-01, b369252 |
| router markers, antennas | none | 0 and 0 at both levels | pnr-04, 4bf5894 |
| scan shift through every chain | all chains | 4 slice chains, 9 top chains pass | pnr-04, 4bf5894 |

## Status

Closed:

* RTL (frozen, below), reference model and testbench: the nine runs of the
  testbench pass on the RTL, with 100% line and branch coverage at the top.
* Both levels synthesize, place, route and stream to GDS from a clean
  checkout, with no router marker and no antenna violation; `make handoff`
  collects the views for the chip.
* Slice sign-off passed slack, clocks, constraints, crossings, routing, DRC,
  LVS, equivalence, the RTL check, power, IR and mutants in signoff-02 and
  signoff-03; the top passed slack, clocks, crossings, equivalence, routing,
  electrical and the bench in signoff-top-02.

Open (each stands in `signoff/pending` with its figure):

* See `signoff/pending` and `runs/signoff-03.rst` for the final runs'
  remaining items. The top's mutants stand at 25 of 30 and 11 of 20 control
  mutants caught, below the bars of 26 and 14.
* The slice is 2.5 times its planned cells at the smallest allowed LANES.
* Per-tap VSS currents at the top cannot be read from the solver's output
  by `scripts/ir_per_tap.py` (VDD is read); the top's VSS drop per tap rests
  on the sign-off IR check alone.

RTL freeze: declared at commit a47e10c. Later RTL changes need a reason from
a report, a review or a failing test.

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
