=============================
Sagebrush-RED specification
=============================

Sagebrush-RED is the residual-energy detector of the secure-ranging chip. After the ranging engine has found the first
path of a ranging window, the block rebuilds the received scrambled timestamp sequence (STS) from the channel taps at
and after the first path, subtracts it from the stored samples and measures the energy left in the 32 delay bins ahead
of the first path. A bin whose energy exceeds a set fraction of the first-path energy raises the flag that marks a
Cicada attack. The block is one flat level, ``sagebrush_red``, on IHP SG13G2, with a core clock of 150 or 133 MHz by
speed grade and a front-end clock of 124.8 MHz.

The block has three input streams and one output stream. The sample stream from the receive front end writes one
window of 4,096 complex samples into four 256x64 SRAMs. The tap stream from the ranging engine carries a configuration
header and 256 channel taps for each window into a 256x32 SRAM. The STS stream from the STS generator writes the
window's 2,048 pulse polarities into a 256x16 SRAM, which holds two windows. The result stream returns four words a
window: flag, worst bin, energies and status. The ports and formats are given in the Sagebrush-RED interface
document. Results are bit-exact against the reference model (``model/``).

The lane count is L = 8. Eight replica lanes and eight recorrelation lanes work in parallel, and a window takes about
131,072/L cycles.

Arithmetic
==========

A window holds the samples x[n], n = 0 to 4095, each a signed 8-bit I/Q pair. The polarities p[m] = ±1, m = 0 to
2047, give the transmitted sequence s[k] = p[k/2] at even k from 0 to 4094, and s[k] = 0 at odd k and outside the
window (k < 0 or k > 4095). The taps h[k], k = 0 to 255, are signed 16-bit I/Q with four fractional bits. The
first-path index f is valid from 32 to 192, so that every bin and every tap used lies inside the window. Every sum
below is exact, and only the residual saturates.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Quantity
     - Definition
     - Format
   * - replica
     - y[n] = sum over j = 0..63 of h[f+j] s[n-f-j]
     - signed 22-bit I/Q, four fractional bits
   * - residual
     - r[n] = sat10(floor((16 x[n] - y[n] + 8) / 16)), for I and Q separately
     - signed 10-bit I/Q, rounded half up, saturated to -512..511
   * - correlation
     - c[d] = sum over m = 0..2047 of p[m] r[2m+f-1-d], d = 0..31, terms with 2m+f-1-d > 4095 left out
     - signed 22-bit I/Q
   * - bin energy
     - E[d] = cI[d]² + cQ[d]²
     - unsigned 44-bit
   * - first-path energy
     - Efp = hI[f]² + hQ[f]²
     - unsigned 32-bit
   * - flag
     - set when E[d] > 64 R Efp for any d, with R the header's ratio taken as an unsigned 8-bit integer
     - 1 bit
   * - worst bin
     - the d with the largest E[d], the lowest d on a tie
     - 5 bits

The ratio has four fractional bits, so the flag condition reads E[d] > ρ 2^10 Efp with ρ = R/16. The scale 2^10
comes from the gains of the two paths. A path of amplitude a gives a correlation near 2048a and a tap near 16a, so a
bin that holds a path as strong as the first path has an energy near 2^14 Efp. The scale 2^10 = 2^14/16 sets the
threshold at ρ/16 of that energy, and the largest ratio (255/16) stays just below it.

Per window the replica needs 4,096 x 32 = 131,072 complex additions and the recorrelation 32 x 2,048 = 65,536. The
replica sets the pace, and the recorrelation lanes are busy for about half of the cycles and clock-gated otherwise.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Unit
     - Job
   * - ``sagebrush_red``
     - top level, instantiates every unit, the reset synchronizers and the copy of the front-end reset in clk_core
   * - ``red_sample_fifo``
     - asynchronous FIFO of 8 entries x 65 bits (beat and ``sample_last``) from clk_fe to clk_core, Gray pointers
   * - ``red_sample_store``
     - four 256x64 banks as a ring of 256 blocks, framing by ``sample_last``, padding after an early marker, block reads
       for the replica lanes
   * - ``red_tap_port``
     - header parser, shadow registers, window number, tap writes into the 256x32 SRAM, tap reads for the engine
   * - ``red_sts_port``
     - polarity writes into the 256x16 SRAM, one half a window, framing by ``sts_last``
   * - ``red_sequencer``
     - pass and finish control, window records, resync, sparse state codes
   * - ``red_polarity_window``
     - polarity register for the replica lanes, with the masks for terms before the window
   * - ``red_replica_lane`` (x L)
     - tap accumulation, residual rounding and saturation, residual hold until written
   * - ``red_residual_file``
     - 64 entries x 20 bits of flops, one write port and L read ports
   * - ``red_recorr_lane`` (x L)
     - ceil(32/L) bins of 22-bit I/Q accumulators in a rotating ring with a carry for each 4-bit group, the
       loop's adder (``red_recorr_lane_adder``) and its data selects (``red_recorr_lane_mux``)
   * - ``red_energy``
     - pipelined sum of squares, threshold compare, worst-bin tracker
   * - ``red_result_port``
     - one held result packet, sent as four words
   * - ``red_sram_256x64``, ``red_sram_256x32``, ``red_sram_256x16``
     - wrappers of the kit's single-port SRAMs (``RM_IHPSG13_1P_256xW_c2_bm_bist``) with the test inputs tied off
   * - ``red_clock_gate``
     - wrapper of the kit's latch clock gate ``sg13g2_slgcp_1``, opened by ``scan_en`` in shift
   * - ``red_sync``
     - two-flop synchronizer for a level or a Gray-coded vector
   * - ``red_reset_sync``
     - two-flop reset synchronizer with the test-mode hold and bypass

Every SRAM has its read data captured in a flop of the unit that reads it, in the cycle after the read.

Replica
=======

The replica lanes take the window in blocks of 2L = 16 consecutive samples. Block b holds the samples n0 = 16b to
16b + 15, which are beats 4b to 4b + 3 and address b of the four sample banks, so at L = 8 a replica block and a
store block are the same. A window has 256 blocks.

Each block is worked as an even group and then an odd group. In the even group lane i takes sample n0 + 2i, and in
the odd group sample n0 + 2i + 1. Only taps t = f + j whose parity matches the sample's have a non-zero term, because
s[n-t] is zero at odd n-t. A group therefore reads the 32 taps of its parity within f to f + 63, one a cycle, and
takes 32 cycles. The even group reads its taps in ascending order and the odd group in descending order. With t = 2u
or t = 2u + 1, lane i needs p[n0/2 + i - u], so the polarity index runs down the window in the even group and back
over the same bits in the odd group.

The polarity window holds the 32 + L - 1 = 39 polarities that a block uses and takes in L new ones at each block
boundary, read from the polarity SRAM. It is built as a ring of 40 positions that turns one way in the even group and
back in the odd group. A term whose polarity index is negative (n < t) lies before the window and is masked, so it
adds nothing.

