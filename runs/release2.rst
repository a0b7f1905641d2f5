=========================================
Release 2.0: the boundary designed in
=========================================

Release 2.0 is a new implementation of the frozen RTL (6f54d89) in which each of the 158 stream and reset ports gets
a fixed buffer at its pin before global placement (``flow/port_buffers.tcl``; specification, section Boundary
cells). This record gives the trials that led to it, run H1 and the release run H2. Every run used eight threads
(``NUM_CORES = 8``, ``OR_SEED = 1``) but trial T9, which used four. Port-by-port figures of release 1.0 are run F2's release leg, whose flow
repeated run C1's to the last digit.

The hook on an earlier synthesis
================================

Before the first trial the hook ran by hand (an openroad session through the flow's ``run`` target, with the flow's
``load.tcl``) on run F2's synthesis and floorplan, with the pins placed by this commit's pin script: it placed all
158 buffers, the farthest pin 46.0 um from its buffer's along the axes (``tap_data[19]``), and the flow's own port
buffering (``buffer_ports``), run right after it in the same session, added 19 buffers: ``scan_en``,
``scan_in[8:0]`` and ``scan_out[8:0]``, none on the 158 dont_touch nets (so no port got two), and none on
``test_mode``, which release 1.0 left without one too. The script of that session was not committed; the same
counts stand in every trial's placement log (``RSZ-0027`` 10 input buffers, ``RSZ-0028`` 9 output buffers, and
``FLW-0976``) and the boundary check on the placed database lists every port's first cell.

Trial T5
========

``make finish`` in a checkout of the release 2.0 floorplan, then the supply stage, sign-off with ``--release`` and
the project's scripts (``runs/signoff_t5.txt``). It took three starts, each from the pin placement's database once
the synthesis, floorplan and pins had been built:

1. At 5e79e25 the placed stage stopped: repair buffers the long far net of each result output before its buffer's
   pin, and the resizer refuses a buffer before a dont_touch pin (RSZ-3006 on ``result_valid``). An output's pin
   buffer is therefore not dont_touch (its port net is).
2. At 721f6bd, with no pin buffer dont_touch, detailed placement's check stopped: repair had sized
   ``result_ready``'s fixed input buffer from ``sg13g2_buf_2`` to ``sg13g2_buf_4`` over its neighbour, since an
   input's buffer drives the far net whose driver repair sizes. An input's pin buffer is therefore dont_touch.
3. At 6ebe5ee the flow ran to the end. The CI flow at ff283ff then found the 121 input buffers' 242 supply pins
   unconnected on the placed database (global_connect skips dont_touch cells); the clock tree stage had joined them,
   so the routed database was whole, and dea01a4 joins them at the placed stage.

Placement: all 158 pin buffers fixed, farthest pin 46.0 um along the axes; the cluster's regions as in release 1.0
(lanes 0 to 3 at 61%, the file at 61%, lanes 4 to 7 at 60%, log FLW-0905); detailed placement's wire length
2,555,663 um against F2's 2,562,964 um. Global route: no overflow, 33.79% of the resources (F2: 33.7%). The boundary
check passes on the placed and on the routed database (158 of 158).

