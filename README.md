# Sagebrush-RED

Sagebrush-RED is the Cicada-attack residual-energy detector of a UWB secure-ranging chip. For each ranging window of
4,096 samples it rebuilds the received scrambled timestamp sequence from the channel taps at and after the first path,
subtracts it from the stored samples, correlates the residual against the pulse polarities in the 32 delay bins ahead of
the first path, and flags the window when a bin holds more energy than a set fraction of the first-path energy. It is
one flat block, `sagebrush_red`, on IHP SG13G2 at 133 MHz, with six kit SRAMs, eight replica and eight recorrelation
lanes and a 64-entry, eight-read-port register file built from flops.

![routed layout](doc/images/sagebrush_red_layout.png)

The picture is the routed block of run R3 (flow 7758e8d, RTL 3301e67): the four sample banks in the south-east with
their 80 um channels, the tap and polarity SRAMs on the west edge, and the file (east) and recorrelation lanes (west)
in the cluster region along the north edge.

The block is flat, so it has one level: no partition or hardened block is built, no level has timing views of its
own, and sign-off times the whole layout at once.

The block is **not signed off**. The full sign-off run on run R3's routed layout, after the supply stage, ends in
SIGNOFF OPEN: every failed check stands in `signoff/pending` with its figure. The main misses are the clk_core tree
on routed parasitics (skew 1.58 ns at slow), setup (-1.85 ns) and hold (-0.64 ns), and a few shorts in three dense
spots of the file. The RTL is frozen at 3301e67 (`runs/runs.rst`, RTL freeze).

## Targets and measured results

Figures come from the runs named beside them (commit, then the run or check). `runs/runs.rst` has every flow run.
Run R3's layout comes from the flow at 7758e8d, and its sign-off figures from the full run at 6c65537 after the
supply stage, excerpted in `runs/signoff_r3.txt` (the first run, before the supply stage, gave the same figures
except grid and IR drop).

| Target (specification) | Limit | Measured | Met | Commit, run |
|---|---|---|---|---|
| Sustained window time, L = 8 | at most 131,072/L + 320 = 16,704 cycles | 16,647 cycles | yes | 7758e8d, sign-off `bench`, run R3 |
| Lane count L | 6 to 10 | 8 | yes | 7758e8d, sign-off `goals`, run R3 |
| Results bit-exact against the model | every result word | 12 of 12 runs on the RTL, 24 of 24 on the synthesized and final netlists | yes | 7758e8d, sign-off `bench`, `gatesim`, run R3 |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | yes | 7758e8d, sign-off `mutants`, run R3 |
| Coverage | 90% lines and branches | 98.8% lines, 97.8% branches | yes | 7758e8d, sign-off `coverage`, run R3 |
| Standard cells | estimate 32,000, ceiling 64,000 | 47,205 cells in synthesis; 55,088 after the tree and repair (926,968 um²) | estimate exceeded | 7758e8d, sign-off figure synth_cells, run R3 |
| Outline | 3:2 from 54% starting utilization | die 1,749.3 x 1,172.9 um (1.491), 54.0% at the outline | yes | 7758e8d, floorplan check, run R3 |
| clk_core, slow corner | 7.518 ns, WNS 0 | setup -1.852 ns, 301 of 13,041 endpoints | no | 7758e8d, sign-off `slack`, run R3 |
| Hold, every corner | 0 | -0.642 ns at slow, -0.387 ns at fast | no | 7758e8d, sign-off `slack`, run R3 |
| clk_fe, slow corner | 8.012 ns, WNS 0 | +3.252 ns (worst path group clk_fe, the `sample_ready` output) | yes | 7758e8d, sign-off `slack` report (func, slow), run R3 |
| Read ports, one-cycle loop, slow corner | slack 0 on every port | every port misses, worst -1.308 ns (port 4); file 205,553 um², box 988.3 x 604.8 um | no | 7758e8d, `scripts/port_report.tcl`, run R3 |
| clk_core insertion delay | at most 2.7 ns | 1.959 to 3.536 ns at slow, 0.871 to 1.412 ns at fast | no | 7758e8d, `scripts/clock_report.tcl`, run R3 |
| clk_core skew | at most 0.6 ns | 1.577 ns at slow, 0.919 ns at typical, 0.541 ns at fast | no | 7758e8d, `scripts/clock_report.tcl`, run R3 |
| Clock-pin slew, typical | at most 150 ps | 720 ps, 62 of 6,074 pins over | no | 7758e8d, sign-off `clocks`, run R3 |
| Port budgets, uncertainty, derates, drivers, loads | the specification's | as written in the SDC, read back on the routed layout | yes | 7758e8d, sign-off `sdc`, `constrained`, run R3 |
| Scan chains | about eight on clk_core, one on clk_fe | 8 of 681 to 683 flops (the stitch leaves the remainder to the last chain), 1 of 608; shift simulation 25 passed, 1 failed (balance) | shift passes, balance missed by one flop | 7758e8d, `scripts/scan_shift.py`, run R3 |
| TopMetal2 spacing (TM2.bR) | none drawn by the block | no TopMetal2 shape | yes | 7758e8d, `scripts/check_tm2.py`, run R3 |
| Static IR drop | 3% a rail | 0.110% on VDD (1.32 mV), 0.100% on VSS (1.20 mV) | yes | 6c65537, sign-off `ir`, run R3 after the supply stage |
| Global route | no overflow | 0 overflows, 36.3% of the resources | yes | 7758e8d, run R3 |
| Routing, DRC, LVS | clean | 37 routing rule violations and 9 shorts, 5 M2.b errors, 4 LVS shorts, all in three spots of the file | no | 7758e8d, sign-off `routing`, `drc`, `lvs`, run R3 |
| Antennas | clean | clean | yes | 7758e8d, sign-off `antenna`, run R3 |
| Power grid | every supply pin on its net, every rail fed | passes after the supply stage (5,254 clock-cell pins open before it) | yes | 6c65537, sign-off `grid`, run R3 after the supply stage |
| Power | none given | 45.38 mW | - | 7758e8d, sign-off `power`, run R3 |

