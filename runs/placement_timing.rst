===========================
Placement timing, P1 to P6
===========================

The first placements of the full RTL missed clk_core by 7 to 11 ns at the slow corner. clk_fe met from the start:
its worst functional path, ``sample_data[10]`` into ``u_sample_fifo.in_data_q[10]``, had 3.55 ns to spare in P5, and
the FIFO and reset crossings kept at least 6.66 ns of their 7.5 ns bound.

Cause
=====

P1 and P2 were led by the recorrelation loop. In P2 the path from ``g_recorr[3].u_lane.read_address[0]`` to
``bin_i_q[3][20]`` arrived at 14.16 ns against 6.79 ns required::

    fanout12858/X (sg13g2_buf_2)     0.61    0.98
    ...six sg13g2_buf_1 fan-out stages, 0.4 to 0.8 ns each...
    fanout9344/X (sg13g2_buf_1)      0.37    6.13
    ...about forty nand2/nand3 levels through the negate and the add...
    _81447_/Y (sg13g2_nand2_1)       0.38   14.16
                                          -7.37   slack (VIOLATED)

About 5.8 ns went into the address fan-out, built by repair from weak buffers, and 7.5 ns into a negate and add that
ABC's area script had turned back into a ripple chain, although coarse synthesis had mapped a Kogge-Stone adder.

Fixes
=====

P3 kept four copies of each lane's select, one per 5-bit slice of the read word, one-hot over the low three address
bits, and added through a parallel-prefix adder whose levels synthesis keeps. The loop moved from -7.37 to -3.28 ns,
while the energy unit's squarer became the worst path at -8.88 ns. P4 mapped with ABC's speed script, which on this RTL gave
fewer cells (27,109 logic cells against 41,393) and better slack, kept the store, file and lanes as modules so that
their cells keep their names for the placement regions, and fenced the store into the bank channels. P5 added soft
blockages at the channels' west mouths, which took the global-route estimate from 173 overflows to none. P6
registered the squarer's operand before the absolute value and took the sequencer's controls off the fault decode.

Results
=======

.. list-table::
   :header-rows: 1

   * - Unit (worst endpoint group)
     - P2 (ns)
     - P3 (ns)
     - P5 (ns)
   * - recorrelation ``bin_i`` / ``bin_q``
     - -7.37 / -5.82
     - -2.86 / -3.28
     - -0.30
   * - replica accumulators
     - -3.89
     - -1.07
     - met
   * - energy ``mag``
     - -6.93
     - -8.88
     - -3.11
   * - sequencer
     - -4.45
     - -4.02
     - -0.99
   * - result port
     - -3.12
     - -0.08
     - -0.81

Not yet done: placed timing is still 3 ns short of the period, led by the energy unit's partial products; the scan
outputs miss by 1.15 ns in the flow's own timing, where shift paths are timed at the functional period. Timing-driven
global placement stopped with RSZ-2008 and was left off. The runs are in ``build/flow``, ``build/rtl_timing/run1``
and ``build/timing_b/r1``, which are not kept in the repository.
