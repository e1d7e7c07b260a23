Layouts of both levels from the RTL
===================================

Run ``pnr-09`` laid out both levels from their RTL at commit 81575ef, in one
``make handoff NUM_THREADS=6`` in an empty build folder, with the spare
cells, the spare flops' clocks and the slice's pin diodes placed by the
normal stages. The RTL is release 1.2's. It is a dry run of the flow for the
next RTL, which changes every correlator lane and the grant arbiter.

What the stages now do
----------------------

* The placement stage places the spare clusters after the first detailed
  placement, with every input tied, the flop's clock too.
* The tree stage gives a spare flop a clock from an ungated leaf whose
  driver lies within 100 um along the axes and that clocks no port
  register, before timing repair. The others stay tied.
* The slice's route stage puts a diode beside each channel input before
  global routing.
* The finish stage fills and writes the hand-off files from the routed
  database, as release 1.0's did.

The first build kept only the lattice points that served a placed logic
cell. The top then had 105 clusters, and the spare check failed on a clock
inverter at (4190.9, 357.2) and a slew buffer at (3283.9, 1408.1), which
the tree and repair had added after placement, 126.5 to 140.8 um from the
nearest spare of a kind. A point is now kept wherever its share of the bay
holds a row as well, and the top gets 117 clusters. The slice keeps 86.

Results
-------

The layouts repeat exactly: a second build in another folder gave the same
placed, routed and finished DEF files at both levels.

.. list-table::
   :header-rows: 1

   * - figure
     - ``srch_slice``
     - ``nanay_srch``
   * - synthesized cells
     - 42,710
     - 31,441
   * - logic cells at finish (check_spares)
     - 52,044
     - 38,022 in the top bay, 466 outside
   * - spare clusters, spares, ties
     - 86, 774, 258
     - 117, 1,053, 351
   * - spare flops clocked, tied
     - 4, 82
     - 89, 28
   * - pin diodes
     - 272
     - 678 beside the slices
   * - flow setup at global route, before repair
     - -0.488 ns
     - +0.034 ns
   * - flow setup, slow, routed
     - +0.509 ns
     - +0.929 ns
   * - flow hold, fast, routed
     - +0.087 ns
     - +0.054 ns
   * - router markers, antenna violations
     - 0, 0
     - 0, 0
   * - clock spread and insertion delay (check_clocks)
     - 0.388, 1.962 ns
     - 0.615, 2.823 ns

Sign-off's slack and electrical checks on the routed layouts
(``build/so-slice-quick``, ``build/so-top-quick``) both pass:

.. code-block:: text

   srch_slice  setup_slack_ns=0.61653 hold_slack_ns=0.071702
     output_setup/func/slow   u_slice_input.bcast_data[89]$_DFF_P_/Q to bcast_out_data[89]
     setup/func/slow 0.669    u_slice_input.word_data[63]$_DFF_P_/Q to g_lane[21].u_lane.acc[0][17]$_DFF_P_/D
     hold/func/fast           scan_in[0] to g_lane[6].u_lane.pending_pn_i[14]$_DFF_P_/SCD
   nanay_srch  setup_slack_ns=0.92901 hold_slack_ns=0.065842
     setup/func/slow          u_sample_buffer.g_ant[0].u_sram.u_sram/A_DOUT[7] to ...u_sram.rdata[7]$_DFF_P_/D
     hold/shift/fast          u_mbist_engine.u_march_sample0.element[2]$_DFFE_PP0P_/Q to ...u_sram/A_BIST_DIN[1]

The worst path of a lane's PN registers has 1.086 ns (``pn_q[9]`` to
``acc[1][17]``), and the grant arbiter's worst path 1.934 ns, at the slow
corner. The new RTL adds a few gates in every lane and a few thousand
cells in the arbiter, which these margins should absorb.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (eco-02, record-12)
     - pnr-09
   * - sign-off setup, slice and top
     - +0.422, +0.884 ns
     - +0.617, +0.929 ns
   * - sign-off hold, slice and top
     - +0.075, +0.063 ns
     - +0.072, +0.066 ns
   * - top spare clusters, flops clocked
     - 110, 78
     - 117, 89
   * - top clock spread, insertion delay
     - 0.424, 2.645 ns
     - 0.615, 2.823 ns

The top's tree came out with 1,532 buffers, against 1,030 in the first
build of this run, whose only difference was the spares' places, and
its latest register now sits 0.177 ns under the 3.0 ns bar. A clocked
spare, ``spare_009_flop``, is the latest sink, 13 ps after the latest
function register. Three other settings of the tree builder on the same
placement (cluster spans of 60 and 120 um, a skew limit of 0.25 ns) gave
latest sinks of 2.606 to 2.915 ns at the tree stage, against 2.747 ns, with
spreads of 0.500 to 0.545 ns, against 0.469 ns. None was better on both, so
the flow keeps its settings.

Stage times
-----------

Seconds of the one make, from the stage logs' times. Each level's synthesis
and layout ran one after the other, at six threads.

=====================  ==============  ==============
stage                  ``srch_slice``  ``nanay_srch``
=====================  ==============  ==============
synthesis              13              8
floorplan and grid     1               9
placement              11              12
clock tree             14              10
routing                20              38
finish                 15              23
views, three corners   13              17
hand-off SDC, three    --              105
=====================  ==============  ==============

The whole make took 358 s.

Checked and not checked
-----------------------

On this build the floorplan, spare, clock, tap and pin order checks pass at
both levels, the scan shift passes through all four slice chains and all
nine top chains, with only the TAP registers and the spare flops outside
them, and the slice's placed netlist is equivalent to its RTL
(``make equiv-slice``, 15 s). Sign-off ran only its slack and electrical
checks. The other own checks need a whole sign-off run, and were not run,
nor was the early sign-off of CI.
