# Sagebrush-RED

Sagebrush-RED is the Cicada-attack residual-energy detector of a UWB secure-ranging chip. For each ranging window of
4,096 samples it rebuilds the received scrambled timestamp sequence from the channel taps at and after the first path,
subtracts it from the stored samples, correlates the residual against the pulse polarities in the 32 delay bins ahead of
the first path, and flags the window when a bin holds more energy than a set fraction of the first-path energy. It is
one flat block, `sagebrush_red`, on IHP SG13G2 at 133 MHz, with six kit SRAMs, eight replica and eight recorrelation
lanes and a 64-entry, eight-read-port register file built from flops.

![routed layout](doc/images/sagebrush_red_layout.png)

The picture is the routed block of run R5 (flow 7fa986a, RTL 6f54d89): the four sample banks in the south-east with
their 80 um channels, the tap and polarity SRAMs on the west edge, and the file (east) and recorrelation lanes (west)
in the cluster region along the north edge.

The block is flat, so it has one level: no partition or hardened block is built, no level has timing views of its
own, and sign-off times the whole layout at once.

The block is **not signed off**. Run R5 was built by `make signoff` from a clean build folder at 7fa986a
(`make signoff WORK=build/flow_r5 SIGNOFF_OUT=build/signoff/r5`). A whole sign-off run on its layout with today's
files (8e362d3, `runs/signoff_r5_final.txt`) ends in **SIGNOFF OPEN**: 28 checks pass, among them routing, DRC, LVS,
antennas, grid, IR drop, clocks, RTL, equivalence, gate-level simulation and the run record, and two stay open, each
in `signoff/pending` with its figure: slack (setup -1.220 ns at slow on 57 endpoints, the file's read multiplexer on
routed wires; hold -0.072 ns at fast in function and -0.243 ns in shift mode at input ports) and electrical (the
tap SRAM's data outputs and clock cluster fan-out). The project's read-port report fails for the same reason as
setup. The RTL is frozen at 6f54d89 (`runs/runs.rst`, RTL freeze).

## Targets and measured results

Figures come from the runs named beside them (commit, then the run or check). `runs/runs.rst` has every flow run.
Run R5's layout comes from the flow at 7fa986a and its sign-off figures from `make signoff` on that build (sign-off
output in `build/signoff/r5`, excerpted in `runs/signoff_r5.txt`); the whole run with today's files, which gives the
same figures and the shift-mode hold below, is excerpted in `runs/signoff_r5_final.txt`.

