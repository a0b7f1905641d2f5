# Sagebrush-RED

Sagebrush-RED is the Cicada-attack residual-energy detector of a UWB secure-ranging chip. For each ranging window of
4,096 samples it rebuilds the received scrambled timestamp sequence from the channel taps at and after the first path,
subtracts it from the stored samples, correlates the residual against the pulse polarities in the 32 delay bins ahead of
the first path, and flags the window when a bin holds more energy than a set fraction of the first-path energy. It is
one flat block, `sagebrush_red`, on IHP SG13G2 at 133 MHz, with six kit SRAMs, eight replica and eight recorrelation
lanes and a 64-entry, eight-read-port register file built from flops.

![routed layout](doc/images/sagebrush_red_layout.png)

The picture is the routed block of run N2 (flow 2f5c4ce): the four sample banks in the south-east with their 80 um
channels, the tap and polarity SRAMs on the west edge, and the file (east) and recorrelation lanes (west) in the
cluster region along the north edge. `runs/correlation.rst` shows where the lanes and the file were placed.

The block is flat, so it has one level: no partition or hardened block is built, no level has timing views of its
own, and sign-off times the whole layout at once.

The block is **not signed off**. Run N2 (flow 2f5c4ce, `make signoff WORK=build/flow_n2`) routed clean. Its chain then
entered the ECO stage, which `make signoff` no longer runs, so its finished database went through the supply stage and
a whole sign-off run on its own, which is what `make signoff` does at the current commit (`runs/signoff_n2_pre.txt`;
the run record `runs/signoff.csv` was renewed from it with `--record`). A whole sign-off run of the same database with
the current files ends in **SIGNOFF OPEN**, 29 checks passed and slack open (`runs/signoff_n2_final.txt`). Every check
passes there but slack, whose only miss is setup at the slow corner: -0.565 ns on 19 endpoints of the residual file's
read loop. Electrical and hold, open on run R5, pass at every corner in both modes. The read-port report fails on the
same paths, and both stand in `signoff/pending`. Three attempts at the read loop are recorded (`runs/correlation.rst`,
`runs/eco.rst`, `runs/runs.rst`): estimates corrected per corner with a margin from the measured gap (R5's -1.220 ns
to N2's -0.565 ns), a post-route ECO on sign-off's extraction (no database that sign-off accepts), and a flow-only
margin on the loop (run N3, worse at global route, taken out). What limits the loop is its geometry: each lane's
select registers sit at the centre of the file and its bin registers west of it, so every read crosses the file twice.
The RTL is frozen at 6f54d89 (`runs/runs.rst`, RTL freeze).

## Targets and measured results

Figures come from the runs named beside them (commit, then the run or check). `runs/runs.rst` has every flow run.
Run N2's layout comes from the flow at 2f5c4ce, whose flow files through `make finish` are those of the current
commit; its sign-off ran with the files of 3603757, whose constraints are the current ones plus a flow-only line
taken out since (run N3).

| Target (specification) | Limit | Measured | Met | Commit, run |
|---|---|---|---|---|
| Sustained window time, L = 8 | at most 131,072/L + 320 = 16,704 cycles | 16,647 cycles | yes | 2f5c4ce, sign-off `bench`, run N2 |
| Lane count L | 6 to 10 | 8 | yes | 2f5c4ce, sign-off `goals`, run N2 |
| Results bit-exact against the model | every result word | 12 of 12 runs on the RTL, 24 of 24 on the synthesized and final netlists | yes | 2f5c4ce, sign-off `bench`, `gatesim`, run N2 |
| Final netlist against the RTL | every register | proved equal, in functional mode (scan_en and test_mode low) | yes | 2f5c4ce, sign-off `rtl`, run N2 |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | yes | 2f5c4ce, sign-off `mutants`, run N2 |
| Coverage | 90% lines and branches | 98.8% lines, 97.9% branches | yes | 2f5c4ce, sign-off `coverage`, run N2 |
| Standard cells | estimate 32,000 (planned size now 47,500, `runs/size.rst`), ceiling 64,000 | 47,541 cells in synthesis; 56,999 placed (970,359 um²) | estimate exceeded | 2f5c4ce, sign-off `size`, `placement`, run N2 |
| Outline | frozen at RTL freeze: die 1,751.5 x 1,174.4 um, 3:2 from 54% starting utilization | 2,056,924 um² (1.491), 54.0% at the outline | yes | 2f5c4ce, sign-off `goals`, floorplan check, run N2 |
| clk_core, slow corner | 7.518 ns, WNS 0 | setup -0.565 ns, 19 of 13,180 endpoints | no | 2f5c4ce, sign-off `slack`, run N2 |
| Hold, every corner and mode | 0 | function: +0.245 ns at slow, +0.145 ns at typical, +0.068 ns at fast; shift: +0.245, +0.145, +0.068 ns | yes | 2f5c4ce, sign-off `slack`, run N2 |
| clk_core at typical and fast | 7.518 ns | +2.193 ns, +2.576 ns | yes | 2f5c4ce, sign-off `slack`, run N2 |
| Read ports, one-cycle loop, slow corner | slack 0 on every port | 3 of 8 ports miss, worst -0.565 ns (port 5) | no | 2f5c4ce, `scripts/port_report.tcl`, run N2 |
| clk_core insertion delay | at most 2.7 ns | 1.742 to 2.287 ns at slow, 1.129 to 1.544 ns at typical, 0.780 to 1.118 ns at fast | yes | 2f5c4ce, `scripts/clock_report.tcl`, run N2 |
| clk_core skew | at most 0.6 ns | 0.545 ns at slow, 0.415 ns at typical, 0.338 ns at fast | yes | 2f5c4ce, `scripts/clock_report.tcl`, run N2 |
| Clock-pin slew, typical | at most 150 ps | 74.5 ps | yes | 2f5c4ce, sign-off `clocks`, run N2 |
| Port budgets, uncertainty, derates, drivers, loads | the specification's | as written in the SDC, read back on the routed layout; port skew 0.326 ns at slow (at most 0.5) | yes | 2f5c4ce, sign-off `sdc`, `constrained`, `clocks`, run N2 |
| Scan chains | about eight on clk_core, one on clk_fe | 8 of 685 to 686 flops, 1 of 609; shift simulation passes on every chain | yes | 2f5c4ce, `scripts/scan_shift.py`, run N2 |
| TopMetal2 spacing (TM2.bR) | none drawn by the block | no TopMetal2 shape | yes | 2f5c4ce, `scripts/check_tm2.py`, run N2 |
| Static IR drop | 3% a rail | 0.182% (2.2 mV) | yes | 2f5c4ce, sign-off `ir`, run N2 |
| Global route | no overflow | 0 overflows, 34.4% of the resources | yes | 2f5c4ce, run N2 |
| Routing, DRC, LVS | clean | 0 routing violations; 0 DRC errors; LVS clean (SRAMs as black boxes) | yes | 2f5c4ce, sign-off `routing`, `drc`, `lvs`, run N2 |
| Antennas | clean | clean | yes | 2f5c4ce, sign-off `antenna`, run N2 |
| Power grid | every supply pin on its net, every rail fed | passes | yes | 2f5c4ce, sign-off `grid`, run N2 |
| Electrical (slew, capacitance, fan-out) | the kit's limits, fan-out 8 | none over | yes | 2f5c4ce, sign-off `electrical`, run N2 |
| Power | none given | 50.69 mW | - | 2f5c4ce, sign-off `power`, run N2 |

## Known gaps

- Setup at the slow corner and the read ports: the file's read loop (a lane's select register, the file's read
  multiplexer and the wire buffers back to the lane) comes out 1.17 ns slower on sign-off's extraction than on the
  global route that repair worked on, because its nets detour round the crowded file (`runs/correlation.rst`). Each
  corner's capacitance is now scaled as sign-off scales it, which halved the gap elsewhere, and repair aims 0.6 ns
  past zero; the read loop still misses by 0.565 ns. A flow-only setup uncertainty of 0.95 ns on the lanes' bin
  registers (run N3) made repair crowd the file with 265 buffers and the loop came out 0.45 ns worse at global
  route, so it was taken out. Placing each lane beside its port's multiplexer outputs was not tried.
