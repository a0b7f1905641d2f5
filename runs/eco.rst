====
ECOs
====

Boundary ECO, release 1.1
=========================

The boundary ECO gives every stream and reset port a buffer at its pin on the released layout (specification,
sections Boundary cells and ECO). It runs as ``make eco`` on the flow's routed, filled ``6_final.odb``, which make
rebuilds from release 1.0's files, and is signed off by ``signoff/sagebrush_red_eco.toml``. Trials Y1 to Y7 ran on
run C1's database (24f4a3f) and trial T4 on run D1's, which rebuilt C1's exactly.

Where the boundary cells sat
----------------------------

``scripts/check_boundary.tcl`` on C1's database with C1's sign-off extraction failed 93 of the 158 ports under the
rule (``runs/boundary_c1.txt`` has every port)::

    158 ports checked, 93 break the rule
    check_boundary: FAIL: 93 ports have no buffer of their own within 50 um: result_data[0] result_data[10] ...

.. list-table::
   :header-rows: 1

   * - Ports
     - Over 50 um
     - Farthest
     - Cause
   * - ``result_*`` outputs
     - 34 of 34
     - 1,648 um (``result_data[23]``), 348 fF of wire
     - The flow's output buffers were placed by their registers, and the result stream's registers lie west of the
       stack, 1,350 to 1,700 um from the east edge: a floorplan cause. A new implementation would place the
       result port's registers by the east edge.
   * - ``sample_*`` inputs
     - 27 of 66
     - 269 um (``sample_data[14]``)
     - 24 have a hold delay cell as their first cell, placed toward the FIFO's input register that it feeds, and
       three carry the flow's antenna diode on the port net as well (``sample_data[2]``, ``[53]``, ``sample_valid``),
       so they have no buffer of their own
   * - ``tap_*``, ``sts_*`` inputs
     - 20 of 34, 8 of 18
     - 178 um (``tap_data[26]``)
     - hold delay cells placed toward the port registers they feed
   * - ``sample_ready``, ``tap_ready``
     - 2 of 3
     - 246 um
     - output buffers placed by their registers
   * - ``rst_core_n``, ``rst_fe_n``
     - 2 of 2
     - 381 um (``rst_core_n``)
     - the input buffer placed toward the reset synchronizers, and a hold delay cell

Placement
---------

Each listed port gets a new ``sg13g2_buf_2`` or ``sg13g2_buf_1`` (inputs) or ``sg13g2_buf_4`` or ``sg13g2_buf_2``
(outputs) on a run of fill cells near its pin, and only the fill under the new cell is taken out. Fill within 50 um
of the south and west pins is scarce: the port registers, the hold delay cells and the input buffers take up those
rows. Three placements of all 93 ports were tried before the route:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Ports over 50 um
   * - nearest fill, in the change list's order
     - 32
   * - the ports with the fewest runs of fill in reach first
     - 32
   * - ``sg13g2_buf_1`` (four sites) for the inputs
     - 26

The router then failed at cells whose pins lay under routed Metal2 (trial Y2 below), so a new cell now goes only
where no Metal2 wire or Via1/Via2 landing of another net lies within 0.25 um of its pins. With that rule and
``sg13g2_buf_2`` on every input, 51 of the 93 ports kept a place within 50 um, and release 1.1's first change list
(commit 7ac67e2, runs Y7, D1 and D2) held those 51.

A fourth attempt (commit 4651d7e) combines the third attempt's narrower cell with the clear-pin rule, and leaves out of
the rule the wires of the listed ports' own nets, which the ECO destroys and routes again; the first rule had counted
them, so a port's own old wire kept the new cell off the fill beside its pin. Placed on run D1's database with every
one of the 93 ports listed (``sg13g2_buf_1`` for the 40 inputs left over, ``sg13g2_buf_2`` for the two ready
outputs), it put 69 within 50 um (these placements of all 93 ran a copy of
``flow/eco_place.tcl`` that lists a port it cannot place instead of stopping; the copy is not committed). Each change
alone, in the same placement of all 93, gave 63 (the rule change, ``sg13g2_buf_2`` on every input) and 68 (``sg13g2_buf_1`` under the
first rule). The change list now holds those 69:
the first 51 with their cells, 17 inputs on ``sg13g2_buf_1`` (``rst_fe_n``, ten sample and six tap ports; with
``sg13g2_buf_2`` on those inputs the same placement found a place for 12 of the 42 left-over ports, not 18) and ``sample_ready`` on ``sg13g2_buf_2``. The other 24
(``sample_data[2]``, ``[7]``, ``[9]``, ``[13]``, ``[15]``, ``[23]``, ``[26]``, ``[28]``, ``[30]``, ``[40]``, ``[47]``,
``[49]``, ``[53]``, ``[54]``, ``[55]``, ``[59]``, ``sample_valid``, ``tap_data[5]``, ``[16]``, ``[20]``, ``[21]``,
``[23]``, ``tap_ready``, ``tap_valid``) kept their first cell and stood in ``signoff/pending`` at 4651d7e. Read on trial T4's
database (below) by a probe script that is not committed, no run of fill within 50 um of the pin holds even ``sg13g2_buf_1`` for 21 of them, and for
``sample_data[55]``, ``tap_ready`` and ``tap_valid`` every place that does has a routed Metal2 wire of a kept net
over the new cell's pins. Only moving cells of the release, or a new
implementation with rows kept free at the pins, would give them a buffer.

