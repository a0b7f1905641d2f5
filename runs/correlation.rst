====================================================
Global-route estimates against sign-off's extraction
====================================================

Run R5 met setup on every read port at global route (worst +0.22 ns at the slow corner) and missed by 1.220 ns on
sign-off's extraction of the routed block. This record compares the two on R5's own databases: ``5_1_grt.odb`` timed
with the flow's parasitic estimate from the global route, and ``6_final.odb`` timed with sign-off's SPEF, both with
the committed function constraints and propagated clocks. The scripts were one-off OpenSTA sessions and are not kept.

Worst path
==========

The worst endpoint is ``g_recorr[7].u_lane/bin_i_q[3][21]``, launched by the lane's ``read_select_low[23]``. Its
stages on the two sets of parasitics at the slow corner:

.. list-table::
   :header-rows: 1

   * - Stage
     - Load at global route
     - Load extracted
     - Delay at global route
     - Delay extracted
   * - launch clock
     -
     -
     - 1.880 ns
     - 2.124 ns
   * - select fan-out, three ``sg13g2_buf_2``
     - 56, 80, 73 fF
     - 85, 104, 91 fF
     - 0.928 ns
     - 1.124 ns
   * - ``u_residual_file/_11238_`` (``sg13g2_o21ai_1``)
     - 43 fF
     - 91 fF
     - 0.669 ns
     - 1.229 ns
   * - ``u_residual_file/_11241_`` (``sg13g2_a221oi_1``)
     - 15 fF
     - 42 fF
     - 0.434 ns
     - 0.953 ns
   * - seven wire buffers to lane 7
     -
     -
     - 1.040 ns
     - 1.170 ns
   * - lane logic to the register
     -
     -
     - 2.704 ns
     - 2.569 ns
   * - capture clock
     -
     -
     - 1.760 ns
     - 1.896 ns
   * - slack
     -
     -
     - +0.221 ns
     - -1.220 ns

Two nets of the read multiplexer carry most of the gap. The ``o21ai_1`` and the ``a221oi_1`` that it drives sit
74 um apart (1,577.3, 1,111.3 and 1,574.9, 1,039.5 um), and the routed net between them is 360 um long: 249 um on
Metal5, 67 um on Metal4, 35 um on Metal3, 9 um on Metal2 and 18 vias. The detailed router took it round the crowded
file, where global routing had planned a shorter path.

Every net
=========

Over the 56,328 nets driven in both databases, the extracted wire capacitance at the slow corner is 1.131 times the
estimate (753 pF against 665 pF). Sign-off takes the extraction rules' nominal capacitance times 1.12 at the slow
corner and times 0.88 at the fast one, and gives each Via1 to Via4 cut 20 ohm, against the platform's 2 ohm. The
platform's figures therefore match the nominal extraction in total, but not the corners. Short nets come out below
their estimate and long ones above it:

.. list-table::
   :header-rows: 1

   * - Estimated wire load
     - Nets
     - Extracted / estimated
   * - under 5 fF
     - 30,377
     - 0.60
   * - 5 to 20 fF
     - 16,178
     - 0.95
   * - 20 to 50 fF
     - 7,249
     - 1.21
   * - over 50 fF
     - 2,524
     - 1.42

Fix
===

``flow/layer_rc.tcl`` gives each corner the platform's layer capacitance times sign-off's factor (1.12 slow, 1.0
typical, 0.88 fast) and sign-off's via resistances. Timed again with it, R5's global route gives these gaps
(global-route slack minus extracted slack) over the endpoints that are worst on the extraction:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Corner
     - Platform RC, median (90%)
     - Corner RC, median (90%)
   * - 57 failing
     - slow, setup
     - 1.03 (1.49) ns
     - 0.69 (1.15) ns
   * - 200 worst
     - slow, setup
     - 0.89 (1.27) ns
     - 0.59 (0.96) ns
   * - 200 worst
     - fast, hold
     - 0.12 (0.16) ns
     - 0.06 (0.08) ns