- The ECO stage (`make eco`, `flow/eco.tcl`) has not produced a database that sign-off accepts. Its setup repair met
  on the estimates of the nets it changed but not once the extraction was read again (N2: +0.001 ns on estimates,
  -0.614 ns read again). Its replacement, buffers at weak drivers of long wires, took N2's setup to -0.138 ns with the
  changed nets estimated, and both variants routed clean, but sign-off then found 40 clock nets without parasitics and
  read-select nets at up to 815 fF (`runs/eco.rst`); the cause was not found. `make signoff` leaves the stage out.
- Three mutants survive sign-off's testbench: `active_q` of the sequencer without its reset, `read_pending_q` of the
  sample store stuck at 1, and the clear term of FIFO entry 1's clock-gate enable stuck at 1. Each changes clock-gate
  enables and internal state that no port shows in any cycle. With `read_pending_q` at 1 the capture gates of the four
  sample banks open in every cycle, and the capture flops reload the SRAM output, which changes only on a read. With
  the clear term at 1, entry 1 takes a beat that arrives as the write side sees a clear request, and the read side
  restarts at entry 0 and reaches entry 1 only after it has been written again. Without its reset, `active_q` keeps
  the recorrelation gates open for at most four cycles during and just after a core reset, stepping rings that the
  next window's first step loads afresh. A sign-off bench may not bind a monitor inside the design, so `make gates`
  repeats the bench's runs with a monitor on every kit clock gate: the FIFO entry gates must open exactly at the
  clk_fe edges that write a beat, and every clk_core gate must stay closed from a core reset until the next window
  header. It fails on a copy of the RTL with each of the three changes. Simulated beside the unmutated RTL in the
  twelve runs from an all-ones start and two random starts, the same copies changed no port (36 of 36 runs each),
  while a copy whose entry 3 gate never opens differed in all 36. Sign-off's figures do not count `make gates`, and it
  has not been run on the netlists.
