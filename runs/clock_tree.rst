=========================
Clock tree and route, C0
=========================

C0 took the RTL of run P8 through the committed flow with ``sg13g2_buf_1`` kept out of repair, and with the clk_core
tree built by ``flow/clock_trunk.tcl`` in place of the tree builder's own. It ran in ``build/cand``.

Placement met clk_core at the slow corner (WNS 0, TNS 0 in the flow's report, ideal clocks). After the tree and the
flow's repair, with propagated clocks, clk_core read -0.29 ns (TNS -1.30 ns). ``scripts/clock_report.tcl`` on
``4_cts.odb``, with placement parasitics::

    corner   pins    min_ns    max_ns   mean_ns   skew_ns    slew_ps   limit_ps  parasitics
    slow     5470     2.316     2.544     2.402     0.228      122.9       none  placement
    fast     5470     1.195     1.466     1.333     0.271       60.5       none  placement
    typ      5470     1.607     1.873     1.732     0.266       84.0       none  placement
    clock_report: PASS

The stock tree had given 2.739 to 3.607 ns with 0.868 ns of skew at the slow corner on run P5's placement. The hook
gives each group of up to 64 nearby clock pins its own copy of its clock-gate chain, because Yosys leaves one gate per
enable with its registers up to 1,000 um apart, and balances a sg13g2_buf_16 trunk and two tree levels by count.

Hold after the tree was short at two input ports at the fast corner, ``scan_in[4]`` by 2.29 ns and
``sample_data[50]`` by 0.81 ns, which the repair after global routing must take.

Global routing with the earlier adjustments (0.65 on Metal2, 0.5 on Metal3) ended with 3,246 overflows, most on
Metal4 and Metal5 over the file and lane cluster::

    Metal2          140389         85947           61.22%             1 /  2 / 505
    Metal3          247078        164236           66.47%             2 /  1 / 578
    Metal4          347091        123283           35.52%             2 /  4 / 1067
    Metal5          402710        159174           39.53%             4 /  1 / 1096
    [ERROR GRT-0116] Global routing finished with congestion.

The run was restarted from the clock tree with 0.4 on Metal2 and 0.25 on Metal3, with which a run of the older RTL
on the stock tree had routed globally without overflow. Global routing then ended with none. The repair after global
routing stopped with RSZ-3006, because the hook had marked its clock-gate copies dont_touch and repair could not buffer
their enable nets; the hook now holds the copies in place without dont_touch, and the flow turns gate cloning off.
Rerun from the tree, global routing again ended without overflow (36% of the resources), and the repair after it
found 330 hold endpoints, mostly at the sample banks' data inputs, and took them from -0.49 ns to -0.108 ns with 21
hold buffers and about 150 others in 38 minutes.

Detailed routing never finished. The run ended with the session after ten iterations, with the count after each::

    [INFO DRT-0199]   Number of violations = 39410.
    [INFO DRT-0199]   Number of violations = 24979.
    [INFO DRT-0199]   Number of violations = 23352.
    [INFO DRT-0199]   Number of violations = 9368.
    [INFO DRT-0199]   Number of violations = 5712.
    [INFO DRT-0199]   Number of violations = 3752.
    [INFO DRT-0199]   Number of violations = 3134.
    [INFO DRT-0199]   Number of violations = 2623.
    [INFO DRT-0199]   Number of violations = 2248.
    [INFO DRT-0199]   Number of violations = 1759.

Iterations took 10 to 25 minutes each, and the tenth stood at 1,349 at 90%. Every violation of the fifth
iteration's report (``5_route_drc.rpt-5.rpt``, 3,752) lay in the file's box, x 1,000 to 1,740 um and y 700 to
1,165 um, mostly Metal2 shorts and spacing between file nets. The placer's log gives the cause: the cluster region
was too small for the target density of 0.62, so the placer packed it at 0.76, and its routability pass, which
inflates congested cells, found no room and reverted::

    [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
    Automatically adjusting to uniform density 0.7600.
    [INFO GPL-0053] Target density 0.9905 exceeds the maximum allowed 0.9900 in group cluster.
    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

Runs R1 to R3 (``route.rst``) take that up. A run of the older RTL (before the energy unit's carry-save tree) on the stock
tree, in ``build/backend``, stood at 4,412 after its sixth iteration and ended the same way.

=====================================
Clock tree rework, runs E1, E3 and R5
=====================================

Run R3's routed block read clk_core from 1.959 to 3.536 ns at the slow corner on extracted parasitics (skew 1.577 ns).
Its worst clock pin, ``u_residual_file/entry_q[34][16]``, lay behind three faults, read from sign-off's parasitics
with the tree's cells traced one by one:

- a depth pad, ``sg13g2_buf_1``, that the legalizer had moved 87 um from its gate copy in the crowded file, where its
  routed wire cost it 0.76 ns with 0.85 ns of slew;
- 0.55 ns of delay cells that the balance had put in front of its leaf, on placement parasitics that called the leaf
  early;
- a leaf buffer whose pins spanned 448 um.

Run E1 (commit ad11310, ``build/exp1``) fixed every tree cell on the free site nearest its point (FIRM from the start,
so that legalization moves logic instead), made the pads ``sg13g2_buf_4``, every tree level ``sg13g2_buf_16``, and
leaves of at most eight pins within 100 um, and put the delay cells in front of the cluster buffers: one a leaf had
filled every free site of the file's rows for 100 um around (FLW-0915 on the first try). On placement parasitics the
tree read 2.317 to 2.562 ns (skew 0.245 ns), but on global-route parasitics 2.235 to 3.078 ns (skew 0.843 ns).

Run E3 (from E1's placement) balanced on global-route parasitics instead: the tree stage routes globally with the
flow's adjustments and measures there. Before any padding its clusters arrived from 2.226 to 3.195 ns. Tracing the
late ones showed where the time went: the nets of the tree's levels lost 0.2 to 0.36 ns each in their wires, routed on
Metal2 and Metal3, whose resistance the platform gives as 2.5 and 1.5 ohm/um against 0.6 to 0.7 ohm/um on Metal4 and
Metal5. With clock nets kept to Metal4 and Metal5 and the level nets at double width and spacing, the same clusters
arrived from 1.705 to 2.060 ns (median 1.813 ns) on global-route parasitics before padding. Four rounds of padding then
widened that to 1.802 to 2.339 ns, so the balance now only measures (commit f1ccd41). Run R5 is that commit from a
clean build folder; its tree stage logged the same figures::

    [INFO FLW-0916] clk_core balance round 1: cluster arrivals 1.705 to 2.060 ns.
    [INFO FLW-0919] clk_core clusters on global-route parasitics: 10% 1.743, median 1.813, 90% 1.938, 99% 2.012 ns.
    [INFO FLW-0917] clk_core balance: 0 delay cells in front of early clusters.

R5's first global route with every clock net on Metal4 and Metal5 overflowed by 118 over the file (30 on Metal4, 88
on Metal5) with 0.15 and 0.05 of those layers in reserve, and stopped (GRT-0116). A global route of the same tree
database, run alone, ended without overflow with 0.10 and none in reserve (commit 7fa986a), and so did R5's stage,
restarted from its tree. After the stage's repair (76 buffers for slew and capacitance, 42 hold buffers, no setup
violation found) ``scripts/clock_report.tcl`` and ``scripts/port_report.tcl`` on ``5_1_grt.odb``, with global-route
parasitics::

    corner   pins    min_ns    max_ns   mean_ns   skew_ns    slew_ps   limit_ps  parasitics
    slow     5495     1.613     1.940     1.781     0.327       95.8       none  global_route
    fast     5495     0.708     0.891     0.799     0.183       42.4       none  global_route
    typ      5495     1.040     1.276     1.158     0.235       62.6       none  global_route
    clock_report: PASS
    port_report: PASS

against E1's 2.235 to 3.078 ns (skew 0.843 ns) at slow, whose read-port report missed at port 1 by 0.248 ns. The
flow's own report after the stage reads WNS 0 and TNS 0 at slow with propagated clocks.

On R5's routed layout, with sign-off's extracted parasitics (``make signoff``, own clock report)::

    corner   pins    min_ns    max_ns   mean_ns   skew_ns    slew_ps   limit_ps  parasitics
    slow     5495     1.754     2.231     1.952     0.477      123.6       none  extracted
    fast     5495     0.832     1.109     0.915     0.276       47.5       none  extracted
    typ      5495     1.162     1.522     1.292     0.360       75.4       none  extracted
    clock_report: PASS

Sign-off's ``clocks`` check passes too (clock-pin slew at typical 75.4 ps against 150 ps). The read-port report
does not: on extracted parasitics every port misses, worst -1.220 ns at port 7, through file multiplexer cells whose
routed wires came out longer than global routing had them (``runs/signoff_r5.txt``).

Fan-out of eight, N1 and N2
===========================

Sign-off's ``electrical`` check on R5 read ten cluster buffers driving 9 to 15 leaf buffers, and the trunk's last
buffer 9 tree buffers, against the kit's fan-out limit of 8, which holds on clock nets too. The hook now halves a
cluster until its leaves number at most eight, and every level of the tree splits at most eight ways. From then on
each cluster's arrival is only measured, on global-route parasitics with each corner's capacitance scaled as
sign-off scales it (``runs/correlation.rst``), so the figures below read about 12% higher than R5's.

Run N1 (commits 3d6cb80 to 4507f3b) took clusters of up to 350 um, which kept them under 512 (442) and the tree at
two levels of eight. Its tree stage logged::

    [INFO FLW-0910] clk_core: 5495 clock pins in 442 clusters, 156 gates replaced by 489 copies.
    [INFO FLW-0919] clk_core clusters on global-route parasitics: first 1.803, 10% 1.885, median 1.953, 90% 2.062, last 2.512 ns.

The latest clusters sat at the far end of the level nets: one cluster buffer at (730, 348) um fed six leaves across
310 um, behind a level buffer 460 um from its parent and a root 1,040 um from that. On N1's placement the hook was run
alone with each setting and the arrivals read with the platform's figures (one corner, scripts from this hook):

.. list-table::
   :header-rows: 1

   * - Clusters up to
     - Cluster buffer
     - Clusters
     - Levels
     - First
     - Median
     - Last
   * - 300 um
     - ``sg13g2_buf_8``
     - 563
     - 3
     - 1.721 ns
     - 1.841 ns
     - 2.095 ns
   * - 300 um
     - ``sg13g2_buf_16``
     - 563
     - 3
     - 1.769 ns
     - 1.870 ns
     - 2.119 ns
   * - 350 um
     - ``sg13g2_buf_16``
     - 442
     - 2
     - 1.713 ns
     - 1.842 ns
     - 2.225 ns

Two levels of eight cost more in their long level nets than the third level adds, so the hook went back to 300 um
(2f5c4ce) and N1 was stopped in its global route. Run N2 is N1's placement with that tree, and its tree stage logged::

    [INFO FLW-0910] clk_core: 5495 clock pins in 563 clusters, 156 gates replaced by 608 copies.
    [INFO FLW-0911] clk_core trunk of 1956 um in 3 stages to (1143, 838), then 3 levels over 563 clusters.
    [INFO FLW-0919] clk_core clusters on global-route parasitics: first 1.824, 10% 1.875, median 1.969, 90% 2.110, last 2.295 ns.

``scripts/clock_report.tcl`` now routes a database that holds only guides again, as the tree stage did, before it
measures. On N2's tree-stage database (``4_cts.odb``, the platform's figures at each corner)::

    corner   pins    min_ns    max_ns   mean_ns   skew_ns    slew_ps   limit_ps  parasitics
    slow     5495     1.638     1.978     1.810     0.340       93.6       none  global_route
    fast     5495     0.732     0.920     0.803     0.189       41.3       none  global_route
    typ      5495     1.060     1.302     1.173     0.242       61.2       none  global_route
    clock_report: PASS

On N2's routed layout, with sign-off's extraction (``make own-checks`` on the database signed off in
``runs/signoff_n2_pre.txt``)::

    corner   pins    min_ns    max_ns   mean_ns   skew_ns    slew_ps   limit_ps  parasitics
    slow     5495     1.742     2.287     1.924     0.545      123.1       none  extracted
    fast     5495     0.780     1.118     0.861     0.338       46.3       none  extracted
    typ      5495     1.129     1.544     1.244     0.415       74.5       none  extracted
    clock_report: PASS

The third level added little insertion (latest 2.287 ns against R5's 2.231 ns at slow) but more skew (0.545 ns
against 0.477 ns), which stays under 0.6 ns.

Late bin registers (run U1)
===========================

On N2's routed layout the read loop (a lane's select registers through the file's read multiplexer to the lane's
bin registers) missed setup at the slow corner in lane 5 only (-0.565 ns); the other lanes kept -0.058 to +0.127 ns.
Timed on sign-off's slow SPEF of that layout (a one-off OpenSTA session with the committed function constraints),
the paths around the bin registers kept:

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst setup slack at slow
   * - bin registers to any other register
     - +3.080 ns
   * - sequencer registers to the bin registers
     - +0.978 ns (hold +0.377 ns)
   * - any register to the select registers
     - +2.366 ns