The tap pipeline has four stages: the tap address register, the SRAM with its data captured at its output pins, the
broadcast registers among the lanes, and the accumulators. Nothing else is placed after the SRAM outputs because its
clock-to-output at the slow corner (5.2 to 5.4 ns in the kit's Liberty, an estimate) leaves no room.

A group waits until the sample store has written its block. The store counts written and read blocks, and keeps
beside them a fill count with two registered flags, empty and full, decoded from the count's next value. The block
available signal to the sequencer and the ring term of the store's ready to the FIFO are these flags, so both leave
the store from a register. Earlier releases subtracted the two counters there, and at 6.666 ns that compare and the
wire across the die missed by 0.119 ns at global route (run Q5). Each accumulator starts the group at 16 x[n] + 8, with
x[n] taken from the block data that the store holds until its next block request, and subtracts the tap terms, so the
residual is a shift by four and a saturation. At the end of the group each lane holds its residual in its own
register. These registers form a shift chain toward lane 0, which feeds the file's write port, so the L residuals are
written in the next L cycles while the next group accumulates. The sequencer asserts that every held residual has been
written before the lanes capture the next ones. Its assertions are immediate assertions in clocked blocks and are
checked only out of reset.

Recorrelation
=============

Lane l owns the bins d = l, l + L, l + 2L and l + 3L, held as a ring that rotates each cycle so that the adder always
sees the head. For pulse step m every lane gets p[m] and reads entry (2m + f - 1 - d) mod 64 of the residual file for
each of its bins, one bin a cycle, so a step takes 32/L = 4 cycles. The residual is added for p[m] = +1 and subtracted
for p[m] = -1. A read whose sample index 2m + f - 1 - d is past 4095 is masked, not awaited. The first step of a
window loads its term into the ring instead of adding it to the head, so the rings are never cleared.

A window's recorrelation runs from step 0 to step floor((4127 - f)/2), the last step with an index inside the window.
That is step 2047 for f = 32 and 33, and step 1967 for f = 192, so a window takes at most 8,192 recorrelation cycles.

Sample indices run on across windows, so sample n of the w-th window after RESTART has the index N = 4096w + n and
lives in entry N mod 64. One ordering rule governs the file:

* A step issues only when every entry that it reads holds the sample that the step needs.
* Sample N is written only when every step that reads sample N - 64 is done.

A read and a write of one entry therefore never meet in the same cycle, and the file needs no bypass. The rule is
applied a block at a time. A block's even group starts only when all 16 of its samples may be written, so the write
port never waits, and a step waits until every block that it reads is completely written. Sample indices are kept in
14 bits. The sequencer asserts the second half of the rule at every residual write.

Bin ring and read loop
----------------------

Each bin of a lane is held as a 22-bit I word and a 22-bit Q word in one of four rows, row 0 being the head and
row 3 the tail. At every step or rotation the head passes through the adder into the tail, rows 3 and 2 move up one,
and row 1 moves into the head. The adder does not carry across the bin's 4-bit groups (``GROUP_BITS`` and
``BIN_GROUPS`` in ``red_pkg``, six groups with the top one two bits wide). The carry out of each of the five lower
groups is stored with the bin in its row and moves up the ring with it. As a bin moves from row 1 to the head, a
22-bit add puts its five carries back in, from register to register over a whole cycle. The head therefore always
holds a whole sum, so the adder's base has no carries, ``head`` keeps its meaning and the energy unit is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Register (each lane)
     - Flops
     - Content
   * - ``address_q``
     - 6
     - the file entry being read
   * - ``read_select_low[s]``, ``read_select_high[s]``, s = 0 to 3
     - 44
     - one-hot low and binary high select of the read multiplexer, one copy for each 5-bit slice of the read word
   * - ``bin_i_q[r]``, ``bin_q_q[r]``, r = 0 to 3
     - 176
     - the bins, whole in row 0 and without their group carries in rows 1 to 3
   * - ``carry_i_q[r]``, ``carry_q_q[r]``, r = 1 to 3
     - 30
     - the carries into groups 1 to 5 of the bin in row r
   * - total
     - 256
     - 2,048 in the eight lanes, of which 240 are group carries

