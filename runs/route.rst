====================
Route, R1 to R3
====================

Run C0 never finished its detailed route: every violation lay in the residual file, where the placer had packed the
cluster region at 0.76 and then reverted its routability pass (``clock_tree.rst``). Runs R1 to R3 took the same RTL
(3301e67) from the floorplan with a larger cluster region, and R3 reached a routed database.

Cluster region
==============

R1 (5e107fd, 7aca774) sized the region at 55% and gave it a second box reaching down west of the stack. The placer
first stopped on GPL-0307, because the sparse sample-channel region's overflow wavered near 0.2 while the cluster
spread; ``MAX_PLACE_STEP_COEF`` of 1.03 placed it. Global routing then overflowed over the stack, 2,155 times on
tiles without vertical capacity. The placer treats a region as its bounding box, and about 800 cluster cells had gone
into the upper channel's notch, so their nets crossed the banks::

    violation type: Vertical congestion
            srcs: net:u_residual_file/_06571_
            comment: capacity:0 usage:1 overflow:1

R2 (fe751ef) made the region one rectangle, 20 um from the tap SRAM and the stack and out to the core's east edge:
1,292 x 469 um, 61% of the cluster's cells before repair against 65% before. The placer no longer adjusted the
cluster's density and kept a routability target of 0.75 there. Placement met timing (WNS +0.04 ns) and the tree's
repair left WNS +0.007 ns and hold +0.05 ns on placement parasitics. Global routing overflowed 10 times at the lower
channel's west mouth; with Metal5's reserve cut from 0.15 to 0.05 (53ee3af) it ended with none. The detailed route
then followed C0's course, 36,414 and 23,095 violations after its first two iterations, and was stopped.

Metal2 over the file
====================

R3 (7758e8d) kept R2's placement and tree and took another 0.55 of Metal2's capacity away over the box of the file's
cells, so that global routing lifted the file's wires to Metal4 and left Metal2 to pin access. Global routing ended
without overflow::

    Metal2          225027        108943           48.41%             0 /  0 /  0
    Metal3          368953        201365           54.58%             0 /  0 /  0
    Metal4          347091         81343           23.44%             0 /  0 /  0
    Metal5          462014        117042           25.33%             0 /  0 /  0

A file box with 0.65 on Metal2 and 0.45 on Metal3 overflowed 3,612 times and was not used. The detailed route's
violations after each of its nine iterations, against C0's::

    iteration      0       1       2      3      4     5     6     7     8
    C0        39,410  24,979  23,352  9,368  5,712 3,752 3,134 2,623 2,248
    R3        32,072  14,071  13,185  2,902  1,393   901   495   292   257

The flow's antenna repair then inserted 54 diodes and routed again for four more rounds of eight iterations, which
ended between 350 and 490 violations each time.

The routed database then went through the flow's fill, reports and GDS. The report after extraction read
clk_core at -1.34 ns between registers, with the setup skew at 1.80 ns.

Sign-off
========

The first full sign-off run on R3's GDS and database, in both modes at three corners, passed 20 checks and failed
ten: rtl, grid, routing, ir, drc, lvs, slack, clocks, electrical and record. After the supply stage below, the full
run with ``--record`` (``runs/signoff_r3.txt``, ``runs/signoff.csv``) ends in SIGNOFF OPEN: 22 checks pass, grid and
ir among them, and rtl, routing, drc, lvs, slack, clocks and electrical stand in ``signoff/pending`` with their
figures::

    SIGNOFF OPEN sagebrush_red (not signed off): 22 passed; open: rtl, routing, drc, lvs, slack, clocks, electrical;
    not applicable: frozen, rebuilt, levels, faults, record

Clock tree. ``scripts/clock_report.tcl`` on sign-off's extracted parasitics::

    corner   pins    min_ns    max_ns   mean_ns   skew_ns    slew_ps   limit_ps  parasitics
    slow     5470     1.959     3.536     2.232     1.577      887.5       none  extracted
    fast     5470     0.871     1.412     0.979     0.541      596.0       none  extracted
    typ      5470     1.267     2.186     1.433     0.919      720.4       none  extracted

