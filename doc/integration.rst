=============================
Sagebrush-RED integration
=============================

Sagebrush-RED is delivered as one hard block. The ports, their budgets and the integration rule are in the
Sagebrush-RED interface document, and the floorplan and grid in the specification.

Power
=====

The block's supply pins are its TopMetal1 straps. It uses no TopMetal2, which is left to the chip. The chip must
connect its TopMetal2 straps to the block's TopMetal1 straps with vias at every crossing over the block, because the
static IR drop of the block (3% on each rail) is analysed with its feed points at those crossings only. The 3% is
the block's share, and the drop of the chip's grid down to the crossings adds to it.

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
and three on VSS. A chip grid with a wider pitch, or one that misses a row over the block, must be analysed again.

The TopMetal2 spacing rule of the kit (TM2.bR, 5 um between lines wider than 5 um that run side by side for over
50 um) applies to the chip's straps above the block.

Clocks
======

clk_core enters within 30 um of the south-west corner, where the divider output of the PLL arrives. The block's
constraints define clk_core at that port as a 7.518 ns clock, so the chip's constraints must bring the divided clock
to the port. The block's insertion delay to its registers and SRAM clock pins is at most 2.7 ns with at most 0.6 ns of
skew. On run R5's routed layout, with sign-off's extracted parasitics, it measures 1.754 to 2.231 ns (mean 1.952 ns)
at the slow corner, 1.162 to 1.522 ns (mean 1.292 ns) at typical and 0.832 to 1.109 ns (mean 0.915 ns) at fast, and
the registers on port paths lie within 0.197 ns of the mean at slow (``runs/clock_tree.rst``). The ranging engine's
flops that exchange the tap, STS and result streams with the block must be balanced to that insertion delay, because
the port budgets count from the mean clock arrival at the block's registers.

clk_fe enters on the south edge with the sample stream and is asynchronous to clk_core.

Reset and RESTART
=================

The ranging engine must follow this sequence after any reset of the block, after test mode is left, and after any
result with ABORT.

1. Hold each reset low for at least its minimum length (specification, section Resets).
2. Stop the sample, tap and STS sources at one window boundary.
3. Send RESTART on the tap stream, a single word with ``tap_first`` = 1 and command 8'h3C in bits 31:24.
4. After RESTART has been accepted, start the tap and STS sources with the first word of a new window. Start the
   sample source no earlier than 16 clk_fe cycles after the RESTART transfer. A RESTART sent sooner after a front-end
   reset than the specification allows (section Resets) is refused and must be repeated.
5. Keep taking results. Every window that was in flight at an abort still returns its result, with ABORT, in start
   order.

After a core reset the window number starts again at 0.

Hand-off
========

The hand-off views are the GDS, the abstract LEF, the Liberty model, the netlist, the SPEF and the constraints for
each mode (``func`` and ``shift``), with the read-port report. Timing and power figures that rest on the kit's SRAM Liberty
models, and placement figures that rest on their abstract LEF, are estimates.