The output ports' inner nets keep the long wire from the register's buffer to the new buffer. Their route ended on
the new buffer's gate with a Metal3 antenna ratio of up to 501 (limit 200, trial Y3), so an inner net whose driver
lies more than 300 um away gets an ``sg13g2_antennanp`` beside that gate, placed the same way: 33 diodes, all on
result nets. Those wires need no repeater: before the ECO no pin of the block had more than 0.220 ns of slew at slow against a
limit of 0.595 ns (sign-off ``electrical`` on C1, worst pin an SRAM address), and the new buffer's input loads them
less than the chip's 20 fF did.

Routing the change
------------------

The flow's detailed router, run on a routed database, takes up other nets again. On run R5 the stage's detailed
route began at 29,505 and 29,928 violations against the flow's own first pass of 31,932 (trials X2 and X3 below), so
it rerouted nearly every net, whatever the guides of the touched ones. On run N2, trial X8 rerouted 1,490 nets for
36 new cells, among them 199 clock nets that the stage had destroyed whole, and the router detoured the file's
select nets round them (``read_select_high[11]`` then drove 279 fF). FIXED wires and dont_touch do not stop it. The
ECO therefore routes the changed nets in a scratch session read from the DEF (``flow/eco_nets.py hold``), in which
every other routed net (56,723 of them, the clock nets with their rules' widths) is special wiring, which the router
keeps as it is. The changed nets' wiring is then written into the patched database path by path
(``flow/eco_splice.tcl``), so no other wire of the release changes.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Route
   * - Y1
     - 61 ports placed without the clear-pin rule; guides from a global route in the scratch session
     - The global route counted none of the special wiring (Metal2 at 0.12% of its capacity) and led the result
       nets through the file's crowded rows: 3,379 violations in the first iteration, 98 after eight, then the
       router's guides-tiles pass ran on one thread for over five minutes and was stopped
   * - Y2
     - guides from a global route of the whole patched block, which sees the other nets' wires
     - 723, 155, 127, 36 and, after a guides-tiles pass of four minutes, 35: shorts at new buffers whose pins lay
       under routed Metal2 (``clock_leaf_net_5119`` over five of them)
   * - Y3
     - the clear-pin rule (51 ports)
     - 608, 128, 98, then 2 after a guides-tiles pass of 29.5 minutes on one thread (a result net detoured through
       the channel between banks 2 and 3). Spliced: sign-off ``antenna`` failed on 4 nets (ratio up to 501),
       ``frozen`` failed on an except list (``FILLER_*``) that matched no change, since sign-off counts no fill
   * - Y4
     - 33 diodes on the result nets
     - 638, 110, 88 (stopped)
   * - Y5
     - the inner nets guided along the port nets' old wires, whose tracks the old wires free, with a room of one
       gcell round the new cells
     - 424, 109, 85, 6 after a guides-tiles pass of 21.5 minutes, 0 after a stubborn-tiles pass; 22.5 minutes in
       all. Spliced: no antenna violation
   * - Y6
     - Y5 with one gcell either side of the old wires and the layers next to each segment's
     - 167, 52, 33, 1 after 14.5 minutes; stopped, Y5's guides kept

Y5's database, through the flow's final report, GDS and the supply stage, passed sign-off's ``frozen`` (7 of 7),
``placement``, ``routing`` and ``antenna``, with ``cells_moved`` 0, ``cells_removed`` 0, ``cells_added`` 51 (fill and
diodes are not counted) and ``nets_rerouted`` 102, which is the change list's count: each of its 51 ports' net and the
new inner net. ``--record`` of the record's checks on it gave setup +0.072014 ns and hold +0.052321 ns (release:
+0.072008 and +0.052191), 47.285 mW and 16,647 cycles a window; those figures stand under ``sagebrush_red_eco`` in
``runs/signoff.csv`` until run F2's replaced them.

