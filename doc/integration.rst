=============================
Sagebrush-RED integration
=============================

Sagebrush-RED is delivered as one hard block, ``sagebrush_red``, for the ranging chip to place, power, clock and time
from its hand-off views alone. The ports, stream formats and budgets are in the Sagebrush-RED interface document, and
the floorplan, grid, resets and scan in the specification. Figures marked (estimate) rest on the kit's SRAM Liberty
and LEF views, whose insides sign-off does not check.

Outline
=======

The block is a rectangle of 1,751.49 x 1,174.385 um (2.057 mm²) with its origin at the lower left, placed in R0 or
any orientation that keeps its pin edges facing the logic they serve. The core sits 10.08 um in from the west edge and
11.34 um in from the south edge. The outline was fixed at RTL freeze and does not follow later netlists.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - Pins
   * - south-west corner
     - ``clk_core`` and ``rst_core_n``, within 30 um of the corner, where the PLL's divided clock arrives
   * - south
     - ``clk_fe``, ``rst_fe_n`` and the sample stream (``sample_valid``, ``sample_ready``, ``sample_data[63:0]``,
       ``sample_last``), just west of the sample SRAM stack
   * - west
     - the tap and STS streams (``tap_*``, ``sts_*``), between the tap and polarity SRAMs
   * - east
     - the result stream (``result_*``), above the sample stack
   * - north
     - ``scan_en``, ``test_mode``, ``scan_in[8:0]`` and ``scan_out[8:0]``

Signal pins lie on Metal2 (north and south edges) and Metal3 (east and west edges), on the block's track pitches of
0.48 um across and 0.42 um up. Signals inside the block are routed on Metal1 to Metal5, and the abstract LEF covers
what is drawn on Metal1 to TopMetal1 with obstructions.

Power
=====

The block's supply pins are its TopMetal1 straps. It draws no TopMetal2, which is left to the chip. The chip must
connect its TopMetal2 straps to the block's TopMetal1 straps with vias at every crossing over the block, because the
block's static IR drop (3% on each rail) is analysed with its feed points at those crossings only. The 3% is the
block's share, and the drop of the chip's grid down to the crossings adds to it.

.. list-table::
   :header-rows: 1

   * - Grid
     - Layer
     - Width
     - Pitch a net
     - First strap (block coordinates)
   * - block, VSS pins
     - TopMetal1, north to south
     - 2.2 um
     - 75.6 um
     - x = 23.68 um
   * - block, VDD pins
     - TopMetal1, north to south
     - 2.2 um
     - 75.6 um
     - x = 61.48 um
   * - chip, VDD (assumed)
     - TopMetal2, east to west
     - 10 um
     - 300 um
     - y = 150 um
   * - chip, VSS (assumed)
     - TopMetal2, east to west
     - 10 um
     - 300 um
     - y = 300 um

The analysis feeds each TopMetal1 strap at its crossings with the chip's straps of the same net, four a strap on VDD
(y = 150, 450, 750 and 1,050 um) and three on VSS (y = 300, 600 and 900 um). A chip grid with a wider pitch, or one
that misses a row over the block, must be analysed again.

The TopMetal2 spacing rule of the kit (TM2.bR, 5 um between lines wider than 5 um that run side by side for over
50 um) applies to the chip's straps above the block.

Clocks
======

clk_core is a 7.518 ns clock at the ``clk_core`` port, and clk_fe an 8.012 ns clock at ``clk_fe``, asynchronous to
it. The chip's constraints must bring the divided PLL clock to ``clk_core``. The block's own tree delays clk_core by at
most 2.7 ns to its registers and SRAM clock pins, with at most 0.6 ns of skew. The ranging engine's flops that
exchange the tap, STS and result streams with the block must be balanced to the mean insertion delay below, because
the port budgets count from the mean clock arrival at the block's registers.

On run H2's routed layout (release 2.0, the signed-off hand-off; release 1.0's figures follow the table), with
sign-off's extracted parasitics (``scripts/clock_report.tcl``,
``runs/release2.rst``), and the mean arrivals at the registers that the hand-off models state for each corner
(their manifest), from which the port budgets count:

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest (ns)
     - Latest (ns)
     - Mean, every clock pin (ns)
     - clk_core mean in the models (ns)
     - Skew (ns)
     - clk_fe mean in the models (ns)
   * - slow
     - 1.679
     - 2.150
     - 1.933
     - 1.923
     - 0.471
     - 1.024
   * - typical
     - 1.092
     - 1.418
     - 1.256
     - 1.250
     - 0.326
     - 0.666
   * - fast
     - 0.769
     - 1.017
     - 0.879
     - 0.875
     - 0.248
     - 0.461

Release 1.0 (run C1) read 1.670 to 2.194 ns and 0.525 ns of skew at slow, 0.412 ns at typical and 0.339 ns at fast,
and its models stated clk_core means of 1.890, 1.222 and 0.848 ns and clk_fe means of 1.026, 0.666 and 0.461 ns; a
chip moving from release 1.0 to 2.0 balances its stream flops to the new means.

The registers on port paths lie within 0.234 ns of the mean at slow in the functional mode (sign-off's port skew, at
most 0.5 ns). The figures
rest on the SRAMs' Liberty views for their clock pins (estimate).

Port budgets
============

