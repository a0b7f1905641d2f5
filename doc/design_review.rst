===========================
Sagebrush-RED design review
===========================

The plan of the block was reviewed against the requirements before design work began. Each fault below was shown by
working a concrete case through the plan, and each fix is now part of the specification. Rows DR-1 to DR-11 come from
the first review, and rows DR-12 to DR-15 from a second review of the revised plan.

A row is covered by runs of the self-checking testbench, by the formal proof ``formal/red_sequencer.sby`` of the
sequencer and the energy unit, or by the immediate assertions of the sequencer, which every run checks. Every run and
the proof pass. The testbench holds each reset for exactly its minimum length in the specification (section Resets),
8.1 ns for the core reset alone and 24.1 ns for the front-end reset alone or both together. It sends beat 0 at the
earliest cycle after RESTART that the specification allows. A check that is not built yet is marked planned.

Runs
====

The testbench runs are named by their plusargs, as ``make -f tb/bench.mk bench`` and
``signoff run signoff/sagebrush_red.toml --only bench`` report them. The rows below name a run by its first keys,
which identify it. Every run compares each result word with the reference model, or with the forced result where a
fault must end the window with ABORT. A stall is the share of cycles in which a source holds valid low or the result
sink holds ready low.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Run
     - Content
   * - ``test=workload,case=workload``
     - ten windows back to back with every stream ready, f = 192 then 32 and f = 32 then 192 among them. Reports the
       figure ``window_cycles`` and fails above the specification's 16,660 cycles (64 x 256 pass cycles, 256 tap
       writes and a restart of at most 20 cycles).
   * - ``test=replay,case=attack,seed=2,stall_result=10``
     - attacks at bins 0, 1, 7, 15, 16, 24, 30 and 31 and one clean window, result stream stalled 10%
   * - ``test=replay,case=edges,sts_stall,sts_unchecked``
     - f = 32, 33, 191 and 192 on a dense channel with worst bins 31 and 30, so that every residual from r[f-32] on
       reaches a reported energy. Then two windows whose samples and taps are in while their polarity words stop for
       20,000 cycles, longer than a pass. In the first the stop comes after word 39, and the window must match the
       model. The second has f = 192 and stops after word 122, the last word that its recorrelation reads. Its word
       127 then comes without ``sts_last``, so it must end with ABORT, and RESTART and a clean window follow. No
       result may be offered before word 127 of either window.
   * - ``test=replay,case=arith``
     - replica and residual saturation at both ends, the largest Efp, rounding ties, worst-bin ties, an all-zero
       window and full-scale random data
   * - ``test=replay,case=threshold,seed=3,stall_sample=30,stall_tap=30,stall_sts=30,stall_result=30,hold_window=1,hold_cycles=50000``
     - ratios one unit either side of the flagging margin, an energy equal to the threshold, ratios 0 and 255. Every
       stream is stalled 30%, and the result stream is held for 50,000 cycles after the first result while windows 1
       and 2, which have different ratios, go on.
   * - ``test=replay,case=workload,windows=3,stall_sample=96``
     - three workload windows with the sample stream stalled 96%, below the pass rate
   * - ``test=replay,case=packet``
     - unknown command, reserved bits, short packet, f = 31, f = 193 and a header without taps, each followed by a
       clean window
   * - ``test=replay,case=frame,lead=0-2-4-7-8-10-9-6-0``
     - early ``sample_last`` and ``sts_last`` at the first, a middle and the last possible position, each followed by
       a clean window. The case windows named by ``lead`` run first, so that window 3 has ``sample_last`` on beat
       1022 and window 6 has ``sts_last`` on word 126, each followed by two windows that must match the model.
   * - ``test=faults,case=attack,seed=5``
     - RESTART with a window in flight, then beat 1023 without ``sample_last``, word 127 without ``sts_last`` and a
       stray tap word. The faulty item is held back until its window's header and the result before it are in. Each
       abort is followed by RESTART and a clean window.
   * - ``test=resets,reset=core,case=edges,seed=11,stored,cut``
     - a core reset while idle with every ready high, then in the stored state, then in a cut tap packet, then at
       seven points of the traffic, each followed by RESTART and further windows checked bit-exact. In the cut tap
       packet the reset comes right after tap word 100 of a window whose samples and polarities are in. Words 101
       to 256 follow with ``tap_first`` low, two of them equal to WINDOW headers with f = 70 and f = 192, then
       RESTART and a window that must be number 0 and match the model.
   * - ``test=resets,reset=fe,case=edges,seed=12,stored``
     - the same with the front-end reset, without the cut tap packet
   * - ``test=resets,reset=both,case=edges,seed=13``
     - a reset while idle and at seven points of the traffic, with both resets together

