Nanay-SRCH specification
========================

Nanay-SRCH is the pilot searcher and finger filter of a CDMA2000 1x/EV-DO
handset modem. It keeps 1,024 chips of chipx2 samples from two antennas,
correlates them in 128 lanes against PN hypotheses, and turns the sums into
search peaks, filtered finger pilots with their timing, and one DRC index per
EV-DO slot. It is built in IHP SG13G2 at 117.96 MHz, 96 times the chip rate
(period 8.477 ns), from about 203,000 cells and 12 SRAMs (the corrected
size plan below).

What is seen at the ports and registers is given in the interface note
(``doc/interface.rst``). This note gives the structure, the clocking, the
floorplan and the budgets behind it.

Levels
------

We build two levels. The slice ``srch_slice`` holds LANES correlator lanes and
their energy accumulation. It is hardened once and placed four times. The top
``nanay_srch`` holds the shared units and the four slice instances
``u_slice0`` to ``u_slice3``.

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - contents
   * - top
     - ``sample_buffer``
     - beat packing, write and read scheduling, two 512x64 SRAMs, broadcast launch
   * - top
     - ``grant_arbiter``
     - pass planning, finger-first grants, PN sequencer and 512-chip jumps
   * - top
     - ``finger_datapath``
     - interpolator, pilot IIR filters, early-late loop, 64x64 finger state SRAM
   * - top
     - ``drc_estimator``, ``drc_relay``
     - SINR and DRC index per slot, relay and report register at the east edge
   * - top
     - ``peak_sorter``
     - bin table in a 256x32 SRAM, fold register per link, 16-entry sorted list
   * - top
     - ``result_merge``
     - splits the two result links between the sorter and the finger datapath
   * - top
     - ``ring_node``, ``config_regs``
     - register ring node on ``ring_clk``, configuration registers on ``clk``
   * - top
     - ``jtag_tap``, ``top_mbist``
     - TAP on ``tck``, BIST of the four top SRAMs and control of the slices' BIST
   * - slice
     - ``slice_input``
     - input registers for broadcast and grants, forwarded to the outer neighbour
   * - slice
     - ``correlator_lane`` x LANES
     - PN and Walsh despreading, coherent accumulators, dump register
   * - slice
     - ``energy_unit``
     - four squarers, noncoherent accumulation in two 256x32 SRAMs, result drain
   * - slice
     - ``result_link``
     - own results merged with the outer slice's, skid-buffered
   * - slice
     - ``mbist_engine``
     - March C- on the slice's two SRAMs

.. list-table::
   :header-rows: 1

   * - SRAMs
     - macro
     - level
     - use
   * - 2
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - top
     - sample buffer, one per antenna
   * - 8
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - slice, two each
     - noncoherent energy and finger sums
   * - 1
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - top
     - finger state
   * - 1
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - top
     - peak bins

Every SRAM, clock gate and synchronizer sits behind a wrapper in
``rtl/common``. LANES is a package constant (``nanay_pkg::LANES``). It is set
from the first synthesis count to come nearest 17,000 cells a slice, in the
accepted range of 24 to 40 and a multiple of four so that a finger's four
lanes fit in one slice.

Size plan
~~~~~~~~~

The requirements' cell counts are estimates. The first synthesis showed a
lane at 1,348 cells (290 registers) and the rest of the slice at about 8,800
cells, so even the smallest LANES gives a slice of about 43,000 cells. LANES
is 24, and the plan of record takes the measured sizes at that count as the
corrected plan. No function is cut for size and nothing is added to reach
one. The locked ceilings are unchanged: the size check accepts 1.5 times
34,000 cells a slice and 1.5 times 28,000 at the top.