## Known gaps

- Three mutants survive the testbench: `active_q` of the sequencer without its reset, `read_pending_q` of the sample
  store stuck at 1, and one term of a FIFO entry's clock-gate enable stuck at 1. Each was traced and simulated against
  the unmutated netlist in every run and in a stress run of 8,624 RESTARTs, and none changed any output, so no test
  was added for them.
- The four-state reset check (`scripts/reset_xcheck.sh`) runs in Icarus, which takes the else branch of an `if` on an
  unknown value, so an unknown that such a branch hides can be missed. It caught a missing reset on `result_valid`.
- The SRAMs are timed from the kit's Liberty views, and their figures are estimates.
- Only L = 8 can be built by this RTL (see `runs/runs.rst`, Lane count).
- Run R3 ran in its own work folder with the detailed route's eight-iteration stop and the file's Metal2 reserve given
  on make's command line, in the same commands that `flow/config.mk` and `flow/route_adjust.tcl` now hold. `make
  signoff` has not been run end to end from a clean checkout.
- The ECO route stage (`make eco-route`, `flow/eco.tcl`: slew, capacitance and hold repair on sign-off's parasitics,
  spreading of the file's dense spots, the route continued) has not produced a database: on run R3 its incremental
  global route ran over 40 minutes and was stopped. Only the supply stage (`make supply`,
  `flow/join_supplies.tcl`) ran on R3. The tree stage now joins those supply pins itself (`flow/connect_held.tcl`),
  which run R3 predates.
- The clk_core tree is balanced by `flow/clock_trunk.tcl` on placement estimates. On the routed layout its
  `sg13g2_buf_1` pads drive long wires to clock-gate copies, which gives the skew, hold and clock-slew misses above. It
  must be balanced on routed or global-route parasitics, with stronger pads.
- The sign-off `rtl` check cannot pair registers that synthesis merged (per-lane copies of the read selects and the
  energy unit's tag bits); the gate-level runs pass.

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
run.

Build products go to `build/`, which is not part of the repository.
