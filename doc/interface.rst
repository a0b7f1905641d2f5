=========================
Sagebrush-RED interface
=========================

The block has one sample stream in clk_fe, three streams in clk_core (taps and configuration, polarities, results),
two clocks, two resets and the scan ports. Every stream uses a valid/ready handshake. The arithmetic and the schedules
behind the ports are given in the Sagebrush-RED specification.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 12 54

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 7.518 ns
   * - ``clk_fe``
     - in
     - 1
     -
     - front-end clock, 8.012 ns, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     -
     - core reset, active low, asserted asynchronously
   * - ``rst_fe_n``
     - in
     - 1
     -
     - front-end reset, active low, asserted asynchronously
   * - ``sample_valid``
     - in
     - 1
     - clk_fe
     - a beat is offered
   * - ``sample_ready``
     - out
     - 1
     - clk_fe
     - the FIFO takes a beat
   * - ``sample_data``
     - in
     - 64
     - clk_fe
     - four samples
   * - ``sample_last``
     - in
     - 1
     - clk_fe
     - high on beat 1023 of a window
   * - ``tap_valid``
     - in
     - 1
     - clk_core
     - a tap stream word is offered
   * - ``tap_ready``
     - out
     - 1
     - clk_core
     - the tap port takes the word
   * - ``tap_data``
     - in
     - 32
     - clk_core
     - header or tap word
   * - ``tap_first``
     - in
     - 1
     - clk_core
     - high on the header word of every packet
   * - ``sts_valid``
     - in
     - 1
     - clk_core
     - a polarity word is offered
   * - ``sts_ready``
     - out
     - 1
     - clk_core
     - the STS port takes the word
   * - ``sts_data``
     - in
     - 16
     - clk_core
     - 16 polarities
   * - ``sts_last``
     - in
     - 1
     - clk_core
     - high on word 127 of a window
   * - ``result_valid``
     - out
     - 1
     - clk_core
     - a result word is offered
   * - ``result_ready``
     - in
     - 1
     - clk_core
     - the ranging engine takes the word
   * - ``result_data``
     - out
     - 32
     - clk_core
     - result word
   * - ``result_last``
     - out
     - 1
     - clk_core
     - high on word 3 of a result
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also opens every clock gate
   * - ``test_mode``
     - in
     - 1
     -
     - holds the reset synchronizers in reset and passes the reset pins through
   * - ``scan_in``
     - in
     - 9
     -
     - chain inputs, chains 0 to 7 in clk_core and chain 8 in clk_fe
   * - ``scan_out``
     - out
     - 9
     -
     - chain outputs, low in functional mode

``tap_first`` exists because a core reset alone leaves the tap port without a word count, and after it the port
finds the next header by this bit.

``sample_ready``, ``tap_ready``, ``sts_ready``, ``result_valid``, ``result_data`` and ``result_last`` are driven
straight from flops. No ready output depends on the valid input of its own stream.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers. Inputs are driven by ``sg13g2_buf_4``
(``sg13g2_buf_8`` on the clocks), and every output carries 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 14 20 20

   * - Ports
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - ``sample_*``
     - clk_fe
     - 3.2
     - 3.6
   * - ``tap_*``
     - clk_core
     - 3.4
     - 3.0
   * - ``sts_*``
     - clk_core
     - 4.0
     - 3.8
   * - ``result_*``
     - clk_core
     - 3.0
     - 3.4
   * - every port in shift
     - both, 40 ns
     - 10.0 (25%)
     - 10.0 (25%)

Streams
=======

A transfer happens on a rising clock edge at which valid and ready are both high. Valid must not depend on ready, and
ready may be low at any time. The block reads data, ``sample_last``, ``tap_first`` and ``sts_last`` only in transfer
cycles, so a source may change them or drop valid between transfers. The result stream keeps ``result_valid`` high and
its data stable from the first cycle of a word until that word is taken.

``tap_ready`` and ``sts_ready`` are registered, with a skid buffer of two words behind each. A port can therefore take
up to two words beyond the point at which it can process them before its ready falls, and it holds them until it can.

Sample beat
-----------

A window is 1,024 beats, beat b holding samples 4b to 4b + 3. ``sample_last`` is high on beat 1023 and low on every
other beat. Each sample is a signed 8-bit I/Q pair.

.. list-table::
   :header-rows: 1
   :widths: 20 40

   * - Bits
     - Field
   * - 63:56, 55:48
     - I, Q of sample 4b + 3
   * - 47:40, 39:32
     - I, Q of sample 4b + 2
   * - 31:24, 23:16
     - I, Q of sample 4b + 1
   * - 15:8, 7:0
     - I, Q of sample 4b

Polarity word
-------------

A window is 128 words. Bit i of word w is the polarity p[16w + i], where 0 stands for +1 and 1 for -1. ``sts_last``
is high on word 127 and low on every other word.

Tap stream
----------

