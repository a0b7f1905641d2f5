===========================
Sagebrush-RED design review
===========================

The plan of the block was reviewed against the requirements before design work began. Each fault below was shown by
working a concrete case through the plan, and each fix is now part of the specification. Rows DR-1 to DR-11 come from
the first review, and rows DR-12 to DR-15 from a second review of the revised plan.

Tests marked as planned are runs of the self-checking testbench (``workload``, ``cases``, ``stalls``,
``slow_samples``, ``errors``, ``aborts`` and ``resets``) or scripts of the flow that are not written yet.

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
     - planned: ``workload`` with back-to-back windows f = 192 then 32, and f = 32 then 192
   * - DR-2
     - At L = 8, f = 32 and block n0 = 128, the odd group needs the polarities that the even group has just shifted
       out, and there is no idle cycle to reload them. Polarity indices below zero wrapped into the other half.
     - high
     - The odd group reads its taps in descending order so the polarity window runs back over the same bits. L new
       polarities enter at each block boundary. s[k] = 0 before the window, with a mask on each term.
     - planned: ``cases`` with f = 32, 33, 191 and 192, residuals r[f-32] to r[f+62] compared with the model
   * - DR-3
     - At L = 8 all lanes end a group in the same cycle and the next group's first product overwrites the
       accumulators, while the write port reaches lane 7 only seven cycles later.
     - medium
     - Each lane holds its residual in its own register until the write port has taken it.
     - planned: ``cases`` with a different residual in every lane, and an assertion that no held residual is
       overwritten before it is written
   * - DR-4
     - A core reset alone after the front end has sent 300 beats restarts the beat count, so every later window is
       1,200 samples off its taps. A pass that outruns a slow sample stream reads stale banks, and an aborted window
       that never reads its blocks stops the next window's beats.
     - high
     - ``sample_last`` and ``sts_last`` frame the windows. A group waits until its block is written, and every started
       window consumes its 1,024 beats and its polarity half.
     - planned: ``resets`` (each reset alone in mid-traffic, next window bit-exact), ``slow_samples`` (sample stream
       below the pass rate), ``aborts`` (an aborted window followed by a clean one)
   * - DR-5
     - The result consumer stalls, so window W waits in the rings while W+1 starts with its own f, R and taps, and W is
       judged with the threshold of W+1. A glitch during the finish could drop a result and pair every later result
       one window off.
     - high
     - Every window carries its own record (number, f, R, Efp read at pass start, status) to the result port. Results
       leave in start order, one per started window. An invalid state code sets an error status in every record in
       flight.
     - planned: ``stalls`` with a result stall of a whole window and different thresholds in W and W+1, and a formal
       proof that every invalid sequencer code leads to an error result
   * - DR-6
     - ``test_mode`` falls without a reset pulse while the scanned reset synchronizer reads released. The sequencer
       keeps a shifted-in code and can return a clean result for a window that never ran.
     - medium
     - The reset synchronizer stages are held in reset by ``test_mode`` and kept out of the chains, so leaving test
       mode resets every flop.
     - planned: the scan shift simulation ends by dropping ``test_mode`` with random chain contents and checks that no
       result is offered before a RESTART and a complete window
   * - DR-7
     - The cell ceiling of 64,000 lets synthesis reach twice the estimate, and nothing bounds the delay of the FIFO's
       Gray pointers.
     - medium
     - None to the ceiling, because synthesis settings alone move the count by half. The count is reported against the
       32,000-cell estimate. The pointers get a ``set_max_delay`` of at most 7.5 ns in the block's constraints.
     - planned: cell count and L in the README table from the first synthesis, and the ``set_max_delay`` read back in
       ``signoff run --early``
   * - DR-8
     - The file and recorrelation cluster in a 350 x 350 um region: 2,688 scan flops alone take 171,000 um², 139% of
       the region, before the read multiplexers, adders and buffers.
     - high
     - A region of about 0.5 mm² along the north edge at about 65% density, sized from the first synthesis. The energy
       unit and the result port move to an east strip.
     - planned: the floorplan check in CI reports the region's utilization, and the read-port report gives the file's
       area and bounding box
   * - DR-9
     - clk_core insertion delay came to 3.1 to 3.3 ns: 1.47 ns of trunk to the cluster, 1.1 to 1.35 ns of tree back to
       the west groups and 0.5 ns for a clock gate driving 80 fF.
     - medium
     - A ``sg13g2_buf_16`` trunk about every 500 um on double-width Metal5 and Metal4 to three taps, at most about
       300 um of tree below each, and a buffer after each clock gate. The budget is 2.2 ns against 2.7 ns.
     - planned: the skew and insertion script at every corner after clock tree synthesis and on the final layout
   * - DR-10
     - A 60 um channel between two sample banks opens only to the west, and its 214 nets need 111% of the usable
       Metal3 and Metal5 tracks.
     - medium
     - 80 um channels, each pair's read data multiplexed under the aligned pins, one write bus a pair, about 150 nets
       (about 58% of the channel).
     - planned: global route without overflow in the channels, with the congestion map in the run record
   * - DR-11
     - At L = 6 a window takes 64 x 342 + 256 = 22,144 cycles against 22,165.3, so the restart may take at most 21
       cycles.
     - note
     - The restart is held to 20 cycles. L = 8 is built, with at most 16,660 cycles against 16,704.
     - planned: the ``window_cycles`` figure of ``workload``, and an assertion that the restart gap is at most 20
       cycles
   * - DR-12
     - A reset of one domain alone lets the two sides count on from different points, so later windows are silently
       paired with the wrong samples or polarities and can report clean.
     - high
     - Every reset and every alignment fault puts the block in resync, which discards the streams until a RESTART
       header realigns all three. Windows in flight end with ABORT.
     - planned: ``resets`` (each reset alone and both, in mid-traffic, then RESTART and a bit-exact window) and
       ``aborts``
   * - DR-13
     - After a core reset alone the tap port has lost its word count and cannot tell the next header from a tap word.
     - high
     - ``tap_first`` marks the header of every packet, and a tap word where a header is due is a stray word.
     - planned: ``resets`` with a core reset in the middle of a tap packet, and ``errors`` with stray tap words
   * - DR-14
     - One early ``sample_last`` or ``sts_last`` shifts the count of every later window, so every later window fails.
     - medium
     - An early marker ends the load of its window, which alone fails. A missing marker aborts the windows in flight
       and starts resync.
     - planned: ``errors`` with early markers on both streams followed by a bit-exact window, and ``aborts`` with
       missing markers
   * - DR-15
     - A pass can start on a polarity half that still holds the previous window's words, or before the position of
       ``sts_last`` has been checked, and report a clean result.
     - high
     - A pass starts only when its polarity half holds all 128 words with ``sts_last`` checked.
     - planned: ``stalls`` with the STS stream held back before word 127 while everything else is ready