In the stored state five windows have run after the reset that opens the run, and window 5 is stored whole and
waits for its taps, whose packet stops after tap word 100. The polarities of windows 5 and 6 and beats 0 to 7 of
window 6 are in, and the store cannot write those beats while window 5 holds every block, so the polarity stream
is a window ahead of the samples. After the reset the sources finish the tap packet and window 6 and send RESTART,
and two windows that differ from windows 5 and 6 must match the model with status 0.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - At L = 8 a window with f = 192 followed by one with f = 32. The last steps of the first window wait for indices
       4254 to 4285, which are samples of the second window, and the second window cannot write them before its own
       step 0, which waits for the first window's rings. The block deadlocks.
     - high
     - Reads past index 4095 are masked, not awaited. A window's recorrelation ends at step floor((4127 - f)/2).
     - ``test=workload,case=workload``, with f = 192 then 32 and f = 32 then 192 back to back
   * - DR-2
     - At L = 8, f = 32 and block n0 = 128, the odd group needs the polarities that the even group has just shifted
       out, and there is no idle cycle to reload them. Polarity indices below zero wrapped into the other half.
     - high
     - The odd group reads its taps in descending order so the polarity window runs back over the same bits. L new
       polarities enter at each block boundary. s[k] = 0 before the window, with a mask on each term.
     - ``test=replay,case=edges``, whose reported energies depend on every residual from r[f-32] on
   * - DR-3
     - At L = 8 all lanes end a group in the same cycle and the next group's first product overwrites the
       accumulators, while the write port reaches lane 7 only seven cycles later.
     - medium
     - Each lane holds its residual in its own register until the write port has taken it.
     - ``test=replay,case=arith`` and ``test=workload,case=workload``, whose full-scale windows have a different
       residual in every lane, and the sequencer's assertion that every held residual is written before the next
       capture
   * - DR-4
     - A core reset alone after the front end has sent 300 beats restarts the beat count, so every later window is
       1,200 samples off its taps. A pass that outruns a slow sample stream reads stale banks, and an aborted window
       that never reads its blocks stops the next window's beats.
     - high
     - ``sample_last`` and ``sts_last`` frame the windows. A group waits until its block is written, and every started
       window consumes its 1,024 beats and its polarity half.
     - ``test=resets,reset=core``, ``test=resets,reset=fe`` and ``test=resets,reset=both`` (each reset in
       mid-traffic, later windows bit-exact), ``test=replay,case=workload,windows=3`` (sample stream below the pass
       rate) and ``test=faults,case=attack`` (each aborted window followed by a clean one)
   * - DR-5
     - The result consumer stalls, so window W waits in the rings while W+1 starts with its own f, R and taps, and W is
       judged with the threshold of W+1. A glitch during the finish could drop a result and pair every later result
       one window off.
     - high
     - Every window carries its own record (number, f, R, Efp read at pass start, status) to the result port. Results
       leave in start order, one per started window. An invalid state code sets an error status in every record in
       flight.
     - ``test=replay,case=threshold`` (result stream held across windows with different ratios) and
       ``test=replay,case=attack`` (result stalls). The proof ``formal/red_sequencer.sby`` shows from any state that
       every invalid code ends each window in flight with a result of status STATE and ABORT, flag set and the
       other fields zero. Its live task shows that these results leave within eight cycles while the result port is
       ready and no new record comes.
   * - DR-6
     - ``test_mode`` falls without a reset pulse while the scanned reset synchronizer reads released. The sequencer
       keeps a shifted-in code and can return a clean result for a window that never ran.
     - medium
     - The reset synchronizer stages are held in reset by ``test_mode`` and kept out of the chains, so leaving test
       mode resets every flop.
     - ``scripts/scan_shift.py`` on the placed netlist: all nine chains shift, then ``test_mode`` falls with random
       chain contents and ``result_valid`` stays low for 16,768 clk_core cycles; it fails when a reset stage is not
       held by ``test_mode``
   * - DR-7
     - The cell ceiling of 64,000 lets synthesis reach twice the estimate, and nothing bounds the delay of the FIFO's
       Gray pointers.
     - medium
     - None to the ceiling, because synthesis settings alone move the count by half. The count is reported against the
       32,000-cell estimate. The pointers get a ``set_max_delay`` of at most 7.5 ns in the block's constraints.
     - the flow's synthesis gives 38,216 logic cells against the estimate (see the README); ``signoff run --early``
       reads back the crossings' ``set_max_delay`` of 7.5 ns (figure max_delays_ns)
   * - DR-8
     - The file and recorrelation cluster in a 350 x 350 um region: 2,688 scan flops alone take 171,000 um², 139% of
       the region, before the read multiplexers, adders and buffers.
     - high
     - A region along the north edge, sized from the first synthesis, first at about 65% density (0.5 mm²). The
       detailed route could not finish the file at that density, so the region now takes the whole rectangle above
       the stack and east of the tap SRAM (0.61 mm², 61% of cluster cells before repair).
     - the floorplan check in CI reports the region (1,292 x 469 um along the north edge) at 67% density after
       placement and repair;
       ``scripts/port_report.tcl`` gives the file's area and bounding box
   * - DR-9
     - clk_core insertion delay came to 3.1 to 3.3 ns: 1.47 ns of trunk to the cluster, 1.1 to 1.35 ns of tree back to
       the west groups and 0.5 ns for a clock gate driving 80 fF.
     - medium
     - A ``sg13g2_buf_16`` trunk about every 500 um on double-width Metal5 and Metal4 to three taps, at most about
       300 um of tree below each, and a buffer after each clock gate. The budget is 2.2 ns against 2.7 ns.
     - ``scripts/clock_report.tcl`` at every corner on extracted parasitics of the routed layout: run R3 read 1.959 to
       3.536 ns with 1.577 ns of skew at slow; with the tree's cells on fixed sites and every clock net on Metal4 and
       Metal5, run R5 reads 1.754 to 2.231 ns with 0.477 ns of skew at slow (0.360 ns at typical, 0.276 ns at fast),
       and the report passes (``runs/clock_tree.rst``)
   * - DR-10
     - A 60 um channel between two sample banks opens only to the west, and its 214 nets need 111% of the usable
       Metal3 and Metal5 tracks.
     - medium
     - 80 um channels, each pair's read data multiplexed under the aligned pins, one write bus a pair, about 150 nets
       (about 58% of the channel).
     - the placement's global-route estimate has no overflow once the channels' west mouths carry soft blockages
       (run P5 in ``runs/``); run R3's global route overflowed by 10 at the lower mouth until Metal5's reserve went
       to 0.05, and its routed channels carry none of sign-off's routing, DRC or LVS errors
   * - DR-11
     - At L = 6 a window takes 64 x 342 + 256 = 22,144 cycles against 22,165.3, so the restart may take at most 21
       cycles.
     - note
     - The restart is held to 20 cycles. L = 8 is built, with at most 16,660 cycles against 16,704.
     - ``test=workload,case=workload``, whose ``window_cycles`` is 16,647 and which fails above 16,660, and the
       sequencer's assertion that at most 2 cycles pass from ready inputs to the first tap read of a pass
   * - DR-12
     - A reset of one domain alone lets the two sides count on from different points, so later windows are silently
       paired with the wrong samples or polarities and can report clean.
     - high
     - Every reset and every alignment fault puts the block in resync, which discards the streams until a RESTART
       header realigns all three. Windows in flight end with ABORT.
     - the stored state in ``test=resets,reset=fe`` (window 5 ends with ABORT) and in ``test=resets,reset=core``
       (window 5 returns nothing and numbering restarts), each followed by windows that match the model, the reset
       sweeps of the three reset runs, and ``test=faults,case=attack`` (the alignment faults)
   * - DR-13
     - After a core reset alone the tap port has lost its word count and cannot tell the next header from a tap word.
     - high
     - ``tap_first`` marks the header of every packet, and a tap word where a header is due is a stray word.
     - the cut tap packet in ``test=resets,reset=core``, whose words after the reset, two of them equal to WINDOW
       headers, start no window, ``test=replay,case=packet`` (short packet, header without taps) and
       ``test=faults,case=attack`` (stray tap word)
   * - DR-14
     - One early ``sample_last`` or ``sts_last`` shifts the count of every later window, so every later window fails.
     - medium
     - An early marker ends the load of its window, which alone fails. A missing marker aborts the windows in flight
       and starts resync.
     - ``test=replay,case=frame``, whose windows 3 (``sample_last`` on beat 1022) and 6 (``sts_last`` on word 126)
       are each followed by two windows that match the model, and ``test=faults,case=attack`` (missing markers)
   * - DR-15
     - A pass can start on a polarity half that still holds the previous window's words, or before the position of
       ``sts_last`` has been checked, and report a clean result.
     - high
     - A pass starts only when its polarity half holds all 128 words with ``sts_last`` checked.
     - ``test=replay,case=edges``, whose polarity words stop after word 39, and at f = 192 after word 122, for
       longer than a pass, with no result before word 127 and ABORT when it lacks ``sts_last``,
       ``test=faults,case=attack`` and ``test=replay,case=threshold`` (STS stream stalled)

