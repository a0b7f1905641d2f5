================
Size by unit, S2
================

Run S2 synthesizes the frozen RTL (6f54d89, unchanged since) with the steps of ``flow/synth.tcl`` but keeps every
unit as a module of its own, so that Yosys reports the cells and area of each. It reads the files that
``design.json`` lists with ``read_slang``, maps to the slow Liberty of the kit's standard cells with the flow's
``dont_use`` list, clock gating, ``dfflibmap`` and ABC speed script at 7,518 ps, and prints ``stat`` with the
Liberty views. The prefix adders and synchronizers are flattened into the units that use them before mapping, as the
flow's kept modules take theirs. The residual file's read logic is cut into a module of its own
(``red_residual_file_read``) before mapping. It is the cone behind ``read_data`` less the flops and their own input
cones, which is exact because no flop of the file takes its input from a read port. The storage part keeps the
1,280 flops, the 64 clock gates and the write decode.

::

    taskset -c 13-14 yosys -c scripts/size_by_unit.tcl > build/size/yosys.log
    SIZE_KEEP_ALL=1 SIZE_OUT=build/size/every_module taskset -c 14 yosys -c scripts/size_by_unit.tcl
    SIZE_SPLIT_FILE=0 SIZE_OUT=build/size/whole_file taskset -c 13 yosys -c scripts/size_by_unit.tcl
    SIZE_CLOCK_GATES=0 SIZE_OUT=build/size/no_clock_gates taskset -c 14 yosys -c scripts/size_by_unit.tcl

Each run writes ``stat_modules.txt`` (every module as mapped), ``stat_units.txt``, ``units.txt`` (the table
below) and ``units_live.txt``, which counts again after every cell that drives nothing has been removed, as the
floorplan stage of the flow does. A run takes about 75 seconds. The script was seen to fail on a copy of the RTL
in which the file module was renamed: the default run stops on ``ERROR: Assertion failed: selection is empty:
@read_logic t:* %i``, and the run with ``SIZE_SPLIT_FILE=0`` on ``selection is empty: red_residual_file$*``.

Units
=====

Cells are standard cells, the SRAM macros excluded. Buffers are ABC's, which the floorplan stage removes. The
no-load column counts the cells that Yosys removes once every ``keep`` attribute is taken off, which the floorplan
stage removes as unused. Scan replaces each flop but the four reset synchronizer stages by ``sg13g2_sdfrbpq_1``,
which adds 14.52 um² a flop (63.50 against 48.99 um² for ``sg13g2_dfrbpq_1``).

.. list-table::
   :header-rows: 1
   :widths: 24 9 8 8 9 8 11 11

   * - Unit
     - Cells
     - Flops
     - Clock gates
     - Buffers
     - No load
     - Area (um²)
     - Scan adds (um²)
   * - File storage
     - 1,445
     - 1,280
     - 64
     - 19
     - 0
     - 66,191
     - 18,579
   * - File read multiplexers
     - 10,024
     - 0
     - 0
     - 2,729
     - 0
     - 130,403
     - 0
   * - Recorrelation lanes (8)
     - 11,238
     - 1,808
     - 16
     - 835
     - 2,054
     - 178,025
     - 26,243
   * - Replica lanes (8)
     - 13,352
     - 512
     - 16
     - 1,872
     - 2,384
     - 156,090
     - 7,432
   * - Polarity window
     - 456
     - 92
     - 5
     - 33
     - 0
     - 8,495
     - 1,335
   * - Sequencer
     - 1,622
     - 442
     - 16
     - 110
     - 14
     - 34,364
     - 6,416
   * - Energy unit
     - 7,119
     - 625
     - 9
     - 895
     - 310
     - 98,217
     - 9,072
   * - Sample FIFO
     - 1,041
     - 696
     - 1
     - 46
     - 0
     - 41,804
     - 10,103
   * - Sample store
     - 462
     - 284
     - 2
     - 7
     - 0
     - 15,716
     - 4,122
   * - Tap port
     - 356
     - 170
     - 4
     - 6
     - 0
     - 10,560
     - 2,468
   * - STS port
     - 209
     - 70
     - 2
     - 9
     - 0
     - 4,970
     - 1,016
   * - Result port
     - 471
     - 132
     - 2
     - 41
     - 0
     - 9,466
     - 1,916
   * - SRAM wrappers (6)
     - 18
     - 0
     - 0
     - 0
     - 0
     - 163
     - 0
   * - Clock gate wrappers (28)
     - 28
     - 0
     - 28
     - 0
     - 0
     - 864
     - 0
   * - Top level (reset synchronizers)
     - 15
     - 6
     - 0
     - 0
     - 0
     - 377
     - 29
   * - Total
     - 47,856
     - 6,117
     - 165
     - 6,602
     - 4,762
     - 755,705
     - 88,731

