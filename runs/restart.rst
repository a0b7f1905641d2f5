==============================
RESTART and abort at the ports
==============================

Four faults at RESTART and abort, each seen at the block's ports with input that the interface allows, were mended in
the RTL (981ca9b, then 2020dd3), and a fifth case of the first one's cause in 8e5e0dd. Each has a directed run in the
testbench that failed on the RTL before its mend (bc6b373, and 2020dd3 for the fifth) and passes on the mended RTL.
The runs are ``make bench`` builds of each tree with Verilator at four threads, or, for the fifth, Verilator builds
of both trees with 8e5e0dd's testbench at three threads.

Windows in flight past seven
============================

The sequencer counted windows in flight in three bits and nothing bounded the count. A run of RESTARTs, each meeting
a complete packet, started a window at each, so the count wrapped at eight and the flush stopped with results still
owed. The tap port now adds the shadow's window and every header in its skid buffer to the sequencer's count and
holds ``tap_ready`` high only while the sum, with a header crossing in the same cycle, is at most six (8e5e0dd). The
windows in flight never pass seven, and a header or RESTART beyond the bound waits at the pins until results leave.

The first form of the bound (981ca9b) gated only the shadow. The directed run with results flowing then tripped the
sequencer's own assertion on the count: a header cut ahead of a RESTART emptied the skid buffer, so new header and
RESTART pairs came in while no room was left, and the count reached eight at edge 142. 2020dd3 gated the cut too,
and the RESTART behind the cut waited with it: with five flushed results behind a full result port, window S in the
shadow and header H buffered, a RESTART transferred behind H waited until the sink took results (about 3,170
cycles), the next window's beats were taken meanwhile and then discarded, and that window never returned a result;
the same followed a front-end reset in that state. 8e5e0dd moves the bound to ``tap_ready``, so that nothing that
has crossed waits for room.

STS words behind a second, close RESTART
========================================

The STS port tagged the words that crossed after a RESTART with one bit, and the first RESTART's realignment released
the words of the second, which were then written under the first alignment and dropped by the second. The tag is now
a two-bit count of RESTARTs still unanswered when the word crossed, so a word waits for the realignment of the last
RESTART before it.

A RESTART behind a held header, and a header held at an abort
=============================================================

The tap port handled its two buffered words strictly in order. A header that waited in the head register for the
shadow was not yet a window, so a RESTART behind it was never examined (the shadow's window waited for polarity words
that the STS port held for that RESTART, a circular wait), and in resync the held header was discarded without a
number or a result. Every buffered word now carries a window tag, set when a header crosses outside resync and not
behind a RESTART or stray word still to be answered. A header or packet word ahead of a RESTART leaves with it in one
cycle (the header cut as a window of its own), and in resync a tagged header is cut as a window instead of being
discarded.

In the first form (981ca9b) the word ahead gave way one cycle before the RESTART was taken, and the directed run saw
the FIFO clear one clk_core cycle later than the specification's three (section Beat 0 after RESTART). In 2020dd3 both
leave in one cycle.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - bc6b373 (before)
     - 2020dd3 (after)
   * - ``restart_flight +results=held``
     - FAIL: 9 windows started without a result, 8 of 9 never returned
     - PASS: ABORT 0 to 8, window 9 computes; the tap source stalls after 7 windows
   * - ``restart_flight +results=flowing``
     - FAIL: window 36's result after window 28's expected
     - PASS: ABORT 0 to 63 in order, window 64 computes
   * - ``restart_twice``
     - FAIL: STS_FRAME (word 0 ``00001080``) at spacings (1, 1) to (1, 5) and (2, 1)
     - PASS at every spacing run
   * - ``restart_held``
     - FAIL: no result for 40,000 cycles, ``tap_ready`` and ``sts_ready`` low
     - PASS: ABORT 0 and 1, W computes as 2
   * - ``abort_held +abort=fe_reset``
     - FAIL: window 1 missing, the next window numbered 1
     - PASS: ABORT 0 and 1, the next window 2
   * - ``abort_held +abort=sample_last``
     - FAIL: as above
     - PASS: as above
   * - the 12 earlier runs
     - 12 passed
     - 12 passed