Sign-off: **SIGNOFF FAIL** with 27 checks passed. Setup at slow missed by 0.123 ns on read port 2 (five endpoints),
the clock-pin slew at typical reached 155.6 ps on one pin (limit 150 ps), and the run record failed on the
excepted endpoints (334 against release 1.0's 332; the pin buffers add two) and on setup. Hold held +0.040 ns at
fast on a scan input of the tap port (release 1.0: +0.052 ns on a scan input in the file).

Read ports
----------

``scripts/port_report.tcl`` at the slow corner in the functional mode, on global-route parasitics (the flow's
``5_1_grt.odb``, propagated clocks) and on sign-off's extraction of the routed block:

.. list-table::
   :header-rows: 1

   * - Port
     - F2, global route (ns)
     - F2, extracted (ns)
     - T5, global route (ns)
     - T5, extracted (ns)
     - T5's loss (ns)
   * - 0
     - +1.196
     - +0.419
     - +1.033
     - +0.421
     - 0.612
   * - 1
     - +1.199
     - +0.314
     - +1.198
     - +0.343
     - 0.855
   * - 2
     - +1.237
     - +0.483
     - +0.990
     - -0.123
     - 1.113
   * - 3
     - +1.252
     - +0.283
     - +1.182
     - +0.363
     - 0.819
   * - 4
     - +1.206
     - +0.179
     - +1.044
     - +0.355
     - 0.689
   * - 5
     - +1.152
     - +0.072
     - +1.083
     - +0.112
     - 0.971
   * - 6
     - +1.162
     - +0.338
     - +1.120
     - +0.520
     - 0.600
   * - 7
     - +1.210
     - +0.312
     - +0.954
     - +0.325
     - 0.629

Seven ports closed better than on release 1.0; port 2 lost 1.113 ns. Its path on sign-off's extraction: the
select register ``g_recorr[2].u_lane/read_select_low[31]`` (``sg13g2_sdfrbpq_1``) drives 146 fF at 0.75 ns of slew
(0.89 ns), its fan-out buffer (``sg13g2_buf_2``) 191 fF (0.71 ns), and the file's last multiplexer, an
``sg13g2_mux2_1``, 134 fF of wire back to the lane at 0.70 ns of slew (0.80 ns). On global-route parasitics the
loop read +0.990 ns, just past the flow's repair margin of 0.96 ns, so repair had left it.

Clock tree
----------

``scripts/clock_report.tcl`` with sign-off's SPEF of each corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - F2 insertion (ns)
     - F2 skew (ns)
     - T5 insertion (ns)
     - T5 skew (ns)
     - T5 worst clock-pin slew (ps)
   * - slow
     - 1.670 to 2.194
     - 0.525
     - 1.660 to 2.128
     - 0.468
     - 247.2
   * - typical
     - 1.068 to 1.480
     - 0.412
     - 1.059 to 1.401
     - 0.343
     - 155.6
   * - fast
     - 0.726 to 1.065
     - 0.339
     - 0.720 to 0.995
     - 0.275
     - 103.6

The slow pin is ``u_residual_file/entry_q[32][7]``, on a leaf of three pins driven by an ``sg13g2_buf_4``; the pin
lies 96 um from the three pins' centroid along the axes (read on T5's database in an openroad session that was not
committed).

Trial T6: a third late pad
==========================

Commit 4a605b7 (branch ``trial-t6``) gave the lanes' bin registers a third late clock pad, on the reasoning that
their capture clock (1.965 ns on run C1) lay inside the tree's latest insertion (2.192 ns), so that one more pad would
add setup margin to every read loop without widening the spread. The tree stage measured the opposite: the clusters'
arrivals on global-route parasitics spread from 1.732 to 2.391 ns, against T5's 1.731 to 2.300 ns, so the bin
registers' clusters were already among the latest, and the pad widened the clusters' spread by 0.09 ns. The trial was stopped during its global route, and the change was not taken.

Closure for the release run
===========================

From T5's read path and clock pin, two changes, each at its cause (1f2a621):

- Repair aims at a setup margin of 1.2 ns (was 0.96 ns). The eight read ports lost 0.60 to 1.11 ns from global route
  to extraction on T5 and 0.75 to 1.08 ns on F2; the old margin let a loop at +0.990 ns go unrepaired.
- A clock leaf with a pin more than 50 um from its pins' centroid along the axes takes ``sg13g2_buf_8`` (the
  ``sg13g2_buf_4`` leaf of the slow pin drove a pin 96 um away).

The run record's placement, power and routing figures (cell area, wire length, power) and its endpoint counts were
renewed from T5 with ``--record`` (ab63d80, 9280889), since the new placement moves them; its slack figures were kept
from release 1.0, since T5 missed setup.

Run H1
======

``make signoff`` of a clean checkout of 9280889 into an empty build folder (23:07 to 01:53; flow 2 h 27 min,
detailed route 1 h 52 min; ``runs/signoff_h1.txt``). Two earlier starts at ab63d80 and dde09d8 were stopped in
their first minutes, the first because the pending list still held release 1.1's boundary row, the second because
T5's sign-off had shown that the record's excepted-endpoint count no longer held.

