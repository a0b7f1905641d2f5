=======================
Release 3.0, unfinished
=======================

Release 3.0 is the block's 150 MHz speed grade, a new implementation from RTL that stays a drop-in for release 2.1.
The tree holds release 2.1's function since 1253860, and its flow builds for clk_core at 6.666 ns. No 3.0 layout
has been signed off. Release 2.1 (run W1) stays the hand-off.

Run W1's layout at 6.666 ns
===========================

Analysis A1 timed run W1's routed database of its first leg, which is release 2.0's layout (byte-identical to H2's)
and the start of release 2.1's ECO. The ECO's own database was not timed. The analysis used the slow corner with
sign-off's Liberty list and SPEF, all clocks propagated, and the functional constraints of bef871a with clk_core at
6.666 ns, so the crossing bounds were still 7.5 ns. Global-route figures come from the global-route database with
the flow's layer RC at the slow scale.

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Failing endpoints
     - WNS (ns)
     - TNS (ns)
   * - sign-off's SPEF (routed)
     - 161
     - -0.576
     - -26.436
   * - global route
     - 0
     - +0.016
     - 0

Of the 161 endpoints, 155 are bin registers of the read loop in every lane and 6 are tap SRAM read captures. The
read ports lose 0.26 to 0.71 ns from global route to extraction.

.. list-table::
   :header-rows: 1

   * - Port
     - Routed (ns)
     - Global route (ns)
     - Loss (ns)
     - Failing bins, routed
   * - 0
     - -0.181
     - +0.078
     - 0.259
     - 16
   * - 1
     - -0.576
     - +0.016
     - 0.592
     - 25
   * - 2
     - -0.426
     - +0.281
     - 0.707
     - 29
   * - 3
     - -0.443
     - +0.152
     - 0.595
     - 18
   * - 4
     - -0.209
     - +0.242
     - 0.451
     - 12
   * - 5
     - -0.502
     - +0.049
     - 0.551
     - 23
   * - 6
     - -0.149
     - +0.119
     - 0.268
     - 6
   * - 7
     - -0.364
     - +0.029
     - 0.393
     - 26

The worst loop runs in lane 1 from a select register to ``bin_q_q[3][21]``. Its data path takes 6.702 ns against
6.127 ns available.

.. list-table::
   :header-rows: 1
   :widths: 50 16 16

   * - Stage
     - Routed (ns)
     - Global route (ns)
   * - select register clock to output and wire (``sdfrbpq_1`` into 120 fF over a 439 um net)
     - 0.884
     - 0.609
   * - select fan-out buffers
     - 1.679
     - 1.284
   * - the file's 8:1 level
     - 1.011
     - 1.020
   * - four ``buf_8`` repeaters from the file to the lane
     - 0.722
     - 0.691
   * - polarity XOR
     - 0.310
     - 0.309
   * - 22-bit prefix adder
     - 1.579
     - 1.704
   * - sum XOR and ring mux
     - 0.518
     - 0.521
   * - data path
     - 6.702
     - 6.139

Nearly all of the extraction loss is on the select net. The select register's load grows from 61.4 fF at global
route to 120.2 fF after extraction, and the first fan-out buffer's from 226.9 to 294.4 fF. The file's multiplexer,
the repeaters and the adder change little. The select register with its fan-out tree (2.56 ns) and the add from the
polarity XOR to the register input (2.41 ns) are the two large items.

The tap SRAM read fails by 0.062 ns with no logic between the SRAM and its capture flop. The SRAM clock arrives
0.419 ns after the capture flop's, its clock to output takes 5.441 ns, the output buffer 0.179 ns and the setup
0.395 ns. The other SRAM reads pass by +0.268 to +0.457 ns, and the port paths by +0.439 ns or more (``result_ready``
the worst). Hold, the other corners and the shift mode were not run.

Global placement
================

On the merged RTL the flow's global placement stopped in runs base0, base1 and base2 and in CI's first run, each
time in the sample store's channel region:

.. code-block:: text

   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
        7950 |   0.1087 |  2.251557e+06 |   +0.01% |  1.62e+29 |  (sample_channels)
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The routability rounds ran 15 times in base0 and 21 times in base2, while the weighted congestion crept from 1.20
toward 1.13. Release 2.0's rounds had stagnated at 1.152 after five (run H2). The channel region's overflow stayed at
0.36 to 0.44 during the rounds, and afterwards it settled at 0.10 to 0.16, above the stop at 0.10, while its density
penalty grew until the step diverged (base0 at iteration 7,950).

Two changes missed. A cap on routability inflation at twice a cell's area changed nothing, and base1's placement log
equals base0's line for line. A stop at an overflow of 0.12 diverged again in base2, with the channel region at 0.16.
The routability rounds now end once the weighted congestion reaches 1.16 (``-routability_target_rc_metric 1.16``
in ``GLOBAL_PLACEMENT_ARGS``):

.. code-block:: text

   [INFO GPL-0050] Weighted routing congestion is lower than target routing congestion(1.1600), end routability optimization.
   [INFO GPL-0090] Routability finished. Target routing congestion achieved succesfully.

Trials x1, x3 and x4 ran the global placement step alone on a copy of base2's pin-placed database.

.. list-table::
   :header-rows: 1

   * - Run
     - Setting
     - Routability rounds
     - Result
   * - H2 (release 2.0)
     - stop at overflow 0.10
     - 5, stagnated at 1.152
     - converged
   * - base0
     - as H2
     - 15
     - GPL-0305 at iteration 7,950
   * - base1
     - inflation at most twice a cell's area
     - 15, log as base0's
     - GPL-0305
   * - base2
     - stop at overflow 0.12
     - 21
     - GPL-0305, channel region at 0.16
   * - x1
     - stop at overflow 0.2
     - 5, target not reached
     - converged
   * - x3
     - target 1.16 and stop at 0.12
     - 8
     - converged
   * - x4
     - target 1.16
     - 8
     - converged, channel region done at iteration 2,246
   * - base3
     - target 1.16, the whole flow
     - 7
     - converged, channel region done at iteration 1,976

Run base3 ran the flow at the head through the clock tree and into global route. Its clk_core cluster arrivals on
global-route parasitics are close to W1's.

.. list-table::
   :header-rows: 1

   * - Run
     - First (ns)
     - 10% (ns)
     - Median (ns)
     - 90% (ns)
     - Last (ns)
   * - base3
     - 1.769
     - 1.853
     - 1.924
     - 2.051
     - 2.291
   * - W1
     - 1.725
     - 1.793
     - 1.918
     - 2.064
     - 2.274

These are tree-stage figures and not the project's clock report on a routed layout. The first pass of base3's
global route had no overflow (34.42% usage). After timing repair (285 buffers inserted, 899 cells resized, setup not
met) its incremental route stopped with ``[ERROR GRT-0232] Routing congestion too high``, and that failure has not
been read yet.

Crossing bounds
===============

Every ``set_max_delay`` is one bound of 5.5 ns. With the earlier bound of 7.5 ns sign-off's early check of the fast
grade failed:

.. code-block:: text

   FAIL  sdc          21 of 23 items passed, 41 s
           fail limits/func: set_max_delay: 7.5 (at most 6.666)
           fail limits/shift: set_max_delay: 7.5 (at most 6.666)

With 5.5 ns the sdc check passes for both grades on run W1's placed database (23 of 23 items at 150 MHz, 21 of 21 at
133 MHz), and so do the constrained and exceptions checks. The bounded paths were measured on release 2.1's layout
(run W1's ECO database, slow corner, sign-off's SPEF). Each figure is the longest path of its group with its setup.

.. list-table::
   :header-rows: 1
   :widths: 50 16 16

   * - Group
     - Longest (ns)
     - Left of 5.5 ns
   * - write pointer into clk_core
     - 0.746
     - 4.754
   * - clear acknowledge into clk_core
     - 0.787
     - 4.713
   * - ``rst_fe_n`` into its copy in clk_core
     - 3.597
     - 1.903
   * - read pointer, clear request and alive level into clk_fe
     - 0.820
     - 4.680
   * - FIFO write side into clk_core
     - 1.746
     - 3.754
   * - reset pins into the reset synchronizer stages
     - 3.148
     - 2.352
   * - ``scan_in`` in the functional mode
     - 3.421
     - 2.079

The front-end reset's path counts from the mean clock arrival, so about 2.03 ns of it is input delay, and its hold
delay cells add 1.64 ns. In shift mode only the bound on the FIFO write side applies, and the read pointer, clear
request and alive level are timed as clk_core to clk_fe paths at 40 ns, with hold at +1.09 ns at the slow corner.
The fast corner was not measured for these paths.