The fifth case's directed run, ``restart_bound``: five header, taps and RESTART groups with ``result_ready`` low, S in
the shadow, H behind it, then RESTART and, from its transfer, window W on all three streams, in run or after a
front-end reset (``+state=resync``); ``+groups=6`` sends one group more, so that H fills the bound and the RESTART
itself must wait at the pins.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - 2020dd3 (before)
     - 8e5e0dd (after)
   * - ``restart_bound +state=run``
     - FAIL: ``sample_ready`` high two clk_fe edges after the clear request; W returns no result (7 of 8)
     - PASS: the RESTART taken 2 edges after it was offered, ABORT 0 to 6, W computes as 7
   * - ``restart_bound +state=resync``
     - FAIL: as above
     - PASS: as above
   * - ``restart_bound +state=run +groups=6``
     - FAIL: H not taken before the RESTART (7 of 8 headers)
     - PASS: the RESTART taken 3,008 edges after it was offered, once ``result_ready`` rose; ABORT 0 to 7, W as 8
   * - ``restart_bound +state=resync +groups=6``
     - FAIL: as above
     - PASS: as above

On 981ca9b 16 of the 18 runs passed: ``restart_flight +results=flowing`` (assertion on the count) and
``restart_held`` (the clear one cycle late) failed. The sequencer's safety and liveness proofs and the reset X-check
pass on both mended trees.

The bench's FIFO clear check now times only the first of RESTARTs within 20 clk_fe cycles of each other, because a
second, close RESTART waits for the first clear's release (specification, section Beat 0 after RESTART). The twelve
earlier runs send no RESTARTs that close, so every RESTART in them is still timed, but the clear of a close second
RESTART is not checked.

Layout
======

Run M1 (981ca9b, a clean clone, ``make finish`` at twelve threads) reached global route at +0.22 ns with no overflow
(33.47% of the resources, 72% utilization) and was stopped at the start of detailed routing when the directed runs
found the two faults above. Its placement stitched 5,775 clk_core flops into 8 chains of 721 or 722, and 609 clk_fe
flops into one.