| Target (specification) | Limit | Measured | Met | Commit, run |
|---|---|---|---|---|
| Sustained window time, L = 8 | at most 131,072/L + 320 = 16,704 cycles | 16,647 cycles | yes | 7fa986a, sign-off `bench`, run R5 |
| Lane count L | 6 to 10 | 8 | yes | 7fa986a, sign-off `goals`, run R5 |
| Results bit-exact against the model | every result word | 12 of 12 runs on the RTL, 24 of 24 on the synthesized and final netlists | yes | 7fa986a, sign-off `bench`, `gatesim`, run R5 |
| Final netlist against the RTL | every register | 6,217 of 6,217 next states and 37 of 37 outputs proved equal, in functional mode (scan_en and test_mode low) | yes | 7fa986a, sign-off `rtl`, run R5 |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | yes | 7fa986a, sign-off `mutants`, run R5 |
| Coverage | 90% lines and branches | 98.8% lines, 97.9% branches | yes | 7fa986a, sign-off `coverage`, run R5 |
| Standard cells | estimate 32,000, ceiling 64,000 | 47,541 cells in synthesis; 56,019 placed (947,770 um²) | estimate exceeded | 7fa986a, sign-off `size`, `placement`, run R5 |
| Outline | 3:2 from 54% starting utilization | die 1,751.5 x 1,174.4 um (1.491), 53.9% at the outline | yes | 7fa986a, floorplan check, run R5 |
| clk_core, slow corner | 7.518 ns, WNS 0 | setup -1.220 ns, 57 of 13,168 endpoints | no | 7fa986a, sign-off `slack`, run R5 |
| Hold, every corner and mode | 0 | function: +0.032 ns at slow, -0.025 ns at typical, -0.072 ns at fast; shift: -0.220 ns at slow, -0.243 ns at typical, -0.242 ns at fast | no | 7fa986a, sign-off `slack`, run R5; shift from `runs/signoff_r5_sdc.txt` (crossing constraints shared by both modes) |
| clk_fe, slow corner | 8.012 ns, WNS 0 | +3.332 ns | yes | 7fa986a, sign-off `slack` report (func, slow), run R5 |
| Read ports, one-cycle loop, slow corner | slack 0 on every port | every port misses on extracted parasitics, worst -1.220 ns (port 7); all met on global-route parasitics; file 206,415 um², box 787.2 x 480.1 um | no | 7fa986a, `scripts/port_report.tcl`, run R5 |
| clk_core insertion delay | at most 2.7 ns | 1.754 to 2.231 ns at slow, 1.162 to 1.522 ns at typical, 0.832 to 1.109 ns at fast | yes | 7fa986a, `scripts/clock_report.tcl`, run R5 |
| clk_core skew | at most 0.6 ns | 0.477 ns at slow, 0.360 ns at typical, 0.276 ns at fast | yes | 7fa986a, `scripts/clock_report.tcl`, run R5 |
| Clock-pin slew, typical | at most 150 ps | 75.4 ps, 0 of 6,100 pins over | yes | 7fa986a, sign-off `clocks`, run R5 |
| Port budgets, uncertainty, derates, drivers, loads | the specification's | as written in the SDC, read back on the routed layout; port skew 0.197 ns on clk_core at slow (at most 0.5) | yes | 7fa986a, sign-off `sdc`, `constrained`, `clocks`, run R5 |
| Scan chains | about eight on clk_core, one on clk_fe | 8 of 685 to 686 flops, 1 of 609; shift simulation passes on every chain | yes | 7fa986a, `scripts/scan_shift.py`, run R5 |
| TopMetal2 spacing (TM2.bR) | none drawn by the block | no TopMetal2 shape | yes | 7fa986a, `scripts/check_tm2.py`, run R5 |
| Static IR drop | 3% a rail | 0.100% on VDD (1.2 mV), 0.134% on VSS (1.6 mV) | yes | 7fa986a, sign-off `ir`, run R5 |
| Global route | no overflow | 0 overflows, 33.8% of the resources | yes | 7fa986a, run R5 |
| Routing, DRC, LVS | clean | 0 routing violations, 0 shorts, 0 opens; 0 DRC errors over 862 rules; LVS clean (SRAMs as black boxes) | yes | 7fa986a, sign-off `routing`, `drc`, `lvs`, run R5 |
| Antennas | clean | clean | yes | 7fa986a, sign-off `antenna`, run R5 |
| Power grid | every supply pin on its net, every rail fed | passes | yes | 7fa986a, sign-off `grid`, run R5 |
| Electrical (slew, capacitance, fan-out) | the kit's limits, fan-out 8 | tap SRAM A_DOUT[11] 108.5 fF against 64 fF (5 pins); 10 clock cluster buffers with up to 15 loads | no | 7fa986a, sign-off `electrical`, run R5 |
| Power | none given | 48.28 mW | - | 7fa986a, sign-off `power`, run R5 |

## Known gaps

- Setup and the read ports on extracted parasitics: run R5 met setup and every read port on global-route parasitics,
  but on sign-off's extraction a few cells of the file's read multiplexer (an `o21ai_1` driving 91 fF with 1.38 ns of
  slew) miss by up to 1.220 ns. No repair runs on routed parasitics: the ECO route stage below has not yet produced a
  database.