- The SRAM output buffers are held in place only on top-level nets (the tap and polarity SRAMs' 48): the sample
  banks' 256 carry their wrapper's hierarchy in their names, which the hold in `flow/connect_supplies.tcl` does not
  match. Sign-off's `electrical` check passes with them free.
- The four-state reset check (`scripts/reset_xcheck.sh`) runs in Icarus, which takes the else branch of an `if` on an
  unknown value, so an unknown that such a branch hides can be missed. It caught a missing reset on `result_valid`.
- The SRAMs are timed from the kit's Liberty views, and their figures are estimates.
- Only L = 8 can be built by this RTL (`runs/runs.rst`, Lane count).
- The hand-off views of run N2's signed-off database were built by `make handoff` and read back by
  `make -k handoff-check`, every check passing (`runs/handoff_n2.txt`); the read-port report among them carries its
  FAIL. The Liberty models cover the functional mode only, and shift mode is timed flat from the netlist, SPEF and
  shift-mode SDC. No release has been made: N2 was not one `make signoff` end to end, and no clean checkout of the
  current commit has been built.

## Documents

- `doc/specification.rst`: the specification, with the arithmetic, schedules, resets, scan, clocks, floorplan and grid
- `doc/interface.rst`: ports, stream formats, results, status codes and what is seen at the ports
- `doc/integration.rst`: integration notes
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `runs/`: the table of flow runs and a record of each run that decided something

## Tools

The project needs the installed tools and nothing else: OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys
(with `read_slang`), Verilator 5, Icarus Verilog 13, SymbiYosys with Z3, KLayout, Python 3 with NumPy, and the IHP
SG13G2 kit in `$PDK_ROOT`. Sign-off is the installed command `signoff`, configured in `signoff/`; only its verdict
SIGNOFF PASS counts as signed off.

## Building and testing

The test command is `make test`. It runs the reference model's self-test, the testbench on the RTL, the same runs with
the clock-gate checks (`make gates`), the four-state reset check and the sequencer proof. `make ci` adds sign-off's
function checks, the flow through placement, sign-off's early check on the placed database and the floorplan check, as
`.ci/run` does. `make signoff` rebuilds the block from a clean checkout to GDS (`make finish`, with the shift-mode
hold stage after the clock tree), joins the supply pins of the clock cells (`make supply`), and runs the whole
sign-off and each of the project's own scripts (`make -k own-checks`); it takes hours. `make eco` holds the post-route
ECO stage, which has not yet given a database that sign-off accepts. `make handoff` and `make -k handoff-check` write
the hand-off views of the final database and read them back. `make layout-image` draws the README's picture from the
final database. `make grt` stops the flow after global routing. `WORK` and `SIGNOFF_OUT` on make's command line choose
the build and sign-off folders, so that two builds can be signed off side by side.

Build products go to `build/`, which is not part of the repository.
