====
Runs
====

Every flow run that reached a stage and was read. Slack is at the slow corner in the functional mode, with ideal
clocks and placement parasitics unless the stage says otherwise. Overflow is the global router's count (an estimate
where the run stopped at placement). Area is standard-cell area, SRAMs excluded. A dash is a figure the run did not
produce. Slack is at clk_core 7.518 ns up to run W1 and at 6.666 ns from A1 on.

.. list-table::
   :header-rows: 1
   :widths: 6 10 24 9 9 10 7 9 7 10

   * - Run
     - Commit
     - Change
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um²)
   * - P1
     - bbae220
     - flat synthesis, ABC area script, stock repair
     - placed
     - -10.9
     - -6,014
     - -
     - 23,506
     - -
     - -
   * - P2
     - bbae220
     - repair slew margin 70%
     - placed
     - -7.37
     - -2,728
     - -
     - -
     - -
     - 640,997
   * - P3
     - e27fb01
     - file selects per slice, prefix adders, ABC area script
     - placed
     - -8.88
     - -1,537
     - -
     - -
     - -
     - 657,384
   * - P4
     - 315c482
     - ABC speed script; store, file and lanes kept as modules; store fenced into the bank channels
     - placed
     - -3.41
     - -222
     - -
     - 173
     - -
     - -
   * - P5
     - 88da3f6
     - soft blockages at the sample channels' west mouths
     - placed
     - -3.11
     - -200
     - -0.21 (fast, before the tree)
     - 0
     - -
     - 630,587
   * - P6
     - 2e0c453
     - energy operand registered before the absolute value, sequencer controls off the fault decode
     - placed
     - -3.02
     - -226
     - -
     - -
     - -
     - -
   * - P7
     - b4376e3
     - flow of b4376e3, ``sg13g2_buf_1`` kept out of repair
     - placed
     - -3.34
     - -131
     - -
     - -
     - -
     - 822,085
   * - P8
     - 3301e67
     - squares as one carry-save tree with a prefix adder, threshold product through a prefix adder
     - placed
     - +0.006
     - 0
     - -
     - -
     - -
     - 846,171
   * - C0
     - 3301e67
     - the committed flow with sg13g2_buf_1 kept out of repair and the clk_core tree built by ``flow/clock_trunk.tcl``
     - detailed route, 1,759 violations after ten iterations, all in the file (not finished)
     - -0.29
     - -1.30
     - -2.29 (fast, scan_in port)
     - 3,246 with Metal2 0.65 and Metal3 0.5; 0 with 0.4 and 0.25
     - -
     - 1,375,313 with SRAMs
   * - R1
     - 7aca774
     - cluster region at 55% with a second box west of the stack, smaller placer steps
     - global route, stopped with overflow over the stack
     - -0.26
     - -1.12
     - -
     - about 2,600 congested tiles
     - -
     - -
   * - R2
     - 53ee3af
     - cluster region one rectangle at 61%, Metal5 reserve 0.05
     - detailed route, 23,095 violations after two iterations (stopped)
     - +0.04
     - 0
     - +0.05
     - 0 (10 before the Metal5 reserve)
     - -
     - 926,968
   * - R3
     - 7758e8d
     - Metal2 reserve 0.55 over the file, detailed route in stages of eight iterations
     - routed, full sign-off (extracted parasitics)
     - -1.852
     - -166.1
     - -0.642 (slow)
     - 0
     - 37 routing violations, 9 shorts, 5 M2.b
     - 927,630
   * - S1
     - 6f54d89
     - synthesis keeping every register, run before the commit (``build/exp_syn``, synthesis and floorplan); sign-off's
       ``rtl`` check of its netlist left 55 registers unmatched (the energy unit's result registers, behind its
       folded tag array) and 23 RTL registers unpaired (20 bits of that array, 3 constant bits of the sequencer's
       ``released_q``) until the array was made packed, after which the check passed
     - floorplan
     - -
     - -
     - -
     - -
     - -
     - -
   * - E1
     - ad11310
     - tree cells on fixed sites, delay cells at cluster buffers balanced on placement parasitics, repair after
       global route (``build/exp1``)
     - global route (global-route parasitics, propagated clocks)
     - -0.28
     - -2.47
     - -0.273
     - 0
     - -
     - 960,833
   * - E2
     - 6f54d89
     - the flow through placement, as for E1 (with ad11310's scan stitch), and ``GLOBAL_PLACEMENT_ARGS=-overflow
       0.05`` on make's command line (``build/exp2``): 14 bins of 40 um over 90% cell density against E1's 7, so the
       setting was not kept
     - placed
     - -
     - -
     - -
     - -
     - -
     - -
   * - E3
     - f1ccd41
     - clock nets on Metal4 and Metal5, tree levels double width, tree measured on global-route parasitics
       (``build/exp3``, tree stage only)
     - clock tree
     - -
     - -
     - -
     - -
     - -
     - -
   * - R4
     - ad11310
     - E1 from a clean build folder (``build/flow``); stopped in its detailed route (12,427 violations after three
       iterations) once R5 had shown a better tree at global route
     - global route (global-route parasitics, propagated clocks)
     - -0.28
     - -2.47
     - -0.273
     - 0
     - -
     - 960,833
   * - R5
     - 7fa986a
     - E3's tree with 0.10 of Metal4 and none of Metal5 in reserve, from a clean build folder (``build/flow_r5``)
     - global route (global-route parasitics, propagated clocks)
     - 0
     - 0
     - +0.050 (repair margin reached)
     - 0
     - -
     - 947,558
   * - R5
     - 7fa986a
     - the same run routed (detailed route 0 violations after 11 iterations, then three antenna rounds of 34, 3 and 1
       diodes, each ending at 0), filled, supply stage, ``make signoff`` (``runs/signoff_r5.txt``)
     - routed, full sign-off (extracted parasitics)
     - -1.220
     - -20.67
     - -0.072 (fast), -0.449 (shift, slow); -0.243 (shift) with the crossing constraints shared by both
       modes (``runs/signoff_r5_final.txt``)
     - 0
     - 0 routing violations, 0 DRC, LVS clean
     - 947,770
   * - S2
     - 6f54d89 (RTL), 2f5c4ce
     - hierarchical synthesis of the frozen RTL for the size of each unit (``scripts/size_by_unit.tcl``, ``size.rst``)
     - synthesized
     - -
     - -
     - -
     - -
     - -
     - 755,705 (47,856 cells)
   * - N1
     - 3d6cb80 to 4507f3b
     - frozen outline, each corner's wire capacitance scaled as sign-off scales it, typical corner in repair, setup
       and hold margins of 0.6 and 0.1 ns, SRAM output buffers, clock fan-out of eight with clusters up to 350 um
       (two levels), shift-mode hold stage; 8 threads (``build/flow_n1``). Stopped in its global route when the tree's
       cluster arrivals read 1.803 to 2.512 ns (``clock_tree.rst``)
     - clock tree
     - -
     - -
     - -
     - -
     - -
     - -
   * - N2
     - 2f5c4ce
     - N1's placement with clusters up to 300 um (three levels of eight); 8 threads (``build/flow_n2``). Shift-mode
       hold stage: -0.666 ns to +0.100 ns with 6 buffers on placement parasitics
     - global route (global-route parasitics, propagated clocks, scan_en free)
     - +0.317
     - 0
     - -0.056 (a scan input; -0.055 in both modes read back)
     - 0 (34.4%)
     - -
     - 970,169
   * - N2
     - 2f5c4ce
     - the same run routed: detailed route 0 violations after 13 iterations (1 h 29 min), no antenna violation; the
       flow's own final report on its extraction
     - routed
     - -0.195
     - -1.36
     - +0.060
     - 0
     - 0 routing violations
     - 970,359
   * - N2
     - 2f5c4ce, 3603757
     - sign-off of the finished database after the supply stage (``runs/signoff_n2_pre.txt``); own scripts: clock,
       floorplan, scan, TopMetal2 and reset checks pass, read-port report fails (3 of 8 ports)
     - routed, full sign-off (extracted parasitics)
     - -0.565
     - -6.16
     - +0.068 (fast); shift +0.068
     - 0
     - 0 routing violations, 0 DRC, LVS clean
     - 970,359
   * - N3
     - 3603757
     - N2's placement, with a flow-only setup uncertainty of 0.95 ns on the lanes' bin registers; 8 threads
       (``build/flow_n3``). Repair at global route resized 569 cells and added 265 buffers in the file, and the read
       loop came out worse: sign-off's function view on global-route parasitics -0.131 ns against N2's +0.318 ns.
       Stopped in its detailed route; the uncertainty was taken out again
     - global route (global-route parasitics, sign-off's function view)
     - -0.131
     - -
     - +0.045
     - 0 (34.7%)
     - -
     - 979,067
   * - N2 ECO C
     - 56d47db
     - ``flow/eco.tcl`` on N2's finished database with N2's extraction: repair for slew, capacitance and hold, then
       buffers at weak drivers on failing paths (``runs/eco.rst``); 8 threads
     - routed, sign-off (stopped after its first checks)
     - -0.291 (changed nets estimated)
     - -2.21
     - +0.068
     - -
     - 0 routing violations; sign-off ``parasitics`` fails on 40 clock nets
     - -
   * - N2 ECO B
     - 56d47db with a one-off copy of the stage
     - the weak-driver edits alone, at 30 fF and 0.12 ns; 8 threads
     - routed, sign-off (stopped after its first checks)
     - -0.138 (changed nets estimated)
     - -0.23
     - +0.068
     - -
     - 0 routing violations; sign-off ``parasitics`` fails on the same 40 clock nets
     - -
   * - N2 ECO X8
     - cc3dfcd
     - ``flow/eco.tcl`` with the clock nets of a non-default rule routed again whole and new buffers on free sites,
       on N2's finished database with N2's extraction (``runs/eco.rst``); 4 threads
     - routed, sign-off ``parasitics``, ``slack``, ``electrical``, ``routing``
     - -1.824
     - -50.0
     - +0.064
     - -
     - 0 routing violations; ``parasitics`` passes; ``electrical`` fails (750 fF on a file fan-out buffer)
     - -
   * - U1
     - 2f4f32e
     - N2's flow with the lanes' bin registers two tree pads later (``runs/clock_tree.rst``, late bin registers);
       8 threads. Stopped in global placement: repair aims only at its margin, and N2 had already reached it on the
       read loop at global route (0.598 ns), so the later clock alone would leave the loop where N2 left it. Run U2
       adds the margin
     - placement (stopped)
     - -
     - -
     - -
     - -
     - -
     - -
   * - B1
     - cde033a
     - U1 with lanes 0 to 3 west and lanes 4 to 7 east of the file; 8 threads. Stopped in synthesis for the same
       reason; run B2 adds the margin
     - synthesis (stopped)
     - -
     - -
     - -
     - -
     - -
     - -
   * - U2
     - 2d30abf
     - U1 with repair aiming at 0.96 ns (the measured gap's 90th percentile); 8 threads. Repair after the tree
       reached +0.959 ns on placement parasitics; repair at global route reached +0.807 ns (worst the tap SRAM's
       read data), then legalization moved cells up to 81.1 um. Stopped in its detailed route for B2
     - global route (global-route parasitics, sign-off's function view)
     - +0.521 (lane 5's read loop)
     - 0
     - +0.045
     - 0 (34.4%)
     - -
     - -
   * - B2
     - 83b8b09
     - U2 with lanes 0 to 3 west and lanes 4 to 7 east of the file (``flow/macro_place.tcl``); 8 threads. Repair at
       global route met the 0.96 ns margin everywhere (+0.962 ns) with 68 cells resized and 65 buffers; legalization
       then moved no cell more than 3.8 um. Every lane's read loop +0.887 to +0.965 ns; wirelength 4.72 m against
       N2's 4.80 m and U2's 4.81 m
     - global route (global-route parasitics, sign-off's function view)
     - +0.887 (lane 7's read loop)
     - 0
     - +0.085
     - 0 (33.7%)
     - -
     - -
   * - B2
     - 83b8b09
     - the same run routed: detailed route 0 violations after 14 iterations, one antenna net, one diode, 0 violations
       again after 6 iterations (1 h 20 min in all); the flow's own final report on its extraction
     - routed
     - +0.49
     - 0
     - -
     - 0
     - 0 routing violations
     - -
   * - B2
     - 83b8b09
     - whole sign-off in the same ``make signoff`` (``runs/signoff_b2.txt``): SIGNOFF FAIL, 28 passed; slack fails on
       hold at fast (4 sample-bank inputs) and on N2's stale setup row, record on N2's figures. Own scripts: floorplan,
       clock (skew 0.478 ns), read ports (all met), TopMetal2, scan and reset checks pass
     - routed, full sign-off (extracted parasitics)
     - +0.128
     - 0
     - -0.009 (fast, both modes)
     - 0
     - 0 routing violations, 0 DRC, LVS clean
     - 957,689
   * - C1
     - 24f4a3f
     - B2 with the sample banks' clock pins repaired for hold 0.1 ns past the common uncertainty (flow only); 8 threads,
       ``make signoff`` of a clean checkout into an empty build folder. Placement and tree as B2's; 617 hold buffers
       after the tree (B2: 590). Repair at global route +0.960 ns; the worst hold in sign-off's view is a scan input
       of a sample-bank capture register (+0.050 ns; repair had ended at +0.100 ns, the legalization right after it
       moved cells up to 78.1 um against B2's 3.8 um, and 67 antenna diodes followed)
     - global route (global-route parasitics, sign-off's function view)
     - +0.848 (lane 5's read loop)
     - 0
     - +0.050
     - 0 (33.7%)
     - -
     - -
   * - C1
     - 24f4a3f
     - the same run routed: detailed route 0 violations after 14 iterations, 38 antenna diodes, 0 violations again
       after 7 iterations, one more diode, 0 after 4 (1 h 19 min in all)
     - routed
     - -
     - -
     - -
     - 0
     - 0 routing violations
     - -
   * - C1
     - 24f4a3f
     - whole sign-off in the same ``make signoff`` (``runs/signoff_c1.txt``): SIGNOFF PASS, 30 passed, record 18 of 18.
       Own scripts: floorplan, clock, read ports, TopMetal2, scan and reset checks pass. Hand-off views built and
       every read-back check passes (``runs/handoff_c1.txt``)
     - routed, full sign-off (extracted parasitics)
     - +0.072
     - 0
     - +0.052 (fast, both modes)
     - 0
     - 0 routing violations, 0 DRC, LVS clean
     - 958,898
   * - Y1
     - working copy before 7ac67e2
     - boundary ECO on C1's routed database (``runs/eco.rst``): 61 pin buffers on fill, the changed nets routed in a
       scratch session with every other net special, guides from that session's own global route; 8 threads
     - ECO route (stopped)
     - -
     - -
     - -
     - 0 (Metal2 at 0.12%: the special wiring not counted)
     - 98 after 8 iterations
     - -
   * - Y2
     - working copy before 7ac67e2
     - Y1 with guides from a global route of the whole patched block
     - ECO route (stopped)
     - -
     - -
     - -
     - -
     - 35 after 5 iterations, at new cells whose pins lay under routed Metal2
     - -
   * - Y3
     - working copy before 7ac67e2
     - 51 pin buffers, each where no routed Metal2 covers its pins; then the flow's final report, GDS, supply stage
       and ``signoff run --only frozen,placement,routing,antenna``
     - ECO route, sign-off subset
     - -
     - -
     - -
     - -
     - 2 after 4 iterations (a 29.5-minute guides-tiles pass); ``antenna`` fails on 4 nets
     - -
   * - Y4
     - working copy before 7ac67e2
     - Y3 with 33 antenna diodes beside the result buffers' gates
     - ECO route (stopped)
     - -
     - -
     - -
     - -
     - 88 after 3 iterations
     - -
   * - Y5
     - working copy of 7ac67e2 (its outputs equal 7ac67e2's, compared file by file)
     - Y4 with the inner nets guided along the port nets' old wires; sign-off subsets, one with ``--record``
     - routed, sign-off subsets (extracted parasitics)
     - +0.072
     - 0
     - +0.052 (fast)
     - -
     - 0 after 6 iterations (22.5 minutes); ``frozen``, ``routing``, ``antenna``, ``placement`` pass
     - 959,725
   * - Y6
     - working copy before 7ac67e2
     - Y5 with one gcell more either side of the old wires and the next layers
     - ECO route (stopped)
     - -
     - -
     - -
     - -
     - 1 after 5 iterations
     - -
   * - Y7
     - 7ac67e2
     - ``make eco-leg`` on C1's routed database: the ECO, its supply stage and ``signoff run
       signoff/sagebrush_red_eco.toml --release``, then the ECO leg's own checks; 8 threads (32 minutes for the leg)
     - routed, full sign-off of the ECO (extracted parasitics)
     - +0.072
     - 0
     - +0.052 (fast, both modes)
     - -
     - 0 routing violations, 0 DRC, LVS clean; SIGNOFF PASS, 31 passed, goals 9 of 9, record 18 of 18; own
       checks pass but the boundary check (42 of 158 ports)
     - 959,725
   * - D1
     - 7ac67e2
     - ``make signoff`` of a clean checkout into an empty build folder, 8 threads: the flow, then the release leg and
       the ECO leg side by side (``runs/signoff_d1.txt``). The flow repeated C1's exactly (the same global-route log,
       the same detailed-route counts, 0 after 14 iterations and two antenna rounds in 85 minutes, and every sign-off
       figure to the last digit). Release leg: SIGNOFF PASS, 30 passed, own scripts pass. ECO leg: stopped in its GDS
       step, which make ran beside the final report under ``-j2``
     - routed, full sign-off of the release (extracted parasitics)
     - +0.072
     - 0
     - +0.052 (fast, both modes)
     - 0 (33.7%)
     - 0 routing violations, 0 DRC, LVS clean
     - 958,898
   * - D2
     - 7c2a666
     - the ECO leg alone (``make eco-leg`` and its own checks) in D1's worktree on D1's routed database, 8 threads,
       30 minutes (``runs/signoff_d2.txt``): SIGNOFF PASS with ``--release``, 31 passed, goals 9 of 9, record 18
       of 18; own scripts pass but the boundary check (42 of 158 ports). Hand-off views built and every read-back
       check passes (``runs/handoff_d2.txt``)
     - routed, full sign-off of the ECO (extracted parasitics)
     - +0.072
     - 0
     - +0.052 (fast, both modes)
     - -
     - 0 routing violations, 0 DRC, LVS clean
     - 959,725
   * - T4
     - 4651d7e
     - the ECO's fourth placement attempt (69 ports; the listed ports' own old wires no longer block a new cell,
       ``sg13g2_buf_1`` on 17 inputs): ``make eco-leg`` on a copy of D1's flow results, then the ECO leg's own
       checks; 8 threads on 7 cores beside run F1, 32 minutes for the leg (scratch route 16 minutes, 434 to 0
       violations in seven iterations)
     - routed, full sign-off of the ECO (extracted parasitics)
     - +0.072
     - 0
     - +0.055 (fast, function)
     - -
     - 0 routing violations, 0 DRC, LVS clean; SIGNOFF PASS, 31 passed, goals 9 of 9 (69 added, 138 rerouted),
       record 18 of 18; own checks pass but the boundary check (24 of 158 ports)
     - 959,858
   * - F1
     - c3196ff
     - ``make signoff`` of a clean checkout into an empty build folder, 8 threads, both legs to their verdicts in
       one run (2 h 49 min; ``runs/signoff_f1.txt``): every figure of both legs equal to D1's and D2's. Release leg
       SIGNOFF PASS, 30 passed, own scripts pass; ECO leg SIGNOFF PASS with ``--release``, 31 passed, own scripts
       pass but the boundary check (42 of 158 ports)
     - routed, full sign-off of the release and of the ECO (extracted parasitics)
     - +0.072
     - 0
     - +0.052 (fast, both modes)
     - 0 (33.7%)
     - 0 routing violations, 0 DRC, LVS clean
     - 958,898 (release), 959,725 (ECO)
   * - F2
     - 4651d7e
     - ``make signoff`` of a clean checkout into an empty build folder, 8 threads, beside run F1: release 1.1's run
       (2 h 56 min; flow 2 h 19 min, ECO leg 31 minutes; ``runs/signoff_f2.txt``). The flow repeated D1's (global
       route log equal but for run times, every release figure equal). Release leg SIGNOFF PASS, 30 passed, own
       scripts pass; ECO leg SIGNOFF PASS with ``--release``, 31 passed, frozen 7 of 7, goals 9 of 9 (69 added, 138
       rerouted), every figure equal to T4's, own scripts pass but the boundary check (24 of 158 ports,
       ``runs/boundary_f2.txt``). Hand-off views built and every read-back check passes (``runs/handoff_f2.txt``)
     - routed, full sign-off of the release and of the ECO (extracted parasitics)
     - +0.072
     - 0
     - +0.052 (release), +0.055 (ECO; fast, both modes)
     - 0 (33.7%)
     - 0 routing violations, 0 DRC, LVS clean
     - 958,898 (release), 959,858 (ECO)
   * - T5
     - 6ebe5ee
     - release 2.0's first trial: a fixed buffer at each of the 158 stream and reset pins before global placement,
       tap and STS pins within reach of the channel's free rows, all 304 SRAM output buffers held; ``make finish``
       (third start; the first two stopped at the placed stage, ``runs/release2.rst``), then sign-off with
       ``--release`` (``runs/signoff_t5.txt``): SIGNOFF FAIL, 27 passed; setup missed on read port 2, one clock pin
       at 155.6 ps at typical, record; boundary check 158 of 158 on the placed and routed databases; skew 0.468 ns
       at slow
     - routed, full sign-off (extracted parasitics)
     - -0.123
     - -0.452
     - +0.040 (fast, both modes)
     - 0 (33.8%)
     - 0 routing violations, 0 DRC, LVS clean
     - 963,728
   * - T6
     - 4a605b7
     - T5 with a third late clock pad on the bin registers; stopped in global route, since the tree stage's clusters
       spread 1.732 to 2.391 ns on global-route parasitics against T5's 1.731 to 2.300 ns (``runs/release2.rst``)
     - tree
     - -
     - -
     - -
     - -
     - -
     - -
   * - H1
     - 9280889
     - release 2.0's run: T5 with repair aiming at 1.2 ns and ``sg13g2_buf_8`` on clock leaves with a far pin;
       ``make signoff`` of a clean checkout into an empty build folder (2 h 46 min; ``runs/signoff_h1.txt``):
       SIGNOFF PASS with ``--release``, 30 passed, record 18 of 18; own scripts pass but the boundary check (2 of 158:
       two output pin buffers no longer fixed, ``runs/boundary_h1.txt``); read ports +0.276 to +0.703 ns, skew
       0.471 ns at slow; hand-off views built (``runs/handoff_h1.txt``)
     - routed, full sign-off (extracted parasitics)
     - +0.276
     - 0
     - +0.051 (fast, both modes)
     - 0 (33.9%)
     - 0 routing violations in sign-off's check (the router's last call reported 5), 0 DRC, LVS clean
     - 968,142
   * - T7
     - 9280889
     - diagnostic: the detailed router run again on a copy of H1's routed database, to see whether the router's
       five reported shorts clear; stopped at one violation, nothing used (``runs/release2.rst``)
     - routed
     - -
     - -
     - -
     - -
     - 1 router violation when stopped
     - -
   * - T8
     - 9280889
     - diagnostic: the global-route stage's script with a probe after each step, on H1's tree-stage database: both
       pin buffers that H1's boundary check fails are fixed until repair_antennas and placed after it
       (``runs/release2.rst``)
     - global route
     - -
     - -
     - -
     - -
     - -
     - -
   * - T9
     - fa9419a
     - trial: the global-route stage with the pin buffer hold (``flow/hold_pin_buffers.tcl``), at four threads, on
       H1's tree-stage database with each pin buffer's site added as its property: the hold found all 158 at their
       sites and set the two that the antenna repair had reset (``result_data[14]``, ``result_data[11]``) fixed
       again (FLW-0984); 95 diodes, worst slack and usage as H1's global route (``runs/release2.rst``)
     - global route
     - +0.87 (global-route parasitics)
     - 0
     - -
     - 0 (33.86%)
     - -
     - -
   * - H2
     - fa9419a
     - release 2.0's run: H1 with the pin buffer hold after each route stage's antenna repair; ``make signoff`` of a
       clean checkout into an empty build folder (3 h 14 min; ``runs/signoff_h2.txt``): SIGNOFF PASS with
       ``--release``, 30 passed, record 18 of 18; every own script passes, the boundary check 158 of 158
       (``runs/boundary_h2.txt``); the hold fixed two buffers again after global route, none after detailed route;
       final DEF equal to H1's but for those two buffers' status, sign-off figures equal to H1's; hand-off views
       built (``runs/handoff_h2.txt``)
     - routed, full sign-off (extracted parasitics)
     - +0.276
     - 0
     - +0.051 (fast, both modes)
     - 0 (33.9%)
     - 0 routing violations in sign-off's check (the router's last call reported 5), 0 DRC, LVS clean
     - 968,142
   * - J1
     - 152ffc1
     - the release commit's sign-off (``--release``, started at 5768e17, whose sign-off files are the same) and
       ``make -k own-checks`` on H2's database: SIGNOFF PASS, 30 passed, record 18 of 18; every own script passes,
       the boundary check 158 of 158 (``runs/signoff_j1.txt``)
     - routed, full sign-off (extracted parasitics)
     - +0.276
     - 0
     - +0.051 (fast, both modes)
     - -
     - 0 routing violations in sign-off's check, 0 DRC, LVS clean
     - 968,142
   * - H3
     - 152ffc1
     - ``make signoff`` of a clean checkout of the release commit, stopped at 08:30 in its first detailed-route
       iteration (it could not end within the session): synthesis netlist and floorplan, placement and tree-stage
       databases byte-identical to H2's, global-route DEF and report equal to H2's, the hold's log line as H2's
       (``runs/release2.rst``)
     - detailed route (stopped)
     - -
     - -
     - -
     - 0 (as H2)
     - -
     - -
   * - L1
     - ea34f8a
     - ``make signoff`` of a clean checkout into an empty build folder, whose build inputs equal release 2.0's
       commit's (3 h 0 min; ``runs/signoff_l1.txt``): SIGNOFF PASS with ``--release``, 30 passed, record 18 of 18;
       every own script passes; final DEF and netlist byte-identical to H2's, sign-off figures equal to H2's
     - routed, full sign-off (extracted parasitics)
     - +0.276
     - 0
     - +0.051 (fast, both modes)
     - 0 (33.86%)
     - 0 routing violations in sign-off's check (the router's last call reported 5), 0 DRC, LVS clean
     - 968,142
   * - V1
     - ``eco/verdict.tcl`` as committed with this row
     - trial: release 2.1's ECO placement stage (``flow/eco_place.tcl``) on H2's routed database: 275 cells added,
       2 removed, 105 nets touched, 378 nets to route; the copies on scan chains 0 and 1 (686 and 687 flops)
       (``runs/release21.rst``); not routed
     - ECO placement
     - -
     - -
     - -
     - -
     - -
     - -
   * - V2
     - 08dd5f3
     - trial: ``make eco-stage`` on a copy of H2's flow folder, six threads: the scratch route of the 378 nets
       stopped at 24 violations (19 Metal spacing, 5 shorts, between rerouted ``sum_q``, ``product_q`` and clock
       leaf nets and held nets), nothing spliced (``runs/release21.rst``)
     - ECO route (failed)
     - -
     - -
     - -
     - -
     - 24 violations in the scratch route
     - -
   * - V3
     - not committed: 40eded3 with the old-wire guides of V6's commit, without its later fixes
     - trial: ``make eco-stage`` with the touched nets guided along their old wires (103 nets, 192 rooms to new
       pins): the scratch route stopped at 26 violations at V2's places; three further scratch routes of its session
       by hand (generated vias, eight access points a pin, old wires kept) left 26, 15 and 20
       (``runs/release21.rst``)
     - ECO route (failed)
     - -
     - -
     - -
     - -
     - 26 violations in the scratch route
     - -
   * - V4
     - not committed: V6's commit without the two change-script fixes
     - trial: ``make eco-stage`` with clock pins kept clear of held Metal2, eight access points and route rounds
       that release the held nets named by violations: 11 violations, 10 nets released, 388 nets routed clean and
       spliced; its sign-off (stopped before DRC) found the new flops named like their nets and two state bits over
       the fan-out limit
     - ECO, routed
     - -
     - -
     - -
     - -
     - 0 in the second round
     - -
   * - V5
     - not committed
     - trial: V4 with the flops renamed; stopped during placement for V6
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - V6
     - the commit of this row
     - trial: ``make eco-stage`` and the supply stage on a copy of H2's flow folder: 277 cells added, 2 removed,
       390 nets routed (10 of them released neighbours); its sign-off with ``--record`` (``runs/release21.rst``);
       own scripts: floorplan, clock, TopMetal2, scan 26 of 26 and boundary 158 of 158 passed, the read port
       report failed (217 drivers unannotated: new names with '/' that its SPEF reading cannot match)
     - ECO, routed, full sign-off
     - +0.277
     - 0
     - +0.051 (fast, both modes)
     - 0
     - 0
     - 970,851
   * - V7
     - df5690d's scripts (see ``runs/release21.rst``)
     - trial: V6 with the new names joined by '.': 390 nets routed clean; sign-off SIGNOFF PASS without the release
       bars, 31 passed, record 18 of 18; every own layout script passes, the read port report too; hand-off views
       written and read back
     - ECO, routed, full sign-off
     - +0.277
     - 0
     - +0.051 (fast, both modes)
     - 0
     - 0
     - 970,851
   * - W1
     - df5690d
     - release 2.1's release run: ``make signoff`` of a clean checkout into an empty build folder (``runs/signoff_w1.txt``):
       release 2.0's leg byte-identical to H2 and SIGNOFF PASS with ``--release`` (30 passed); the ECO leg SIGNOFF
       PASS with ``--release`` (31 passed, frozen 6 of 6, goals 9 of 9, record 18 of 18); every own script passes on
       both databases
     - routed, full sign-off of both legs
     - +0.277 (ECO), +0.276 (2.0)
     - 0
     - +0.051 (fast, both modes)
     - 0 (as H2)
     - 0
     - 970,851 (ECO), 968,142 (2.0)
   * - A1
     - df5690d (W1's first leg), bef871a's constraints with clk_core at 6.666 ns
     - analysis only, no build. W1's routed database of release 2.0's layout timed at 6.666 ns with sign-off's SPEF
       has 155 failing endpoints in the read loop of every lane and 6 on the tap SRAM read. Its read ports are at
       -0.149 to -0.576 ns, and at +0.016 to +0.281 ns on global-route parasitics.
     - routed (extracted parasitics)
     - -0.576 (6.666 ns)
     - -26.436
     - -
     - -
     - -
     - -
   * - base0
     - 372a661
     - the merged RTL through the flow at 6.666 ns. After 15 routability rounds the sample store's channel region
       diverged (GPL-0305 at iteration 7,950). CI's first run of 1253860 stopped the same way.
     - global placement (diverged)
     - -
     - -
     - -
     - -
     - -
     - -
   * - base1
     - 8216505
     - routability inflation capped at twice a cell's area, with a placement log equal to base0's line for line
       (GPL-0305)
     - global placement (diverged)
     - -
     - -
     - -
     - -
     - -
     - -
   * - base2
     - 7887396
     - placement stop at an overflow of 0.12, after 21 routability rounds with the channel region at 0.16 (GPL-0305)
     - global placement (diverged)
     - -
     - -
     - -
     - -
     - -
     - -
   * - x1
     - not committed: 7887396 with a stop at an overflow of 0.2
     - trial of the global placement step alone on a copy of base2's pin-placed database, converged after 5
       routability rounds without reaching the target
     - global placement
     - -
     - -
     - -
     - -
     - -
     - -
   * - x3
     - not committed: a congestion target of 1.16 with the stop at 0.12
     - trial as x1, converged after 8 routability rounds with the target reached
     - global placement
     - -
     - -
     - -
     - -
     - -
     - -
   * - x4
     - b9cdb5c's setting (congestion target 1.16)
     - trial as x1, converged after 8 routability rounds with the channel region done at iteration 2,246
     - global placement
     - -
     - -
     - -
     - -
     - -
     - -
   * - base3
     - b9cdb5c
     - the flow at the head, placed after 7 routability rounds, with its tree built (clk_core cluster arrival median
       1.924 ns on global-route parasitics, against W1's 1.918 ns). The first global route pass had no overflow,
       and after timing repair the incremental route stopped on congestion (GRT-0232), which is not yet read.
     - global route (failed after repair)
     - -
     - -
     - -
     - 0 (34.42%, first pass)
     - -
     - -
   * - Q1
     - 53c3298
     - trial of the read loop with a carry per 4-bit group and early terms, the data selects not kept as a
       module. Synthesis rebuilt the operand from the data and the polarity ahead of a fan-out tree, and the
       worst read port (port 6) kept +0.327 ns.
     - placed
     - -
     - -
     - -
     - -
     - -
     - -
   * - Q2
     - e686438
     - the group-carry loop with the selects kept (``red_recorr_lane_mux``), through global route at 4 threads.
       Read ports +1.060 to +1.786 ns placed (ideal clocks) and +1.217 to +1.667 ns at global route by the port
       report at 6.666 ns, every worst endpoint at global route a carry register. Floorplan check passed (66.2%
       as placed, cluster 67% of its region). Design area 1,427,430 um² with the SRAMs, 71.5% of the core (W1:
       71.1%).
     - global route
     - -
     - -
     - -
     - -
     - -
     - -
   * - Q3
     - not committed: e686438's RTL with the spares of abd9ae4, the tree fix of ea821af from the tree stage on
     - the spares. Placed at 66.4% (54.5% at the outline), cluster region 69.8%, boundary 158 of 158, scan shift
       26 of 26. The tree stage first failed (a leaf at 3.494 ns, DPL-0033) and passed with the fix (clusters
       1.762 to 2.302 ns on global-route parasitics). Setup repair ended 0.085 ns short of its margin, and the
       incremental global route stopped (GRT-0704, GRT-0232).
     - global route (failed after repair)
     - -
     - -
     - -
     - -
     - -
     - -
   * - Q4a
     - 6e0b2da, on W1's first leg's placement
     - SRAM branches one stage shorter, without a cluster buffer. The tap and STS SRAMs came 0.34 to 0.37 ns
       before the registers' mean, and the skew at the slow corner was 0.565 to 0.693 ns.
     - clock tree
     - -
     - -
     - -
     - -
     - -
     - -
   * - Q4
     - 200cdc2's hook (the SRAM branches of 9d16f5c), on W1's first leg's placement
     - each SRAM on a branch with a cluster buffer, joined at its capture registers' cluster. Register means
       1.932, 1.243 and 0.857 ns at slow, typical and fast, skew 0.488 ns at slow, every SRAM read at slow
       +0.206 ns or better on the flow's global route (tap +0.318 ns).
     - global route
     - -
     - -
     - -
     - -
     - -
     - -
   * - Q5
     - fce4796
     - the 3.0 RTL without the spares through the flow at 8 threads. Its synthesis has 43,298 standard cells.
       At global route (6.666 ns, slow, the flow's RC) only the sample store's block compare into the sequencer
       and the FIFO's read pointer misses, 11 endpoints; read ports +1.217 to +1.667 ns by the port script.
       Detailed route at 12 threads follows (next Q5 row).
     - global route
     - -0.119
     - -0.572
     - 0
     - 0 (32.94%)
     - -
     - 71.5%
   * - Q6
     - 2481690
     - the 3.0 RTL with the spares, the tree fixes, the late carries and the SRAM branches through the flow.
       Tree stage: clk_core clusters median 1.948 ns, last 2.308 ns. At global route the sample store's block
       compare misses by up to 0.180 ns (12 endpoints), and banks 0 and 1 read at -0.078 and -0.075 ns, their
       SRAMs at the registers' mean where Q5's hook had met; read ports +1.150 (port 2) to +1.783 ns by the port
       script, below the +1.2 ns bar on port 2.
     - global route
     - -0.180
     - -3.776
     - 0
     - 0 (32.93%)
     - -
     - 71.8%
   * - Q7
     - 57d5392
     - the sample store's fill count with registered empty and full flags, so that block available and the
       ready's ring term leave the store from flops, with the loop RTL and without the spares, three threads.
       Store to sequencer +2.754 ns and store to the FIFO's read pointer +2.255 ns at global route (were
       -0.119 and -0.118 on Q5); worst read port +1.389 ns by the port script.
     - global route
     - +0.219
     - 0
     - -
     - 0
     - -
     - 66.5% placed
   * - Q5
     - fce4796
     - Q5's database through detailed route (12 threads, 24 iterations, 1 h 58 min) and the flow's finish, read
       with the flow's extraction (``6_final.spef``): worst setup +0.03 ns at 6.666 ns, clk_core's minimum
       period 6.63 ns. Read ports +0.668 (port 1) to +1.309 ns by the port script, 0.27 to 0.97 ns below
       their global-route figures. The router's last pass ended at two reports of one Metal2 short in the
       residual file (``5_route_drc.rpt``). Not judged by sign-off.
     - final
     - +0.03
     - 0
     - -
     - 0
     - 2
     - 72%
   * - Q8
     - f5caab6
     - every 3.0 change together (loop, registered store flags, spares, SRAM branches, late carries), 8
       threads, to global route in 37 minutes. Read ports +1.436 (port 5) to +1.789 ns by the port script.
       SRAM clocks 0.036 (banks 0, 1) to 0.269 ns (STS SRAM) ahead of the registers' mean of 2.043 ns at the
       tree stage. Its placement fails the spare listing: the legalizer moved group 31 into bank 3's keep-out
       and spare flop 14 to 33.4 um from its register, as in CI at 03cc979.
     - global route
     - +0.34
     - 0
     - -
     - 0 (32.23%)
     - -
     - 71%
   * - G1
     - 02e0efb's parent with the gate groups and the flops fixed at their spots after global placement
     - placement from Q8's synthesis: groups all clear, but the register of spare flop 27 moved 15 um in
       legalization and the flop ended 31.9 um from it, so the listing still failed.
     - placed
     - -
     - -
     - -
     - -
     - -
     - -
   * - G2
     - 02e0efb
     - the spare flops go beside their legalized registers after detailed placement and are fixed there
       (called P2 in the commit's message). Spare listing passes: groups clear, flops 4.0 to 25.9 um from
       their registers; floorplan check 54.4% at the outline, 66.5% as placed; the untie fault fails the
       listing.
     - placed
     - -
     - -
     - -
     - -
     - -
     - 66.5% placed
   * - K1
     - 8c74dc7
     - the first full 3.0 build: a clean clone built with ``make finish`` into an empty folder at eight threads,
       then ``make record`` (the 133 MHz record from fa40146's tree on the same database). Global route +0.25 ns,
       read ports +1.357 to +1.845 ns. Route 24 iterations, ending at one short report that sign-off does not
       find. Sign-off (record runs): PASS for both grades, setup +0.234 ns at 6.666 ns and +1.086 ns at 7.518 ns,
       hold +0.0005 ns; read ports +0.234 to +1.155 ns after extraction. Own checks: clock report (skew 0.677 ns)
       and pin check (157 pins shuffled) fail, the rest pass (``runs/signoff_k1.txt``).
     - final
     - +0.234
     - 0
     - +0.0005
     - 0 (32.39%)
     - 1 (router), 0 (sign-off)
     - 975,870
   * - M1
     - 981ca9b
     - the first form of the RESTART and abort mends (``runs/restart.rst``): a clean clone built with ``make finish``
       into an empty folder at twelve threads. Placement stitched 5,775 clk_core flops into 8 chains of 721 or 722.
       Stopped at the start of detailed routing, because the directed runs found the bound on windows in flight
       leaking and a RESTART's clear one cycle late (both mended in 2020dd3).
     - global route
     - +0.22
     - 0
     - -
     - 0 (33.47%)
     - -
     - 989,621
   * - M2
     - 2020dd3
     - the mended RTL: a clean clone built with ``make grt`` at six threads, a trial of the global route only
     - global route
     - +0.27
     - 0
     - -
     - 0 (33.45%)
     - -
     - -
   * - M3
     - 95b7397
     - the mended RTL (the flow inputs of 2020dd3): a clean clone built with ``make finish`` into an empty folder at
       twelve threads. Global route as M2's (the same wire length, 4,695,206 um, and slack), so six and twelve
       threads gave one result up to there. The router's violations fell from 31,795 to 67 in 16 iterations and
       rose to 270 in the 17th; the later iterations ran on one or two threads at 8 to 20 minutes each. Ended by
       the session's stop in its 18th of 24 iterations
     - global route
     - +0.27
     - 0
     - -
     - 0 (33.45%)
     - -
     - -
   * - M4
     - 95b7397 (flow inputs equal to 152ecaf's)
     - ``make finish`` again in M3's clone from M3's saved global-route database, twelve threads. The router repeated
       M3's counts to the 17th iteration (31,795 ... 67, 270); the 18th ran one worker on one thread for 82 minutes
       (101 after it), the 19th 70 minutes (58). In its 20th of 24 iterations when recorded; ended by the stop
     - detailed route (stopped)
     - +0.27
     - 0
     - -
     - 0 (33.45%)
     - 58 after 19 iterations
     - -
   * - M5
     - 529ef07
     - a clean clone built with ``make finish`` at twelve threads: file region 751 to 1,437 um (55% dense at the
       floorplan, lanes 68%). Router: 28,724, 9,928 and 9,682 violations after its first three iterations, about 14
       minutes each (M3: 31,795, 12,671, 11,726 in 19.5, 18 and 15.5). In its fourth iteration when recorded; ended
       by the stop. Its placement fails CI's spare listing (spare flop 16 at 41.3 um), so 5ca7dd6 reverts 529ef07
     - global route, detailed route (stopped)
     - +0.26
     - 0
     - -
     - 0 (33.63%)
     - 9,682 after 3 iterations
     - -
   * - M6
     - ae6c10b
     - 529ef07's floorplan with the spare flops in the free sites nearest their registers (b5dad17), resumed in a
       clone from M5's saved stages up to repair (the same inputs), twelve threads. CI's placed checks all pass
       (spares: the farthest flop 20.4 um from its register). Stopped when the RTL changed again, while global
       route wrote its reports (its log: no overflow, 33.63%, 4,698,122 um); no global-route database was saved
     - placed
     - -
     - -
     - -
     - 0 (33.63%)
     - -
     - -
   * - M7
     - 8e5e0dd, then de4c8f7 from detailed placement
     - the RTL with the bound on windows in flight at ``tap_ready``: a clean clone built with ``make finish`` at
       twelve threads (file region 752 to 1,436 um). Its first placement failed the spare listing (spare flop 28 at
       30.4 um), so it was stopped and resumed from its own saved repair stage with de4c8f7 (the same inputs up to
       there): every placed check of CI passes, the farthest spare flop 23.0 um from its register. Global route
       +0.35 ns, no overflow (33.75%); router 0 violations after 10 iterations (70 min), two antenna rounds routed
       to 0. Sign-off ``--release``: SIGNOFF PASS for both grades (``signoff_m7.txt``); own floorplan check fails
       at 72.01% as placed
     - signed off (sign-off's extraction)
     - +0.260
     - 0
     - +0.041
     - 0 (33.75%)
     - 0
     - 987,602

Records: ``restart.rst`` (M1 to M7 and the RESTART and abort mends), ``placement_timing.rst`` (P1 to P6), ``energy_timing.rst`` (P7 and P8), ``clock_tree.rst`` (C0, E1, E3 and
R5), ``route.rst`` (R1 to R3), ``correlation.rst`` (R5's estimates against its extraction), ``eco.rst`` (the boundary
ECO's trials Y1 to Y7 and T4 and runs D1, D2, F1 and F2, and the earlier stage's trials X1 to X8), ``size.rst`` (S2), ``signoff_r3.txt``, ``signoff_r5.txt``, ``signoff_r5_sdc.txt`` and
``signoff_r5_final.txt``, ``signoff_n2_pre.txt``, ``signoff_n2_final.txt``, ``signoff_b2.txt``, ``signoff_c1.txt``,
``signoff_d1.txt``, ``signoff_d2.txt``, ``signoff_f1.txt``, ``signoff_f2.txt``, ``handoff_n2.txt``, ``handoff_b2.txt``, ``handoff_c1.txt`` and
``handoff_d2.txt`` and ``handoff_f2.txt`` (sign-off and hand-off excerpts), and ``boundary_c1.txt`` and
``boundary_f2.txt`` (the boundary check on release 1.0's database and on run F2's ECO database), ``release2.rst``, ``release21.rst``, ``signoff_l1.txt``
(release 2.0's trials T5, T6 and T9, run H1 and its release run H2) with ``signoff_t5.txt``, ``signoff_h1.txt``,
``boundary_h1.txt``, ``handoff_h1.txt``, ``signoff_h2.txt``, ``boundary_h2.txt``, ``handoff_h2.txt`` and
``signoff_j1.txt`` (the release commit's sign-off on H2's database), ``signoff_v6.txt``, ``signoff_w1.txt`` and ``handoff_w1.txt`` (release 2.1). ``signoff_m7.txt`` and ``handoff_m7.txt``
(run M7, the mended RTL's sign-off and hand-off views).
``correlation.rst`` also has U2, B2 and C1 against N2. The run record *Release 3.0, unfinished* has A1, base0 to base3,
trials x1, x3 and x4, and runs Q1 to Q6.

Lane count
==========

Only L = 8 was synthesized. The replica schedule takes blocks of 2L samples from 16-sample SRAM blocks and the
recorrelation gives each lane 32/L bins, so the RTL supports only an L that divides both 32 and 2,048, and 8 is the
only such value from 6 to 10. At L = 8 the flow's synthesis gave 38,216 logic cells in run P5 against the estimate of
32,000 (plus 7,323 synthesis buffers and 22 ties), within the ceiling of 64,000. A recorrelation lane is about 1,350
cells in run C0's synthesis, so a smaller L would come nearer the estimate, but this RTL cannot build it.

RTL freeze
==========

The RTL was frozen at commit 3301e67. One change followed, with its reason from a report: sign-off's ``rtl`` check of
run R3 could not pair 49 RTL registers and 156 next states, in part because synthesis folded the energy unit's
unpacked tag array into one register named after its first word. Commit 6f54d89 makes that array packed (and keeps
every register in synthesis), and the check passes on the synthesized netlist and on run R5's final netlist. The RTL
is frozen at 6f54d89. Run R5 took it through the committed flow, and after the clock tree and repair
(``4_cts.odb``) the block held 55,785 standard cells of 944,695 um², with clock, hold and repair buffers, beside the
six SRAMs' 450,338 um². The flow sizes the outline from synthesis at a starting utilization of 54% and an aspect of
3:2, which gives a die of 1,751.5 x 1,174.4 um (2.057 mm²) and a core of 1,731.4 x 1,152.9 um (1.996 mm²), an aspect
of 1.491. A later RTL change needs a reason from a report, a review or a failing test.