The read data arrive last in the loop. Every term that does not depend on them (the base, the polarity, the mask and
the +1 of the negation) is formed first, and each data bit only selects between two terms. In the three low groups
(bits 0 to 11, whose bits 10 and 11 repeat the residual's sign) a data bit selects its position's propagate and
generate terms for a residual bit of one or of zero, and a 4-bit prefix network follows. In the three high groups
every operand bit equals the sign, so the group's sum and carry out are formed ahead for both values of the sign,
which then selects one of them. The selects are instances of ``red_recorr_lane_mux``,
whose hierarchy synthesis keeps. Without it, mapping rebuilt the operand from the data and the polarity ahead of a
fan-out tree, and the worst read port kept only +0.327 ns at placement (run Q1). A rotation without a step adds
zero, so the tail always takes the adder's output and needs no data multiplexer. The block's cycle behaviour is
unchanged.

The one-cycle loop runs from a lane's select register through the file's read multiplexer and the lane's selects and
prefix network into a bin or carry register of the tail row. Both kinds of register take the late clock of the
recorrelation lanes (section Clocks). Run Q2 measured the worst loop at global route at 6.666 ns on port 1, ending at
the carry into group 3 of lane 1's tail row, while the carry registers still took the common clock.

.. list-table::
   :header-rows: 1
   :widths: 70 15

   * - Stage (run Q2, slow corner, global-route parasitics)
     - ns
   * - select register, clock to output
     - 0.55
   * - select fan-out through three ``sg13g2_buf_2``
     - 1.13
   * - the file's multiplexer
     - 1.35
   * - wire buffers back to the lane
     - 0.65
   * - the lane's select, prefix network and carry
     - 1.07
   * - data path
     - 4.74

The lane's part took 2.53 ns at global route with the single 22-bit add, on release 2.0's layout (run A1). The read
ports of each run are in the run record *Release 3.0, unfinished* (section Read loop).

Energy and result
=================

After the last step of a window the rings are read out bin by bin into the squarers, the threshold compare and the
worst-bin tracker, with the window's own R and Efp. The two squares of a bin are summed as 22 rows of partial
products in one carry-save tree, registered after its third and its last level and closed by a prefix adder, so a
bin's energy is ready four cycles after its operand. The product R x Efp takes 8 cycles of shift and add. The energy
unit finishes within 100 cycles and hands the record to
the result port, which holds one packet. While the port is still full the rings stay busy, so the next window's
recorrelation waits, and then its replica.

Window records
==============

Every window has a record that travels with it from the shadow registers through the pass, the rings and the energy
unit to the result port. The record holds the window number, f, R, the tap h[f] and the status. The tap is read from
the tap SRAM when the pass starts, before the next window's taps overwrite it, and the energy unit squares it to Efp.
An f outside 32 to 192 is
replaced by 32 inside the engine, so such a window runs with normal timing. Results leave in start order, one for
every started window.

The sequencer counts the windows past the shadow registers in three bits, and flushes that many results at an abort.
The tap port adds to that count the shadow's window and every header in its skid buffer, headers behind a RESTART
included, and holds ``tap_ready`` high only while the sum is at most six, with a header that crosses in the same
cycle counted. A header that crosses therefore makes at most seven windows in flight, so the count cannot wrap and no
flushed result is lost, and where the block can keep no more windows the next word, header or RESTART, waits at the
pins. No header, cut or RESTART that has crossed waits for room. In normal operation at most three windows are past
the shadow (the pass, the recorrelation and the energy unit), so the bound acts only when flushed results wait
behind a full result port. ``tap_ready`` then stays low until results leave.

Sustained operation
===================

During a pass the tap SRAM is read every cycle, so the next window's 256 taps are written between passes. The next
header is taken into the shadow registers during the pass, the next window's samples are written behind the current
window's block reads, and its polarities go to the free half of the polarity SRAM. Every started window, aborted or
not, consumes exactly 256 sample blocks (1,024 beats, padded after an early ``sample_last``) and one polarity half.

A pass starts only when all of the following hold:

* Its header and all 256 taps are in, or the packet ended short.
* Its polarity half holds all 128 words, with the position of ``sts_last`` checked.
* The recorrelation stage can take it.

Each group then waits for its sample block.

In steady state a window takes 64 x 256 = 16,384 pass cycles, 256 tap-write cycles and the restart between passes.
The restart is held to at most 20 cycles, so a window takes at most 16,660 cycles against the specification's limit
of 131,072/8 + 320 = 16,704. The recorrelation tail, the energy unit and the result hand-off overlap the next pass.

The lane count L = 8 is the only value from 6 to 10 that the RTL supports. The RTL is written for L dividing both 32
(the bins) and 2,048 (the samples of one parity in a window), which among 6 to 10 leaves 8.

At L = 8 the planned size is about 47,500 standard cells and 753,000 um² in synthesis, with 6,100 flops, beside the
six SRAMs' 450,338 um². This replaces the first estimate of 32,000 cells. About 7,500 of the synthesized cells are
buffers inserted by ABC, and about 3,500 drive only the prefix adders' kept nets. The floorplan stage removes both, so
the floorplan starts from about 36,500 cells and 629,000 um². Scan adds about 88,500 um² without adding cells. The
replica lanes, the recorrelation lanes and the file's read multiplexers hold 72% of the synthesized cells. Run S2
gives the size of every unit (``runs/size.rst``). Release 3.0's RTL, with the
bin ring's group carries, synthesizes to 43,298 standard cells (run Q5), and placement adds 712 spare and tie cells
(section Spare cells).

Pass timeline
-------------

The table gives the steady state at L = 8 in clk_core cycles, counted from the pass start (cycle 0), which is the
cycle in which the engine takes the window's record from the shadow registers.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Cycle
   * - tap h[f] read for the record
     - 1
   * - first tap read of the replica
     - 2
   * - first residual written to the file
     - 38
   * - last tap read
     - 16,385
   * - pass ends, tap writes allowed
     - 16,386
   * - last residual written
     - 16,397
   * - last recorrelation step, by f
     - 16,491 to 16,496
   * - energy unit starts
     - the cycle after the last step
   * - record handed to the result port, by f
     - 16,543 to 16,548
   * - next pass start
     - 16,642

Between two passes the tap SRAM is not read for 258 cycles, which are the 256 writes of the next window's taps and
2 cycles of restart. The sequencer asserts that at most 2 cycles pass from the cycle in which every input of a pass is
ready to its first tap read. Two passes therefore start 16,384 + 258 = 16,642 cycles apart.

The testbench measures the window time as the longest interval between two results after the first two, in its
workload run (``test=workload,case=workload``) with every stream ready. It reports 16,647 cycles, which
``signoff run signoff/sagebrush_red.toml --only bench`` records as the figure ``bench_window_cycles``. The 5 cycles
above the pass interval come from the hand-off to the result port, whose cycle depends on f. Both figures are below
the bound of 16,660 and the limit of 16,704, and the run fails above 16,704.

Errors
======

The state registers keep sparse codes with a Hamming distance of at least three between valid codes, in the manner
of the state encoding in the reference document *Entity: keymgr_ctrl* (section Types). The four state machines of the
sequencer and the energy unit have 3, 4, 4 and 6 states and use 6-bit words of a shortened Hamming code, leaving out
the all-zero word. They carry the attribute ``fsm_encoding = "none"``, so synthesis keeps the codes as written. An
invalid code sets STATE in every record in flight and starts resync. Counters are plain binary and are not checked.

The window-scope faults are a first-path index outside 32 to 192 (FIRST_PATH), a malformed or short packet (PACKET),
an early ``sample_last`` (SAMPLE_FRAME) and an early ``sts_last`` (STS_FRAME). A window with such a fault still runs
its pass with normal timing, reading whatever is stored where its taps, beats or polarities are missing. Only its
result is forced. An early marker ends that window's load at the marker, and the rest of its addresses are treated as
written. The next beat or word then belongs to the next window, so only that window fails.

Some faults lose the alignment between the three streams. They are a front-end reset, beat 1023 without
``sample_last``, word 127 without ``sts_last``, a stray tap word where a header is due, a RESTART while windows are in
flight, and an invalid state code. Each ends every window in flight with ABORT and starts resync.

A window is in flight from the acceptance of its header until its record is handed to the result port. A packet that
is still loading when an abort comes is closed at once, and its window is flushed with the others. So is a header that
waits in the tap port's skid buffer, which took its window number at the transfer. The engine ends each flushed window
in start order, without running the rest of its pass. Its status is ABORT, with STATE where an
invalid code was the cause, and its window-scope bits are not reported. Every result with a non-zero status has its
flag set and its worst bin and energies forced to zero, so no fault can report a clean window. The status bits, their causes and their scope are listed in the interface document (section Status).

Verdict code
============

The window's verdict travels from the threshold compare to the result pins as three bits with a Hamming distance of
three between its two valid values: the flag and two complement copies, each in a register of its own. Word 0 bits
7:5 hold them, clean as 3'b011 and flagged as 3'b100. Any other value is a fault, which the reader must treat as
flagged (interface, section Verdict code in release 2.1). A single flop would let one upset after the exceeding bin
turn a flagged window into a clean result, which is the outcome that the sparse state codes exist to prevent.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Register
     - Behaviour
   * - ``u_energy.flag_q``
     - cleared to 0 while the energy unit's state code is ENERGY_POWER, set to 1 by a compare of its own comparator
       in ENERGY_READ or ENERGY_DRAIN, held otherwise
   * - ``u_energy.flag_n1_q``, ``u_energy.flag_n2_q``
     - set to 1 while the state code is ENERGY_POWER, cleared to 0 by a compare of the second comparator in
       ENERGY_READ or ENERGY_DRAIN, held otherwise
   * - ``u_result_port.data_q[7:5]``
     - loaded with the flag and the two copies when the result port takes the packet, or with 3'b100 for a forced
       result (a non-zero status or a flushed window), and held until word 0 is taken

ENERGY_POWER is the state in which the energy unit squares the first-path tap at the start of the window's energy
pass. The verdict is therefore set to clean by the state code and not by a bin tag, and after that it can only move
to flagged. A compare is taken for a bin that leaves the squarer pipeline with a valid tag that is not the
first-path power's, when its energy exceeds the window's threshold product. Each of the two comparators has its own
state decode and is an instance of ``red_energy_compare``, whose hierarchy synthesis keeps, so that the two cannot be
merged (``u_flag_compare`` for the flag, ``u_copy_compare`` for both copies). One wrong output of either comparator
then gives an invalid code rather than a clean one. The sequencer proof reads ``red_energy_compare.sv`` and asserts
that a forced result carries both copies low.

The code covers a single upset of any one of the three verdict registers or of word 0's verdict bits, and of a bin
tag register after the exceeding bin, which can add a compare but cannot clear the verdict. It does not cover an
upset of the following:

* the bin energies, the first-path energy, the ratio or the threshold product, which feed both comparators alike
* a tag valid bit cleared on the exceeding bin, so that no compare is taken
* a status register flipped from non-zero to zero, which turns a forced result into a computed one
* the result port's framing registers

The verdict fault test (``tests/verdict``, ``make fault``, part of ``make test``) flips, one at a time and for one
cycle, each register that holds a copy of the verdict and each bin tag register (valid, power and bin index at each
stage of the squarer pipeline). The flips fall after the exceeding bin's compare, in the drain, in the hold state
and while word 0 waits with ``result_ready`` low, at one cycle of each of these moments. An unflipped clean window
and an unflipped flagged window must read as such. ``make fault-release20`` runs the same test on release 2.0's RTL
and cases, taken from its release commit 152ffc1, where word 0 is read by bit 7 alone. That target succeeds only when
the test sees flagged windows read clean, which shows that the test can fail.

.. list-table::
   :header-rows: 1

   * - Target
     - Reading rule
     - Windows
     - Flips applied
     - Read flagged
     - Stalled
     - Read clean
   * - ``make fault``, the tree's RTL
     - bits 7:5
     - 215
     - 196
     - 189, of which 21 invalid codes
     - 7
     - 0
   * - ``make fault-release20``, release 2.0's RTL
     - bit 7
     - 205
     - 186
     - 165
     - 7
     - 14

On release 2.0 the flagged windows that read clean come from flips of ``flag_q`` after the compare, in the drain and
in the hold state, of ``data_q[7]`` while word 0 waits, and of bin tag registers. In both runs 7 flips of a bin tag
register in the drain leave the energy unit waiting in its drain for a last bin that never comes, so no result
leaves until an abort or a reset clears the unit (the fault test resets the block). That is a liveness gap, which
the code does not close.

Resync and RESTART
==================

The k-th header, the k-th sample window and the k-th polarity window after a RESTART form one window. Resync is the
state in which that pairing is unknown. The block enters resync after the core reset, after a front-end reset as seen
in clk_core, and after any of the alignment faults above. On entry every window in flight ends with ABORT (with STATE
where an invalid code was the cause) and still gets its result, in start order. The datapath is cleared.

In resync the sample store pops and discards every beat, so the FIFO keeps draining. The STS port accepts and
discards every word, and the tap port accepts and discards every word until a RESTART header. Resync is held while the
front-end reset is seen in clk_core.

RESTART is a header alone with the command 8'h3C, whose other bits are ignored. It is acted on whether the block is
in resync or not, and also when the word ahead of it in the tap port's skid buffer waits. A header or packet word
there leaves with the RESTART in one cycle. The header ends as a window of its own, and the tap word is dropped with
the packet that the RESTART ends. Every window in flight ends
with ABORT. The FIFO is cleared from the core side, and its write side is cleared through a synchronized request,
with ``sample_ready`` low until the clear is complete. The sample store, the STS port and the
tap port then begin a new window: the next beat accepted after ``sample_ready`` rises is beat 0, the next STS word is
word 0 and the next tap word must be a header. Resync ends. RESTART does not change the window number.

A RESTART taken while the front-end reset is still seen in clk_core is refused, and the block stays in resync. The
tap port holds the word after a RESTART until the realignment, or until the refusal is known, and the STS port holds
the words that arrive after the RESTART transfer in the same way, so that word 0 is never lost. Each STS word carries
the count of RESTARTs still unanswered when it crossed, up to three, so a word behind a second, close RESTART waits
for the second realignment.

Resets
======

Each domain has its own active-low reset pin, asserted asynchronously and released through a two-flop reset
synchronizer (``red_reset_sync``). No port accepts a transfer while the logic behind it is in reset.

Core reset alone
   ``rst_core_n`` clears every core register and the FIFO read side. It also holds the FIFO write side in reset,
   because the write side's synchronizer is fed ``rst_fe_n & rst_core_n``. ``tap_ready``, ``sts_ready`` and
   ``result_valid`` are low during the reset, and ``sample_ready`` is low while either side of the FIFO is in reset.
   Windows in flight and a held result are lost without a result, and the window number restarts at 0. After the
   release the block is in resync and needs a RESTART before its first window.

Front-end reset alone
   ``rst_fe_n`` clears the FIFO write side at once and holds ``sample_ready`` low. Its two-flop copy in clk_core
   clears the FIFO read side synchronously, ends every window in flight with ABORT and starts resync, which lasts at
   least until the copy falls. The aborted windows get their results, and the window number runs on. Beats that the
   read side takes before the copy rises can be garbage, and they go into the aborted window.

Both resets
   The core reset governs. The block behaves as after a core reset alone, and resync lasts at least until the
   front-end reset is released as seen in clk_core.

The residual file, the recorrelation rings, the replica accumulators, the residual registers and the squarer pipeline
have no reset, because each is written before it is read. They hold X in simulation until their first write.

Reset structure
---------------

A reset must clear the following synchronizers.

* The ``red_reset_sync`` of clk_core, fed by ``rst_core_n``, which resets every core register and the FIFO read side.
* The ``red_reset_sync`` of clk_fe, fed by ``rst_fe_n & rst_core_n``, which resets the FIFO write side. It enters
  reset as soon as either pin falls and leaves it two clk_fe edges after the later release.
* The copy of the front-end reset in clk_core (``red_sync``, two flops), which is cleared by the core reset. It
  clears the FIFO read side and triggers abort and resync.
* The FIFO's synchronizers (``red_sync``, two flops each). The write pointer and the clear acknowledge cross into
  clk_core and are cleared by the core reset. The read pointer, the clear request and the read side's alive flag
  cross into clk_fe and are cleared by the write-side reset. The write side raises ``sample_ready`` only while it
  sees the alive flag, which is low while the read side is in reset or cleared by the copy.
* The FIFO clear handshake of RESTART, whose request crosses into clk_fe and whose acknowledge returns to clk_core.

Each ``red_reset_sync`` has two flops cleared asynchronously by its input or by ``test_mode``. Its output is the input
itself in test mode and the second stage otherwise.

Minimum lengths
---------------

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Reset
     - Minimum low time
     - Set by
   * - ``rst_core_n`` alone
     - 8.1 ns (one clk_fe cycle)
     - every flop that it resets is cleared asynchronously, so no clock edge is needed. The figure is a margin over
       the cells' minimum pulse width.
   * - ``rst_fe_n`` alone
     - 24.1 ns (three cycles of each clock)
     - the copy in clk_core, the write pointer's synchronizer and the alive flag
   * - both together
     - 24.1 ns
     - as for ``rst_fe_n``

A front-end reset must meet three needs. Its copy in clk_core must catch the pulse, which takes two clk_core periods
(15.04 ns). The copy must also hold the read side in its clear until the write pointer's synchronizer has passed the
zeroed pointer, which needs 15.1 ns. The alive flag must have fallen before the released write side samples it, which
needs 14.1 ns. One more clk_core period for a metastable first stage gives 22.6 ns, which is stated as three cycles of
each clock, 3 x 8.012 = 24.1 ns.

The first RESTART after a front-end reset must cross the tap pins at least 3 clk_core edges after ``rst_fe_n`` rises.
By then the copy in clk_core has fallen even with a metastable first stage. An earlier RESTART may be taken or
refused, so the engine sends another RESTART at the 3rd edge or later before it starts the sources.

Beat 0 after RESTART
--------------------

Beats that the FIFO takes before its write side sees the clear request are discarded. From the RESTART transfer, the
tap port's registered request, the realignment and the clear request take 3 clk_core periods. The request then
passes 3 clk_fe edges through its synchronizer with a metastable first stage, and ``sample_ready`` falls at the next
clk_fe edge, which is the last at which a beat can be taken. That is 3 x 7.518 + 4 x 8.012 = 54.6 ns, or 7 clk_fe
cycles after the RESTART transfer. A header or packet word ahead of the RESTART in the tap port's skid buffer leaves
in the same cycle as the RESTART, and the bound on windows in flight holds a RESTART at the pins, never after its
transfer (section Window records), so this holds in every state.

A second RESTART that arrives while the first clear is being released waits for the old acknowledge to fall, which
adds about the same time again and brings the last discarded beat to about 117 ns. The integration rule of the
Sagebrush-RED interface therefore places beat 0 at least 16 clk_fe cycles (128.2 ns) after the RESTART transfer,
which covers both cases.

First transfer after a release
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Port
     - Counted from
     - First transfer
   * - tap and STS
     - ``rst_core_n`` rising
     - at the 4th clk_core edge, or the 5th with a metastable first stage
   * - sample
     - the later of the two releases
     - about 3 clk_core edges and 4 clk_fe edges later, up to 2 edges more with a metastable first stage
   * - result
     -
     - only after the first window that follows a RESTART

A front-end reset alone does not stop the tap and STS ports, which take and discard words in resync.

Test mode and scan
==================

The modes are functional (``func``) and scan shift (``shift``). In shift both clocks run at 25 MHz (40 ns), and
``scan_en`` and ``test_mode`` are high. Every clock gate is opened by its test enable, which is tied to ``scan_en``.

Every flop is scanned except the reset synchronizer stages. There are nine chains, split by clock: chains 0 to 7 on
clk_core and chain 8 on clk_fe. The chains are stitched by the flow in placement order, and the RTL drives
``scan_out`` low. In ``func`` the scan outputs stay low.

In test mode the reset synchronizer stages are held in reset and bypassed, so each domain's reset pin drives its flops
directly during shift. Leaving test mode therefore leaves both domains in reset, and the release passes through the
synchronizers. The block then behaves as after both resets. It is in resync and needs a RESTART, so no state shifted
into a chain can produce a result.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Clock
     - Period (func)
     - Period (shift)
     - Serves
   * - clk_core
     - 6.666 ns (150 MHz) or 7.518 ns (133 MHz), by speed grade
     - 40 ns
     - every unit except the FIFO write side
   * - clk_fe
     - 8.012 ns (124.8 MHz)
     - 40 ns
     - the sample stream and the FIFO write side

The two clocks are asynchronous. Every pointer and control signal crosses through ``red_sync``, and the FIFO's words
are read only after the write pointer has crossed. Setup uncertainty is 0.25 ns and hold uncertainty 50 ps in both
modes, with 5% OCV. Timing is signed off at the slow corner (1.08 V, 125 C) and hold also at
the fast corner.

Paths between the two clocks and from the reset and scan inputs have no usable clock relation, so each is bounded by
a ``set_max_delay`` that ignores clock latency, and none has a hold check. One bound of 5.5 ns, set in the constraints that both speed grades read,
covers every such path:

* the FIFO's Gray write pointer and clear acknowledge into clk_core, and the front-end reset into its copy there
* the Gray read pointer, the clear request and the read side's alive level into clk_fe
* the FIFO's write-side registers into clk_core
* the reset pins into the reset synchronizer stages
* ``scan_in`` in the functional mode

A Gray pointer can step on consecutive clk_core edges, so each of its bits must arrive within one period of the
others, or the other side can see a wrong pointer and overwrite a beat that was not read. The bound leaves clock
latency out, so the skew limit (0.6 ns) and the setup uncertainty (0.25 ns) come off the period. At 6.666 ns that
leaves 5.816 ns, and the bound of 5.5 ns keeps 0.316 ns in hand. The fast grade's locked limits hold every
``set_max_delay`` to one clk_core period. In shift mode the reset pins reach every synchronizer, which then counts
as a reset stage, so only the bound on the FIFO's write-side registers applies there, and the read pointer, the
clear request and the alive level are timed as clk_core to clk_fe paths at the 40 ns shift period. The run record
*Release 3.0, unfinished* (section Crossing bounds) gives the delays measured on release 2.1's layout.

clk_core enters at the south-west corner, about 1,900 um of routing from the cluster that it must reach. Its skew
limit is 0.6 ns over every register and SRAM clock pin, and its insertion delay must be at most 2.7 ns to match the
ranging engine's flops. The chip balances the ranging engine's stream flops to the block's mean clk_core insertion
(1.923, 1.250 and 0.875 ns at the slow, typical and fast corners in release 2.1's timing models), so a new layout
keeps that mean within 0.10 ns at each corner, or the release notes state the shift as a change that the chip must
rebalance. A trunk of ``sg13g2_buf_16`` about every 500 um on double-width Metal5 and Metal4 branches to
three taps: the west group (tap and STS ports, replica lanes, sequencer), the sample stack and FIFO, and the cluster
with the energy unit. Below each tap the tree spans at most about 300 um, with at most eight sinks a buffer, and a
buffer follows each clock gate so that the gate drives a light load. Every replica and recorrelation lane has its own
clock gate, 16 in all, each enabled from a flop output.

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Insertion delay budget (estimate)
     - ns
   * - trunk
     - 0.6
   * - clock gate
     - 0.5
   * - tree below the taps
     - 1.1
   * - total, against the limit of 2.7
     - 2.2

As built by ``flow/clock_trunk.tcl``, the tree departs from this plan in its shape but keeps its parts: a trunk of
``sg13g2_buf_16`` in stages of about 660 um on double-width Metal5 and Metal4 from the pin to the centroid of the
clusters; levels of at most eight ``sg13g2_buf_16`` a buffer, also at double width, in place of three named taps
(two levels over run B2's 417 clusters); below them, for every group of at most 64 clock pins within 300 um, its own
copy of the chain of clock gates in front of it (a gate's registers can lie 1,000 um apart), a cluster buffer after
the gates, and leaf buffers of at most eight pins within 100 um (``sg13g2_buf_8``, or ``sg13g2_buf_4`` for at most
four pins that all lie within 50 um of their centroid along the axes). The recorrelation lanes' bin and group carry
registers take two ``sg13g2_buf_4`` more between their gates and their cluster buffer, about 0.26 ns at the slow
corner, which the read loop that ends at them gains while they stay inside the tree's spread. The carry registers
joined them after run Q2, on which every worst read-port endpoint at global route was a carry register on the
common clock. Every clock net is routed on Metal4 and Metal5. The runs' figures are in ``runs/clock_tree.rst``.

The hook takes a hard placement blockage as occupied only in the rows that it overlaps along x. It halves a cluster
whose pins lie on both sides of a hard blockage, as it halves one that needs more than eight leaf buffers. The sample
stack's back gap lies between two SRAMs, so the centroid of a cluster that spans it falls on an SRAM or the
blockage, and its buffer is placed far from its pins (run Q3 before the fix, run record *Release 3.0, unfinished*,
section Spare cells and the clock tree).

Each SRAM clock pin has a branch of its own, built as a register cluster's is, with copies of the clock gates in
front of it and a cluster buffer, and with one leaf buffer beside the pin. The branch joins the tree at the cluster
that holds most of the SRAM's capture registers, which the hook finds by walking from the read-data pins, so that
the SRAM's clock follows theirs and not that of the registers that happen to lie near its pin. Clustered with those
registers instead, an SRAM's arrival depended on where it fell in the tree (on release 2.1 the tap SRAM shared a
cluster buffer with a 195 fF net). On release 2.0's placement the SRAMs then arrive from 0.25 ns before to 0.07 ns
after the registers' mean at the slow corner (run Q4).

The SRAM clocks do not lead their capture registers by a planned offset. An early clock would give the read data,
which leave an SRAM 5.04 to 5.46 ns after its clock at the slow corner, 0.2 to 0.4 ns more, but the late bin
registers sit 0.24 to 0.33 ns after the registers' mean, so such a lead does not fit in the 0.6 ns skew limit. A
branch one stage shorter, without the cluster buffer (run Q4a), put the tap and STS SRAMs 0.34 to 0.37 ns ahead of
the registers' mean and took the skew at the slow corner to 0.565 to 0.693 ns.

clk_fe has a small local tree at the FIFO.

Speed grades
============

The block has two speed grades, which differ only in clk_core's period in the functional mode: 150 MHz (6.666 ns)
and 133 MHz (7.518 ns), both at the slow corner. One layout serves both. It is built for the faster grade, because
the functional constraints take clk_core's period from the variable ``CORE_PERIOD_NS``, 6.666 ns when it is not set,
and synthesis aims at 6,666 ps. Each grade has a sign-off configuration of its own, and both judge the same
database.

.. list-table::
   :header-rows: 1
   :widths: 12 14 28 30 16

   * - Grade
     - clk_core (func)
     - Sign-off configuration
     - Locked limits
     - Design description
   * - 150 MHz
     - 6.666 ns
     - ``signoff/sagebrush_red_150.toml``
     - ``signoff/sagebrush_red_150.limits.toml``
     - ``design_150.json``
   * - 133 MHz
     - 7.518 ns
     - ``signoff/sagebrush_red.toml``
     - ``signoff/sagebrush_red.limits.toml``
     - ``design.json``

Each configuration sets ``CORE_PERIOD_NS`` for its functional mode, and both include
``signoff/sagebrush_red.block.toml``, which holds the macros, scan, crossings and feed points. The two design
descriptions differ only in clk_core's period and synthesis target. ``make design-check``, part of ``make test``,
fails when they differ in anything else, and it was seen failing on a copy with a bench run dropped and clk_fe
changed. Apart from clk_core's functional period and the fast grade's limit on ``set_max_delay`` (section Clocks),
the grades share every target, and the function checks, which do not depend on the period, run once.

The reset lengths and RESTART timings in section Resets are worked at 7.518 ns. Each is a count of clock periods, so
none is longer at 6.666 ns, and the stated figures hold for both grades. No layout is yet signed off at 150 MHz
(README, section Status).

Floorplan
=========

The outline is a 3:2 rectangle set from a starting utilization of 54%, with the cells and SRAMs counted over the core
area. The SRAMs are placed only in R0 or MX, with their pin edge (south in R0) facing a channel of logic.

.. list-table::
   :header-rows: 1
   :widths: 36 12 24 28

   * - SRAM
     - Count
     - Size (um)
     - Area (um²)
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 4
     - 784.48 x 118.78
     - 4 x 93,180.5 = 372,722.1
   * - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 1
     - 416.64 x 118.78
     - 49,488.5
   * - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - 1
     - 236.8 x 118.78
     - 28,127.1
   * - total
     -
     -
     - 450,337.7

With A_cells the standard-cell area, the core area is A_core = (A_cells + 450,337.7 um²) / 0.54, its height is
H = sqrt(A_core / 1.5) and its width is W = 1.5 H. The SRAMs alone take 833,959 um² of core at this utilization.
Run R5's floorplan gives A_cells = 629,016 um² (36,496 cells once the synthesis buffers and unused cells are
removed), which gives a core of 1,731.4 x 1,152.9 um. The outline was frozen there with the RTL, and the flow keeps
it whatever the netlist.

The outline must also hold the sample stack with the cluster region above it, and the west SRAM column beside the
stack. The width needs at least 784.48 + 416.64 = 1,201.1 um plus the FIFO column and the channels. A cluster 540 um
tall over the 635.1 um stack needs a height of about 1,175 um before halos, which the 54% outline reaches when A_cells
is about 668,000 um². With less cell area the cluster region is made wider and lower.

.. code-block:: text

    north: test ports
   +------------------------------------------------------------------+
   | P 256x16 (R0)   | file and recorrelation cluster:                |
   |  tap/STS channel| lanes 0 to 3 | residual file | lanes 4 to 7    |-> result_*
   | T 256x32 (MX)   |                                                |
   |                 +-----------+------------------------------------+
   | tap broadcast,  | sample    | S3 256x64 (R0)                     |
   | replica lanes,  | FIFO and  |   channel 80 um                    |
   | sequencer,      | store     | S2 256x64 (MX)                     |
   | polarity window,| control   | S1 256x64 (R0)                     |
   | energy, result  |           |   channel 80 um                    |
   | clk_core        |           | S0 256x64 (MX)                     |
   +------------------------------------------------------------------+
    south-west corner             sample_*, clk_fe, rst_fe_n

The first floorplan drew the energy unit and the result port as a strip at the east edge beside the cluster. That
strip was given up, and the result port stays beside the energy unit, west of the stack (section Other groups).

Sample stack
------------

The four sample banks form a stack in the south-east corner, 784.48 um wide and 4 x 118.78 + 2 x 80 = 635.12 um tall
before halos. They form two facing pairs (S3 over S2, S1 over S0), each pair around an 80 um channel. In each channel
the two banks' read data are captured and multiplexed under the pins, which line up across the channel, and one write
bus serves both banks. About 150 nets (64 read, 64 write, 22 address and control) leave through the channel's west
mouth. With 60 um channels the 214 unshared nets needed 111% of the usable Metal3 and Metal5 tracks, which is a
capacity of about 193 nets, or 3.2 nets a micron. An 80 um channel then carries about 257 nets, so the 150 nets use
about 58% of it.

Cluster
-------

The residual file and the recorrelation lanes form one cluster along the north edge, above the stack and west of it,
with the file in the middle and the lanes around it. A placement region holds it together. Its 2,688 flops (1,280 in
the file and 8 x 176 in the lanes) take 170,699 um² as ``sg13g2_sdfrbpq_1`` (63.5 um²). The 8 x 20 read multiplexers
of 64:1 add 70,000 to 128,000 um², and the 16 adders and the fan-out buffers come on top. At about 65% density the
region would need 0.45 to 0.53 mm². The file's read multiplexers need more routing per cell than the lanes, and at
that density the detailed route could not finish in the file, so the region takes all the room that one rectangle has
there: from 20 um east of the tap SRAM to the core's east edge and from 20 um above the stack to the north edge. With
the synthesis of L = 8 (370,094 um² of cluster cells) that is 1,295 x 472 um at 60%.

The rectangle is cut across its width into three placement regions, each as wide as its cells' share of the
cluster's area, with the file's area weighted by 1.23: repair grows the file's cells by about 44% and the lanes' by
17% (run M3), so the weight leaves all three regions about equally full once repair is done. With 8e5e0dd's
synthesis (run M7) that is lanes 0 to 3 in the west (305 um, 68% at the floorplan), the file in the middle (684 um,
55%) and lanes 4 to 7 in the east (305 um, 68%). Every read runs from a lane's select registers, which the file's first multiplexer
level draws to its centre, through the multiplexer and back to the lane's bin registers in one cycle, so each lane
sits beside the file. With one region for the whole cluster (run N2) the placer put the file in the east half and
every lane west of it, up to 1,200 um from the file's centre; the read loop then missed setup by 0.565 ns on
sign-off's extraction, and with the three regions it meets (runs B2 and C1, ``runs/correlation.rst``).

Other groups
------------

The tap SRAM (MX) and the polarity SRAM (R0) face one channel at the west edge, and the replica lanes lie east of it
along the tap broadcast, with the sequencer and the polarity window. The sample FIFO and the store control sit on the
south edge just west of the stack. The cluster region now reaches the core's east edge, so the placer puts the
energy unit and the result port west of the stack, beside the sequencer (runs R2 and R3), and the result words
cross the die through buffers to their pins on the east edge above the stack.

The result port stays there, beside the energy unit, for two reasons. It loads a whole packet from the energy unit
(106 data bits, valid and ready, ``red_result_port.sv``), so with the port at the east edge 108 nets would cross the
die instead of its 34 port nets: about 162 mm of bus through the cluster's south rows instead of 54 mm, with the
98,217 um² energy unit, which no region holds, drawn toward the cluster. And a region for it at the east edge would
have to be cut from lanes 4 to 7, which hold about 95,000 um² of cells in 305 x 472 um, already 68% dense at the
floorplan (run M7): the result port's 19,000 um² or so of region would leave the lanes well above the placer's 0.62
target, and a cluster packed at 0.76 (run C0) left every detailed-route violation in the file. Lanes 5 and 4 hold the two worst read ports. The 34 result nets instead cross to their pin
buffers at the east edge through the repeaters that repair puts on them.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Edge
     - Pins
   * - south
     - ``sample_valid``, ``sample_ready``, ``sample_data[63:0]``, ``sample_last``, ``clk_fe``, ``rst_fe_n``, at the FIFO
       west of the stack
   * - south-west corner
     - ``clk_core`` and ``rst_core_n``, within 30 um of the corner
   * - west
     - ``tap_*`` and ``sts_*``, facing the channel between the tap and polarity SRAMs: only from 32 um below to 32 um
       above the channel's rows that the SRAM output buffers leave free, so that each pin has free sites within 50
       um along both axes
   * - east
     - ``result_*``, from 20 to 220 um above the stack
   * - north
     - ``scan_en``, ``test_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``

Every pin keeps release 2.1's edge, position, layer and shape, and the outline stays release 2.1's, so that a new
layout is a drop-in for it. ``signoff/sagebrush_red_pins.def`` holds release 2.1's die, its 305 rows and its 182
pins, written by ``scripts/pin_start.tcl`` from run W1's release 2.1 database. ``scripts/pin_check.tcl`` (``make
own-pins``, part of ``make own-layout``) compares a layout's outline, pin layers and shapes and the order of the pins
along each edge with that start, and fails on any difference. It passes on run W1's release 2.1 and release 2.0
databases, and it fails on ``tap_data[3]`` moved by three Metal3 tracks (1.26 um) and on two pins swapped. Sign-off's
frozen check is not used for this, because it cannot take a start that holds no cell.

The flow places every signal pin from that start (``flow/pins.tcl``), so the pin placer moves none of them; the edge
ranges in the table above are the rule that release 2.1's places follow, and are set alone only with
``PIN_EDGES_ONLY=1``, as for a new outline. On run K1, whose flow set the ranges alone, the placer kept each pin on
its edge and layer but shuffled 157 of them within their ranges, and the pin check failed on 314 rows. Placed from
the start on K1's database before pin placement, the pins pass the check.

Boundary cells
--------------

Each port of the four streams (``sample_*``, ``tap_*``, ``sts_*``, ``result_*``) and both resets, 158 in all, has a
buffer of its own at its pin. An output port is driven by one buffer that drives nothing else, an input port drives
one buffer and nothing else, and that buffer's pin lies within 50 um of the port's pin measured along both axes
(``|dx| + |dy|``), which is a wire of about 10 fF. The chip's driver and load then see one defined cell, and the block's
timing models no longer fold the block's own long wires into the port's arcs.

The buffers are placed with the floorplan, before global placement and once the pins are placed
(``flow/port_buffers.tcl``). The script finds the ports by query, and gives each a buffer on the free site nearest its
pin; the ports whose nearest free site is farthest go first, so that the ends of the west range keep their few
sites. Taken sites are the SRAMs with their halos, the placement blockages, and the two rows past each SRAM's 4 um
halo along its pin edge, which the SRAM output buffers take after global placement. Inputs take ``sg13g2_buf_2``, so
that the chip's driver sees one defined pin; outputs take ``sg13g2_buf_4``, for the 20 fF output load and up to 50 um
of wire. Each buffer is placed fixed (FIXED in DEF), and its port net is dont_touch, so that no repair moves the
buffer, buffers the net or puts a diode on it. An input's buffer is dont_touch too, since repair sizes the driver of
the far net that it drives (on trial T5 it sized a fixed buffer over its neighbour). An output's buffer is not: its
far net is buffered before the buffer's pin (the result outputs' far nets cross the die from the result port), and
the resizer refuses that on a dont_touch pin. The script stops and names the port when no free site lies within
reach. Each buffer keeps its site, orientation and cell in a database property (``pin_buffer_site``). The
global-route stage's antenna repair resets fixed cells next to its diodes to placed (on run H1 it left two output
buffers placed at their sites, which the boundary check failed), and the detailed-route stage runs the same repair,
so after each route stage's antenna repair
``flow/hold_pin_buffers.tcl`` checks every pin buffer against its property, stops and names one that has moved or
changed cell, and sets fixed again each one that is no longer fixed (run H2: the same two in the global-route stage,
none in the detailed-route stage). ``make boundary-hold`` runs it on bad inputs:
two buffers unfixed, one moved by a site, one swapped for another cell.

