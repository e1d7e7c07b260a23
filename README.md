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

![nanay_srch as patched for release 1.1, whose placement release 1.2 keeps, 7.09 by 1.42 mm: the four slices framed, the twelve SRAMs in orange, the placed logic cells in green (the spare clusters show as dots in the top bay); supply straps and wires are not drawn](runs/top.png)

The specification is in `doc/plan.rst` (structure, clocking, floorplan, power
grid, size plan and budgets) and `doc/interface.rst` (ports, registers,
protocols), the review findings in `doc/design_review.rst`, and the notes for
chip integration in `doc/integration.rst`, `doc/pin_order.rst`,
`doc/power_grid.rst` and its per-tap table `doc/power_taps.rst`.

## Releases

### Release 1.2 (open)

Release 1.2 is not signed off yet. Its layouts are release 1.1's with a
metal-only ECO, and a whole `make record` of both levels on them (record-12,
`runs/record-12.rst`) gave SIGNOFF PASS for the slice; the top's figures
are in that record. The release run, one clean `make signoff` with
`--release` at both levels and the lock beside it, has not been made. It
rebuilds release 1.1's databases from commit 237c0cb under `build/start`
(release 1.0's inside them from dbefbc8) and then runs the ECO, so it takes
about five hours.

It answers the review of release 1.1 (design review, "Review of release
1.1", P8 to P13 and L1):

* Power is measured over the workload's sustained span, which the bench
  marks with `sustained_start_ns` and `sustained_end_ns` and the locked
  limits name as sign-off's power window (P8). The slice's configuration
  measures `u_slice3`, the copy that draws most over the span.
* A joint IR and current-density solve of both levels, the slices' grids
  and cells inside the top's, at 1.25 times the span's power with the
  measured glitch allowance (P9, P12), writes the per-tap table. Sign-off's
  `ir` check still passes at each level.
* The hand-off GDS holds one copy of each kit cell, and a check fails on any
  cell that the kit, the slice or the top does not own (P10).
* The view check runs on the slow, typical and fast views (P11).
* The metal-only ECO (`runs/eco-02.rst`): spare flops keep a clock only from
  an ungated leaf within reach and clock no port register, the others are
  tied (P13), which restores the flat hold margin of `sample_data[3]`;
  `u_finger_datapath.halted` moves onto a spare scan flop in chain 6 (L1).
  No cell is added, removed, moved or resized. The register and the spare
  swap names, so that the equivalence checks pair the live flop with the
  RTL's register, and the `[frozen]` check keeps base layers, placement,
  pins, pin order and outline against release 1.1's databases with those
  two names excepted, from the ECO's own list.

The RTL is release 1.1's. The bench prints the two span figures and is
otherwise unchanged.

### Release 1.1

Release 1.1 is commit 237c0cb (tag `release-1.1`), signed off by runs signoff-10 and
signoff-top-10 (`runs/signoff-10.rst`): one `make signoff` in a clean clone
of that commit, with the lock beside it, built every layout from its
sources (release 1.0's databases from commit dbefbc8, then the patch) and
gave SIGNOFF PASS at the release bars at both levels, the slice first.

It fixes faults P1 to P3 of release 1.0 (design review, "Review of release
1.0") by a functional patch on release 1.0's routed databases, adds spare
cells at both levels and pin diodes on the slice's channel pins, and
corrects the hand-off (supply pins at the tap landings, a mode SDC written
by the timer, the strict antenna run). The `[frozen]` check passed at both
levels against release 1.0's databases: placement, pins, pin order and
outline kept, with the 745 top gates that the patch swept named as
exceptions.

The patch (`runs/eco-01.rst`):

| | `srch_slice` | `nanay_srch` |
|---|---|---|
| endpoints changed | 0 | 246 |
| cells added: patch logic and repair, spares, spare ties, pin diodes | 0, 774, 258, 272 | 821, 990, 330, 0 |
| start cells removed, resized, moved | 0, 0, 0 | 745, 0, 0 |
| nets rerouted | 608 | 2,088 |
| flow slack, slow setup, before and after | +0.368, +0.361 ns | +0.949, +0.808 ns |
| flow slack, fast hold, before and after | +0.083, +0.082 ns | +0.054, +0.059 ns |

Release 1.1's power and per-tap figures in its runs are averages over the
whole workload run, solved level by level, which the review of release 1.1
found to understate peak power and the top bay's current (P8, P9). On
release 1.1's own layouts the corrected figures are 44.15 mW for the
measured slice over the sustained span (35.07 over the whole run), 51.86 mW
for the copy that draws most, 266.18 mW for the block with each copy at
that power (192.80), and a joint drop of 0.84% per rail at 1.25 times the
span's power with each copy at its own, against the level-by-level sum of
0.80% (`runs/power-span-01.rst`, `runs/ir-joint-01.rst`). The glitch share
(P12) comes on top of these.

Known open finding against release 1.1 (and 1.0): the peak sorter takes one
result per cycle and link only while a link's results fold into its current
bin, not at every bin width of two or more as the plan had it (design
review P7, `runs/sorter-rate.rst`). The throughput target still holds with
every result above the floor.

Release 1.1 stays buildable from its commit, and `make start` rebuilds its
finished databases under `build/start` for release 1.2's ECO.

### Release 1.0

Release 1.0 is commit dbefbc8 (tag `release-1.0`), signed off by runs signoff-09 and
signoff-top-09 (`runs/signoff-09.rst`). It stays buildable from its commit,
and release 1.1's own `make base` rebuilds its routed databases for the
patch, inside `build/start`. Known faults
(design review, "Review of release 1.0"), fixed in release 1.1:

* P1 (high): a search base that lags the read half by more than about 1,000
  halves (`SRCH_HALF` written as an old half, or the base registers never
  written) keeps the arbiter replanning: no pass starts, fingers included.
* P2 (high): a finger load followed by a replan leaves the finger without
  reports until a core reset.
* P3 (medium): after `MBIST_GO` the finger link goes on sending reports,
  read from the state that the march left.

It also has the sorter's rate shortfall (P7), which release 1.1 keeps.

## Targets and results

The release 1.2 column gives the figures of the ECO layouts' record run
(record-12, commit 5ad9929, `runs/record-12.rst`) and of the own checks on
its folders, not of a release run. The release 1.1 column gives the figures
of its release runs (signoff-10 and signoff-top-10, commit 237c0cb,
`runs/signoff-10.rst`). Its power and IR figures are averages over the whole
workload run, solved level by level (design review P8, P9); the corrected
figures for release 1.1's layouts follow them in brackets
(`runs/power-span-01.rst`, `runs/ir-joint-01.rst`). Release 1.0's figures
are in `runs/signoff-09.rst`.

| target | limit | release 1.2 layouts (record-12) | release 1.1 (signoff-10, signoff-top-10) |
|---|---|---|---|
| core clock, setup at slow_1p08V_125C | 8.477 ns, 0.25 ns uncertainty, 5% OCV | slice +0.422 ns, top +0.884 ns, flat +0.694 ns | slice +0.422 ns, top +0.884 ns, flat +0.693 ns |
| hold at fast_1p32V_m40C | 0.05 ns uncertainty | slice +0.075 ns, top +0.063 ns, flat +0.057 ns | slice +0.075 ns, top +0.052 ns, flat +0.030 ns (`sample_data[3]`) |
| dwell: 4 x LANES hypotheses with twelve fingers tracking | 640 cycles | 520 cycles | 520 cycles; 514 to 520 with every result above the floor (P7, `runs/sorter-rate.rst`) |
| arbiter pass rate (review case S4) | 4 x LANES hypotheses per 640 cycles | RTL unchanged | 157.7 at the air rate, 116.4 at a beat per cycle (`make unit`, commit 504435f) |
| grant to lane, port flops included | 4 cycles | RTL unchanged | 2 (slices 1 and 2) and 3 (slices 0 and 3), by assertions on every grant of every bench run |
| slice size | 17,000 cells estimated, 43,000 corrected plan, 51,000 accepted | 42,708 cells at LANES = 24, spares, ties and pin diodes not counted | the same |
| top size | 14,000 cells estimated, 31,000 corrected plan, 42,000 accepted | 31,433 cells, spares and ties not counted | the same |
| spare cells | a spare of each kind within about 100 um of every logic cell, about 1% of the cells | release 1.1's cells; slice 4 spare flops clocked and 82 tied, top 78 clocked, 31 tied and 1 used (`halted`); every clocked spare on an ungated leaf | slice 774 and 258 ties (1.50%), top bay 990 and 330 ties (2.64%); worst 117.0 um slice, 115.7 um top, against the plan's 125 um; 79 of each slice's 86 spare flops behind clock gates |
| outline | 5:1, channels at most 30 um; die at most 10,048,400 um2 (slice 1,928,500) | release 1.0's, held by the frozen check | 7,088.80 x 1,417.50 um (5.00:1), 10,048,374 um2, slice 1,928,489 um2, channels 20.16 um |
| peak power, sustained span | the workload's sustained span | slice 51.73 mW (`u_slice3`), block 265.43 mW with each copy at that power | 35.07 mW slice, 192.80 mW block over the whole run [over the span: 44.15 mW slice 1, 51.86 mW slice 3, 266.18 mW block] |
| static IR drop, slice share at 1 x power | 0.9% | 0.63% at 51.73 mW | 0.42% VDD, 0.43% VSS at 35.07 mW [0.53% at 44.15 mW] |
| static IR drop, top share at 1 x power | 0.7% | 0.27% at 265.4 mW in all | 0.21% VDD, 0.20% VSS at 192.8 mW [0.25% at the span's top power] |
| static IR drop, both levels at 1.25 x with the glitch allowance | 2% per rail | joint solve at 1.25 x 1.31 of 265.43 mW: 1.144% VDD, 1.167% VSS | 0.80% VDD, 0.79% VSS, level drops added [joint solve 0.84% per rail, no glitch allowance] |
| current density at 1.25 x with the glitch allowance, every wire and via | 70% of the LEF DC limit, 60% aimed | joint solve: at most 52.3% (Metal1 rail in the top bay), Metal5 42.6%, TopMetal1 26.0%; the chip's TopVia2 at the landings need up to 14 cuts for 60%, 15 in the 3 by 5 array | at most 41.4% [joint solve 38.3%, no glitch allowance] |
| glitch share | counted in the power for IR and current | timed slice 1.30 times its untimed power, allowance 1.31 (`runs/glitch-01.rst`) | not counted |
| DRC, LVS, antennas | none | slice 0; top 0 (slice black-boxed after its PASS); strict antenna deck 0 markers at both levels | 0 at both levels; strict antenna deck 0 markers |
| GDS cells | one copy of each kit cell, no foreign cell | slice 217 cells, top 362 cells (kit 335, slice 22, top 5), check passes | 288 renamed copies in the top's GDS, among them `RM_IHPSG13_1P_256x32_c2_bm_bist$1` |
| frozen | release 1.2 against release 1.1: base layers, placement, pins, pin order, outline | kept at both levels, 0 cells added, removed, moved or resized; 159 slice nets and 66 top nets rerouted (sign-off's counts) | against release 1.0: placement, pins, pin order and outline kept, 745 swept top gates excepted |
| MBIST and TAP on the final netlist | proven in simulation | every bench run passes on the routed netlists from four start states (list below) | the same |
| scan shift through every chain | every flop in a chain or listed | 4 slice chains, 9 top chains pass; 8,883 slice flops, 41,167 at the top with the slices, every one outside the chains listed (TAP, spares, the old `halted`) | 4 and 9 chains pass; `halted` outside the chains, unseen by the check |
| clock spread and insertion delay, slow corner | spread 0.5 ns slice, 0.75 ns top; insertion 2.0 ns and 3.0 ns | slice 0.378 ns and 1.945 ns, top 0.424 ns and 2.645 ns, spare flops included | slice 0.418 ns and 1.985 ns, top 0.452 ns and 2.674 ns |
| views | each corner's view against the kit's cells of that corner | slow, typical and fast views of the top pass (own checks on record-12) | slow view only checked; all three pass the new check (`runs/views-01.rst`) |
| mutants caught | 85% of all, 70% of control | slice 90% and 90%, top 90% and 85% | slice 90% and 90% (18 of 20), top 90% and 85% (17 of 20) |
| coverage | 90% of lines and branches | slice 98.8% and 98.4%, top 98.4% and 96.1% | slice 98.8% and 98.4%, top 98.4% and 96.1% |
| faults planted by sign-off | each caught | all three caught | SRAM bit flip, TAP decode, extra grant register: all three caught |
| bench time | 40 s (sign-off command) | slice 19.5 s, top 36.3 s | top 31.4 s for its 11 entries, slice 17.0 s |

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

Release 1.2 is open: its layouts pass every check that ran on them, but
the release run has not been made. Closed on the working tree (`runs/record-12.rst`
and the own checks on its folders):

* The slice passes every check of the sign-off command in a whole
  `--record` run of the ECO layout (record-12), the lock, the frozen check
  against release 1.1 (base layers included) and power over the sustained
  span among them. The top's record run was made on the layout before the
  ECO swapped the names of `halted` and its spare flop: it failed equiv and
  rtl on `u_finger_datapath.halted` and `finger_valid`, whose checks pair
  registers by name. With the names swapped (commit b1f1692) the top's
  equiv, rtl, structure and frozen checks pass in a run of those checks
  alone (`runs/record-12.rst`).
* Power over the sustained span at both levels (P8), the joint IR and
  density solve with the glitch allowance (P9, P12), one copy of each kit
  cell in the hand-off GDS (P10), the view check at three corners (P11),
  the spare flops' clocks and the hold of `sample_data[3]` (P13), `halted`
  in a scan chain and the every-flop scan check, and the frozen list from
  the ECO's own list (L1). Each new check fails on its bad input in
  `tests/own_checks/run.sh`.

Open:

* The release run of release 1.2: one clean `make signoff` with
  `--release` at both levels, then the own checks and `make own-checks-fail`
  on its folders. The top's record figures in `runs/signoff.csv` come from
  the run before the name swap, which changes no figure that the record
  compares.
* LVS of the merged top with the slices inside has no verdict: the kit's
  deck stalls on the via cells' pins, and the kit's SRAM CDL names a
  resistor differently from its layout (`runs/gds-merge-01.rst`). DRC of
  the merged top finds only fill density (the block has no fill) and
  off-grid markers on the kit SRAMs' own Metal1 pins. Sign-off's own
  top-level DRC and LVS take the slice as a black box and pass.
* Design review P7: the peak sorter's rate with every result above the floor
  (`runs/sorter-rate.rst`). The throughput target holds, the plan's rate
  per link does not; the RTL is unchanged. Nothing stands in
  `signoff/pending`.

### Release 1.1

Closed in release 1.1 (commit 237c0cb):

* Both levels pass every check of the sign-off command at the release bars
  in one `make signoff` from a clean clone (signoff-10, signoff-top-10), the
  lock check included: timing in func, shift and mbist at the
  slow, typical and fast corners, clocks, constraints and exceptions,
  crossings, equivalence, the RTL check, the frozen check against release
  1.0's databases, antennas, electrical rules, power and static IR drop,
  the bench, coverage, mutants, gate simulation from every start, the
  levels check and the three planted faults.
* Faults P1 to P3 of release 1.0: each has runs that fail on the 1.0 RTL,
  kept in as they are, and pass on the fixed RTL (`runs/bench-p1p3.rst`,
  design review, "Review of release 1.0"). P1 runs in the arbiter's unit
  bench (1,174 halves at a beat per cycle, the base registers never written
  or written late); P2 and P3 in the top bench (`fingerreplan`,
  `evdoreplan`, `mbisttrack`).
* Functional patch on release 1.0's routed databases (`runs/eco-01.rst`):
  a committed stage (`flow/LEVEL/patch.tcl`) copies the changed registers'
  cones from the new netlist, sweeps the gates left dead, places only new
  cells with every start cell locked and reroutes only the nets whose pins
  changed. The synthesized netlist is the new RTL's, so equiv and rtl judge
  the patch.
* Spare cells: 86 clusters in each slice and 110 in the top bay, each an
  inverter, buffer, NAND2, NOR2, AOI21, OAI21, XOR2, MUX2 and scan flop with
  reset, with three tie cells; every logic cell of a bay lies within 125 um
  of a spare of each kind (flops in the top's SRAM rows: 270 um), by the own
  check `scripts/check_spares.py` on both final layouts (`doc/plan.rst`,
  "Spare cells"). Spares are counted apart from the function's cells: the
  slice has 774 spares and 258 ties beside 51,494 logic cells, the top bay
  990 and 330 beside 37,536. Spare flops hang on `clk` leaves, outside the
  scan chains (SCD and SCE tied low), and the clock spread and insertion
  delay stay inside the plan's bars (own checks).
* Hand-off: the top's LEF has a VDD or VSS pin at each of the ten tap
  landings, added after routing (`doc/power_grid.rst`), and the view check
  finds a pin of the right net under each; the hand-off SDC of each mode is
  written by the timer with every budget's reference pin by name, and
  reloads in a clean timer session within 1 ps of the project SDC's port
  slacks at both corners; each slice input pin that faces a channel has a
  diode beside it inside the slice (272 a slice), and the stricter antenna
  deck finds no marker on either level's GDS (`runs/handoff-02.rst`).
* Grid margin on the patched layouts: every wire and via at or below
  41.4% of its DC limit at 1.25 times the power (41.3% before the
  patch), drops inside their shares (`runs/grid-03.rst`).
* Own checks on the release layouts (`make own-checks` in the release
  run, on its sign-off folders): flat timing across both levels, scan
  shift through all thirteen chains, the net under each tap landing, IR
  drop and current density per tap, the per-tap table, the views and
  landing pins, the hand-off SDC reload, the spare cells, the pin order,
  floorplan and scan targets, clock spread and insertion delay, the
  four-state reset run. Each has a case in `make own-checks-fail`, which
  feeds it a bad input and passes only if it fails
  (`runs/own-checks-fail.rst`); on the release layouts all 30 cases
  passed. All own checks pass (`runs/signoff-10.rst`).
* CI runs the test command in a clean clone with an empty home folder
  (`.ci/run`). It passed at the release commit 237c0cb in 73 minutes.
  The later commits add the sorter's rate bench to the unit benches, which
  the test command runs (about 15 s), and change documents and records.

Weaknesses that pass their checks, and misses (release 1.2's layouts unless
stated):

* Control mutant 94 of the top (the sample SRAM's march skipping its
  elements) is caught by the unit bench `tb_sram_faults`, which corrupts
  words in all twelve SRAM models between the march's write and read. The
  sign-off's mutant run still counts it as a survivor: its design check
  refuses a top bench that reaches into the design, so the attempt stays
  out of the bench (`runs/mutant94-top-bench.diff`, `runs/mutant-proofs.rst`).
* Control mutants 96 and 110 of the top stay equivalent by reasoning: the
  equivalence checker finds differences only on inputs that the reasoning
  rules out and cannot state those constraints, so the proofs are
  undecided.
* Slice mutant 96 is caught by the unit bench `tb_slice_test_reset` and top
  mutant 0 by the unit bench `tb_peak_sorter_rate` (added after the release
  commit), not by the sign-off's mutant run, whose bench keeps test mode
  low and checks no sorter rate. Slice mutant 90 moves the energy unit's
  drain one cycle earlier and changes no result; it stays reasoned, with 33
  side-by-side simulations of the two slices (`runs/mutant-proofs.rst`).
* The slice has only four clocked spare flops; the other 82 are tied and
  need a clock wire at a fix, since the slice's leaves within reach are
  gated or full. At the top a spare flop on an ungated leaf is still the
  latest sink, so the top's clock spread is 0.424 ns against release 1.0's
  0.402 ns (`runs/eco-02.rst`).
* The spare check does not judge the length of a kept spare's clock stub,
  and the metal ECO does not time the spares' new clock arrivals itself.
* The fast view of the top shows up to 0.143 ns more input hold slack than
  sign-off, within the view check's tolerance of 0.20 ns, because its hold
  constraints carry no clock-tree derate; `scan_out[6]`'s arcs are 0.26 to
  0.31 ns faster than sign-off's path at every corner, cause not found
  (`runs/views-01.rst`).
* The glitch share was measured on slice 1 alone at the typical corner,
  with the top's inputs delayed by a uniform 1.4 ns; the top's own logic
  takes the same allowance unmeasured (`runs/glitch-01.rst`). A timed run
  takes an hour.
* Sign-off's own solve of the slice, fed at its centre pair alone, puts a
  slice wire at 61.4% of its DC limit at 1.25 times the span's power, over
  the 60% aim (the level-by-level tap table of record-12). The joint solve,
  with cell pins that do not short the rails, finds at most 52.3% with the
  glitch allowance on top (`runs/ir-joint-01.rst` explains the pin model).
* The joint solve lumps each via array into one resistor, and leaves out
  4,316 VDD and 4,832 VSS segments on cell and SRAM pins; the chip's TopVia2
  arrays add their own drop, 1.64% per rail at 1.25 times without the glitch
  allowance when drawn in (`runs/ir-joint-01.rst`), which is the chip's
  budget.
* The top's 455 repeaters and relays in the channels have no spare of their
  own; a fix there is a rebuffer that the slices' spares cannot serve.
* The top's bench runs took 31.4 s together in signoff-top-10 (37.3 s in
  record-10-top, on a loaded machine), under the sign-off command's 40 s;
  to make room, several runs end sooner after their stream stops and check
  one or two peak lists fewer (`runs/bench-p1p3.rst`).
* The CI run takes 73 to 78 minutes (38 at release 1.0), against an aim
  of 20; the simulator's compile of the top bench alone takes 20 to 33
  minutes on one core.
* Release 1.1's release run took 4 hours 21 minutes on this machine: 78
  minutes for the slice and 149 for the top. The top's mutants and its
  three planted faults each wait on the simulator's compile of the top
  bench (`runs/signoff-10.rst`). Release 1.2's run adds the ECO stages, and
  the slice's record run took 78 minutes again.
* The grant latency assertions print each burst's latency and keep no
  largest value, since synthesis refuses state in an assertion's action. A
  register added inside the arbiter ahead of its grant register would not
  be seen.
* The worst single stretch of 640 cycles in the arbiter's rate bench holds
  79 hypotheses, where a window's short last pass meets a swap; the bar
  holds on the mean.

RTL freeze: declared at commit a47e10c. Later RTL changes need a reason from
a report, a review or a failing test. Since then the grant arbiter fix of
commit 3e29dbe (design review V1 and V2) and the finger datapath fix of
commit 47db7a8 (V3 and V4) went in, each after a bench run that fails
without it, and commit ad63194 added assertions and two unread coverage
flags, which leave both netlists byte for byte the same. After release 1.0,
commit 504435f fixed faults P1 to P3 of the design review, after the runs of
commit 3914a20 had failed on the 1.0 RTL.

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
  Since release 1.2 the layouts are release 1.1's with a metal-only ECO:
  `make start` rebuilds release 1.1's finished databases from commit 237c0cb
  under `build/start` (its own `make`, `NUM_THREADS=7`, which rebuilds
  release 1.0's inside it), and the finish stage of each level
  (`make finish-slice`, `make finish-top`) is the ECO on them.
* `make record`: whole `--record` runs of both levels, the slice first,
  which renew `runs/signoff.csv`; a release run only compares.
* `make frozen-lists`: the `[frozen]` section of each level
  (`signoff/LEVEL.frozen.toml`), written from the metal ECO's own list of
  removed or renamed cells, and checked against the start and final
  layouts.
* `make glitch`: the glitch share of slice 1, timed against untimed over
  the sustained span (about an hour).
* `make handoff`: the views for the chip in `build/handoff` (GDS, LEF with
  the landing pins, Liberty at three corners, netlists with and without
  supplies, SPEF at slow and fast, the timer-written SDC of each mode, the
  integration notes, the commit and the files' sums).
* `make strict-antenna`: the kit's antenna deck with diodes not counted, on
  both final GDS (20 minutes for the slice, 51 for the top, on one core each).
* `make unit`: the unit benches against the reference model's vectors, the
  arbiter's long P1 runs, the sorter's rate bench, the SRAM fault run and the
  slice's test-mode reset.
* `make own-checks`: the project's own checks on the built layouts and
  sign-off folders; `make own-checks-fail` runs each of them on a copy of its
  input with one fault put in, and passes only if every one fails
  (`runs/own-checks-fail.rst`).
* Layouts repeat exactly at a pinned thread count; the released ones were
  built with `NUM_THREADS=7`.

The project needs the `signoff` command for sign-off, and the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, with
OpenROAD and its static timer `sta`, KLayout, Verilator, Yosys, Python 3
with NumPy, and the Z3 solver (`z3`, run as a program) for release 1.1's
patch stage, which `make start` runs. `build/`
may be a link to a scratch disk.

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
