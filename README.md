# Sagebrush-RED

Sagebrush-RED is the Cicada-attack residual-energy detector of a UWB secure-ranging chip. For each ranging window of
4,096 samples it rebuilds the received scrambled timestamp sequence from the channel taps at and after the first path,
subtracts it from the stored samples, correlates the residual against the pulse polarities in the 32 delay bins ahead of
the first path, and flags the window when a bin holds more energy than a set fraction of the first-path energy. It is
one flat block, `sagebrush_red`, on IHP SG13G2 at 133 MHz, with six kit SRAMs, eight replica and eight recorrelation
lanes and a 64-entry, eight-read-port register file built from flops.

![floorplan of the routed block](doc/images/sagebrush_red_floorplan.png)

The picture is the routed block of run B2 (83b8b09) with the residual file in green and the recorrelation lanes each
in a colour of their own (lane 7 shares lane 0's): the four sample banks in the south-east with their 80 um
channels, the tap and polarity SRAMs on the west edge, and along the north edge the file between lanes 0 to 3
(west) and lanes 4 to 7 (east). The routed view of the same block is `doc/images/sagebrush_red_layout.png`.

The block is flat, so it has one level: no partition or hardened block is built, no level has timing views of its
own, and sign-off times the whole layout at once.

The block is **not signed off**. Run B2 is one `make signoff` of a clean checkout of 83b8b09 into an empty build
folder (`runs/signoff_b2.txt`). It meets setup at every corner in both modes (+0.128 ns at slow), every read port,
the clock tree's skew and insertion, electrical, IR, routing, DRC and LVS, and misses hold at the fast corner by
0.009 ns on four sample-bank data inputs (FIFO head register to bank 0's `A_DIN[38]`). Its verdict reads SIGNOFF
FAIL, 28 checks passed: slack for that hold miss and for the pending row that N2's setup miss had left, and record,
whose figures were still N2's. Both files were renewed from B2 (24f4a3f), and the flow now repairs hold at the
sample banks' clock pins 0.1 ns past the common uncertainty (flow only). What closed the read loop, which run N2
missed by 0.565 ns: the file and lanes cut into three placement regions so each lane sits beside the file, the
lanes' bin registers clocked two tree pads later, and repair aimed at the 90th percentile of the measured
estimate-to-extraction gap (`runs/correlation.rst`, `runs/clock_tree.rst`). The RTL is frozen at 6f54d89
(`runs/runs.rst`, RTL freeze).

## Targets and measured results

Every figure comes from run B2, `make signoff` at 83b8b09 (eight threads): sign-off's checks as named, the project's
scripts as `make -k own-checks` ran them on the same database. `runs/runs.rst` has every flow run.

| Target (specification) | Limit | Measured | Met | Commit, run |
|---|---|---|---|---|
| Sustained window time, L = 8 | at most 131,072/L + 320 = 16,704 cycles | 16,647 cycles | yes | 83b8b09, sign-off `bench`, run B2 |
| Lane count L | 6 to 10 | 8 | yes | 83b8b09, sign-off `goals`, run B2 |
| Results bit-exact against the model | every result word | 12 of 12 runs on the RTL, 24 of 24 on the synthesized and final netlists | yes | 83b8b09, sign-off `bench`, `gatesim`, run B2 |
| Final netlist against the RTL | every register | 6,217 of 6,217 next states proved equal, in functional mode (scan_en and test_mode low) | yes | 83b8b09, sign-off `rtl`, run B2 |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | yes | 83b8b09, sign-off `mutants`, run B2 |
| Coverage | 90% lines and branches | 98.8% lines, 97.9% branches | yes | 83b8b09, sign-off `coverage`, run B2 |
| Standard cells | estimate 32,000 (planned size now 47,500, `runs/size.rst`), ceiling 64,000 | 47,541 cells in synthesis; 56,371 placed (957,689 um²) | estimate exceeded | 83b8b09, sign-off `size`, `placement`, run B2 |
| Outline | frozen at RTL freeze: die 1,751.5 x 1,174.4 um, 3:2 from 54% starting utilization | 2,056,924 um² (1.491), 54.0% at the outline, 70.5% as placed | yes | 83b8b09, sign-off `goals`, floorplan check, run B2 |
| clk_core, slow corner | 7.518 ns, WNS 0 | setup +0.128 ns (lane 4's read loop) | yes | 83b8b09, sign-off `slack`, run B2 |
| Hold, every corner and mode | 0 | function: +0.206 ns at slow, +0.067 ns at typical, -0.009 ns at fast (4 endpoints); shift: +0.206, +0.067, -0.009 ns | no | 83b8b09, sign-off `slack`, run B2 |
| clk_core at typical and fast | 7.518 ns | +2.145 ns, +2.538 ns | yes | 83b8b09, sign-off `slack`, run B2 |
| Read ports, one-cycle loop, slow corner | slack 0 on every port | every port met, +0.128 ns (port 4) to +0.594 ns (port 0) | yes | 83b8b09, `scripts/port_report.tcl`, run B2 |
| clk_core insertion delay | at most 2.7 ns | 1.671 to 2.148 ns at slow, 1.076 to 1.397 ns at typical, 0.740 to 0.986 ns at fast | yes | 83b8b09, `scripts/clock_report.tcl`, run B2 |
| clk_core skew | at most 0.6 ns | 0.478 ns at slow, 0.321 ns at typical, 0.246 ns at fast | yes | 83b8b09, `scripts/clock_report.tcl`, run B2 |
| Clock-pin slew, typical | at most 150 ps | 118.7 ps | yes | 83b8b09, sign-off `clocks`, run B2 |
| Port budgets, uncertainty, derates, drivers, loads | the specification's | as written in the SDC, read back on the routed layout; port skew 0.213 ns at slow (at most 0.5) | yes | 83b8b09, sign-off `sdc`, `constrained`, `clocks`, run B2 |
| Scan chains | about eight on clk_core, one on clk_fe | 8 of 685 to 686 flops, 1 of 609; shift simulation passes on every chain | yes | 83b8b09, `scripts/scan_shift.py`, run B2 |
| TopMetal2 spacing (TM2.bR) | none drawn by the block | no TopMetal2 shape | yes | 83b8b09, `scripts/check_tm2.py`, run B2 |
| Static IR drop | 3% a rail | 0.122% (1.46 mV) | yes | 83b8b09, sign-off `ir`, run B2 |
| Global route | no overflow | 0 overflows, 33.7% of the resources | yes | 83b8b09, run B2 |
| Routing, DRC, LVS | clean | 0 routing violations; 0 DRC errors over 862 rules; LVS clean (SRAMs as black boxes) | yes | 83b8b09, sign-off `routing`, `drc`, `lvs`, run B2 |
| Antennas | clean | clean | yes | 83b8b09, sign-off `antenna`, run B2 |
| Power grid | every supply pin on its net, every rail fed | passes | yes | 83b8b09, sign-off `grid`, run B2 |
| Electrical (slew, capacitance, fan-out) | the kit's limits, fan-out 8 | none over | yes | 83b8b09, sign-off `electrical`, run B2 |
| Power | none given | 47.25 mW (workload, typical) | - | 83b8b09, sign-off `power`, run B2 |

The SRAMs' timing, power and clock-pin loads come from the kit's Liberty views, so every figure that passes through
an SRAM (its read paths, the sample banks' hold, insertion at their clock pins, power) rests on those models and is
an estimate.

## Known gaps

- Hold at the fast corner: run B2 misses by 0.009 ns on four data inputs of the sample banks (the FIFO head register
  through a delay cell and a broadcast buffer to `A_DIN`), after the flow had repaired them to +0.101 ns on
  global-route estimates; typical reads +0.067 ns on the same paths. Run R5 missed on the same paths. The flow now
  repairs hold at the banks' clock pins with 0.1 ns more uncertainty than sign-off reads (`constraints/
  sagebrush_red_func.sdc`, flow only); no run with it has been signed off yet.
- Setup at slow holds +0.128 ns on the read loop. The file's multiplexer still has a `nand4_1` that drives a long
  wire at over 1 ns of slew (`runs/correlation.rst`); the kit has no stronger `nand4`.
- The ECO stage (`make eco`, `flow/eco.tcl`) is not part of `make signoff`. It now routes clock nets with a
  non-default rule whole, which mended the gaps that sign-off's extraction had found in 40 of them, but on N2 its
  route of the touched nets detoured the file's select nets and setup came out 1.26 ns worse (`runs/eco.rst`, trial
  X8).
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
- Only L = 8 can be built by this RTL (`runs/runs.rst`, Lane count).
- Hand-off: `make handoff` built every view of run B2's database; `make -k handoff-check` passed the LEF,
  obstruction, netlist and top-level checks and failed the models' check at the fast corner, where
  `result_data[24]`'s setup and hold in the Liberty model differ from flat timing by 0.021 ns against the check's
  0.020 ns (`runs/handoff_b2.txt`). The cause is in the layout: the port's output buffer sits by its register and
  drives 318 fF of wire to the pin, which arrives with 0.55 ns of slew at fast and 0.28 ns of wire delay; the model
  folds that wire into its arc and reads 0.021 ns early (flat and model paths read side by side). The result port's
  output buffers belong at their pins; no run has that yet. The Liberty models cover the functional mode only, and
  shift mode is timed flat from the netlist, SPEF and shift-mode SDC.
- No release has been made: run B2 does not pass sign-off, and the release notes wait for a run that does or for
  the decision to release with its misses listed.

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