The flow's own port buffering follows and stays on for the other ports. It skips the dont_touch nets, so no stream
or reset port gets a second buffer, and it buffers ``scan_en``, ``scan_in[8:0]`` and ``scan_out[8:0]``. It leaves
``test_mode``, which both modes hold constant by case analysis, without one, as in release 1.0. The test ports lie on
the north edge over the residual file's strip, where a buffer at each pin would go into the block's most crowded
routing, and neither mode of the Liberty models times them.

The inputs have a minimum input delay of 0.0 ns against 0.7 to 1.1 ns of clock insertion at the fast corner, so
their paths need hold delay. With the port net dont_touch, the hold repair after the clock tree can only put it on
the buffer's far net, between the buffer and the port registers. The pin edges leave it room: the south range is
240 um wide with ten rows (37.8 um) of sites within 50 um of its pins, 9,072 um², of which the 68 pin buffers there
take 622 um²; the west range's 14 free channel rows within reach hold the 54 tap and STS buffers within 17 um of the
core's west edge (runs H1 and H2: every one ends by x = 26.9 um), and the rest of the channel, about 400 um long, is free for
the port registers and their hold cells.

``scripts/check_boundary.tcl`` measures the rule along both axes. It runs on the placed database in the CI flow,
where the placement decides the rule, and on the routed database in the project's own checks; it also fails a port
whose buffer is not fixed, whose net is not dont_touch, or whose buffer's far side reaches a second port buffer of
the flow, and lists the first cells of every other signal port. Its report gives, on the routed database, each port
net's routed length, its extracted capacitance at the slow corner and any other cell on the net. The integration
notes list every port.