The three ports together take 1,036 cells and 24,995 um². The SRAM wrappers hold a tie pair and the read-enable gate
each. The replica lanes, the recorrelation lanes and the read multiplexers hold 72% of the cells, and 70% of those
with a load. The read multiplexers are 86,035 um² without their buffers (5,187 ``a22oi_1`` and 1,280 ``nand4_1`` in
the one-hot first level, 225 ``mux4_1`` and 203 ``mux2_1`` in the second), inside the specification's 70,000 to
128,000 um² for them, and 130,403 um² with the buffers that fan the selects and entries out to eight ports.

Against the flow's synthesis
============================

The flow's netlist of run R5 (``build/flow_r5/results/ihp-sg13g2/sagebrush_red/base/1_2_yosys.v``, flow 7fa986a,
same RTL and synthesis script) counted with the same Liberty views::

    yosys -p "read_liberty -lib <slow Liberty of the cells and the three SRAMs>; read_verilog 1_2_yosys.v;
              hierarchy -top sagebrush_red; stat -liberty <the same four files>"

    47547  1.2E+06 cells
       Chip area for top module '\sagebrush_red': 1203057.910400

Less the six SRAMs (450,337.7 um²) that is 47,541 cells and 752,720 um², against S2's 47,856 cells and 755,705 um².
The flow keeps the file, the recorrelation lanes and the sample store as modules and flattens the rest into its top
level, so the two can be compared in four groups.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Group
     - R5 cells
     - S2 cells
     - R5 area (um²)
     - S2 area (um²)
   * - Residual file
     - 11,229
     - 11,469
     - 194,425
     - 196,594
   * - Recorrelation lanes
     - 11,008
     - 11,238
     - 175,475
     - 178,025
   * - Sample store with its banks' wrappers and gates
     - 472
     - 478
     - 15,954
     - 15,949
   * - Everything the flow flattens
     - 24,832
     - 24,671
     - 366,867
     - 365,137
   * - Total
     - 47,541
     - 47,856
     - 752,720
     - 755,705

S2 is 315 cells (0.7%) and 2,985 um² (0.4%) larger. The file and the lanes are kept modules in both runs, mapped
from the same RTL by the same steps, and still differ by 2.1%, which is the spread of the mapping between two runs.
The group that the flow flattens is 161 cells (0.6%) smaller in S2, so flattening the top units saves no more than
that spread. S2 also has 12 more flops (6,117 against 6,105), all in the flattened group, and 63 tie cells against
22, because ``hilomap -singleton`` makes one pair a module. Cutting the read logic out of the file moves the count by
14 cells (``whole_file``: 11,455 cells and 195,576 um² for the file in one module).

Against the estimate
====================

The flow's 47,541 cells are 15,541 above the estimate of about 32,000. Most of the excess never reaches placement.
The floorplan log of run R5 shows it::

    [INFO RSZ-0026] Removed 7518 buffers.
    Removed 3527 unused instances and 3527 unused nets.
    number instances in verilog is 36502

The 7,518 buffers are ABC's, which the flow removes so that the outline is sized from the logic (48% of the excess).
The 3,527 unused instances (23%) are cells that drive only nets marked ``keep``. In the flow's netlist Yosys removes
3,641 cells once the ``keep`` attribute is taken off the prefix adders' ``generate_bits`` and ``propagate_bits``
nets, and 14 more once it is taken off every net, so these are almost all in the adders, which keep every prefix
level, including propagate terms that no sum uses. Of the cells removed, 1,247 are inverters. In S2 they are the
no-load column above: 2,054 in the recorrelation lanes, 2,384 in the replica lanes and 310 in the energy unit.