Inputs are driven by ``sg13g2_buf_4`` (``sg13g2_buf_8`` on the clocks), every output carries 20 fF, and the budgets
(interface, section Port timing) count from the mean clock arrival at the block's registers. The hand-off Liberty
models carry the setup and hold of every port with the block's 5% derates already counted, and the clock insertion
delay inside their arcs. A chip that drives a port much more weakly than ``sg13g2_buf_4``, or loads an output with
much more than 20 fF, must time that port flat with the netlist and SPEF.

Boundary cells
==============

From release 2.0 every stream and reset port, 158 in all, has a buffer of its own whose pin lies within 50 um of the
port's pin along both axes (specification, section Boundary cells); on run H2 the boundary check passes all 158,
each buffer fixed, the farthest pin 46.0 um away. The chip drives or loads one
cell through a short wire: ``sg13g2_buf_2`` on every input, ``sg13g2_buf_4`` on every output, and the models' arcs no longer hold
the block's long wires. Release 1.1 had such a buffer on 134 ports and release 1.0 on 65 (runs F2 and C1).

.. include:: boundary_groups.rst

Each port, from ``scripts/check_boundary.tcl`` on run H2's routed database with its sign-off extraction at the slow
corner (``runs/boundary_h2.txt``; the distance along the axes from the port's pin to the first cell's pin; wire
length as routed):

.. include:: boundary_ports.rst

Result verdict
==============

In release 2.0, the signed-off hand-off, the window's verdict is bit 7 of result word 0, and bits 6:5 are zero.
Release 2.1, signed off in run W1, carries the verdict in bits 7:5 as a three-bit code of Hamming distance
three (interface, section Verdict code in release 2.1). The ranging engine must read a window as clean only when bits
7:5 are exactly 3'b011, and as flagged for every other value. 3'b100 is a flagged or forced result, and any other
value is a fault in the verdict registers.

Software written for release 2.0 reads bit 7 alone. On release 2.1 it still reads a clean word (3'b011) as clean and a
flagged word (3'b100) as flagged, but it misses the fault codes, since it reads 3'b000, 3'b001 and 3'b010 as clean.
Only the rule above gains the protection of the code.

Resets
======

``rst_core_n`` and ``rst_fe_n`` are asserted asynchronously and released through two-flop synchronizers. The minimum
low time is 8.1 ns for the core reset alone and 24.1 ns for the front-end reset alone or both together
(specification, section Resets). After any reset, after test mode is left, and after any result with ABORT, the
ranging engine must follow this sequence.

1. Stop the sample, tap and STS sources at one window boundary.
2. Send RESTART on the tap stream, a single word with ``tap_first`` = 1 and command 8'h3C in bits 31:24.
3. After RESTART has been accepted, start the tap and STS sources with the first word of a new window. Start the
   sample source no earlier than 16 clk_fe cycles after the RESTART transfer. After a front-end reset, RESTART must
   also meet the timing of the specification (section Resets).
4. Keep taking results. Every window that was in flight at an abort still returns its result, with ABORT, in start
   order.

After a core reset the window number starts again at 0.

Test mode and scan
==================

In scan shift both clocks run at 25 MHz (40 ns) with ``scan_en`` and ``test_mode`` high, and every port has a quarter
of the period. There are nine chains: chains 0 to 7 on clk_core and chain 8 on clk_fe, each from ``scan_in[n]`` to
``scan_out[n]``.

On run C1 the clk_core chains hold 685 or 686 flops each and the clk_fe chain 609 (``scripts/scan_shift.py``).

In the functional mode ``scan_en`` and ``test_mode`` must be held low and the scan outputs stay low. In test mode the
reset pins drive the registers directly, so the chip must hold ``rst_core_n`` and ``rst_fe_n`` steady while the chains
shift. Leaving test mode leaves the block in reset on both sides, and RESTART must follow as above. The hand-off has
no timing model for shift mode: the chip times it flat from the netlist, the SPEF and the shift-mode SDC.

What sign-off did not check
===========================

- The SRAMs' insides: DRC and LVS treat them as black boxes, and their timing and power come from the kit's Liberty
  views (estimate).
- Metal density and fill beyond the standard-cell fill: the chip's fill must cover the block's empty areas.
- The block on the chip's grid: IR drop is analysed with the assumed feed points above.
- Antennas on nets that end at SRAM pins: the SRAMs' LEF views carry no antenna figures, so those pins count as
  having no gate area.

Hand-off
========

``make handoff`` writes every view from the final database into one folder, each file named by block, view and
corner, with a manifest that names the commit and run. ``make -k handoff-check`` reads them back.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``sagebrush_red.gds``
     - the finished block with fill cells; the SRAM layouts are merged in
   * - ``sagebrush_red.lef``
     - abstract: outline, pins on their edges and layers, obstructions on Metal1 to Metal5 and TopMetal1, TopMetal1
       supply pins, nothing on TopMetal2
   * - ``sagebrush_red.{slow,typ,fast}.lib``
     - timing models in the functional mode, each written in a session of its own corner; port timing includes
       clk_core's insertion delay
   * - ``sagebrush_red.v``, ``sagebrush_red.physical.v``
     - the final netlist without fill cells and supply pins, and with every cell and supply pin (for LVS)
   * - ``sagebrush_red.{slow,typ,fast}.spef``
     - sign-off's extraction at each corner
   * - ``sagebrush_red.{func,shift}.sdc``
     - the constraints of each mode as the chip should read them: clocks, port budgets and the sample FIFO's crossing
       exceptions
   * - ``sagebrush_red.read_ports.rpt``
     - the read-port report of the final layout: each port's worst slack at slow, the file's cell area and box
   * - ``sagebrush_red.manifest.txt``
     - every view with its commit and run