Release 1.0 placed the flow's port buffers by their registers, so the result stream's output buffers lay west of
the stack, 1,350 to 1,700 um from their pins on the east edge. Release 1.1 added a buffer at the pin by an ECO on the
released layout, and left 24 ports without one, because port registers, hold delay cells and the flow's input
buffers had taken the rows at the south and west pins. Release 2.0 places the buffers before any other cell.

ECO
---

A late change to a released layout is made by ECO, which keeps the release's placement, pins and outline. The
release's RTL and scripts stay as they are, so that make rebuilds its routed database. The changed RTL, model and
cases are a patched copy of the design files with a design description of its own, and the gate-level change is a
Tcl change script on the routed database. ``make eco-synth ECO_DESIGN_JSON=<design description>`` synthesizes the
patched copy, whose netlist supplies the change's new modules and is the reference of sign-off's equivalence check.
``make eco-stage ECO_CHANGES=<change script>`` then applies the script to the build folder's routed database and
routes the changed nets. The placement stage (``flow/eco_place.tcl``) sources the change script, which finds its
objects by query and edits the netlist through the stage's procedures. Cells that the change leaves without loads
are removed. The change is signed off with a configuration of its own, which includes the locked limits, points its
design at the patched copy's description and has a [frozen] table against the released database. Release 2.1 was
made this way at its commit df5690d, as a change of release 2.0's routed layout. Release 1.1's boundary ECO, with its
list (``eco/boundary_buffers.txt``) and configuration, stands at its own commit.

