Layouts for the release: capacitance per corner, SRAM hold margin, fixed pins
=============================================================================

Run ``pnr-08`` rebuilt both levels with the slice grid of ``grid-02`` and
found that the flow's slack no longer predicted sign-off's. It also gave the
SRAM inputs hold margin and fixed the top's pins. Each layout below was
built with ``make finish-top NUM_THREADS=7`` in a scratch build folder and
checked with ``signoff run --only slack`` (and ``ir`` for the first).

Capacitance per corner
----------------------

The first rebuild met setup by 0.261 ns in the flow and missed it by
0.045 ns at sign-off:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.045028 ns (at least 0),
     u_slice_input.word_data[79]$_DFF_P_/Q to g_lane[4].u_lane.acc[2][17]$_DFF_P_/D

The path is a broadcast word bit through three ``sg13g2_buf_1`` repeaters
of fanout six (0.73 ns each, 0.57 to 0.74 ns slews) into a lane's
accumulator. Sign-off extracts once and writes each corner's SPEF with its
capacitance unit scaled (``*C_UNIT 1.12 PF`` at slow, 0.88 at fast). The flow
extracted with the same rules but one capacitance for both corners, so it
saw the wire-heavy paths 12% lighter at the slow corner. Before this layout
the gap was 0.13 ns and hid behind the margin.

The flow now scales its layer estimates per corner (``set_layer_rc`` and
``set_wire_rc`` with ``-corner``) and writes the capacitance unit of each
corner's SPEF as sign-off does, in the stages and in the views. The comment
that the kit's librelane rules differ from the platform's was wrong: they
are one file.

SRAM hold margin
----------------

The top's worst hold path in signoff-top-08 went from the finger
datapath's write register to the finger state SRAM's address, with 37 ps
at the fast corner:

.. code-block:: text

   0.9431 ^ u_finger_datapath.write_finger[2]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
   1.4029 ^ u_finger_datapath.u_state.u_sram/A_ADDR[4] (RM_IHPSG13_1P_64x64_c2_bm_bist)
   1.0236 ^ u_finger_datapath.u_state.u_sram/A_CLK (RM_IHPSG13_1P_64x64_c2_bm_bist)
   0.3317    1.3657   library hold time
   0.0372   slack (MET)

The data path is three cells with no detour. The slack rests on the SRAM's
hold arc of 0.33 ns and 0.08 ns of clock skew between the register and the
SRAM. The flow's repair had left 0.060 ns there against its 0.10 ns margin,
and sign-off's extraction took another 0.023 ns. The flow now gives the
SRAMs' clock pins 0.10 ns of hold uncertainty in place of 0.05 ns, in its
own constraints only, so that repair keeps 0.15 ns at every SRAM input.

Fixed pins
----------

The top's floorplan places every signal pin at the position of the pin
order note instead of running the pin placer (``doc/integration.rst``, Pin
order). This rebuild moved 151 pins back to the note's places.

Results
-------

Slack in ns, setup at slow_1p08V_125C and hold at fast_1p32V_m40C. The
flow's hold includes the extra SRAM uncertainty from the second row on.

=============================  ===============  ===============  ===============  ===============
layout                         slice, flow      slice, sign-off  top, flow        top, sign-off
=============================  ===============  ===============  ===============  ===============
signoff-08, signoff-top-08     +0.421, +0.048   +0.293, +0.055   +0.983, +0.049   +0.979, +0.037
grid-02 and SRAM hold          +0.261, +0.079   -0.045, +0.071   +0.988, +0.064   +0.732, +0.080
and capacitance per corner     +0.368, +0.083   +0.428, +0.076   +1.008, +0.069   +1.004, +0.082
and fixed pins (release)       +0.368, +0.083   +0.428, +0.076   +0.949, +0.054   +1.011, +0.063
=============================  ===============  ===============  ===============  ===============

With the capacitance scaled, the flow's setup lies within 0.06 ns of
sign-off's at both levels, on the safe side at the top. The top's worst
hold path at sign-off is now the peak bin SRAM's BIST port from the MBIST
engine, at 63 ps. The routers left no marker and no antenna violation on
any of these layouts. The slice's layout of the last two rows is the same
database, since the pins change only the top.

Not checked
-----------

The middle two rows were judged on slack (and the first of them on IR) with
``--only``; only the release run's layouts had every check.
