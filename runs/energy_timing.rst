=============================
Energy unit timing, P7 and P8
=============================

With the recorrelation loop, the sequencer and the result port within a few tenths of a nanosecond, the energy unit
set clk_core's slack. P7 places the RTL of b4376e3 on its own flow, with ``sg13g2_buf_1`` added to the flow's
``DONT_USE_CELLS`` on the make command line. Every clk_core endpoint that misses lies in the energy unit.

Cause
=====

Synthesis mapped each 21 x 7 partial product as a chain of about thirty gates, and its worst path took 9.7 ns from
the magnitude register::

    u_energy.mag_i_q[4]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)     0.557
    fanout12303/X (sg13g2_buf_2)                           1.458
    ...thirty levels of a22oi, a221oi, nand and nor...
    _19218_/Y (sg13g2_xnor2_1)                             10.252
    u_energy.part_i_q[0][54]$_DFFE_PP_/D               -3.336   slack (VIOLATED)

The adds of the three partial products and the sum of the two squares missed by 2.3 and 0.6 ns, and the 33-bit add of
the threshold product by 0.9 ns.

Fix
===

The squares of a bin are written as rows of partial products, m[i] on the diagonal and each cross term m[i] m[j]
doubled, with row i and row i + 11 merged because they share no bit. The 22 rows of both squares go through one
carry-save tree of seven levels, registered after the third and the seventh, and a prefix adder makes the sum.
The pipeline keeps its depth, so the unit's control, the result's cycle and the window time of 16,647 cycles are
unchanged. The threshold product adds through a prefix adder as well.

The sequencer proof now cuts the energy sum and the threshold product registers to free values, since its properties
hold for any datapath value. The safety task takes 23 to 37 s and the live task 22 to 27 s (alone and side by side), against about 5 minutes for the
safety task with the squarer in the model. A proof run on an energy unit whose energy field is not forced fails, as
it should.

Results
=======

.. list-table::
   :header-rows: 1

   * - Endpoint group
     - P7 (ns)
     - P8 (ns)
   * - partial products (``part_i_q``, ``partial_q``)
     - -3.34
     - +3.04
   * - square and sum registers
     - -2.28
     - above +3.5
   * - threshold product
     - -0.87
     - +3.32
   * - clk_core, worst endpoint
     - -3.34
     - +0.006 (``scan_en`` to ``scan_out[7]``, a shift path timed at the functional period)
   * - clk_core TNS
     - -131.4
     - 0
   * - clk_fe, worst endpoint
     - -0.18
     - +0.73

The unit's cells grow the standard-cell area from 822,085 to 846,171 um². The runs stopped at placement, so the clock
tree, routing and hold are unchecked. The runs are in ``build/timing_c/c0`` and ``build/timing_c/c1``, which are not
kept in the repository.