The remainder at the slow corner comes from detours on the file's long nets, which no layer figure can predict. The
flow's repair therefore aims at a setup margin of 0.6 ns, the median remainder over the 200 worst endpoints, and a
hold margin of 0.1 ns, just over the fast corner's 90% figure. On R5's global route only 39 endpoints had less than
0.7 ns of slack at the slow corner, 26 of them in the file and lanes, so the setup margin costs little repair
elsewhere. On N2 the read loop still missed by 0.565 ns after routing; the ECO stage on sign-off's own extraction
(``flow/eco.tcl``, ``runs/eco.rst``) has not yet given a database that sign-off accepts.

Geometry
========

.. image:: ../doc/images/sagebrush_red_units_n2.png
   :width: 100%

The picture is run N2's placement with the residual file in green and recorrelation lanes 0 to 6 each in a colour of
its own (``make layout-image LAYOUT_VIEW=units``; lane 7 is left grey, since the viewer has eight highlight colours).
The file fills the east half of the cluster region and the lanes its west half. Each lane's select registers sit in
a knot at the centre of the file, drawn there by their fan-out to the multiplexer's first stage, while the lane's
adders and bin registers stay west of the file. Every read therefore crosses the file twice: from the centre out to
the multiplexer's cells and back to the lane, 400 to 800 um, through wire buffers (eight on N2's worst path). Placing
each lane beside its port's multiplexer outputs, for example lanes on both sides of the file, would shorten the loop;
the next section records it.

Lanes beside the file (runs U2 and B2)
======================================

Three changes went into the next runs together: the bin registers' clusters take two more tree pads (``runs/
clock_tree.rst``, late bin registers), repair aims at 0.96 ns, the measured gap's 90th percentile, and run B2 cuts
the cluster into three regions, lanes 0 to 3 west of the file and lanes 4 to 7 east of it (``flow/macro_place.tcl``).
Run U2 has the first two on N2's placement. Both ran side by side from clean checkouts, eight threads each, and were
judged at global route in sign-off's function view (global-route parasitics, propagated clocks, ``scan_en`` held):

.. list-table::
   :header-rows: 1

   * - Figure
     - N2
     - U2
     - B2
   * - repair at global route, worst slack reached on its estimates
     - +0.598 ns
     - +0.807 ns
     - +0.962 ns
   * - largest legalization move after that repair
     - 144.7 um
     - 81.1 um
     - 3.8 um
   * - setup, sign-off's function view on global-route parasitics
     - +0.317 ns
     - +0.521 ns (lane 5)
     - +0.887 ns (lane 7)
   * - total wire length at global route
     - 4.80 m
     - 4.81 m
     - 4.72 m

U2 was stopped there and B2 routed. On B2's routed layout the flow's own final report read +0.49 ns (N2: -0.195 ns),
and sign-off's extraction +0.128 ns at the slow corner (N2: -0.565 ns), with every read port met
(``scripts/port_report.tcl``: +0.128 ns at port 4 to +0.594 ns at port 0). Its worst path against N2's:

.. list-table::
   :header-rows: 1

   * - Stage (slow corner, extracted)
     - N2, lane 5
     - B2, lane 4
   * - launch clock at the select register
     - 2.028 ns
     - 1.932 ns
   * - select register's load
     - 228 fF, 0.770 ns
     - 87 fF, 0.667 ns
   * - select fan-out buffers
     - two, 1.024 ns
     - three, 1.071 ns
   * - the multiplexer's ``nand4_1``
     - 61 fF, 0.996 ns
     - 66 fF, 1.062 ns
   * - wire buffers back to the lane
     - eight, 1.229 ns
     - three, 0.595 ns
   * - capture clock at the bin register
     - 1.876 ns
     - 1.965 ns
   * - slack
     - -0.565 ns
     - +0.128 ns

The return to the lane lost five wire buffers (0.63 ns), and the capture clock now comes after the launch instead of
0.152 ns before it. The multiplexer's ``nand4_1`` still drives a long wire at over 1 ns of slew; the kit has no
stronger ``nand4``.

Run C1 is B2 with more hold repair at the sample banks' clock pins. Its read loop read +0.848 ns at global route in
sign-off's function view and +0.072 ns on sign-off's extraction (lane 5), every port met (+0.072 ns at port 5 to
+0.483 ns at port 2), and sign-off passes.