The tap stream is a sequence of packets. The first word of every packet is a header, marked by ``tap_first`` = 1, and
every other word has ``tap_first`` = 0.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Bits
     - Header field
     - Meaning
   * - 31:24
     - command
     - see the command table
   * - 23:16
     - R
     - threshold ratio, unsigned with four fractional bits
   * - 15:8
     - reserved
     - must be 0
   * - 7:0
     - f
     - first-path index, valid from 32 to 192

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Bits
     - Tap word field
     - Meaning
   * - 31:16
     - hI
     - signed 16-bit, four fractional bits
   * - 15:0
     - hQ
     - signed 16-bit, four fractional bits

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Command
     - Name
     - Packet
   * - 8'hA5
     - WINDOW
     - the header and exactly 256 tap words, tap k in word k + 1. Starts one window.
   * - 8'h3C
     - RESTART
     - the header alone. Ends every window in flight and realigns the three input streams. Bits 23:0 are ignored.
   * - any other
     - malformed
     - taken as a WINDOW packet whose result has PACKET set. Starts one window.

Every header except RESTART starts one window, and the window number counts these headers from 0 after the core reset,
wrapping at 16 bits. A header discarded in resync starts no window and takes no number. This includes a header that
follows a stray tap word or a refused RESTART. Any other header is a window from its transfer, also while it waits in
the tap port's skid buffer. RESTART does not change the window number.

Results
=======

Every started window returns one result of four words, in the order in which the windows started.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Word
     - Bits
     - Field
   * - 0
     - 31:16
     - window number
   * - 0
     - 15:8
     - status
   * - 0
     - 7
     - flag
   * - 0
     - 6:5
     - zero (release 2.1: complement copies of the flag)
   * - 0
     - 4:0
     - worst bin
   * - 1
     - 31:12
     - zero
   * - 1
     - 11:0
     - worst-bin energy E[43:32]
   * - 2
     - 31:0
     - worst-bin energy E[31:0]
   * - 3
     - 31:0
     - first-path energy Efp, with ``result_last`` high

When the status is not zero the flag is 1, and the worst bin, the energy and Efp are zero.

Verdict code in release 2.1
---------------------------

Release 2.1 (run W1) is the hand-off, in place of release 2.0. In release 2.0 bits 6:5 of word 0 are zero
and bit 7 alone is the flag. In release 2.1 bits 7:5 carry the window's verdict as a three-bit code with a Hamming
distance of three between its two valid values. Bit 7 is the flag as before, and bits 6:5 are two complement copies
of it, each from a register of its own.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits 7:5
     - Verdict
   * - 3'b011
     - clean
   * - 3'b100
     - flagged, or forced (a result with a non-zero status, or a flushed window)
   * - any other
     - a fault in the verdict registers, which the reader must treat as flagged

A word 0 reads clean only when bits 7:5 are exactly 3'b011. The rest of the result is as in release 2.0.

Status
------

.. list-table::
   :header-rows: 1
   :widths: 6 16 50 28

   * - Bit
     - Name
     - Cause
     - Scope
   * - 0
     - STATE
     - a sequencer or record state register holds an invalid code
     - every window in flight, then resync
   * - 1
     - FIRST_PATH
     - f outside 32 to 192
     - that window
   * - 2
     - PACKET
     - unknown command, non-zero reserved bits, or a short packet (``tap_first`` before tap 256)
     - that window
   * - 3
     - SAMPLE_FRAME
     - ``sample_last`` on a beat before beat 1023
     - that window
   * - 4
     - STS_FRAME
     - ``sts_last`` on a word before word 127
     - that window
   * - 5
     - ABORT
     - front-end reset, beat 1023 without ``sample_last``, word 127 without ``sts_last``, a stray tap word, RESTART
       while windows are in flight, or set together with STATE
     - every window in flight, then resync
   * - 7:6
     -
     - zero
     -

A window is in flight from the acceptance of its header until its record is handed to the result port, including a
window whose packet is still loading and a header that waits in the tap port's skid buffer. Every window in flight at
an abort returns a flushed result, whose status is ABORT alone, or ABORT and STATE when an invalid code caused the
abort. Its window-scope bits are not reported. A result
that already waits in the result port is not changed by a later fault.

In release 2.1 every result with a non-zero status carries 3'b100 in word 0 bits 7:5. The status bits themselves are
not coded, so the code does not cover an upset that clears a status register (specification, section Verdict
code).

Normal operation
================

The k-th header, the k-th window of 1,024 beats and the k-th window of 128 polarity words after a RESTART form one
window. The three streams may run independently within the limits below, and the block pairs them by count.

* The sample stream can run up to one window ahead of the block reads of the pass. ``sample_ready`` falls when the
  FIFO is full, which happens when the store has no free block.
* The STS port writes a window's words into one half of the polarity SRAM, so the STS stream can run one window ahead.
  When the half for the next word still belongs to a window whose recorrelation has not ended, the port fills its
  skid buffer and ``sts_ready`` falls.
* The tap port takes a header into its shadow registers whenever the shadow is free, including during a pass. It
  writes tap words only between passes.
  During a pass it takes up to two tap words into its skid buffer, so ``tap_ready`` is low for tap words from the
  third one on.
