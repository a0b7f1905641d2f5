# Sagebrush-RED

Sagebrush-RED is the Cicada-attack residual-energy detector of a UWB secure-ranging chip. For each ranging window of
4,096 samples it rebuilds the received scrambled timestamp sequence from the channel taps at and after the first path,
subtracts it from the stored samples, correlates the residual against the pulse polarities in the 32 delay bins ahead of
the first path, and flags the window when a bin holds more energy than a set fraction of the first-path energy. It is
one flat block, `sagebrush_red`, on IHP SG13G2 at 133 MHz, with six kit SRAMs, eight replica and eight recorrelation
lanes and a 64-entry, eight-read-port register file built from flops.

![floorplan of the routed block](doc/images/sagebrush_red_floorplan.png)

The picture is the routed block of run C1 (24f4a3f) with the residual file in green and the recorrelation lanes each
in a colour of their own (lane 7 shares lane 0's): the four sample banks in the south-east with their 80 um
channels, the tap and polarity SRAMs on the west edge, and along the north edge the file between lanes 0 to 3
(west) and lanes 4 to 7 (east). The routed view of the same block is `doc/images/sagebrush_red_layout.png`.

The block is flat, so it has one level: no partition or hardened block is built, no level has timing views of its
own, and sign-off times the whole layout at once.

The block is **signed off** at release 1.0 (`doc/release_notes.rst`). Run C1 is one `make signoff` of a clean checkout
of 24f4a3f into an empty build folder at eight threads; sign-off's verdict is **SIGNOFF PASS**, 30 checks passed
and none pending (`runs/signoff_c1.txt`), and each of the project's own scripts passes on the same database: the
floorplan, clock insertion and skew, read-port, TopMetal2, scan-shift and four-state reset checks. The hand-off
views were written from it and every read-back check passes (`runs/handoff_c1.txt`). Setup holds +0.072 ns at the
slow corner on the residual file's read loop and hold +0.052 ns at the fast corner. What closed the loop, which run
N2 missed by 0.565 ns: the file and lanes cut into three placement regions so each lane sits beside the file, the
lanes' bin registers clocked two tree pads later, and repair aimed at the 90th percentile of the measured
estimate-to-extraction gap (`runs/correlation.rst`, `runs/clock_tree.rst`); run B2 with those changes missed hold at
the fast corner by 0.009 ns on four sample-bank inputs, which the flow now repairs with 0.1 ns more hold uncertainty at
the banks' clock pins (flow only). The RTL is frozen at 6f54d89 (`runs/runs.rst`, RTL freeze).

## Targets and measured results

Every figure comes from run C1, `make signoff` of a clean checkout of 24f4a3f into an empty build folder at eight
threads: sign-off's checks as named, the project's scripts as `make -k own-checks` ran them on the same database.
`runs/runs.rst` has every flow run.

| Target (specification) | Limit | Measured | Met | Commit, run |
|---|---|---|---|---|
| Sustained window time, L = 8 | at most 131,072/L + 320 = 16,704 cycles | 16,647 cycles | yes | 24f4a3f, sign-off `bench`, run C1 |
| Lane count L | 6 to 10 | 8 | yes | 24f4a3f, sign-off `goals`, run C1 |
| Results bit-exact against the model | every result word | 12 of 12 runs on the RTL, 24 of 24 on the synthesized and final netlists | yes | 24f4a3f, sign-off `bench`, `gatesim`, run C1 |
| Final netlist against the RTL | every register | 6,217 of 6,217 next states proved equal, in functional mode (scan_en and test_mode low) | yes | 24f4a3f, sign-off `rtl`, run C1 |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | yes | 24f4a3f, sign-off `mutants`, run C1 |
| Coverage | 90% lines and branches | 98.8% lines, 97.9% branches | yes | 24f4a3f, sign-off `coverage`, run C1 |
| Standard cells | estimate 32,000 (planned size now 47,500, `runs/size.rst`), ceiling 64,000 | 47,541 cells in synthesis; 56,455 placed (958,898 um²) | estimate exceeded | 24f4a3f, sign-off `size`, `placement`, run C1 |
| Outline | frozen at RTL freeze: die 1,751.5 x 1,174.4 um, 3:2 from 54% starting utilization | 2,056,924 um² (1.491), 54.0% at the outline, 70.6% as placed | yes | 24f4a3f, sign-off `goals`, floorplan check, run C1 |
| clk_core, slow corner | 7.518 ns, WNS 0 | setup +0.072 ns | yes | 24f4a3f, sign-off `slack`, run C1 |
| Hold, every corner and mode | 0 | function: +0.199 ns at slow, +0.119 ns at typical, +0.052 ns at fast; shift: +0.199 ns, +0.119 ns, +0.052 ns | yes | 24f4a3f, sign-off `slack`, run C1 |
| clk_core at typical and fast | 7.518 ns | +2.161 ns, +2.553 ns | yes | 24f4a3f, sign-off `slack`, run C1 |
| Read ports, one-cycle loop, slow corner | slack 0 on every port | worst +0.072 ns (port 5), best +0.483 ns (port 2) | yes | 24f4a3f, `scripts/port_report.tcl`, run C1 |
| clk_core insertion delay | at most 2.7 ns | 1.670 to 2.194 ns at slow, 1.068 to 1.480 ns at typical, 0.726 to 1.065 ns at fast | yes | 24f4a3f, `scripts/clock_report.tcl`, run C1 |
| clk_core skew | at most 0.6 ns | 0.525 ns at slow, 0.412 ns at typical, 0.339 ns at fast | yes | 24f4a3f, `scripts/clock_report.tcl`, run C1 |
| Clock-pin slew, typical | at most 150 ps | 75.0 ps | yes | 24f4a3f, sign-off `clocks`, run C1 |
| Port budgets, uncertainty, derates, drivers, loads | the specification's | as written in the SDC, read back on the routed layout; port skew 0.192 ns at slow in the functional mode (at most 0.5; shift mode 0.211 ns, at most 1.2) | yes | 24f4a3f, sign-off `sdc`, `constrained`, `clocks`, run C1 |
| Scan chains | about eight on clk_core, one on clk_fe | 8 of 685 to 686 flops, 1 of 609; shift simulation passes on every chain | yes | 24f4a3f, `scripts/scan_shift.py`, run C1 |
| TopMetal2 spacing (TM2.bR) | none drawn by the block | no TopMetal2 shape | yes | 24f4a3f, `scripts/check_tm2.py`, run C1 |
| Static IR drop | 3% a rail | 0.123% (1.47 mV) | yes | 24f4a3f, sign-off `ir`, run C1 |
| Global route | no overflow | 0 overflows, 33.7% of the resources | yes | 24f4a3f, run C1 |
| Routing, DRC, LVS | clean | 0 routing violations; 0 DRC errors over 862 rules; LVS clean (SRAMs as black boxes) | yes | 24f4a3f, sign-off `routing`, `drc`, `lvs`, run C1 |
| Antennas | clean | clean | yes | 24f4a3f, sign-off `antenna`, run C1 |
| Power grid | every supply pin on its net, every rail fed | passes | yes | 24f4a3f, sign-off `grid`, run C1 |
| Electrical (slew, capacitance, fan-out) | the kit's limits, fan-out 8 | none over | yes | 24f4a3f, sign-off `electrical`, run C1 |
| Power | none given | 47.28 mW (workload, typical) | - | 24f4a3f, sign-off `power`, run C1 |

The SRAMs' timing, power and clock-pin loads come from the kit's Liberty views, so every figure that passes through
an SRAM (its read paths, the sample banks' hold, insertion at their clock pins, power) rests on those models and is
an estimate.

## Known gaps

- Setup at slow holds +0.072 ns on the read loop (lane 5) and hold at fast +0.052 ns. The file's multiplexer still
  has a `nand4_1` that drives a long wire at over 1 ns of slew (`runs/correlation.rst`); the kit has no stronger
  `nand4`. At global route hold read +0.050 ns in sign-off's view after repair had reached +0.100 ns in the flow's;
  the legalization right after that repair moved cells up to 78.1 um on C1 (3.8 um on B2), and the antenna diodes
  were placed after it (run C1's global-route row in `runs/runs.rst`).
- The flow repairs hold at the sample banks' clock pins with 0.1 ns more uncertainty than sign-off reads
  (`constraints/sagebrush_red_func.sdc`, flow only), because those inputs lost more hold to extraction than the common
  margin covers (runs R5 and B2).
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
- Hand-off: `make handoff` built every view of run C1's database and `make -k handoff-check` passes every check
  (`runs/handoff_c1.txt`). The models' check passes at its tolerance: `result_data[26]` differs from flat timing by
  0.020 ns at the fast corner (run B2: 0.021 ns on `result_data[24]`, a fail). The cause is in the layout: the
  result port's output buffers sit by their registers, and B2's `result_data[24]` buffer drove 318 fF of wire to its
  pin, with 0.55 ns of slew there at fast and 0.28 ns of wire delay, which the model folds into its arc (flat and
  model paths read side by side). The buffers belong at their pins; no run has that yet. The Liberty models cover the
  functional mode only, and shift mode is timed flat from the netlist, SPEF and shift-mode SDC.
- Release 1.0 (`doc/release_notes.rst`, tag `v1.0`) rests on run C1 at 24f4a3f. The commits from 24f4a3f to the tag
  change documents, pictures, run records and excerpts, and two comments in `flow/clock_trunk.tcl` and
  `flow/macro_place.tcl`; no command of the flow changed, and no run has been made at the tag itself.

## Documents

- `doc/specification.rst`: the specification, with the arithmetic, schedules, resets, scan, clocks, floorplan and grid
- `doc/interface.rst`: ports, stream formats, results, status codes and what is seen at the ports
- `doc/integration.rst`: integration notes
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `doc/release_notes.rst`: release 1.0, its commit, contents, figures and listed weaknesses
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