The floorplan therefore starts from 36,496 standard cells and 629,016 um² (36,502 instances less the six SRAMs,
and the log's 1,079,353.9 um² of instances less 450,337.7 um² of SRAMs), 4,496 cells (14%) above the estimate. The
rest of the departure lies in these units:

* Flops are 6,100 after the floorplan against the plan's 5,200 (Sagebrush-RED architecture, Units and pipeline).
  Each recorrelation lane has 226 against 176, the extra 50 being its 6-bit address and four copies of the 11 read
  select bits, one for each slice of the read word, which cut the select fan-out in the one-cycle loop. The
  sequencer (442), the energy unit (625) and the three ports (372), which the plan counted as small, take 1,439
  flops together. The FIFO has 696 against 600, the polarity window 92 against 60, and the sample store 284 against
  500.
* ABC maps each module for delay against 7,518 ps and sees a path whole only inside one module. With the adders
  mapped as modules of their own (``every_module``, 42,321 cells) the replica lanes take 9,208 cells instead of
  13,352 and the recorrelation lanes 9,979 instead of 11,238. Of the cells with a load, 3,312 in the replica lanes
  and 757 in the recorrelation lanes (4,069) come from mapping the accumulate loops whole for speed. In a replica
  lane most of the extra cells are buffers, ``mux2_1`` and NOR, NAND and AOI gates.
* The energy unit, planned as two pipelined squarers, takes 7,119 cells and 98,217 um² with its carry-save squares,
  threshold product, compare and worst-bin tracker.

Scan and clock gating
=====================

Scan adds no cell in synthesis. ``flow/scan_replace.tcl`` swaps each flop for a scan flop after the floorplan
(``[INFO FLW-0900] Scan flops: 6096, clock gates on scan_en: 136, reset synchroniser stages left out: 4.``), which
adds 6,096 x 14.52 = 88,485 um², 11.8% of the synthesized cell area. The chain stitch adds one ``and2_1`` a chain
(9 cells, 82 um²) to hold the scan outputs low in the functional mode. The clock gates' test enables go to
``scan_en`` and add nothing.

Clock gating lowers the count. R5's synthesis has 164 ``sg13g2_slgcp_1`` (5,059 um²), 28 in the RTL's
``red_clock_gate`` wrappers and 136 extracted by synthesis. S2 has 28 and 137 (5,089 um²). Without the extracted
gates (``no_clock_gates``) every enabled flop takes its enable through a multiplexer, and S2 grows to 57,151 cells
and 872,471 um². The gating therefore saves 9,295 cells and 116,767 um² net. The clock tree stage
(``flow/clock_trunk.tcl``) later copies the gates near their registers, and R5's final netlist holds 603 of them
(595 copies and 8 originals), 439 more than synthesis, 13,541 um².

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - S2 variant
     - Cells
     - Area (um²)
     - Change
   * - Units kept, file split (S2)
     - 47,856
     - 755,705
     -
   * - File in one module (``whole_file``)
     - 47,842
     - 754,687
     - read logic not cut out
   * - Every module kept (``every_module``)
     - 42,321
     - 707,001
     - adders and synchronizers mapped alone
   * - No extracted clock gates (``no_clock_gates``)
     - 57,151
     - 872,471
     - ``clockgate`` step left out

Planned size
============

At L = 8 the block synthesizes to about 47,500 standard cells and 753,000 um² with 6,100 flops, beside the six
SRAMs' 450,338 um². About 7,500 of those cells are ABC's buffers and about 3,500 drive only the adders' kept nets,
and the floorplan stage removes both, so the floorplan starts from about 36,500 cells and 629,000 um². Scan adds
about 88,500 um² without adding cells. The lanes and the read multiplexers are 72% of the cells, and no other lane
count can be built by this RTL.

Release 3.0's first synthesis
=============================

Run Q5 synthesized the 3.0 RTL of fce4796 with the flow's own synthesis at 6,666 ps. Its netlist holds 43,304
cells with the six SRAMs, that is 43,298 standard cells, against 47,541 in release 2.x's netlist of run R5. The
placement then adds the spare cells (specification, section Spare cells), which were not in R5.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - Standard cells
     - Release 3.0
     - Release 2.x
   * - synthesis (runs Q5 and R5)
     - 43,298
     - 47,541
   * - spare gates and flops added at placement
     - 518
     - -
   * - their tie cells
     - 194
     - -
   * - synthesis with the spares
     - 44,010
     - 47,541

At the floorplan stage the group-carry loop of e686438 (run Q2) has fewer cells in the recorrelation lanes but more
flops, and the cluster's area is almost unchanged.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - Floorplan stage
     - Q2
     - base0
   * - recorrelation lane cells
     - 8,236
     - 9,972
   * - recorrelation lane flops
     - 2,048
     - 1,808
   * - cluster cells
     - 18,079
     - 19,763
   * - cluster area (um²)
     - 374,670
     - 370,094

After placement run Q3 holds 52,775 cells, of which 712 are spare and tie cells (7,555 um²), and 52,063 without
them. Run Q5's netlist has not been split by unit as S2's was.

Run K1, the release candidate (8c74dc7, with the sample store's fill count and registered flags), synthesized to
42,928 cells with the six SRAMs, that is 42,922 standard cells, 376 fewer than Q5's, before the 518 spare gates and
flops and their 194 tie cells are added at placement (cell count of its ``1_synth.odb``).

Not checked
===========

S2's netlists are not timed, simulated or proved equal to the RTL, and serve only for counting. The flow renames
every cell that ABC maps, so the units inside the flow's flattened group are counted from S2 alone. The tie cells
that the floorplan stage adds (``Inserted 832 tie sg13g2_tielo instances``, ``Inserted 6024 tie sg13g2_tiehi
instances``) and the repair and hold buffers of the later stages are not split by unit.