Each new cell goes on the nearest run of fill cells in which no routed Metal2 wire of a kept net lies within 0.25 um
of the cell's signal pins, only the fill under it is taken out, and only the gaps that remain are filled again, so no
cell of the release moves. In release 1.1's boundary ECO the listed ports' own nets were routed again, so their old
wires did not count. Its inputs took ``sg13g2_buf_2``, or ``sg13g2_buf_1``, the narrowest buffer, at the ports where
the first placements found no room, and its outputs ``sg13g2_buf_4`` on the result stream, whose inner nets are long,
and ``sg13g2_buf_2`` otherwise. An inner net whose driver lay more than 300 um away got an antenna diode beside the
new gate, placed the same way.

Only the changed nets are routed again. The detailed router, run on the routed database, also moves neighbouring
wires and the clock trunks, whatever their wire type or dont_touch setting. The ECO therefore routes in a scratch
session read from the DEF in which every other net is special wiring, which the router keeps as it is. A touched
net is guided along the gcells of its old wire, on the old wire's layers, whose tracks the old wire frees, with a
room from each new pin to the nearest point of that wire and one gcell more round it. New nets are guided by a global
route of the whole patched block. The router may reach an old pin by another access point than the release's, which
can meet a held neighbour's wire. The held nets that the route's violations name are then released and routed again
with the changed nets, guided along their own old wires, in at most two more rounds, and they are counted with the
nets that the ECO routes again. The new cells keep their signal and clock pins clear of held Metal2. The changed
nets' wiring is then written into the patched database path by path.