.. list-table::
   :header-rows: 1

   * - level
     - requirements' estimate
     - first count that set LANES
     - corrected plan
     - measured, synthesized cells
   * - ``srch_slice``
     - 17,000
     - 42,900 at LANES = 24 (synth-02a; 105,667 at 32 in synth-01)
     - 43,000
     - 42,708 (signoff-09)
   * - ``nanay_srch`` top logic
     - 14,000
     - 31,420 (first full pass, commit 3600937)
     - 31,000
     - 31,315 (signoff-top-09)
   * - whole block (four slices and the top)
     - 82,000
     - 203,020
     - 203,000
     - 202,147

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - func, mbist
     - shift
     - clocks
   * - ``clk``
     - 8.477 ns
     - 40 ns
     - all but the two units below
   * - ``ring_clk``
     - 50 ns
     - 40 ns
     - ``ring_node``
   * - ``tck``
     - 100 ns
     - 100 ns
     - ``jtag_tap``

The three clocks are asynchronous to each other. Setup uncertainty is 250 ps
and hold uncertainty 50 ps on every clock. Setup is signed off at
slow_1p08V_125C and hold at fast_1p32V_m40C as well, with 5% OCV.

Each clock tree is judged on the routed layout at slow_1p08V_125C, with the
flow's extraction, and at the top with the slices' own trees counted from
their views. The spread from the earliest to the latest sink of a clock must
be at most 0.5 ns in the slice and 0.75 ns at the top, and the insertion
delay to the latest sink at most 2.0 ns in the slice and 3.0 ns at the top.
Timing is signed off with propagated clocks, so the spread is not a timing
margin. The bar catches a tree that has lost its balance, such as a sink far
from its leaf buffer or a missing buffer level. The insertion delay is what
the chip's tree balances against, and at 5% OCV each nanosecond of it costs
50 ps of the chip's budget across the block's ports. The bars were set after
the first full pass, which gave 0.39 ns and 0.48 ns of spread and 1.61 ns
and 2.32 ns of insertion delay.

Each domain has its own active-low reset, asserted asynchronously.
``rst_n`` and ``ring_rst_n`` are released through two-stage synchronizers,
and each slice has its own ``rst_n`` synchronizer so that no recovery path
runs the length of the die. ``trst_n`` resets the TAP controller directly and
is timed against ``tck`` like TMS. In ``test_mode`` the synchronizers are
bypassed so that scan controls every reset pin.

Crossings:

* ``ring_clk`` to ``clk`` and back: a four-phase request and acknowledge, each
  through a two-stage synchronizer. Address, write data and read data sit in
  holding registers that are stable while the request is high.
* ``tck`` to ``clk``: the MBIST request is a level one TCK period long,
  through a two-stage synchronizer. ``clk`` to ``tck``: the BIST done bit
  and the fail bits through one synchronizer. The fail bits are final four
  core cycles before done rises, and a core reset clears done at once but
  the fail bits only four cycles after its release, so done is never seen
  with fail bits that are not final.
* ``clk`` to ``ring_clk``: the core reset clears the ring node's ready
  synchronizer at once, so that the node answers retry from the first ring
  edge in reset. The release needs no synchronizer of its own, because the
  ready level stays low for 32 core cycles after it and then passes the two
  stages.

The timing modes are ``func``, ``shift`` (``test_mode`` = 1, ``scan_en`` = 1,
scan clocks at 25 MHz) and ``mbist`` (the BIST engines own the SRAMs through
their BIST ports). Mode names are the same at both levels.

Data flow
---------

Samples arrive one chipx2 instant per beat. The buffer packs four beats of
each antenna into a 64-bit word and writes at most one word every four cycles
into each SRAM. The buffer is used as two halves of 256 words (512 chips).
The front end fills one half while the lanes read the other. Halves begin
256 chips after a half-slot boundary, so the EV-DO pilot burst (chips 464 to
559 of a half-slot) lies whole in every even half and in no odd half.

A pass reads the 256 words of the read half in order, one per cycle from both
SRAMs at once, and broadcasts the 128-bit word. Both SRAMs are single-port,
so a pending write takes a read cycle and leaves a bubble in the broadcast.

The arbiter plans the next pass while the current one runs, one grant per
cycle. Each pass is planned for the current read half. If the half is swapped
before the pass's first read, the buffer refuses the pass and the arbiter
plans it again for the new half. Once a pass has read its first word it stays
ahead of the writer, because it reads at least three times as fast as the
writer writes.