Sign-off findings of run R5
===========================

Run R5's whole sign-off left two checks open and the read-port report failing, and the review of its flow found
scripts that ran without measuring. Each item below names the change and the run or test that judged it.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Finding
     - Change
     - Closed by
   * - The outline followed each synthesis.
     - Die and core fixed at the RTL-freeze outline (``flow/config.mk``); the floorplan check holds the frozen figures.
     - run N2: sign-off ``goals`` (die 2,056,924 um²) and the floorplan check pass
   * - Setup at slow: -1.220 ns, the file's read multiplexer on routed wires; read-port report failing.
     - Each corner's capacitance scaled as sign-off scales it, setup margin 0.6 ns from the measured gap
       (``runs/correlation.rst``); ECO stage on sign-off's extraction; flow-only setup uncertainty on the read loop's
       end registers.
     - runs B2 and C1: setup +0.128 and +0.072 ns at slow and every read port met, after the cluster was cut into
       three regions with lanes on both sides of the file, the bin registers were clocked two pads later and the
       setup margin was raised to the gap's 90th percentile (0.96 ns); run N2 had missed by 0.565 ns
       (``runs/correlation.rst``). The ECO stage and a flow-only margin on the loop (run N3) had not closed it
   * - Hold: -0.072 ns at fast and -0.025 ns at typical in function mode.
     - Typical corner in the flow's repair, hold margin 0.1 ns, corner-scaled capacitance.
     - run N2: function hold +0.068 ns at fast, +0.145 ns at typical. Open again on run B2: -0.009 ns at fast
       (+0.067 ns at typical) on four sample-bank data inputs; the flow now repairs hold at the banks' clock pins
       0.1 ns past the common uncertainty (flow only), and run C1 holds +0.052 ns at fast and +0.119 ns at typical
       in both modes (SIGNOFF PASS)
   * - Hold in shift mode: -0.243 ns at ``rst_fe_n``, ``sample_data`` and the FIFO head register.
     - Shift-mode hold stage after the tree (``flow/shift_hold.tcl``), both modes read back after global route.
     - run N2: the stage took -0.666 ns to +0.100 ns with 6 buffers; sign-off shift hold +0.068 ns at fast
   * - Tap SRAM outputs at 90 to 108.5 fF against 64 fF.
     - A held ``sg13g2_buf_8`` at every SRAM data output (``flow/sram_outputs.tcl``).
     - run N2: sign-off ``electrical`` passes
   * - Ten clock cluster buffers with 9 to 15 leaves against a fan-out of 8.
     - Clusters halved until they have at most eight leaves, every tree level at most eight ways, and
       ``set_max_fanout 8`` for the data nets.
     - runs N2, B2 and C1: sign-off ``electrical`` passes; skew 0.545, 0.478 and 0.525 ns, insertion at most 2.287,
       2.148 and 2.194 ns at slow
   * - ``scripts/clock_report.tcl`` failed on the tree stage's database (EST-0005).
     - The report routes a database that holds only guides again before it measures.
     - ``scripts/clock_report.tcl`` on run N2's tree-stage database: skew 0.340 ns at slow, PASS (``runs/clock_tree.rst``)
   * - The tree hook's padding code padded nothing; its re-legalization branch had never run.
     - Both removed; the hook only measures arrivals and stops on an illegal placement.
     - runs N2 and N3: tree stage logs FLW-0919
   * - The reserves' comment in ``flow/route_adjust.tcl`` misread.
     - Each reserve says what it is for.
     - review of the file
   * - Three mutants survived the testbench.
     - ``make gates``: the bench's runs with a monitor on every clock gate.
     - ``make gates`` fails on RTL copies with each of the three changes; sign-off's figures are unchanged (28 of 30)