Spare cells
===========

The layout holds spare cells for later metal-only changes of the released layout, the first of them being the
drain-state stall under a bin tag upset (section Verdict code). There are 486 spare gates in 54 groups and 32 spare
scan flops, 518 cells in all, 0.98% of the 52,775 cells placed in run Q3. With their 194 tie cells they are 712
cells in 7,555 um².

.. list-table::
   :header-rows: 1
   :widths: 30 14 14

   * - Cell
     - In a group
     - Total
   * - ``sg13g2_nand2_1``
     - 2
     - 108
   * - ``sg13g2_nor2_1``
     - 2
     - 108
   * - ``sg13g2_inv_1``
     - 2
     - 108
   * - ``sg13g2_a21oi_1``
     - 1
     - 54
   * - ``sg13g2_mux2_1``
     - 1
     - 54
   * - ``sg13g2_buf_2``
     - 1
     - 54
   * - ``sg13g2_sdfrbpq_1``
     -
     - 32
   * - ``sg13g2_tielo``
     - 3
     - 194, of which 32 for the flops

The gate groups are made after the final global placement (``flow/spare_gates.tcl``), one at each point of a
150 um grid over the core. Each group is moved up to 40 um to the least crowded spot that lies clear of the SRAMs,
their pin channels, the channel mouths, the sample channels, the placement blockages, 60 um around every pin buffer
and the sites of fixed cells. The group's cells are fixed there (FIRM), so that the detailed placer legalizes the
rest around them; on run Q8, where they were only placed, it moved group 31 into the keep-out of sample store
bank 3. The 17 inputs of a group are tied low through its three tie cells, each of which drives at most six of them.
The gates, the tie cells and the tie nets are dont_touch. In run Q3 the groups lie from x = 83 to 1,666 um and from y = 96 to
1,083 um, and none spans more than 23.8 um.