Fingers that are due get lanes first, four each at half-chip delays k-1 to
k+2 around the finger position, on four consecutive lanes of one slice. A 1x
finger is due once in every half and an EV-DO finger once in every even half.
A finger is granted only after its previous update is stored. Search
hypotheses fill the remaining lanes in order of delay, one window per pass.
The arbiter's PN sequencer steps the short codes back one chip for every two
hypotheses and jumps the states forward 512 chips for each new half.

Each lane despreads the on-time phase of both chips of a word and adds them
coherently. Dumps happen only on a common strobe every 128 chips, after words
63, 127, 191 and 255. The dumped sums shift along a chain towards the energy
unit, which squares and adds one lane per cycle. The noncoherent update reads
the running sum from one SRAM and writes the new sum into the other in the
same cycle, alternating per segment. The results of two passes stay in the
SRAMs until the result link drains them.

Each result link carries the results of two slices (an outer slice's link is
merged in the inner slice). The result merge sends search energies to the
sorter and finger sums to the finger datapath, which takes a word in every
cycle. The sorter folds each link's results per bin, keeps one peak per bin
in its SRAM, and at the end of a window scans the bins into a 16-entry list.
A window's hypotheses are granted only after the list of the window two
before has left, so results already granted wait at most for one scan and
the finger sums behind them are never held for longer.

Throughput
----------

The target is 4 x LANES hypotheses of a 512-chip dwell every 640 cycles with
all twelve fingers tracking, 96 at LANES = 24, for windows of 128 hypotheses
as in the sustained run.

* With a beat every cycle a quarter of the cycles are buffer writes, so a
  pass takes (256 + 2) / 0.75 = 344 cycles.
* A half lasts 1,024 cycles at that rate, so fingers are due about once in
  every three passes. A finger pass leaves 96 - 48 = 48 lanes for search,
  the others 96.
* Over three passes (1,032 cycles) that is 48 + 2 x 96 = 240 hypotheses, or
  413 cycles for 96. Replanning after a half swap and the lanes left idle at
  the end of a window add to this, and the sustained run measures the sum.
* At the air rate (a beat every 48 cycles) a pass takes about 260 cycles.
* The sorter takes one result per cycle and link while a link's results
  fold into its current bin. A result that opens a new bin moves the fold
  into the link's flush slot, the bin engine starts one slot per cycle and
  takes three cycles for a bin in use, so a link that must flush again
  while its slot is full waits. With every result above the floor that
  refuses up to seven in ten offered cycles. The slices' room for two
  passes absorbs it at a beat per cycle, and at the air rate it stretches
  the passes by up to 8% at bin widths of 4 and 8 (``runs/sorter-rate.rst``).
* The scan of up to 128 bins adds at most 128 cycles per window.

The testbench's sustained run measures the figure on the RTL and prints it
as ``FIGURE dwell_cycles``.

Timing budgets
--------------

* SRAM read: the 512x64 gives read data 6.4 to 6.7 ns after its clock at the
  slow corner. With 5% derate (7.04 ns), 250 ps of uncertainty and the flop's
  setup, about 1.0 ns of the 8.477 ns period is left, so every SRAM output
  goes straight into a register beside the macro's pin edge. The 256x32 and
  64x64 are faster, and the same rule holds for them.
* Grants: the arbiter's grant register drives the inner slices' input
  registers (one cycle). A lane of an inner slice loads its grant one cycle
  later, and a lane of an outer slice one cycle after that, three cycles in
  all, inside the four allowed. No further register may be added.
* Dump chain: a 128-chip segment lasts at least 64 cycles and the chain of at
  most 40 lanes empties in 40 cycles.
* Energy: each dumped sum is 16 bits, so one energy is below 4 x 2^30 = 2^32.
  Four 128-chip segments of a clean pilot at amplitude 100 add up to 5.24e9,
  which is why ``nc_shift`` exists and the sum saturates.
* Ports between the levels: the slice's port budgets follow from the top's
  channel routes and are derived in ``doc/budgets.rst``.