* A pass starts when its header and taps are in, its polarity half is complete with ``sts_last`` checked, and the
  recorrelation stage can take it. Each group of the pass waits for its sample block.

With every stream ready, a window takes at most 16,660 clk_core cycles.

Meeting requests
================

Where two requests can meet on one resource, or a stream breaks its framing, the outcome is fixed as follows.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Case
     - Outcome
   * - residual file, write and read of one entry
     - never in the same cycle. A step issues only when every entry that it reads holds its sample, and sample N is
       written only when every step that reads sample N - 64 is done (indices run on across windows).
   * - tap SRAM, tap write and pass read
     - never in the same cycle. Tap words are written only between passes. During a pass the port fills its skid
       buffer with tap words and then holds ``tap_ready`` low.
   * - sample bank, beat write and block read of one bank
     - the block read goes first and the beat waits a cycle. A beat is written to block k only when the block's
       previous content has been read (ring rule), so no unread block is overwritten.
   * - polarity SRAM, word write and engine read
     - the read goes first, and the port holds the word in a one-word buffer until the next free cycle.
   * - result port full
     - the recorrelation rings hold the finished window, then the next window's recorrelation waits, then its replica.
       The input streams fill their buffers and their ready outputs fall. No result is lost or reordered.
   * - windows in flight
     - at most seven, counting the shadow's window and the headers in the tap port's skid buffer (specification,
       section Window records). ``tap_ready`` falls before a word that could pass the bound crosses, a header or a
       RESTART alike, and stays low until results leave. Only flushed results that wait behind a full result port
       can bring this about.
   * - configuration packet during a pass
     - the header goes to the shadow registers if they are free. Its first tap words wait in the skid buffer, and the
       rest wait with ``tap_ready`` low until the pass ends.
   * - early ``sample_last`` or ``sts_last``
     - that window's load ends at the marker and the window gets SAMPLE_FRAME or STS_FRAME. The rest of its addresses
       are treated as written and hold stale data. The next beat or word is beat 0 or word 0 of the next window.
   * - missing ``sample_last`` or ``sts_last``
     - beat 1023 or word 127 without its marker ends every window in flight with ABORT and starts resync.
   * - short packet
     - a word with ``tap_first`` = 1 before tap 256 gives the pending window PACKET, and the word is the next header.
   * - stray tap word
     - a word with ``tap_first`` = 0 where a header is due (a 257th tap word, or a word after RESTART) is discarded,
       and every window in flight ends with ABORT and resync starts.
   * - RESTART
     - every window in flight ends with ABORT. The FIFO is cleared, with ``sample_ready`` low until the clear is
       complete. The next beat accepted after ``sample_ready`` rises is beat 0, the next STS word is word 0, and the
       next tap stream word must be a header. Resync ends. Tap and STS words transferred after the RESTART are held
       until the realignment, so none of them is lost. A transferred RESTART is acted on even when the word ahead of
       it in the skid buffer waits. A header there ends as a window of its own with ABORT, and a packet's tap word is
       dropped with the packet that the RESTART ends.
   * - second RESTART
     - a RESTART transferred before the first one is answered is acted on after it. Every STS word waits for the
       answer to the last RESTART transferred before it, so it is kept at that RESTART's realignment and discarded
       if that RESTART is refused.
   * - RESTART during a front-end reset
     - a RESTART taken while the front-end reset is still seen in clk_core is refused. The block stays in resync and
       discards the streams. When the engine must send RESTART after a front-end reset is given in the specification
       (section Resets).

Resync
------

After the core reset, a front-end reset or any cause of ABORT the block is in resync. The store pops and discards
every beat, so ``sample_ready`` follows the FIFO, which keeps draining. ``sts_ready`` is high and every word is
discarded. The tap port takes and discards every word until a RESTART header. Every window in flight still returns
its result with ABORT, in start order.

Resets
------

While ``rst_core_n`` is low, ``tap_ready``, ``sts_ready`` and ``result_valid`` are low, and ``sample_ready`` is low
while either side of the FIFO is in reset. A core reset loses the windows in flight without results and restarts the
window number at 0. A front-end reset alone holds ``sample_ready`` low and ends every window in flight with ABORT.
Both leave the block in resync. The minimum reset lengths and the cycles from each release to the first accepted
transfer are given in the specification (section Resets).

Integration rule
----------------

After any reset, and after any result with ABORT, the ranging engine must stop all three sources at one window
boundary and then send RESTART. RESTART is taken in stream order, so while the tap port's skid buffer is full it
waits behind the tap words there, such as a packet held during a pass that waits for its samples, and while seven
windows are in flight it waits at the pins until results leave (Meeting requests, windows in flight). A window whose
samples or polarities will not come is ended by the front-end reset. The sources resume with the first word of a new
window after RESTART has been accepted. The sample source must send beat 0 no earlier than 16 clk_fe cycles after the
RESTART transfer, because beats accepted before the FIFO's write side sees the clear request are discarded. After a
front-end reset the RESTART must also meet the timing of the specification (section Resets).