Run M2 (a clean clone of 2020dd3, ``make grt`` at six threads) and run M3 (a clean clone of 95b7397, whose flow
inputs are 2020dd3's, ``make finish`` at twelve threads into an empty folder) reached the same global route: worst
slack +0.27 ns at 6.666 ns, no overflow (33.45% of the resources), 72% utilization, 4,695,206 um of wire. M3's
placement stitched 5,775 clk_core flops into 8 chains of 721 or 722 and 609 clk_fe flops into one, as M1's. Its
router brought the violations from 31,795 to 67 in 16 iterations, and the 17th left 270 (67 Metal2 spacing and 120
Metal2 shorts among them); the later iterations ran on one or two threads, 8 to 20 minutes each, and the run was in
its 18th of 24 iterations when the session's stop ended it.

Run M4 ran ``make finish`` again in M3's clone, from M3's saved stages up to its global-route database, at twelve
threads (95b7397's flow inputs equal those of 152ecaf and of 5ca7dd6 on). Its router repeated M3's violation counts
iteration by iteration (31,795 after the first, 67 after the 16th, 270 after the 17th), so the router repeats at a
fixed thread count. Its 18th iteration reached 70% at once and then ran one worker on one thread for 82 minutes in
the residual file (101 violations after it), and the 19th took 70 minutes (58 after it). It was in its 20th of 24
iterations when this record was written, and the session's stop ends it. The layout of 2020dd3 has not been
finished or signed off.

The router's late violations all lie in the residual file's read multiplexers (Metal2 spacing and shorts around
x = 980 to 1,040 um, y = 720 to 880 um). On M3's databases the standard cells inside the file's cluster region grew
by 44% from global placement to global route (176,895 to 254,949 um²), those of the lanes' regions by 18% and 16%,
so the file ended at 89% of its region and the lanes at about 71%.

Run M5 (a clean clone of 529ef07, which weights the file's region by that growth, 1.23 against the lanes, at twelve
threads) widened the file's region from 785 to 1,404 um to 751 to 1,437 um (55% dense at the floorplan, the lanes
68%). Its global route: worst slack +0.26 ns at 6.666 ns (M3: +0.27 ns), WNS 0, no overflow (33.63% of the
resources), 72% utilization, 4,700,901 um of wire. Its router's first iterations left 28,724, 9,928 and 9,682
violations (M3: 31,795, 12,671 and 11,726) in about 14 minutes each (M3: 19.5, 18 and 15.5). It was in its fourth
iteration when this record was written, and the session's stop ends it; whether its tail is shorter is not known.
CI's placed checks on M5's placement: floorplan, boundary and chain trace (16 of 16) pass, and the spare listing
fails (spare flop 16 at 41.3 um from its register ``u_sequencer.term_first[4]``), so 5ca7dd6 reverts 529ef07 until
the spare placement suits the wider file region.

The spare flops were then placed by their own search (b5dad17): each takes the free run of sites nearest its
register's centre, its tie the free site nearest the flop, where the detailed placer had taken the site nearest to
where the flop was first put, beside the register's right edge. On M5's placement that put every flop within 20.4 um
(41.3 um before). ae6c10b put the weighting back. Run M6 (a clone of ae6c10b resumed from M5's saved stages up to
repair, which have the same inputs, twelve threads) passed all of CI's placed checks and was stopped in global route
when the bound on windows in flight changed the RTL (8e5e0dd).

Run M7 is a clean clone of 8e5e0dd built with ``make finish`` at twelve threads. Its file region came to 752 to 1,436
um. Its first placement failed the spare listing again (spare flop 28 at 30.4 um from ``u_sts_port.pol_rd_data[9]``,
the nearest free run, with the register's own row beside it in a keep-out), so de4c8f7 fixes a flop whose nearest
free run is farther than 25 um at the nearest site clear of the keep-outs and fixed cells and lets the cells under
it move aside. M7 was stopped and resumed from its own saved repair stage (the same inputs) with de4c8f7: the
farthest spare flop 23.0 um from its register, one flop placed over one cell that moved, and every placed check of
CI passes (floorplan, boundary 158 of 158, spare listing, chain trace 16 of 16). Global route: worst slack +0.35 ns
at 6.666 ns, WNS 0, no overflow (33.75% of the resources), 72% utilization, 4,706,244 um of wire. The router's
violations after each iteration: 29,487, 10,616, 10,033, 1,385, 428, 153, 53, 11, 11 and 0, in 70 minutes (the
first iterations 13 to 15 minutes each, the rest under 6); M3 had 2,353 after its fourth iteration and 67 after
its 16th. Antenna repair then put in 25 diodes and, in a second round, 2, each followed by an incremental route to
0 violations; the route stage took 1 h 33 min.

M7's sign-off, on its supply-stage database: the record subsets of both grades wrote ``runs/signoff.csv``, then
``--release`` ended **SIGNOFF PASS** for ``sagebrush_red_150`` (30 passed, setup +0.260 ns at 6.666 ns, hold +0.041
ns, 54.94 mW) and for ``sagebrush_red`` (30 passed, setup +1.112 ns at 7.518 ns), record 18 of 18 each
(``signoff_m7.txt``). Own checks: the clock report passes (skew 0.477 ns at the slow corner, means 1.887, 1.215 and
0.838 ns), the read ports keep +0.383 (port 0) to +1.141 ns at 6.666 ns, and the boundary, scan (29 of 29), pin,
TopMetal2, spare and reset checks pass; the floorplan check fails on utilization as placed, 72.01% against 72%.
The hand-off views passed every read-back check (``handoff_m7.txt``).