- Hold: the function misses by 0.072 ns at most, at the sample SRAMs' data inputs. Shift mode misses by up to
  0.243 ns at the `rst_fe_n` and `sample_data` ports and the FIFO head register; the flow repairs hold for the
  function mode only. Until the crossing exceptions moved into `constraints/sagebrush_red_crossings.sdc`, which both
  modes now source, shift mode timed the two clocks as one and missed by 0.449 ns on the FIFO's synchronisers (R5's
  full sign-off run); the function mode's constraints are unchanged by the move (its slack figures read the same).
- Electrical: the tap SRAM's data outputs drive long wires (108.5 fF against 64 fF) that repair after global routing
  left, and the clock tree caps each leaf at 100 um but not each cluster buffer at eight leaves (up to 15).
- Three mutants survive the testbench: `active_q` of the sequencer without its reset, `read_pending_q` of the sample
  store stuck at 1, and one term of a FIFO entry's clock-gate enable stuck at 1. Each was traced and simulated against
  the unmutated netlist in every run and in a stress run of 8,624 RESTARTs, and none changed any output, so no test
  was added for them.
- The four-state reset check (`scripts/reset_xcheck.sh`) runs in Icarus, which takes the else branch of an `if` on an
  unknown value, so an unknown that such a branch hides can be missed. It caught a missing reset on `result_valid`.
- The SRAMs are timed from the kit's Liberty views, and their figures are estimates.
- Only L = 8 can be built by this RTL (see `runs/runs.rst`, Lane count).
- The ECO route stage (`make eco-route`, `flow/eco.tcl`: slew, capacitance and hold repair on sign-off's parasitics,
  spreading of dense spots, the route continued) has not produced a database: on run R3 its incremental global route
  ran over 40 minutes and was stopped. It has not been tried on R5.
- The clock tree's balance measures cluster arrivals on global-route parasitics but pads none: on run E3 padding
  widened the spread (`runs/clock_tree.rst`). The tree's shape (a trunk to a root and two levels of up to ten
  buffers) differs from the specification's three named taps, as the specification's clock section says.
- Run R4 (commit ad11310, the earlier tree) was stopped during its detailed route when R5 had shown a better tree at
  global route; `build/flow` holds it unfinished.
- Run R5 was built at 7fa986a. The constraints have since been split (the crossing exceptions moved into a file of
  their own, the same commands for the function mode) and the next `make` rebuilds the block from them; that build
  has not been run. The comment above the Metal4 and Metal5 reserves in `flow/route_adjust.tcl` still opens with run
  R3's Metal5 overflow, which reads as if it explained the Metal4 figure too; it was left as it is so that the file
  stays the one R5 was built with.
- The tree stage's own global route leaves route guides in `4_cts.odb`, so `scripts/clock_report.tcl` on that
  database fails (EST-0005) where it used to measure on placement parasitics; it measures `5_1_grt.odb` and the final
  layout. The balance's padding code is kept but pads nothing (one round), and its re-legalization branch (FLW-0922)
  has not run.
- `make ci` passed on a fresh clone at 1a24e50 in about 24 minutes while two detailed routes ran beside it.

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

The test command is `make test`. It runs the reference model's self-test, the testbench on the RTL, the four-state
reset check and the sequencer proof. `make ci` adds sign-off's function checks, the flow through placement, sign-off's
early check on the placed database and the floorplan check, as `.ci/run` does. `make signoff` rebuilds the block from
a clean checkout to GDS (`make finish`), joins the supply pins of the clock cells (`make supply`), and runs the whole
sign-off and each of the project's own scripts (`make -k own-checks`); it takes hours. `make layout-image` draws the
README's picture from the final database. `make eco-route` holds the ECO route stage, which has not yet finished a
run. `make grt` stops the flow after global routing. `WORK` and `SIGNOFF_OUT` on make's command line choose the build
and sign-off folders, so that two builds can be signed off side by side.

Build products go to `build/`, which is not part of the repository.