Floorplan
---------

The outline is 5:1, with the front end to the south and the demodulator to
the north. It is divided into five bays in a row, west to east: slice 0,
slice 1, the top bay, slice 2, slice 3. Slices 2 and 3 are placed R0 with
their inner edge to the west, slices 0 and 1 MY. Channels between bays and
along the die edges are at most 30 um wide. The slice's outline is
1,397.76 by 1,379.70 um, set at 52% utilization by release 1.0's netlist and
kept since then, because five bays of it and their channels fill the die
area limit; the floorplan stops above 56%. ``runs/README.rst`` gives the
figures of each floorplan.

Inside a slice the two 256x32 SRAMs lie side by side along the north edge,
pins facing south, with the energy unit below them and the lanes in the rest.
The broadcast and grant ports sit at mid-height on both side edges, and the
result ports near the energy unit.

In the top bay the two 512x64 SRAMs are stacked at the south with their pin
edges facing each other across the logic channel that holds the read
registers, the write path and the broadcast launch. The 64x64 SRAM lies along
the north edge and the 256x32 below it, both with pins facing south and a pin
channel between them. They cannot lie side by side (784.48 + 416.64 um is
wider than the bay), and stacking leaves the rest of the north edge free for
the finger and peak ports. The arbiter sits at the bay's centre, between the
inner edges of slices 1 and 2.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
   * - samples, ``clk``, ``rst_n``
     - south, top bay
   * - finger and peak links
     - north, top bay
   * - DRC link
     - east
   * - register ring, TAP, scan
     - west

The DRC link crosses slices 2 and 3 in the north channel through a relay
register and ends in the report register beside the east edge, so the 4.2 ns
budget holds at the pin. The ring and TAP signals cross slices 0 and 1 in the
north channel to units in the top bay. The ring's 20 ns budgets leave about
28 ns of its 50 ns period for that route. TDO launches on the falling edge of
TCK, so its 40 ns budget leaves about 10 ns.

Power grid
----------

Supply enters only at five VDD and five VSS taps from the chip's TopMetal2
straps along the long centerline, the VDD strap just north of it and the VSS
strap just south. We never draw on TopMetal2.

* In a slice: Metal1 followpins, Metal5 horizontal straps (2.6 um every
  15.12 um, four rows) that also cross the SRAMs' Metal4 supply pins, Metal4
  vertical straps 30 um either side of each TopMetal1 strap of the same net,
  and TopMetal1 vertical straps (10 um, 50 um apart), which are the slice's
  supply pins. The TopMetal1 straps alternate VDD and VSS with a VDD strap on
  the slice's vertical centerline and the pattern mirrored about it, so it is
  the same in R0 and MY. Near the single centre tap the Metal1 rails carry
  part of the current sideways, which is what sets the Metal5 pitch.
* The top bay has a grid of the same kind. The top copies each slice's
  TopMetal1 supply pins as its own wires, carries them across the north and
  south die-edge channels with via stacks down to the rows there, and joins
  neighbouring bays across the channels, so that VDD and VSS are each one
  net.
* Tap pair k lands in bay k: the VDD tap on the bay's centre strap at x =
  (2k+1)W/10, the VSS tap one strap pitch east of it. Each slice is fed at its
  own centre, and the top bay at its centre.

Budgets: the requirement is 2% static drop per rail at 1.25 times the
sustained run's power. Static drop scales with current, so at the run's own
power, which is what sign-off measures, the bar is 2% / 1.25 = 1.6%. The drops
of the levels add, so we give the slice 0.9% (fed at its centre tap alone) and
the top 0.7% (fed at the five taps). Current density on every wire and via
must stay under 70% of the technology LEF's DC limit at 1.25 times that
power. We expect the first via below each tap and the Metal1 rails between
via stacks to bind.

Spare cells
-----------

Spare cells let the next fix be made in metal only. They are counted apart
from the function's cells, and ties apart from spares. The size plan above
does not include them. Every logic cell in a bay (fill, taps, diodes and
spares aside) must have a spare of each kind within a bar of 125 um, centre
to centre, at both levels and for every kind.

