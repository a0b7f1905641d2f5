=======================
Release 3.0, unfinished
=======================

Release 3.0 is the block's 150 MHz speed grade, a new implementation from RTL that stays a drop-in for release 2.1.
The tree holds release 2.1's function since 1253860, and its flow builds for clk_core at 6.666 ns. Since e686438 the
read loop has 3.0's group carries, and since 29e5aff the layout has spare cells. This record covers the runs up to K1;
the layouts of the RESTART and abort mends, up to run M7, are in the run record *RESTART and abort at the ports*,
and release 3.0's state is in the README, section Status. Release 2.1 (run W1) stays the hand-off.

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

Read loop
=========

The bin ring now keeps a carry for each 4-bit group, and the loop's add forms every term that does not need the
read data first (specification, section Recorrelation). Trial Q1 (53c3298) left the data selects to synthesis,
which rebuilt the operand from the data and the polarity ahead of a fan-out tree, and its worst read port kept
+0.327 ns at placement. With the selects in a module that synthesis keeps, run Q2 (e686438) took the RTL through
global route at four threads. The figures below are all from ``scripts/port_report.tcl`` at 6.666 ns, with ideal
clocks at placement and propagated clocks at global route. Release 2.0's layout is run W1's first leg.

.. list-table::
   :header-rows: 1

   * - Port
     - W1 placed (ns)
     - Q2 placed (ns)
     - W1 global route (ns)
     - Q2 global route (ns)
   * - 0
     - +0.291
     - +1.561
     - +0.355
     - +1.547
   * - 1
     - +0.114
     - +1.294
     - +0.301
     - +1.217
   * - 2
     - +0.103
     - +1.060
     - +0.546
     - +1.333
   * - 3
     - +0.392
     - +1.442
     - +0.448
     - +1.654
   * - 4
     - -0.178
     - +1.751
     - +0.537
     - +1.472
   * - 5
     - -0.219
     - +1.738
     - +0.355
     - +1.667
   * - 6
     - -0.085
     - +1.786
     - +0.389
     - +1.577
   * - 7
     - -0.262
     - +1.471
     - +0.272
     - +1.426

Every port of Q2 is above the bar of +1.2 ns at global route, but the script uses the platform's RC without the
flow's slow capacitance scale. On W1's layout it reads about 0.28 ns kinder than the flow's global route of
analysis A1 (port 1: +0.301 against +0.016 ns), so port 1 clears the bar by 0.017 ns only. At global route every
worst endpoint was a group carry register of the tail row, which then still took the common clock. The worst loop,
port 1, ends at the carry into group 3 of lane 1's tail row:

.. code-block:: text

     3    0.055    0.293    0.546    2.342 v g_recorr[1].u_lane/read_select_low[13]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
     6    0.091    0.247    0.409    2.751 v u_residual_file/fanout10394/X (sg13g2_buf_2)
     8    0.080    0.215    0.386    3.137 v u_residual_file/fanout10393/X (sg13g2_buf_2)
     8    0.067    0.185    0.333    3.470 v u_residual_file/fanout10392/X (sg13g2_buf_2)
   ...
     2    0.010    0.086    0.259    5.728 ^ g_recorr[1].u_lane/u_add_q/g_group[2].g_prefix.g_level[0].g_select.u_mux/_5_/X (sg13g2_mux2_1)
   ...
                   0.172    0.003    6.539 ^ g_recorr[1].u_lane/carry_q_q[12]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                                     1.217   slack (MET)

Its select fan-out through three ``sg13g2_buf_2`` takes 1.13 ns, the file's multiplexer 1.35 ns, the wire buffers
back to the lane 0.65 ns and the lane's logic 1.07 ns, where the single 22-bit add took 2.53 ns on W1's layout at
global route. The capture clock of that carry register came 0.152 ns before the launching select register's.
Commit 3beb10e therefore gives the carry registers the bin registers' late clock. No run has yet measured the loop
with it.

Q2 passed the floorplan check at 66.2% as placed (72% allowed), with the cluster at 67% of its region. At the
floorplan stage the cluster holds 18,079 cells in 374,670 um², 61% of the region, against 19,763 cells and
370,094 um² in run base0. The lanes have 8,236 cells against 9,972 and 2,048 flops against 1,808. Q2's design area
at global route is 1,427,430 um² with the SRAMs, 71.5% of the core, against W1's 71.1%.

Run Q5 (fce4796, Q2's loop with the sample store's block compare, without the spares) was routed to its end at 12
threads: 24 router iterations in 1 h 58 min, the flow's finish and its extraction (``6_final.spef``). The flow's final
report gives a worst setup slack of +0.03 ns at 6.666 ns and a minimum clk_core period of 6.63 ns. The port script
on the final database with that SPEF, against its own figures at Q5's global route (slow corner, 6.666 ns):