On placement parasitics C0's tree had read 2.316 to 2.544 ns. The latest pins are file registers behind a
``sg13g2_buf_1`` pad that drives a long wire to its clock-gate copy::

     8    0.208    0.170    0.360    1.380 ^ clock_tree_5259/X (sg13g2_buf_8)
     1    0.121    0.766    0.745    2.126 ^ clock_pad_1548/X (sg13g2_buf_1)
     1    0.013    0.112    0.423    2.548 ^ clock_gate_clone_1550/GCLK (sg13g2_slgcp_1)
     1    0.010    0.080    0.321    3.014 ^ clock_balance_5741/X (sg13g2_dlygate4sd2_1)
     5    0.187    0.166    0.257    3.478 ^ clock_leaf_1554/X (sg13g2_buf_8)

The hook balances its branches by count of pads and delay cells on placement estimates. The file's registers then
launch up to 1.7 ns after the lanes' registers capture, so every read port misses its one-cycle loop
(``scripts/port_report.tcl``, worst -1.308 ns at port 4). The same skew gives the hold misses at the sample SRAMs'
data inputs (-0.642 ns at slow) and the clock-pin slew at typical (720 ps on 62 pins).

Setup. The worst path, from the sequencer's mode register to its flush counter, is not a skew path (launch clock at
2.157 ns, capture at 1.898 ns): its 8.6 ns of data path, mostly fan-out buffers on the resync and flush nets, read
+0.007 ns after the tree on placement parasitics and -1.852 ns on extracted ones. 301 of 13,041 endpoints miss.

Supply pins. The hook marks its 2,627 cells dont_touch, and ``global_connect`` skips such cells, so their 5,254
supply pins were on no net (``grid``), and the drop analysis could not count their current (``ir``). The supply stage
(``make supply``, ``flow/join_supplies.tcl``) releases them around ``global_connect`` on the finished database; the
cells already sit on the rails, so the GDS is the run's own. Sign-off's grid check then passes, and the static drop
is 0.110% on VDD and 0.100% on VSS with the feed points where the chip's TopMetal2 straps cross::

    drop/VDD pass 0.11033 % (at most 3), 1.32 mV at clk_core_trunk_5207 (1160.4, 847.227)
    drop/VSS pass 0.10008 % (at most 3), 1.2 mV at clock_balance_5639 (1737.18, 1062.4)

The grid behind these figures, from ``flow/pdn.tcl``: Metal1 rails on the rows, Metal5 straps 1.2 um wide every 20
rows (75.6 um) midway between two rails, and TopMetal1 straps 2.2 um wide at a pitch of 75.6 um, which are the
block's supply pins. The tree stage now joins the supply pins after the tree (``flow/connect_held.tcl``).

Routing. Sign-off's routing, DRC and LVS checks found 37 rule violations, 9 shorts, 5 M2.b errors and 4 LVS shorts,
all in three spots of the file around x 1,300 um, y 830 um and y 1,115 um, where repair buffers and the read
multiplexers' AOI cells fill 85% of a 40 um square::

    cells 122 area 1366.2 box 1600
    sg13g2_a22oi_1 61
    sg13g2_buf_2 27
    sg13g2_nand4_1 14

What was not done. The ECO route stage (``make eco-route``, ``flow/eco.tcl``) repairs slew, capacitance and hold on
sign-off's parasitics (171 hold buffers took hold to +0.03 ns there), pads the cells of each 10 um tile with five or
more route violations by one site, re-routes every touched net and continues the route. On R3's routed database its
incremental global route ran for 40 minutes, and for 10 minutes without the repair, and both were stopped; on the
database before the detailed route the same step took about a minute. The clock tree needs balancing on routed
parasitics, with stronger pads, before setup and hold can close, and the file's dense spots need room at placement.