The bar was chosen from the count it costs. About 1% of the cells would put
the clusters some 200 to 260 um apart and leave a logic cell up to 120 to
150 um from a spare, while 100 um needs 2.5 to 3.5%. At 125 um a fix reaches
its spare with a wire no longer than the nets that repair already buffers,
for about 1.5 to 2% of the cells.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - tied pins
   * - inverter, buffer
     - ``sg13g2_inv_1``, ``sg13g2_buf_1``
     - 1 each
   * - NAND2, NOR2, XOR2
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_xor2_1``
     - 2 each
   * - AOI21, OAI21, MUX2
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``
     - 3 each
   * - scan flop with reset
     - ``sg13g2_sdfrbpq_1``
     - 4 (D, SCD, SCE, RESET_B)

A cluster holds one cell of each kind and three ``sg13g2_tielo``. Its 21
tied inputs need three ties because Liberty's fanout limit is 8. Outputs are
left open. The flop's reset is tied active, so it holds 0 from power-up and
never shows X.

Placement
~~~~~~~~~

Cluster centres lie on staggered rows over each bay. The row and column
counts are the fewest whose largest empty circle is at most 112 um in the
slice and 104 um in the top bay. That leaves 13 um of the bar for the spread
of a cluster's own cells, which is 5 to 15 um in open rows, and 21 um in the
top bay, whose thin strips between SRAMs spread a cluster further.

The clusters are placed in the placement stage, after the first detailed
placement and before the clock tree. A point is kept if its share of the bay
holds a placed logic cell or a row, which is sampled every 20 um. Rows count
because the tree and repair add cells after placement where none stood, such
as a clock inverter beside an SRAM or a slew buffer in the top row. A point
over a macro or a placement blockage is replaced by the centroid of the
cells and row points it serves on each side of the cover, so that a thin
strip gets a centre of its own. Each cell goes to the free site nearest its
centre. Every cluster takes its cell of one kind in turn, the widest kinds
first, so that the clusters of a thin strip share its free gaps and their
cells spread along it. Spares are dont_touch, so that repair leaves them
alone.

The top's spares go into the top bay alone (x from 2825.76 to 4263.36 um,
between slices 1 and 2), where the top's logic is. Its other cells (463 in
run pnr-10) are repeaters and relays in the channels along and between the slices. A fix
there is a rebuffer in the top's netlist, which the slices' own spares cannot
serve, so the check reports their count and worst distance and does not
judge them.

The thin strips of the top bay are the two rows above the 64x64 SRAM, the
row under the lower 512x64 SRAM and the nine rows of logic between the two
512x64 SRAMs. The gates fit into their free gaps. The flop does not fit into
the nine rows between the 512x64 SRAMs, where the widest free gap is 7.2 um
against the flop's 16.8 um, so the nearest site for a flop lies 251 um from
the middle of that channel, and the row under the lower SRAM is as full. The
top's flop kind therefore has a flop bar of 270 um in the rows under and
between the 512x64 SRAMs, and every other kind and place keeps 125 um. A
register added there takes the spare flop beside either end of the channel.

Spare flops
~~~~~~~~~~~

Release 1.1's patch hung every spare flop on a leaf net of ``clk`` with
fewer than eight loads, gated leaves included, with stubs of up to 364 um.
Of the slice's 603 leaves with room, 592 are gated, so 79 of its 86 flops
sat behind clock gates, where a flop serves only logic under the same
enable, and a spare flop became the latest sink of both levels' trees
(design review P13).

Every input of a spare is tied when it is placed, the flop's clock
included. Once the tree is built, and before timing repair, a spare flop
takes a clock from the nearest leaf that meets all of these, and otherwise
its CLK stays tied low until a fix uses it:

- no clock gate lies between the leaf and the ``clk`` port
- the leaf's buffer lies within 100 um of the flop, along the axes
- the leaf clocks no register fed from an input port through buffers, since
  a spare's stub there delays the capture clock and takes the port's hold
  margin (three spares on the leaf of ``u_sample_buffer.in_data[3]`` cost
  ``sample_data[3]`` 23 ps of flat hold)