Sign-off: **SIGNOFF PASS** with ``--release``, 30 checks passed, run record 18 of 18 (setup +0.2756 ns against the
recorded +0.1283 ns, inside the record's 0.150 ns by 0.003 ns). Own checks: all pass but the boundary check, which
fails two ports: the pin buffers of ``result_data[11]`` and ``result_data[14]`` lie where the hook put them
(``sg13g2_buf_4``, 16.8 and 14.2 um from their pins along the axes, 2.2 and 1.3 fF at slow) but are no longer
fixed. Their status reads fixed in the tree stage's database (``4_cts.odb``) and placed in the global-route stage's
(``5_1_grt.odb``), read with an openroad session that was not committed; that stage repairs timing with the 1.2 ns
margin and legalizes. After H1, a copy of ORFS's global-route script with a probe after each step (not committed)
ran on H1's tree-stage database at eight threads and reproduced the same two ports: both pin buffers were still
fixed after repair_design, its legalization, repair_timing and recover_power, and both were placed after
repair_antennas, so the antenna repair's diode placement resets them (run row T8). T5 kept all 158 fixed. The boundary report is ``runs/boundary_h1.txt``.

The flow's last detailed-route call ended at five violations, all Metal2 shorts between four nets of the residual
file (``5_route_drc.rpt``); sign-off's routing check on the final database found no short and no rule violation, and
its DRC (590 KLayout rules) and LVS passed. Why the two differ was not read. A rerun of the detailed router on a
copy of H1's routed database (an openroad session, not committed; run row T7) was stopped at one violation;
nothing of it is used.

.. list-table:: Read ports at slow, ``scripts/port_report.tcl`` (ns)
   :header-rows: 1

   * - Port
     - F2 (release 1.0), global route
     - F2, extracted
     - H1, global route
     - H1, extracted
   * - 0
     - +1.196
     - +0.419
     - +1.207
     - +0.671
   * - 1
     - +1.199
     - +0.314
     - +1.153
     - +0.276
   * - 2
     - +1.237
     - +0.483
     - +1.398
     - +0.426
   * - 3
     - +1.252
     - +0.283
     - +1.300
     - +0.409
   * - 4
     - +1.206
     - +0.179
     - +1.389
     - +0.643
   * - 5
     - +1.152
     - +0.072
     - +1.207
     - +0.350
   * - 6
     - +1.162
     - +0.338
     - +1.241
     - +0.703
   * - 7
     - +1.210
     - +0.312
     - +1.124
     - +0.488

Six of the eight ports closed better than on release 1.0, and ports 1 and 2 a little worse (+0.276 against +0.314 ns,
+0.426 against +0.483 ns); the worst port is 0.204 ns better (+0.276 against +0.072 ns). The losses from global route to
extraction were 0.54 to 0.97 ns.

.. list-table:: clk_core tree, ``scripts/clock_report.tcl`` with sign-off's SPEF
   :header-rows: 1

   * - Corner
     - F2 insertion (ns)
     - F2 skew (ns)
     - H1 insertion (ns)
     - H1 skew (ns)
     - H1 worst clock-pin slew (ps)
   * - slow
     - 1.670 to 2.194
     - 0.525
     - 1.679 to 2.150
     - 0.471
     - 93.7
   * - typical
     - 1.068 to 1.480
     - 0.412
     - 1.092 to 1.418
     - 0.326
     - 58.1
   * - fast
     - 0.726 to 1.065
     - 0.339
     - 0.769 to 1.017
     - 0.248
     - 37.5

Hold at fast is +0.051 ns on a scan input of the tap port (F2: +0.052 ns). The scan inputs ``scan_in[2]`` to
``scan_in[7]`` reach the flow's input buffers through hold delay cells that the hold repair put on their port nets
(the boundary report's list of other ports); sign-off's electrical check finds no port that meets logic without a
buffer.

The pin buffer hold
===================

From H1's cause (fa9419a): ``flow/port_buffers.tcl`` keeps each pin buffer's site, orientation and cell in a
database property (``pin_buffer_site``), and ``flow/hold_pin_buffers.tcl`` runs as the hook after each route stage
(``POST_GLOBAL_ROUTE_TCL``, after the antenna repair and before the stage's database is written, and
``POST_DETAIL_ROUTE_TCL``, after the detailed route's antenna rounds). It stops the flow (FLW-0982) on a pin buffer
that moved or changed cell, and sets each one that is no longer fixed to fixed again, with a log line naming them
(FLW-0984). ``make boundary-hold`` (in ``make ci``) runs it on the placed database with two buffers set to placed,
which it must fix, one moved by a site and one swapped for ``sg13g2_buf_8``, on each of which it must stop; the test
was seen to fail against a copy of the hold without the status reset and against one without the site check. The
same commit renewed the run record's slack figures from H1 (``signoff run ... --only slack --record`` on H1's
supply database: setup +0.275588 ns, hold +0.050739 ns), since H1's setup had passed the record's 0.150 ns by
0.003 ns only.

Trial T9 ran the global-route stage of fa9419a (ORFS ``do-5_1_grt``, four threads) on H1's tree-stage database,
given each pin buffer's property from its location there: the hold reported "158 pin buffers at their sites, 2 set
fixed again: pin_buffer_result_data_14 (PLACED), pin_buffer_result_data_11 (PLACED)", after 95 diodes from the
antenna repair, with H1's worst slack on global-route parasitics (+0.87 ns) and usage (33.86%, no overflow).

Run H2: the release run
=======================

``make signoff`` of a clean checkout of fa9419a into an empty build folder (03:52 to 07:06; flow 2 h 58 min,
detailed route 2 h 15 min; ``runs/signoff_h2.txt``). Trial T9 and the CI run of fa9419a shared the machine for its
first 45 minutes.

The hold's log lines: after the global-route stage, "158 pin buffers at their sites, 2 set fixed again" (the same two
buffers as on H1 and T9); after the detailed-route stage, whose antenna repair inserted 23 diodes, "158 pin buffers
at their sites, 0 set fixed again".

Sign-off: **SIGNOFF PASS** with ``--release``, 30 checks passed, run record 18 of 18. Every own script passes; the
boundary check passes 158 of 158 (``runs/boundary_h2.txt``). Every figure in sign-off's report equals H1's but the
RTL simulation time, and every item's text equals H1's but the folder names and the record's recorded slack
figures (compared by a script that was not committed); H2's final DEF differs from H1's in two lines, the placement
status of the two pin buffers (FIXED against PLACED). The read-port and clock-tree tables above therefore hold for
H2 as they stand, and the detailed route's last call ended at the same five Metal2 shorts in the file
(``5_route_drc.rpt`` identical to H1's).

The release commit, 152ffc1, differs from fa9419a in documents, run records and the emptied pending list. Run J1
judged H2's database with its sign-off configuration and scripts (sign-off with ``--release`` started at 5768e17,
whose sign-off files are the same, then ``make -k own-checks`` at 152ffc1): SIGNOFF PASS, 30 checks passed, record
18 of 18, every own script passing (``runs/signoff_j1.txt``). The CI run of 5768e17 (``make ci`` on a fresh clone
with an empty HOME) passed in 26 min 31 s beside J1 and run H3; the CI run of fa9419a had passed in 19 min 3 s.

A clean ``make signoff`` of 152ffc1 itself (run H3, started at 07:23 beside J1 and the CI run) was stopped at 08:30
in its first detailed-route iteration, since it could not end within the session. Up to there its synthesis netlist
and its floorplan, placement and tree-stage databases are byte-identical to H2's (``cmp`` on ``1_2_yosys.v``,
``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb``, and on ``route.guide``); its ``5_1_grt.odb`` differs in bytes,
but the DEF written from each (an openroad session, not committed) and ``5_global_route.rpt`` are identical, and the
hold logged the same two buffers fixed again. Nothing later of it is used.
