First synthesis: cell count against the plan
============================================

Run ``synth-01``, commit ``e55a9b7``, LANES = 32, slow_1p08V_125C at 8.477 ns,
registers kept (as the flow keeps them for the equivalence and RTL checks),
no layout.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - cell area (um2)
     - worst slack (ns)
     - TNS (ns)
   * - ``srch_slice``
     - 105,667
     - 12,656
     - 1,589,323 (with two SRAMs, 98,977)
     - -1.84
     - -1,940
   * - ``nanay_srch`` (slices as black boxes)
     - 42,411
     - 6,975
     - 1,066,480 (with four SRAMs, 450,182)
     - -0.89
     - not recorded

The plan is 17,000 cells a slice and 14,000 at the top. The slice came out
at six times that, and above the 51,000 cells (1.5 times the locked 34,000)
that the size check accepts. The top lies at the 42,000 that it accepts.

Diagnosis, from the cell report and one lane synthesized alone (2,949 cells,
346 registers):

* 211 of a lane's registers have an enable. The kit has no enable flip-flop,
  and with registers kept the synthesis infers no clock gates, so every one
  of them costs a multiplexer (16,945 ``a22oi`` cells in the slice).
* Each lane forms I+Q and I-Q for both chips and both antennas itself,
  eight 9-bit adders, although every lane of the slice sees the same samples.
* Each lane rounds and saturates its four sums before the dump, although the
  energy unit takes one lane per cycle and could do it once.
* At the top, the finger datapath (about 18,900 cells) computes its
  interpolation products and squares in parallel, although a finger is
  updated at most once per half. The sorter's sorted list (about 9,400)
  compares all 16 entries at once.

Worst paths: in the slice, a lane's active mode register through the dump
selection into the dump chain (-1.84 ns); at the top, the DRC estimator's
noise sum (-0.89 ns) and the finger datapath's squares (-0.84 ns).

Fix for the next synthesis: the pre-sums move into ``slice_input``, register
groups with a common enable get an instantiated clock gate, rounding moves
into the energy unit, and the finger datapath shares one multiplier over
several cycles. LANES is then set from the new count.