and the clock arrived (mean of early and late arrival) at 1.847 to 1.983 ns at every lane's bin registers and 1.858
to 2.014 ns at its select registers, inside the tree's spread of 1.742 to 2.287 ns. The tree hook now gives the bin
registers' clusters two more ``sg13g2_buf_4`` pads after their gates (``flow/clock_trunk.tcl``, about 0.13 ns each
at the slow corner on N2's pads), which moves them to about 2.1 to 2.25 ns, still inside that spread, so that the
loop gains that much; whether the tree's skew stays was left to the runs, and the tree stage's own spread did widen
(U2 below). Run U1 is the first with it.

U1 was stopped early for the repair margin (``runs/runs.rst``); runs U2 and B2 carry the pads. U2's tree stage (N2's
placement) logged the clusters on global-route parasitics at 1.825 to 2.388 ns (N2: 1.824 to 2.295 ns), and
``scripts/clock_report.tcl`` on its tree-stage database read 0.497 ns of skew at slow (N2: 0.340 ns). B2, with the
lanes on both sides of the file, needs 417 clusters under two levels instead of 563 under three::

    [INFO FLW-0910] clk_core: 5495 clock pins in 417 clusters, 156 gates replaced by 461 copies.
    [INFO FLW-0916] clk_core: 1408 bin registers behind 2 more pads.
    [INFO FLW-0911] clk_core trunk of 1747 um in 3 stages to (948, 822), then 2 levels over 417 clusters.
    [INFO FLW-0919] clk_core clusters on global-route parasitics: first 1.777, 10% 1.852, median 1.919, 90% 2.067, last 2.273 ns.