Review of the boundary ECO
==========================

The plan for release 1.1, a buffer at every stream and reset pin made by an ECO on the released layout, was reviewed
in the same way before the ECO was written.

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The released layout holds 64,477 fill cells, so every free site is fill, and the earlier ECO stage took out
       and placed again all of them; [frozen] placement counts a removed cell of the start.
     - high
     - Only the fill under each new cell is taken out and only the gaps left are filled. The goals are that no
       cell of the start moves or goes and that no more than the change list's cells are added.
     - ECO sign-off ``frozen`` and ``goals`` against the counts in ``runs/eco.rst``: 0 moved, 0 removed, 69 added
       (run F2 at 4651d7e; 51 added in trials Y5 and Y7 and runs D2 and F1 with the first change list; sign-off
       counts neither fill nor diodes)
   * - E2
     - On a routed database the router also moves neighbours and clock trunks, whatever their wire type or
       dont_touch: run R5's ECO route restarted from the flow's own violation count, and trial X8 on N2 rerouted
       1,490 nets for 36 cells and detoured the file's select nets (setup -1.824 ns).
     - high
     - Route only the changed nets in a scratch session from the DEF in which every other net, the clock nets
       included, is special wiring, and splice their wiring into the patched database.
     - ECO sign-off ``nets_rerouted`` 138, the change list's count; setup at slow +0.072008 ns before and
       +0.072010 ns after, on the same read-loop path (run F2; 102 and +0.072014 ns with the first change list in
       trial Y7 and runs D2 and F1)
   * - E3
     - The plan fell back to a new implementation after three failed attempts, which would change the frozen
       scripts, the pins and the clock insertion that the chip integrates against.
     - high
     - A missed ECO target stays pending with its best figure and cause, and a new implementation is a job of its
       own.
     - none; after a fourth placement attempt (trial T4, run F2) the README says which release is signed off, and
       the 24 ports without a pin buffer stood in ``signoff/pending`` at 4651d7e
   * - E4
     - The boundary script fails on the release database by design, the supply stage empties its folder, and the
       clock, read-port and hand-off targets read the release's parasitics, so one chain of both legs would stop or
       delete the [frozen] start.
     - high
     - ``make signoff`` runs a release leg and an ECO leg with their own supply, sign-off and parasitics folders;
       the boundary check runs on the ECO's database only; the [frozen] start is the flow's ``6_final.odb``, which
       nothing later writes.
     - run F2, one clean ``make signoff`` at 4651d7e: both legs ran side by side to SIGNOFF PASS, the ECO's with its
       [frozen] targets met, and each leg's own checks followed (the boundary check on the ECO's database only);
       run F1 did the same at c3196ff. Earlier, run D1's ECO leg stopped in its GDS step under make's jobs (fixed in
       7c2a666)
   * - E5
     - ``scan_*`` and ``test_mode`` lie over the residual file's strip on the north edge, where routing is most
       crowded, and neither Liberty mode times them.
     - medium
     - The rule covers the four streams' ports and both resets; the test ports keep their buffers.
     - the boundary report's list of ports not under the rule (run F2, ``runs/boundary_f2.txt``)