.. list-table::
   :header-rows: 1

   * - Port
     - Global route (ns)
     - Extracted (ns)
     - Loss (ns)
   * - 0
     - +1.547
     - +0.923
     - 0.624
   * - 1
     - +1.217
     - +0.668
     - 0.549
   * - 2
     - +1.333
     - +0.827
     - 0.506
   * - 3
     - +1.654
     - +0.684
     - 0.970
   * - 4
     - +1.472
     - +0.878
     - 0.594
   * - 5
     - +1.667
     - +1.155
     - 0.512
   * - 6
     - +1.577
     - +1.309
     - 0.268
   * - 7
     - +1.426
     - +0.919
     - 0.507

The loss of 0.27 to 0.97 ns lies within T5's 0.60 to 1.11 ns on release 2.0's cluster at the low end, and every port
keeps at least +0.668 ns. Sign-off's timing checks alone on Q5's final database (``signoff run
signoff/sagebrush_red_150.toml --only slack,clocks,electrical``, commit 6cfd8fe judging fce4796's layout) passed
clocks 16 of 16 and electrical 19 of 19, and failed slack on two endpoints only: the tap SRAM's read into
``u_tap_port.tap_rd_data[14]`` at -0.019 ns at the slow corner (0.023 ns in all), a path without logic that the
SRAM clock branches of 2481690 start earlier; hold +0.038 ns. The router's
last pass ended with two reports of one Metal2 short, between ``u_residual_file/_00310_`` and
``u_residual_file/g_read[2].g_slice[1].group[34]`` in a box 0.01 by 0.64 um at (1087.72, 780.66) um. In Q5's final
DEF the Metal2 of ``group[34]`` starts at y = 781.52 um (its vertical wire from 781.62 um, half a width below), and
the Metal2 of ``_00310_`` near the box ends at its via at x = 1087.555 um; neither wire as written reaches the box.
This is the same picture as release 2.0's five reported shorts, and its cause was again not found.

With every 3.0 change together (run Q8, f5caab6: the loop, the store's registered flags, the spares, the SRAM
branches and the late carries) the ports read +1.764, +1.785, +1.490, +1.685, +1.540, +1.436, +1.789 and +1.438 ns
at global route, and the whole block +0.34 ns.

Spare cells and the clock tree
==============================

Run Q3 placed the loop RTL of e686438 with the spares (specification, section Spare cells). The spares cost little
at placement.

.. list-table::
   :header-rows: 1

   * - Q3
     - Without spares
     - With spares
   * - utilization at the outline
     - 54.24%
     - 54.5%
   * - utilization as placed
     - 66.02%
     - 66.4%
   * - cluster region
     -
     - 69.8% (+0.38 points, 25 of the 54 groups in it)
   * - clk_core chains
     - 686 or 687 flops
     - 690 or 691 flops
   * - clk_fe chain
     - 609 flops
     - 609 flops

On the placed database the boundary check passed 158 of 158, the scan shift check 26 of 26, and the spare listing
passed. The tree stage then failed:

.. code-block:: text

   [INFO FLW-0919] clk_core clusters on global-route parasitics: first 1.770, 10% 1.827, median 1.895, 90% 2.052, last 3.494 ns.
   [WARNING DPL-0004] Placed in rows check failed (1).
   [ERROR DPL-0033] detailed placement checks failed.

The spares' placement had put five of bank 1's capture registers in bank 2's channel, because one placement region
holds both channels. The hook's clustering then took registers from both channels into three clusters that span
the sample stack's back-gap blockage. Such a cluster's centroid lies on an SRAM or the blockage, so one cluster
buffer went 208 um from its centroid and its leaf reached 3.494 ns. The hook's blockage bookkeeping also took the
back-gap blockage in the rows that it crosses in height only, among them short rows that end at 952.32 um, and a
cluster buffer was placed 4.3 um past a row end. Commit ea821af takes a blockage only in the rows that it overlaps
in x, and halves a cluster whose pins lie on both sides of a hard blockage. On base3's placement the fixed hook
builds the same 3,248 clock cells as before. With the fix Q3's tree stage passed.

.. list-table::
   :header-rows: 1

   * - Clusters on global-route parasitics
     - First (ns)
     - 10% (ns)
     - Median (ns)
     - 90% (ns)
     - Last (ns)
   * - Q3, earlier hook
     - 1.770
     - 1.827
     - 1.895
     - 2.052
     - 3.494
   * - Q3, ea821af
     - 1.762
     - 1.845
     - 1.914
     - 2.056
     - 2.302
   * - base3, without spares
     - 1.769
     - 1.853
     - 1.924
     - 2.051
     - 2.291

The five capture registers in the wrong channel remain. Their placement is open.

The spares' places after legalization
-------------------------------------

CI at 03cc979 failed the spare listing on the placed database, and run Q8's placement showed the same two faults:
the detailed placer had moved group 31 by up to 19 um, into the 10 um keep-out of sample bank 3, and spare flop 14 by
17 um, to 33.4 um from its register (30 um allowed). Both had been put only as placed cells, the flop at a spot off
the site grid. Two changes followed. In run G1 the groups and the flops were fixed (FIRM) at clear spots on the site
grid, off every fixed cell and now also off the sample channels: the groups stayed clear, but the legalizer moved the
register of spare flop 27 by 15 um, which left the fixed flop 31.9 um from it. In run G2 (02e0efb) the flops stay
placed through detailed placement and then go beside their registers' legal places: every other placed cell is
locked for one more detailed placement, which moves only the 32 flops and their ties to the nearest free sites,
and they are fixed there (``flow/spare_flops_beside.tcl``, FLW-0951). G2's listing passes, the flops lying 4.0 to
25.9 um from their registers centre to centre (a flop and its register are 16.8 um wide each); the floorplan check
reads 54.4% at the outline and 66.5% as placed, and the untie fault still fails the listing. The route stages' hold
hook sets any spare that antenna repair leaves placed fixed again, as it does for the pin buffers.

CI at b8550a2 (the pins placed from the start) failed the listing once more: spare flop 8, beside a sequencer
register near sample bank 2, took the nearest free site inside that SRAM's keep-out. The step now holds the spares'
keep-outs, the sample channels and 30 um around each pin buffer as placement blockages during its one placement and
removes them after. Run again on that CI placement, the listing passes, the flops lying at most 28.4 um from their
registers (30 um allowed).

Global route after repair
=========================

Run base3 (b9cdb5c, release 2.1's RTL) failed its incremental global route after repair had inserted 285 buffers
and resized 899 cells without meeting setup (GRT-0232). Run Q3 failed the same way after the tree fix. Its setup
repair ended 0.085 ns short of the repair margin at a bin register of lane 5, and the route stopped:

.. code-block:: text

       final |       0 |    1073 |      360 |      0 |   355 |    +0.8% |   -0.085 |       -4.1 |       -0.2 |   1294 | g_recorr\[5\].u_lane/bin_i_q\[3\]\[19\]$_DFFE_PP_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [WARNING GRT-0704] Try reduce the layer adjustment from 10% to 6%
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Run Q2, the loop RTL without the spares, completed its global route, and so did runs Q5 (fce4796, the same RTL
and flow at eight threads, with Q2's figures exactly) and Q6 (2481690, with the spares, the tree fixes, the late
carries and the SRAM branches). Timed with the flow's slow RC at 6.666 ns, Q5 misses only on the sample store's
block compare, which leaves the store through about 1.6 ns of logic and crosses the die through eleven repeaters
(1.6 ns) to the sequencer's address and the FIFO's read pointer:

.. code-block:: text

   u_sample_store -> u_sequencer    2   -0.1194   write_block_q[6] -> u_sequencer.address_q[7]
   u_sample_store -> u_sample_fifo  5   -0.1178   write_block_q[6] -> u_sample_fifo.rd_gray_q[2]

Q6 misses on the same family by up to 0.180 ns, and on the reads of banks 0 and 1 by 0.078 and 0.075 ns: their
SRAM branches joined clusters that arrive at the registers' mean (2.019 and 2.023 ns against 2.036 ns), where Q5's
tree had met. The branches gained on the tap SRAM in Q4 and lost on banks 0 and 1 here, so the SRAM lead is not yet
settled. Q6's utilization after repair is 71.8%, against the floorplan check's 72% as placed.

.. list-table::
   :header-rows: 1

   * - Port
     - Q5, global route (ns)
     - Q6, global route (ns)
   * - 0
     - +1.547
     - +1.783
   * - 1
     - +1.217
     - +1.625
   * - 2
     - +1.333
     - +1.150
   * - 3
     - +1.654
     - +1.601
   * - 4
     - +1.472
     - +1.673
   * - 5
     - +1.667
     - +1.367
   * - 6
     - +1.577
     - +1.692
   * - 7
     - +1.426
     - +1.413

The port figures are the port script's, on the platform's RC.

SRAM clocks
===========

The hook had clustered each SRAM clock pin with the registers that lay near it, so its arrival depended on where
it fell in the tree. On release 2.1 the tap SRAM shared a cluster buffer with a 195 fF net. Each SRAM now has a
branch of its own that joins the tree at the cluster of most of its capture registers (specification, section
Clocks). A first branch one stage shorter, without a cluster buffer (run Q4a, 6e0b2da), led the tap and STS SRAMs by
0.34 to 0.37 ns against the registers' mean and took the skew at the slow corner to 0.565 to 0.693 ns. The planned
lead of 0.2 to 0.4 ns could not be held inside the 0.6 ns skew limit while the late bin registers sit 0.24 to
0.33 ns after the mean, so the branch keeps its cluster buffer.

Run Q4 built the committed hook's tree on release 2.0's placement (run W1's first leg) and took it through the
flow's global route. The second column is W1's first leg itself, with the tree that its own hook built, on the
same global route. SRAM reads and inputs are setup slack at the slow corner.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Q4
     - W1's first leg
   * - register mean, slow, typical, fast (ns)
     - 1.932, 1.243, 0.857
     - 1.933, 1.252, 0.872
   * - skew at slow (ns)
     - 0.488
     - 0.476
   * - tap SRAM read (ns)
     - +0.318
     - +0.078
   * - STS SRAM read (ns)
     - +0.626
     - +0.514
   * - bank 0 to 3 reads (ns)
     - +0.553, +0.475, +0.206, +0.308
     - +0.304, +0.229, +0.354, +0.356
   * - worst input path into an SRAM (ns)
     - +1.540
     - +1.269
   * - input hold at fast (ns)
     - +0.078 to +0.143
     - +0.014 to +0.112

Release 2.1's models give means of 1.923, 1.250 and 0.875 ns, so Q4's are within 0.018 ns of them. Bank 2 lost
0.15 ns because its worst capture register lies on another tree net than the one that its branch joins. The
project's clock report on Q4's tree-stage database reads a mean of 1.785 ns at slow, skew 0.493, 0.319 and
0.218 ns at slow, typical and fast, a clock-pin slew of 79.5 ps at slow and an insertion of 2.040 ns at most. The
route stage has not been measured.

Surviving mutants
=================

On the 3.0 RTL (fce4796) sign-off's function checks pass: lock, design, the bench 12 of 12 with the window at
16,647 cycles, coverage (lines 98.9%, branches 97.9%) and the mutants, 28 of 30 caught in the whole set and 19 of
20 in control. No mutant of the new loop logic survives. Three do, and none of them can be caught by a new case
file. Each was applied by hand to a scratch copy of the RTL, and at every port and every edge of both clocks its
traces equal the clean RTL's in the bench's twelve runs and in six more.

``u_sequencer.active_q`` never reset
   A core reset in the first cycle of a recorrelation step leaves a stale ``released_q``, which delays the first
   pass after the next RESTART by one cycle. Every result word is unchanged. The bench does not check the time of
   a result, and the reset times are the bench's, not a case's. A bench change would catch it: in the resets run,
   for the core reset, send three copies of one window after a RESTART, assert an 8.1 ns core reset alone at
   mid-cycle 8,000 + k cycles after the second result for k = 0 to 4, send RESTART and the window again, and fail
   unless the first result word comes the same number of cycles after every RESTART. On a scratch copy of the
   bench the clean RTL passes on seeds 11, 14 and 15, and the mutant fails with one recovery taking 16,805 cycles
   against 16,804. The run takes 4.7 s against 3.7 s. The change stays pending, because the bench is locked.

``u_sample_store.read_pending_q`` stuck at 1
   The kit's SRAM model changes its output only on a read, so the capture register reloads the value that it
   holds. Only an SRAM model whose output changes between reads would show the mutant.

``~clear_req_fe`` stuck at 1 in the clock-gate enable of ``u_sample_fifo`` entry 1
   Entry 1 is then written during a clear. Every clear follows a realignment that zeroes the read pointer, and
   entry 1 is always written again before it is read, so no port differs.

Sample store flags
==================

Q5's one failing family started at the sample store's block counters. The store compared ``write_block_q`` and
``read_block_q`` twice, for ring-full (the ready's ring term, which the FIFO uses to refill its head in the same
cycle) and for ring-empty (block available, which the sequencer uses to issue a group and which drives clock-gate
enables). Synthesis shared the compares, about 1.6 ns of logic, and the store's cells sit in the sample channels, so
about 1.6 ns of repeaters followed on the way to the sequencer and the FIFO's read side.

The store now keeps a fill count beside the counters and two flags, empty and full, registered from the count's next
value, so both outputs are flop outputs and no latency is added. A bounded proof on a scratch miter of the old and new
store (k-induction, SRAMs and clock gates stubbed, not committed) showed them equal for every input sequence, and
failed at step 2 on a copy with a wrong empty flag. The store grows from 472 to 493 cells.

.. list-table::
   :header-rows: 1

   * - Path, slow corner, 6.666 ns
     - Q5
     - Q7
   * - store to the sequencer's address, placement
     - +0.703
     - +3.010
   * - store to the FIFO's read pointer, placement
     - +0.687
     - +2.627
   * - whole design, placement
     - -0.112
     - +0.221
   * - store to the sequencer's address, global route
     - -0.119
     - +2.754
   * - store to the FIFO's read pointer, global route
     - -0.118
     - +2.255
   * - whole design, global route
     - -0.119
     - +0.219

Q7 ran without the spares and the SRAM branches, so Q6's bank reads at global route are not yet measured with the
new store. The bench (12 of 12, window 16,647 cycles), the clock-gate runs, the reset check, the verdict fault test
and sign-off's function checks (coverage 98.9% of lines, mutants 28 of 30 and 18 of 20 in control) pass on it.

Run K1
======

Run K1 is the first full build of release 3.0: a clean clone of 8c74dc7 (the flow inputs of 02e0efb) built with
``make finish`` into an empty build folder at eight threads, then ``make record``. Synthesis gave 42,922 standard
cells. Global route read +0.25 ns for the whole block at 6.666 ns with no overflow (71% utilization), and the port
script +1.357 to +1.845 ns. The router ran its 24 iterations in about 2 h 10 min and ended at one Metal2 short report
in the residual file (``u_residual_file/net9171`` against ``net12031``); sign-off's routing check, DRC and LVS found
none. The flow's final report read +0.29 ns.

Sign-off's record runs on the supply stage of K1's database (``runs/signoff_k1.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - 150 MHz (``sagebrush_red_150``)
     - 133 MHz (``sagebrush_red``)
   * - Verdict
     - SIGNOFF PASS, 28 passed (record run)
     - SIGNOFF PASS, 29 passed (record run)
   * - clk_core period
     - 6.666 ns
     - 7.518 ns
   * - Setup slack
     - +0.234 ns
     - +1.086 ns
   * - Hold slack
     - +0.0005 ns
     - +0.0005 ns
   * - Power
     - 54.06 mW
     - 48.08 mW
   * - Cell area
     - 975,870 um²
     - 975,870 um²
   * - Wire length
     - 3,498,130 um
     - 3,498,130 um

The DRC check took 2,180 s beside the other runs. The project's own checks on the same database, with the 150 MHz
run's parasitics: floorplan check passed (54.2% at the outline, 71.4% as placed, cluster region at 68%), boundary
158 of 158, scan shift 26 of 26 with the spare flops in the chains, TopMetal2 clean, the reset check 2 of 2 and the
spare listing passed. Two failed:

- The clock report: clk_core's means at slow, typical and fast are 1.923, 1.258 and 0.884 ns, within 0.009 ns of
  release 2.1's, but the spread over all 5,778 clock pins at slow is 0.677 ns (1.637 to 2.314 ns), over the 0.60 ns
  limit (release 2.0: 0.471 ns). The report now names both ends (``scripts/clock_report.tcl`` of the commit after
  a252e9e, run again on K1's database): the earliest is ``u_sequencer.window_mask_count[2]`` at 1.637 ns and the latest lane 7's bin register
  ``bin_i_q[2][3]`` at 2.314 ns, one of the loop's late registers; at typical and fast the latest is sample bank 2's
  ``capture_q[48]``.
- The pin check: the pin placer kept every pin on its edge and layer but shuffled 157 of them within their ranges
  (314 rows differ). ``flow/pins.tcl`` now places every signal pin from the committed start (b8550a2); on K1's
  database before pin placement, followed by the flow's ``place_pins`` call, the check passes.

The read ports after sign-off's extraction at the slow corner and 6.666 ns, against K1's global route:

.. list-table::
   :header-rows: 1

   * - Port
     - Global route (ns)
     - Extracted (ns)
   * - 0
     - +1.845
     - +1.155
   * - 1
     - +1.757
     - +0.826
   * - 2
     - +1.530
     - +0.698
   * - 3
     - +1.689
     - +0.888
   * - 4
     - +1.533
     - +0.670
   * - 5
     - +1.400
     - +0.559
   * - 6
     - +1.779
     - +0.943
   * - 7
     - +1.357
     - +0.234

