# Sagebrush-RED

Sagebrush-RED is the Cicada-attack residual-energy detector of a UWB secure-ranging chip. For each ranging window of
4,096 samples it rebuilds the received scrambled timestamp sequence from the channel taps at and after the first path,
subtracts it from the stored samples, correlates the residual against the pulse polarities in the 32 delay bins ahead of
the first path, and flags the window when a bin holds more energy than a set fraction of the first-path energy. It is
one flat block, `sagebrush_red`, on IHP SG13G2 at 133 MHz, with six kit SRAMs, eight replica and eight recorrelation
lanes and a 64-entry, eight-read-port register file built from flops.

![placed layout](doc/images/sagebrush_red_layout.png)

The picture is the placed block after the clock tree (run C1, commit 3301e67): the four sample banks in the south-east
with their 80 um channels, the tap and polarity SRAMs on the west edge, and the file and recorrelation cluster along
the north edge.

The block is flat, so it has one level: no partition or hardened block is built, no level has timing views of its
own, and sign-off times the whole layout at once.

The block is **not signed off**. Its RTL, testbench, proof and constraints pass the sign-off's function checks and its
early check, and the flow meets timing through the clock tree, but no full sign-off run on a routed layout has been
made yet. Each miss of that run will stand in `signoff/pending` with its figure.

## Targets and measured results

Figures come from the runs named beside them (commit, then the run or check). `runs/runs.rst` has every flow run.

| Target (specification) | Limit | Measured | Met | Commit, run |
|---|---|---|---|---|
| Sustained window time, L = 8 | at most 131,072/L + 320 = 16,704 cycles | 16,647 cycles | yes | 5bc8fe2, sign-off `bench`, workload run |
| Lane count L | 6 to 10 | 8 | yes | 5bc8fe2, sign-off `bench` |
| Results bit-exact against the model | every result word | 12 of 12 runs pass | yes | 5bc8fe2, sign-off `bench` |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | yes | 5bc8fe2, sign-off `mutants` |
| Coverage | 90% lines and branches | 98.8% lines, 97.8% branches | yes | 5bc8fe2, sign-off `coverage` |
| Standard cells | estimate 32,000, ceiling 64,000 | 38,216 logic cells, plus 7,323 synthesis buffers and 22 ties | estimate exceeded by 19% | 88da3f6, run P5 |
| Outline | 3:2 from 54% starting utilization | 1737.1 x 1164.8 um (1.491), 54.2% | yes | 88da3f6, run P5 |
| clk_core, slow corner | 7.518 ns, WNS 0 | placed WNS +0.006 ns, TNS 0, with `sg13g2_buf_1` kept out of repair | yes, at placement | 3301e67, run P8 |
| clk_fe, slow corner | 8.012 ns, WNS 0 | placed worst path +3.55 ns | yes, at placement | 88da3f6, run P5 |
| Read ports, one-cycle loop, slow corner | slack 0 on every port | every port met at placement, worst +0.548 ns (port 0); file 206,564 um², box 758.9 x 461.2 um | yes, at placement | 3301e67, run P8, `scripts/port_report.tcl` |
| clk_core insertion delay, slow corner | at most 2.7 ns | 2.231 to 2.460 ns (placement parasitics; stock tree 3.607) | yes, before routing | b4376e3, clock study on run P5's placement |
| clk_core skew, slow corner | at most 0.6 ns | 0.229 ns (placement parasitics; stock tree 0.868) | yes, before routing | b4376e3, clock study on run P5's placement |
| Port budgets, uncertainty, derates, drivers, loads | the specification's | as written in the SDC | yes, before routing | 5bc8fe2, sign-off `--early` on run P5's placement |
| Scan chains | about eight on clk_core, one on clk_fe | 8 of 665 to 666 flops, 1 of 608; shift simulation 26 passed | yes, at placement | a9dac7f, `scripts/scan_shift.py` |
| Static IR drop | 3% a rail | not measured yet | open | |
| Global route | no overflow | 0 overflows, 36% of resources | yes | 3301e67, run C1 |
| DRC, LVS, antennas, routing | clean | detailed route not finished (5,712 violations after four iterations) | open | 3301e67, run C1 |

## Known gaps

- Three mutants survive the testbench: `active_q` of the sequencer without its reset, `read_pending_q` of the sample
  store stuck at 1, and one term of a FIFO entry's clock-gate enable stuck at 1. Each was traced and simulated against
  the unmutated netlist in every run and in a stress run of 8,624 RESTARTs, and none changed any output, so no test
  was added for them.
- The four-state reset check (`scripts/reset_xcheck.sh`) runs in Icarus, which takes the else branch of an `if` on an
  unknown value, so an unknown that such a branch hides can be missed. It caught a missing reset on `result_valid`.
- The SRAMs are timed from the kit's Liberty views, and their figures are estimates.
- Only L = 8 can be built by this RTL (see `runs/runs.rst`, Lane count).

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
a clean checkout to GDS and runs the whole sign-off and the project's own scripts; it takes hours.

Build products go to `build/`, which is not part of the repository.