- the leaf has fewer than eight loads.

A fix that takes a tied flop draws a clock wire from a leaf near it.

.. list-table::
   :header-rows: 1

   * - level
     - flops
     - clocked
     - tied
     - used by a fix
   * - ``srch_slice``
     - 86
     - 2
     - 84
     - 0
   * - ``nanay_srch``
     - 116
     - 6
     - 110
     - 0

The leaves within reach are nearly all gated or full, so few flops take a
clock. The slice has 3 ungated leaves with room among 195 ungated and 1,099
gated ones, and the top 12 among 677, because the tree fills its leaves up
to the fanout limit of 8. The extracted spread and insertion delay are 0.377
and 1.820 ns in the slice, against 0.5 and 2.0 ns, and 0.501 and 2.408 ns
at the top, against 0.75 and 3.0 ns (run pnr-10).

Spare flops stay out of the scan chains. Their SCD and SCE are tied low, so
they never shift, and the scan test lists them outside the chains and the
floorplan check counts them apart. A fix that uses a spare flop stitches it
into the nearest chain.

Result
~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - logic cells judged
     - clusters
     - spares
     - ties
     - share of cells
     - share of core area
   * - ``srch_slice``
     - 52,378
     - 86
     - 774
     - 258
     - 1.48% and 0.49%
     - 0.64% and 0.10%
   * - ``nanay_srch``
     - 41,909 (top bay)
     - 116
     - 1,044
     - 348
     - 2.49% and 0.83%
     - 0.81% and 0.13%

Shares are of the logic cells judged and of the core area of the bays
(1.905 mm2 in the slice, 2.027 mm2 in the top bay). The top's share of cells
is higher because its bay holds fewer cells over a larger area.

.. list-table::
   :header-rows: 1

   * - worst distance (um)
     - inv
     - buf
     - nand2
     - nor2
     - aoi21
     - oai21
     - xor2
     - mux2
     - flop
   * - ``srch_slice``
     - 109.7
     - 107.4
     - 105.0
     - 108.9
     - 107.3
     - 114.5
     - 108.2
     - 104.5
     - 112.1
   * - ``nanay_srch``
     - 122.4
     - 105.1
     - 102.6
     - 99.6
     - 118.1
     - 120.5
     - 103.7
     - 108.2
     - 113.9

Figures are from ``scripts/check_spares.py`` on the layouts of run pnr-10,
built from the RTL with the spares placed in the placement stage. Each is the worst distance measured against the
bar of its place; the flop's figure for the top therefore leaves out the
SRAM rows, where the flop bar is 270 um.

Test
----

All ``clk`` and ``ring_clk`` registers are scan flops, and every clock gate has
a test enable driven by ``scan_en``. The TAP's own registers stay out of the
chains. Each slice has four chain segments. Top chains 0 to 3 run through
slices 1 and 0, chains 4 to 7 through slices 2 and 3, and each then takes its
share of the top's registers. Chain 8 holds the ``ring_clk`` registers. No
chain ends on a synchronizer's first stage. The scan ports are declared in
the RTL with the outputs tied low, and the chains are stitched in the layout
by location.

MBIST runs March C- on every SRAM through its BIST port at the core clock,
started from the TAP. MBIST start first stops new passes and the buffer's
writes. The SRAM wrapper holds both memory enables low for one cycle on each
side of every change of A_BIST_EN, as the SRAM's datasheet requires. A core
reset is needed after MBIST before the block searches again.

Sign-off
--------

Each level has ``signoff/NAME.toml`` with the locked ``signoff/NAME.limits.toml``.
The slice is tested where it stands, by the top's testbench. Our own scripts
cover what the sign-off command does not measure: flat timing across the
hierarchy, IR drop and current density per tap, the net under each tap, scan
shift through every chain, a four-state reset simulation, utilization and
channel widths, pin sides and macro orientation, skew and insertion delay.