Review of release 2.0's plan
============================

The plan for release 2.0, a new implementation of the frozen RTL with a buffer fixed at every stream and reset pin
from the floorplan, was reviewed against the requirements, the landed project and the flow's scripts before the
flow was changed. Each finding has its failing case, the fix now in the flow or the specification, and the run or
test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A region for the result port cut from lanes 4 to 7 (about 95,000 um² of cells in 334 x 472 um at 60 to 61%)
       needs about 19,000 um² at that density and leaves the lanes at about 69%, above the placer's 0.62 target; a
       cluster packed at 0.76 (run C0) left every detailed-route violation in the file, and lanes 5 and 4 hold the
       two worst read ports.
     - high
     - The result port stays beside the energy unit; no region is added, and the cluster's three regions are as in
       release 1.0 (specification, Other groups).
     - trial T5 (6ebe5ee): the regions' density lines as in release 1.0 (61%, 61%, 60%, log FLW-0905), no
       global-route overflow (33.8%), and the read-port report port by port against run F2's (release 1.0's
       flow) in ``runs/release2.rst``; run H1 (9280889): the same density lines, no overflow (33.9%), and its
       read ports port by port in the same record; release run H2 (fa9419a): the same lines, overflow and read
       ports as H1 (``runs/signoff_h2.txt``)
   * - G2
     - The read loop closed in release 1.0 by +0.072 ns, less than the drift between runs B2 and C1 (+0.128 to
       +0.072 ns); hold at fast by +0.052 ns; skew 0.522 of 0.6 ns. A new placement can lose all of it.
     - high
     - Release 1.0 stays the hand-off until release 2.0 ends SIGNOFF PASS; a trial through detailed route and
       sign-off's slack comes before the release run, with the read-port and clock reports compared port by port
       with release 1.0's; a lever is changed only from a read path.
     - trial T5 through detailed route and sign-off: setup -0.123 ns on port 2 (seven ports closed better than
       release 1.0's), skew 0.468 ns at slow (0.525), hold +0.040 ns at fast (+0.052), one clock pin at 155.6 ps at
       typical; trial T6 (a third late pad) stopped at the tree stage; the margin and leaf changes of 1f2a621 from
       the read path and the clock pin (``runs/release2.rst``); release run H1: setup +0.276 ns (read ports
       +0.276 to +0.703 ns, six of eight better than release 1.0's), skew 0.471 ns at slow, hold +0.051 ns at fast,
       clock-pin slew 58.1 ps at typical, SIGNOFF PASS with ``--release``; release run H2 (fa9419a): the same
       figures, SIGNOFF PASS with ``--release`` and every own script passing (``runs/signoff_h2.txt``)
   * - G3
     - Turning the flow's port buffering off strips the test ports: ``scan_in``, ``scan_out`` and ``scan_en`` lose
       their buffers, against the specification and sign-off's electrical check.
     - high
     - The flow's port buffering stays on; the 158 port nets are dont_touch, which it skips.
     - trial T5's placement log (``RSZ-0027``: 10 input buffers, ``RSZ-0028``: 9 output buffers, the 19 scan
       ports) and the first cell of every signal port listed by the boundary check on the placed database in the
       CI flow (``make boundary-placed``, passed at dea01a4, 9280889 and fa9419a); sign-off's ``electrical`` on
       T5, run H1 and release run H2 (19 of 19; no port meets logic without a buffer)
   * - G4
     - The west pin range (921.7 to 1,083.3 um) reaches past the rows that a buffer within 50 um along the axes can
       use (about 930 to 1,073 um), and the channel's corners hold the SRAM output buffers.
     - medium
     - The tap and STS pins go only from 32 um below to 32 um above the channel's rows that the SRAM output buffers
       leave free (``flow/pins.tcl``); the pin buffer script keeps those rows for the SRAM output buffers and stops
       and names any port without a free site within 50 um.
     - the pin buffer hook's log (FLW-0976: 158 ports, farthest pin 46.0 um along the axes, T5); the boundary
       check along the axes on the placed database in the CI flow (158 of 158 at dea01a4, 9280889 and fa9419a) and its test
       on a bad input (``make boundary-fault``: a buffer at 48.8 um in a straight line and 69.0 um along the axes
       fails the check; the test fails against a copy of the check that measures a straight line); on run H1's
       routed database 156 of 158 passed, the two that failed being output pin buffers within 16.8 um that the
       global-route stage's antenna repair had reset from fixed; the pin buffer hold of fa9419a and its test on
       bad inputs (``make boundary-hold``, in CI at fa9419a; it fails against copies of the hold without the fix or
       the site check), trial T9 on H1's tree-stage database, and release run H2's routed database: 158 of 158
       (``runs/boundary_h2.txt``)
   * - G5
     - With the result port at the east edge about 162 mm of bus (108 nets) would cross the cluster's south rows
       instead of the 34 port nets' 54 mm, and the unfenced energy unit would be drawn toward the cluster.
     - medium
     - The result port stays beside the energy unit, and the 34 result nets cross to their pin buffers through
       repair's repeaters; the specification gives the reason for giving up the first floorplan's east strip.
     - the boundary report's routed length and capacitance of the 34 result nets (T5: pin buffers at most
       17.2 um along the axes, at most 2.3 fF at slow; the same on runs H1 and H2) and sign-off's output setup at
       slow (T5: +2.471 ns, H1 and H2: +2.496 ns); the result outputs' models within 0.001 ns of flat timing at
       every corner (runs H1 and H2, ``runs/handoff_h1.txt``, ``runs/handoff_h2.txt``)