Trial Y7 ran the committed ECO leg (``make eco-leg`` at 7ac67e2) on C1's database: placement, guides, scratch route
and splice gave files equal to Y5's, the route took 16.6 minutes, and ``signoff run
signoff/sagebrush_red_eco.toml --release`` ended **SIGNOFF PASS** (31 checks passed; goals 9 of 9 with the frozen
figures above; record 18 of 18). The leg took 32 minutes, against about two hours for the flow that builds its start.
Its own checks pass (floorplan, clock, read ports, TopMetal2, scan shift, reset) but the boundary check, which lists
the 42 ports without a pin buffer.

Run D1, ``make signoff`` of a clean checkout of 7ac67e2, rebuilt C1's database to the last digit and ran both legs
side by side. Its ECO leg stopped in the GDS step: under the two legs' ``-j2`` the flow's make started the GDS before
the final report had written its DEF (``Unable to open file: .../eco//6_final.def``). 7c2a666 runs those steps one at
a time. Run D2 then ran the ECO leg alone at 7c2a666 on D1's database (``runs/signoff_d2.txt``): the same files as
Y5 and Y7, **SIGNOFF PASS** with ``--release`` and every figure equal to Y7's, in 30 minutes against the flow's 1 h
58 min (the scratch route 18.7 minutes of it). Its hand-off views pass every read-back check
(``runs/handoff_d2.txt``).

Trial T4 ran the fourth attempt's ECO leg (``make eco-leg`` at 4651d7e, 69 ports) on a copy of D1's flow results:
69 buffers and 33 diodes placed, 116 fill cells taken out and 66 put back, 138 nets to route. The scratch route went
434, 113, 93, 6, 3, 3 and 0 violations (16 minutes of 32 for the leg), and sign-off ended **SIGNOFF PASS** with
``--release`` (31 passed; frozen 7 of 7; goals 9 of 9 with ``cells_moved`` 0, ``cells_removed`` 0, ``cells_added``
69, ``nets_rerouted`` 138; record 18 of 18): setup +0.07201 ns at slow and hold +0.054621 ns at fast. Its own
checks pass (floorplan, clock, read ports, TopMetal2, scan shift) but the boundary check, which lists the 24 ports
above.

Run F1, ``make signoff`` of a clean checkout of c3196ff (the 51-port change list) into an empty build folder, took
both legs to their verdicts in one run (``runs/signoff_f1.txt``): both SIGNOFF PASS, every figure of the release leg
equal to D1's and of the ECO leg to D2's, and every own script passing but the boundary check (42 ports). Run F2,
``make signoff`` of a clean checkout of 4651d7e, is release 1.1's run (``runs/signoff_f2.txt``): the flow rebuilt
C1's database again (its global-route log equal to D1's but for run times), the release leg ended **SIGNOFF PASS**
(30 passed) and the ECO leg **SIGNOFF PASS** with ``--release`` (31 passed, frozen 7 of 7, goals 9 of 9), with every
figure equal to T4's. Every own script passes on both databases but the boundary check on the ECO's (24 of 158;
``runs/boundary_f2.txt``). The ECO leg took 31 minutes (scratch route 17.6) against 2 h 19 min for F2's flow, which
ran beside F1 (D1's flow alone: 1 h 58 min). The hand-off views written from F2's ECO database pass every read-back
check, and the top-level trial meets the port budgets (``runs/handoff_f2.txt``).

Before and after
----------------

Release 1.0's database against the ECO's, both from run F2 (its release leg and its ECO leg), each with its own
sign-off extraction. Slack from sign-off's ``slack`` check, the worst path of each kind:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
     - Output setup (ns)
     - Output hold (ns)
   * - func, slow
     - +0.0720, +0.0720
     - +0.1991, +0.1992
     - +2.5922, +2.2766
     - +0.4549, +0.4552
   * - func, typical
     - +2.1607, +2.0570
     - +0.1188, +0.1192
     - +3.0535, +2.8639
     - +0.2549, +0.2551
   * - func, fast
     - +2.5528, +2.4874
     - +0.0522, +0.0546
     - +3.2032, +3.1975
     - +0.1495, +0.1496
   * - shift, slow
     - +5.6858, +5.6858
     - +0.1991, +0.1992
     - +28.346, +28.159
     - +0.4551, +0.4554
   * - shift, typical
     - +6.4247, +6.4247
     - +0.1188, +0.1192
     - +28.909, +28.746
     - +0.2549, +0.2551
   * - shift, fast
     - +6.8350, +6.8350
     - +0.0522, +0.0546
     - +29.212, +29.079
     - +0.1495, +0.1496

The setup path at slow is the same read loop (lane 5's ``read_select_low[29]`` to ``bin_i_q[3][20]``), 0.072008 ns
before and 0.072010 ns after. The worst hold path at fast is the same scan path in the residual file
(``entry_q[46][15]`` to ``entry_q[26][15]``'s scan input), 0.052191 ns before and 0.054621 ns after; the ECO changes
none of its cells or nets, and why its extracted figure moved was not read. The output paths lose up to 0.32 ns to
the new buffer, and the inputs' setup at typical and fast up to 0.10 ns; every budget keeps more than 2 ns. The read
ports at slow (``scripts/port_report.tcl``), ports 0 to 7: +0.419, +0.314, +0.483, +0.283, +0.179, +0.072, +0.338,
+0.312 ns before and +0.419, +0.314, +0.483, +0.283, +0.186, +0.072, +0.340, +0.312 ns after. The clk_core tree
(``scripts/clock_report.tcl``), which the ECO does not touch, reads insertion 1.670 to 2.194 ns and skew 0.525 ns at
slow before, and 1.669 to 2.192 ns and 0.522 ns after; 0.412 and 0.339 ns of skew at typical and fast before, 0.410
and 0.338 ns after.

The boundary by port group (``scripts/check_boundary.tcl``; distance to the first cell's pin, wire on the pin net at
slow; before from ``runs/boundary_c1.txt``, run C1's database, which F2's flow rebuilt, after from
``runs/boundary_f2.txt``):

.. list-table::
   :header-rows: 1

   * - Ports
     - Over 50 um, before and after
     - Farthest (um), before and after
     - Most wire (fF), before and after
   * - ``result_*`` outputs (34)
     - 34, 0
     - 1,648.1, 49.2
     - 348.2, 11.9
   * - ``sample_*`` inputs (66)
     - 27, 17
     - 268.6, 264.3
     - 41.0, 35.9
   * - ``tap_*`` inputs (34)
     - 20, 6
     - 178.0, 140.6
     - 38.8, 29.2
   * - ``sts_*`` inputs (18)
     - 8, 0
     - 131.7, 47.5
     - 26.0, 9.8
   * - the three ready outputs and ``result_ready``
     - 2, 1
     - 245.6, 211.3
     - 31.5, 23.6
   * - resets (2)
     - 2, 0
     - 381.1, 34.3
     - 58.5, 5.7

The hand-off models against flat timing (``make -k handoff-check``, ``check_models``), the largest difference model
minus flat in each group, setup and hold, at slow, typical and fast (before from ``runs/handoff_c1.txt``, after from
``runs/handoff_f2.txt``):

.. list-table::
   :header-rows: 1

   * - Ports
     - Before (ns)
     - After (ns)
   * - ``result_*`` outputs
     - +0.015 and -0.010, +0.016 and -0.017, +0.020 and -0.019
     - -0.001 and +0.001, -0.001 and +0.001, -0.000 and +0.000
   * - ``sample_*`` inputs
     - +0.007 and -0.014, +0.007 and -0.011, +0.006 and -0.009
     - +0.008 and -0.014, +0.007 and -0.011, +0.006 and -0.009
   * - ``tap_*`` inputs
     - -0.006 and -0.000, -0.004 and +0.000, -0.003 and +0.001
     - -0.003 and -0.002, -0.002 and -0.001, +0.001 and -0.001
   * - ``sts_*`` inputs
     - -0.003 and -0.001, +0.000 and -0.002, +0.001 and -0.001
     - +0.000 and -0.002, +0.001 and -0.002, +0.001 and -0.001
   * - ``sample_ready``
     - -0.009 and +0.008, -0.008 and +0.008, -0.007 and +0.007
     - -0.011 and +0.010, -0.009 and +0.009, -0.007 and +0.007

The result port's models now agree with flat timing to 0.001 ns, where release 1.0's passed at exactly the 0.020 ns
tolerance. The sample inputs keep their difference. ``sample_ready``, which now has a pin buffer, differs by up to
0.011 ns at slow against 0.009 before; its cause was not read.

Earlier ECO stage, trials on runs R5 and N2
===========================================

The records below are of the stage that ``flow/eco.tcl`` held up to release 1.0 (commit 6081c62), which the
boundary ECO replaced. It repaired the routed block on sign-off's own extraction. It read the committed function
constraints with ``scan_en`` left free and each corner's SPEF from a ``signoff run --only parasitics`` of the finished
database, repaired slew, capacitance, fan-out, setup and hold, legalized, routed the touched nets again, and wrote
the variant's ``6_1_fill.odb`` for the flow's final report and GDS. It was tried on
run R5's finished database with R5's sign-off parasitics, four threads (``build/eco_test``).

Repair
------

On R5's extraction the repair gave, at the slow corner for setup and over all three corners for hold:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - before
     - setup -1.220 ns (TNS -20.7 ns), hold -0.072 ns
   * - ``repair_design``
     - 91 buffers on 109 nets (15 fan-out and 16 capacitance violations)
   * - ``repair_timing -setup``
     - 110 cells upsized, pins swapped on 44; -0.102 ns left at lane 7's ``bin_i_q[3][10]``. Rebuffering failed on
       every try (RSZ-0075), because the repair had no estimate for the nets that it changed (EST-0027)
   * - ``repair_timing -hold``
     - 72 hold buffers, hold +0.051 ns

Repair estimates the nets that it changes from the global route, so the stage now makes that estimate first and
reads the extraction over it. With that (trial X4, repair only), setup reached +0.053 ns with 22 buffers, 15 cells
upsized and pins swapped on 25, and hold +0.050 ns with 3 hold buffers; ``repair_design`` added 49 buffers on 106
nets.

With ``scan_en`` free, its own paths read -1.262 ns and 143 ns of TNS at the function clock's period; they are not
real in either mode, and the stage now leaves their setup alone.

Routing the change
------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Legalization
     - Incremental global route
     - Result
   * - X1
     - every unchanged cell locked; one resized cell moved 294 um
     - flow's reserves
     - 880 nets to route; the global route was still resolving congestion after 20 minutes (GRT-0273, clock nets'
       rules dropped) and was stopped
   * - X2
     - nothing locked
     - reserves released, ``-allow_congestion``
     - 3,417 nets; global route at once; detailed route's first pass 29,505 violations
   * - X3
     - nothing locked
     - flow's reserves, ``-allow_congestion``
     - 3,796 nets; global route at once; detailed route's first pass 29,928 violations

The flow's own detailed route of R5 ended its first pass at 31,932 violations, so the router took up nearly every net
again, whatever the guides of the touched ones: the ECO's route costs about as much as the flow's. The stage keeps
X3's settings. Neither trial was routed to the end.

Trials on run N2
----------------

N2's finished database missed setup at the slow corner by 0.565 ns on sign-off's extraction
(``runs/signoff_n2_pre.txt``). The stage ran on it with four settings of the repair, each read back by reading the
extraction over the repaired netlist again (one-off copies of the stage, repair only):

.. list-table::
   :header-rows: 1

   * - Trial
     - Repair
     - Setup on the repair's estimates
     - Setup with the extraction read again
   * - X5
     - as committed then, setup margin 0.05 ns
     - +0.001 ns
     - -0.614 ns; -0.489 and -0.413 ns after a second and a third round
   * - X6
     - setup margin 0.6 ns
     - +0.593 ns
     - -0.515 ns
   * - X7
     - the estimates' capacitance raised by the long nets' measured 1.27
     - +0.053 ns
     - -0.696 ns

A resized driver keeps its routed wire, but the repair times it on a fresh estimate from the global route, which
lacks the wire's detour, so the estimate overstates the gain. Reading the extraction again overstates the loss of a
buffered net, whose first part keeps the whole old wire. The truth lies between, and only a new extraction of the
rerouted block gives it.

The stage itself ran twice on N2 in make's chain, eight threads. The first run (sign-off's view, margin 0.05 ns)
changed 1,229 nets; its detailed route converged to 0 violations after seven iterations in about 25 minutes, then
the antenna check found 10 nets, 14 diodes went in, and the next detailed route refused the guides (DRT-0352): the
diodes' global route had not allowed congestion as the first had. The antenna repair now allows it. The second run
read the flow's setup uncertainty on the read loop as well, changed 4,804 nets, and its detailed route began at
38,769 violations, as long as the flow's own; it was stopped. The stage now reads sign-off's view only.

Weak drivers, and the stage's last runs on N2
---------------------------------------------

The stage's setup repair was then replaced by a cause-level edit on the extraction: a driver on a path that misses
setup and drives more than 40 fF with over 0.15 ns of slew gets a larger buffer in its place if it is a buffer, and
otherwise a ``sg13g2_buf_8`` made by hand at its pin (``insert_buffer`` stopped on a floating-point exception in the
detailed placer there). Slew, capacitance and hold are repaired first. Two variants ran on N2's finished database,
eight threads each, and each result went through the flow's final report, GDS, supply stage and a whole sign-off run:

.. list-table::
   :header-rows: 1

   * - Variant
     - Edits
     - Setup after the edits (changed nets estimated, extraction elsewhere)
     - Route
     - Sign-off
   * - C (``flow/eco.tcl``)
     - 27 buffers for slew and capacitance, 5 hold buffers, then 5 buffers enlarged and 2 drivers buffered; 1,450
       nets to route again
     - -0.291 ns
     - 0 violations, 10 antenna nets, 15 diodes, 0 violations again
     - ``parasitics`` fails: 40 clock trunk and tree nets have no or partial parasitics; ``electrical`` fails (up
       to 3.25 ns of slew, 724 fF on a fan-out buffer)
   * - B (edits first, 30 fF and 0.12 ns, no repair)
     - 9 buffers enlarged and 6 drivers buffered; 715 nets
     - -0.138 ns
     - 0 violations, 5 antenna nets, 8 diodes, 0 violations again
     - the same 40 clock nets; ``electrical`` fails (up to 5.7 ns of slew, 815 fF on a select register)

Both results hold the clock nets' wires and their double-width rule, yet sign-off's extraction finds them open or
partly extracted, and read-select nets far above the loads that they carried before the ECO. The cause was not found
in the time left. The stage is therefore left out of ``make signoff``, which signs off the flow's finished database,
and ``make eco`` remains a stage of its own that has not yet produced a database that sign-off accepts.

Clock-net gaps found, and trial X8
----------------------------------

Sign-off's SPEF of trial B shows the cause of the 40 clock nets: their extracted networks fall apart. Trunk net
``clk_core_trunk_net_7765`` of N2 has one resistor chain from driver to load; after trial B its chain breaks twice,
and its routed Metal5 run stops at x = 874.70 um and 1,025.18 um and takes up again at 933.98 and 1,084.46 um with
nothing between (the finished database's DEF, read side by side with N2's). The detailed router had taken up parts of
these double-width wires beside the touched nets and left the gaps. The stage therefore routes every clock net with
a non-default rule again whole (199 nets on N2), and places a new buffer on the free site nearest its driver within
20 um, so that legalization has no reason to move it (trial B's buffers had been moved from their select registers,
which then drove up to 815 fF).

Trial X8 ran the stage so changed on N2's finished database with N2's extraction (four threads, variant ``eco_t1``,
then the flow's final report and GDS, the supply stage, and ``signoff run --only
parasitics,slack,electrical,routing``):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - repair and edits
     - as variant C: 27 buffers and 87 resizes for slew and fan-out, 5 hold buffers, 5 buffers enlarged and 2
       drivers buffered; 36 cells added, 1,490 nets to route again (199 of them the clock nets)
   * - route
     - 0 violations after 9 iterations; antenna violations on 8 nets, 11 diodes, routed to 0 again in 6 iterations;
       1 net, 2 diodes, 0 again in 3; no antenna violation left (about 70 minutes in all)
   * - sign-off ``parasitics``, ``routing``
     - pass: every net annotated
   * - sign-off ``slack``
     - setup -1.824 ns at slow, 81 endpoints (N2: -0.565 ns, 19): lane 0's ``read_select_high[11]`` now drives
       279 fF at 1.75 ns of slew into a ``sg13g2_buf_2`` that drives 750 fF
   * - sign-off ``electrical``
     - fails: three fan-out buffers of the file at 648 to 750 fF (600 fF limit), multiplexer select pins at up to
       2.90 ns of slew

The clock-net gaps are mended, but routing the clock nets and the touched nets again into the routed file made the
router detour the file's select nets far more than the flow's own route had: a route on the finished database cannot
hold the file's wires. The stage stays out of ``make signoff``.