The spare flops are made after the placement without pins (``flow/spare_flops.tcl``, from the scan stitch), each
beside an ungated clk_core scan flop. These registers are chosen clear of the SRAMs, their pin channels, the
blockages and an 80 um band along the core's edge, and spread out from the centre. A spare flop's data input is
tied low by a tie cell of its own, its reset comes from its neighbour's reset net and its scan enable from
``scan_en``. After detailed placement each flop and its tie cell go beside their register's legal place: every
other placed cell is locked around one more detailed placement, which moves only the spare flops and their ties to
the nearest free sites outside the spares' keep-outs (held as placement blockages for that placement alone), and
they are then fixed (``flow/spare_flops_beside.tcl``). On run Q8, without that step,
the legalizer left spare flop 14 33.4 um from its register, and on run G1, with the flops fixed at their registers'
global places, the register of spare flop 27 moved away to 31.9 um. The flops are not dont_touch, so that the tree
builder takes them as ordinary sinks and balances them,
and the stitch puts them in the chains, which then hold 721 or 722 clk_core flops each (717 or 718 without the
spares, 5,775 clk_core flops in run M1). In run Q3 each spare flop lies 3.8 to 21.5 um from its register.

Every spare cell is named ``spare_*`` and carries the string property ``spare``. ``scripts/list_spares.tcl`` finds
them by both, lists each group's place and each flop with its register, and counts them by master. It fails on a
missing spare, a count or mix that is off, a gate input that is not on a spare tie cell, a gate that is used or not
dont_touch, a flop that is gated, dont_touch or far from its register, and a spare in an SRAM's keep-out, a pin
channel, the sample channels, a blockage or within 30 um of a pin buffer. ``make own-spares`` runs it on the routed database and ``make spares-placed`` on the placed one. ``make spares-fault``
(``tests/spares/untie_fault.tcl``) takes one gate input off its tie, and the listing must then fail; on run Q3's
placement it reported ``spare_group_00_and_or/A1 unconnected`` and ``spare check: 1 failed``. Both targets are part
of ``make ci``.

Power grid
==========

The grid has Metal1 followpins along the rows, Metal5 straps across the rows and over each SRAM to join its Metal4
supply pins, and TopMetal1 straps, which are the block's supply pins. TopMetal2 is left to the chip. Signals route on
Metal1 to Metal5. Static IR drop is held to 3% on each rail, with the feed points placed where the chip's TopMetal2
straps cross the block's TopMetal1 straps, not over every pin. The strap pitch and width are set in the power grid
script and recorded with the first routed run.