Review of release 2.1's plan
============================

The plan for release 2.1, the window's verdict carried as a distance-3 code from the threshold compare to the
result pins by a functional ECO on release 2.0's routed layout, was reviewed against the requirements, the landed
RTL, the ECO and scan scripts and sign-off's rules. The last column names the run or test that covers each finding.

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Run or test
   * - K1
     - One bin tag upset resets all three verdict copies together: in the hold state a flipped ``tag_valid_q`` bit
       raises a bin 0, which restarted release 2.0's flag from a bin below the threshold.
     - high
     - The flag and both copies are cleared by the energy unit's state code when the pass starts, take a compare
       only in the read and drain states, and can then only move to flagged.
     - the verdict fault test (``make eco-fault``): on the patched copy 196 single flips of the verdict and bin tag
       registers, none reads clean; on release 2.0's RTL (``make eco-fault-release``) 14 of 186 read clean, among
       them ``tag_valid_q`` flips in the hold state
   * - K2
     - Two new flops on the nearest scan chain break chain balance.
     - high
     - Each new flop goes on a different one of the shortest nearby clk_core chains.
     - the ECO in release run W1 and trial V6 (``runs/release21.rst``): ``flag_n1_q_reg`` on chain 0 and
       ``flag_n2_q_reg`` on chain 1; the scan check on its database passed (8 clk_core chains of 686 to 687 flops,
       26 of 26), and sign-off's slack passed in shift mode at the fast corner, so no new scan link needed a delay
       cell
   * - K3
     - The energy unit has no gated clock with the flag's enable; a copy on ``sum_q``'s gate misses bin 31.
     - high
     - The copies are clocked from the flag's leaf of the ungated tree, with their own enable logic.
     - the change script puts both copies on the flag's clock leaf (eight loads after the change) with their own
       next-state gates; the patched bench passes 12 of 12 runs, and on run W1's ECO database sign-off's ``equiv``
       proved the ECO netlist against the resynthesised patched RTL and ``rtl`` against the patched RTL, with the
       clock report passing
   * - K4
     - The fault test could not both fail on release 2.0 and pass on release 2.1 under one reading rule.
     - medium
     - Word 0 is decoded by each release's own rule, and unflipped clean and flagged windows must read as such.
     - ``make eco-fault-release``: 14 flips read clean on release 2.0 (the test's expected failure);
       ``make eco-fault``: 0 on the patched copy, 19 unflipped windows as the model
   * - K5
     - The ECO configuration has no rows in the run record, so a clean release run would fail its record check.
     - medium
     - One ECO leg with ``--record`` before the release run, its rows committed.
     - trial V6's sign-off with ``--record`` (``signoff/sagebrush_red_eco.toml``), its rows committed to
       ``runs/signoff.csv`` before the release run; run W1's ECO leg passed its record check, 18 of 18

Review of release 3.0's plan
============================

The plan for release 3.0, a 150 MHz speed grade of the block that is a drop-in for release 2.1, a new
implementation with spare cells, signed off at 150 and 133 MHz, was reviewed against the requirements, the landed
RTL, testbench, constraints, records and the kit's SRAM Liberty. The last column names what has run so far for each
finding.

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Run or test
   * - S1
     - H2's worst read port, +0.276 ns at 7.518 ns, is -0.576 ns at 6.666 ns, and the loops lose 0.60 to 1.11 ns
       from global route to extraction (trial T5), so RTL work that stops at placed timing within 5% of the period
       misses at sign-off.
     - high
     - +1.2 ns on every read port at global route at 6.666 ns, every other path at 0 ns or better at placement, and
       one trial of the new cluster through detailed route and extraction before the 3.0 RTL is frozen.
     - Run Q2 (the group-carry loop of e686438, to global route) reads every port at +1.060 ns or better at
       placement and +1.217 to +1.667 ns at global route by ``scripts/port_report.tcl`` at 6.666 ns, against
       -0.262 to +0.392 and +0.272 to +0.546 ns on release 2.0's layout (run W1's first leg). The script's
       global-route figures use the platform's RC without the flow's slow capacitance scale and read about 0.28 ns
       kinder than the flow's (analysis A1), so port 1 clears the bar by 0.017 ns only. The trial through
       detailed route and extraction is run Q5 (fce4796), routed to its end: with the flow's extraction the
       ports read +0.668 (port 1) to +1.309 ns, 0.27 to 0.97 ns below their global-route figures, and the whole
       block +0.03 ns at 6.666 ns. With every 3.0 change (run Q8, f5caab6) the ports read +1.436 to +1.789 ns at
       global route. Run K1 (8c74dc7, every 3.0 change, routed) read +1.357 to +1.845 ns at global route and
       +0.234 (port 7) to +1.155 ns after sign-off's extraction, where port 7 lost 1.12 ns (run record *Release
       3.0, unfinished*, sections Read loop and Run K1).
   * - S2
     - A second copy of the file's storage or a carry for every bin bit takes the cluster to about 82% and the block
       past the floorplan check's 72% as placed.
     - high
     - An area budget against the floorplan check's bars and the cluster's density, spares and repair counted, with
       only low-area candidates for the loop.
     - The loop's change (240 group carry flops) passes the floorplan check in run Q2: 66.2% as placed against
       72%, and the cluster at 67% of its region. At the floorplan stage the cluster holds 18,079 cells in
       374,670 um², 61% of the region, against 19,763 cells and 370,094 um² in run base0. With the spares (run Q3) the block is at 54.5% at the
       outline and 66.4% as placed (54.24% and 66.02% without them), and the cluster region at 69.8%, 0.38 points
       more, with 25 of the 54 spare groups in it. On K1's routed database the floorplan check reads 54.2% at the
       outline and 71.4% as placed (72% allowed), the cluster region at 68%.
   * - S3
     - The locked testbench checks cycle timing (the clear request three cycles after RESTART, the window within
       16,660 cycles) and already has the twelve runs that sign-off allows.
     - high
     - New registers only where the ports do not see their latency, at most 13 cycles more a window. A surviving
       mutant is answered by a new case file run in a locked case's place.
     - On the 3.0 RTL (fce4796) sign-off's function checks pass: the bench 12 of 12 with the window at 16,647
       cycles as before, coverage (lines 98.9%, branches 97.9%) and the mutants (28 of 30, 19 of 20 in control).
       No mutant of the new loop logic survives. The sample store's registered flags (57d5392) add no latency:
       a bounded proof of the old against the new store showed them equal for every input sequence. None of the three survivors can be caught by a new case file.
       ``active_q`` never reset needs a bench change, which stays listed with the change given,
       ``read_pending_q`` stuck at 1 shows only with an SRAM model whose output changes between reads, and entry
       1's clock-gate enable with ``~clear_req_fe`` stuck at 1 changes no port (run record *Release 3.0,
       unfinished*, section Surviving mutants). In run K1's record runs (8c74dc7) bench, coverage and mutants pass
       for both grades; the mutants check listed survivors 3, 8, 90 and 94.
   * - S4
     - A new clock tree moves the mean clk_core insertion to which the chip balances the ranging engine's stream
       flops (1.923, 1.250 and 0.875 ns in release 2.1's models), and a new layout can move pins.
     - medium
     - The mean at each corner within 0.10 ns of release 2.1's by the project's clock report, or the shift stated as
       a change. Every pin and the outline are compared with a committed start of release 2.1.
     - ``scripts/pin_check.tcl`` (``make own-pins``) passes on run W1's release 2.1 and release 2.0 databases and
       fails on a pin moved by three tracks and on two pins swapped. On run K1, the first routed 3.0 layout, it
       failed: the pin placer had shuffled 157 pins within their edge ranges. The flow now places every pin from
       the committed start (b8550a2), and the check passes on K1's database placed that way before global
       placement; no flow has run with it yet. K1's clk_core means by ``scripts/clock_report.tcl`` with sign-off's
       extraction are 1.923, 1.258 and 0.884 ns at slow, typical and fast, within 0.009 ns of release 2.1's, but
       its skew over all clock pins at slow is 0.677 ns, over the 0.60 ns limit. With the committed hook on release 2.0's placement (run Q4,
       the flow's global route) the register means are 1.932, 1.243 and 0.857 ns at slow, typical and fast,
       within 0.018 ns of release 2.1's 1.923, 1.250 and 0.875 ns.
   * - S5
     - The crossings, reset pins and ``scan_in`` were bounded at 7.5 ns, more than one clk_core period at 6.666 ns,
       and a Gray read pointer can step on consecutive edges.
     - medium
     - Every bound at 5.5 ns in the constraints that both configurations read, and ``max_delay_ns = 6.666`` in the
       fast grade's locked limits.
     - Sign-off's sdc check of the fast grade: with 7.5 ns it failed ("set_max_delay: 7.5 (at most 6.666)"), and with
       5.5 ns both grades' early checks pass on run W1's placed database. On release 2.1's layout the longest
       bounded path takes 3.597 ns (run record *Release 3.0, unfinished*, section Crossing bounds). On run K1's
       routed layout the 150 MHz grade's sdc check passed 23 of 23 items and its constrained check 19 of 19.