``scripts/clock_report.tcl`` on B2's tree-stage database (global-route parasitics)::

    corner   pins    min_ns    max_ns   mean_ns   skew_ns    slew_ps   limit_ps  parasitics
    slow     5495     1.581     2.022     1.778     0.441      108.7       none  global_route
    fast     5495     0.693     0.886     0.785     0.193       48.0       none  global_route
    typ      5495     1.016     1.300     1.148     0.284       71.2       none  global_route

and on B2's routed layout with sign-off's extraction::

    corner   pins    min_ns    max_ns   mean_ns   skew_ns    slew_ps   limit_ps  parasitics
    slow     5495     1.671     2.148     1.884     0.478      190.8       none  extracted
    fast     5495     0.740     0.986     0.835     0.246       82.6       none  extracted
    typ      5495     1.076     1.397     1.212     0.321      118.7       none  extracted
    clock_report: PASS

On B2's worst setup path the bin register's clock arrives 0.033 ns after the select register's (N2: 0.152 ns
before), and the read loop meets (``runs/correlation.rst``).

Run C1 has B2's placement and tree (the same tree-stage log); on its routed layout with sign-off's extraction::

    corner   pins    min_ns    max_ns   mean_ns   skew_ns    slew_ps   limit_ps  parasitics
    slow     5495     1.670     2.194     1.900     0.525      123.2       none  extracted
    fast     5495     0.726     1.065     0.852     0.339       47.1       none  extracted
    typ      5495     1.068     1.480     1.229     0.412       75.0       none  extracted
    clock_report: PASS

The same tree reads 0.047 ns more skew at slow than on B2's routed layout; its cells are the same, so the difference lies
in the routed wires.
