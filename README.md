# Sagebrush-RED

Sagebrush-RED is the Cicada-attack residual-energy detector of a UWB secure-ranging chip. For each ranging window of
4,096 samples it rebuilds the received scrambled timestamp sequence from the channel taps at and after the first path,
subtracts it from the stored samples, correlates the residual against the pulse polarities in the 32 delay bins ahead of
the first path, and flags the window when a bin holds more energy than a set fraction of the first-path energy. It is
one flat block, `sagebrush_red`, on IHP SG13G2 at 133 MHz, with six kit SRAMs, eight replica and eight recorrelation
lanes and a 64-entry, eight-read-port register file built from flops.

![floorplan of the routed block](doc/images/sagebrush_red_floorplan.png)

The picture is the routed block of run C1 (24f4a3f), release 1.0's layout, which the ECO leaves in place, with the
residual file in green and the recorrelation lanes each in a colour of their own (lane 7 shares lane 0's): the four
sample banks in the south-east with their 80 um channels, the tap and polarity SRAMs on the west edge, and along the
north edge the file between lanes 0 to 3 (west) and lanes 4 to 7 (east). The routed view of the same block is
`doc/images/sagebrush_red_layout.png`, and that of release 1.1's ECO database (run F2, `make layout-image RESULTS=<the
ECO's supply folder> LAYOUT_OUT=doc/images/sagebrush_red_layout_eco.png`) is
`doc/images/sagebrush_red_layout_eco.png`; at that scale the two look alike, since the ECO adds 69 buffers and 33
diodes by the edges and reroutes 138 nets.

The block is flat, so it has one level: no partition or hardened block is built, no level has timing views of its
own, and sign-off times the whole layout at once.

Release 1.0 remains the block's **signed-off** hand-off (`doc/release_notes.rst`): run C1, one `make signoff` of a
clean checkout of 24f4a3f, ended SIGNOFF PASS with every project script passing (`runs/signoff_c1.txt`,
`runs/handoff_c1.txt`). Release 1.1 (4651d7e, run F2) gave the stream and reset ports a buffer at their pins by an ECO
on release 1.0's routed layout and is **not signed off**: 24 of the 158 ports under the boundary rule kept no buffer
within 50 um. The head builds release 2.0, a new implementation of the same frozen RTL (6f54d89) in which the 158
ports get a fixed buffer at their pins from the floorplan (`flow/port_buffers.tcl`), and `make signoff` signs that
block off with `signoff/sagebrush_red.toml --release`. Release 2.0 is **not signed off** until a `make signoff` of
a clean checkout ends SIGNOFF PASS with every project script passing; until then release 1.0 stays the hand-off,
and the table below gives release 1.1's figures from run F2. Releases 1.0 and 1.1 are rebuilt from their commits
(`doc/release_notes.rst`).

## Targets and measured results

Every figure comes from run F2, `make signoff` of a clean checkout of 4651d7e into an empty build folder at eight
threads: the ECO's database's from its ECO leg and the release's from its release leg, sign-off's checks as named,
the project's scripts as each leg's own checks (`make -k own-checks` on the release's database, `own-layout` and
`own-boundary` on the ECO's) ran them, and the hand-off checks as `make -k handoff-check` ran them on the views of
F2's ECO database. `runs/runs.rst` has every flow run.

| Target (specification) | Limit | Measured | Met | Commit, run |
|---|---|---|---|---|
| Sign-off of the release and of the ECO | SIGNOFF PASS for both | release: PASS, 30 checks passed; ECO (`--release`): PASS, 31 passed | yes | 4651d7e, sign-off, run F2 (both legs) |
| ECO: cells of the release moved or removed | none (fill excepted) | 0 moved, 0 removed; 69 buffers added (and 33 diodes, 66 fill cells in 116's place, which sign-off does not count) | yes | 4651d7e, sign-off `frozen`, `goals`, run F2 |
| ECO: nets routed again | at most the change list's 138 | 138 | yes | 4651d7e, sign-off `frozen`, `goals`, run F2 |
| Boundary: a buffer of its own within 50 um of each stream and reset pin | every one of 158 ports | 134 of 158; 24 not (17 sample, 7 tap); release 1.0: 65 of 158 | no (pending) | 4651d7e, `scripts/check_boundary.tcl`, run F2 |
| Sustained window time, L = 8 | at most 131,072/L + 320 = 16,704 cycles | 16,647 cycles | yes | 4651d7e, sign-off `bench`, run F2 |
| Lane count L | 6 to 10 | 8 | yes | 4651d7e, sign-off `goals`, run F2 |
| Results bit-exact against the model | every result word | 12 of 12 runs on the RTL, 24 of 24 on the synthesized and final netlists | yes | 4651d7e, sign-off `bench`, `gatesim`, run F2 |
| Final netlist against the RTL | every register | 6,217 of 6,217 next states proved equal, in functional mode (scan_en and test_mode low) | yes | 4651d7e, sign-off `rtl`, run F2 |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | yes | 4651d7e, sign-off `mutants`, run F2 |
| Coverage | 90% lines and branches | 98.8% lines, 97.9% branches | yes | 4651d7e, sign-off `coverage`, run F2 |
| Standard cells | estimate 32,000 (planned size now 47,500, `runs/size.rst`), ceiling 64,000 | 47,541 cells in synthesis; 56,557 placed (959,858 um²) | estimate exceeded | 4651d7e, sign-off `size`, `placement`, run F2 |
| Outline | frozen at RTL freeze: die 1,751.5 x 1,174.4 um, 3:2 from 54% starting utilization | 2,056,924 um² (1.491), 54.0% at the outline, 70.6% as placed | yes | 4651d7e, sign-off `goals`, floorplan check, run F2 |
| clk_core, slow corner | 7.518 ns, WNS 0 | setup +0.072 ns | yes | 4651d7e, sign-off `slack`, run F2 |
| Hold, every corner and mode | 0 | function: +0.199 ns at slow, +0.119 ns at typical, +0.055 ns at fast; shift: the same | yes | 4651d7e, sign-off `slack`, run F2 |
| clk_core at typical and fast | 7.518 ns | +2.057 ns, +2.487 ns | yes | 4651d7e, sign-off `slack`, run F2 |
| Read ports, one-cycle loop, slow corner | slack 0 on every port | worst +0.072 ns (port 5), best +0.483 ns (port 2) | yes | 4651d7e, `scripts/port_report.tcl`, run F2 |
| clk_core insertion delay | at most 2.7 ns | 1.669 to 2.192 ns at slow, 1.068 to 1.478 ns at typical, 0.726 to 1.064 ns at fast | yes | 4651d7e, `scripts/clock_report.tcl`, run F2 |
| clk_core skew | at most 0.6 ns | 0.522 ns at slow, 0.410 ns at typical, 0.338 ns at fast | yes | 4651d7e, `scripts/clock_report.tcl`, run F2 |
| Clock-pin slew, typical | at most 150 ps | 75.0 ps | yes | 4651d7e, sign-off `clocks`, run F2 |
| Port budgets, uncertainty, derates, drivers, loads | the specification's | as written in the SDC, read back on the routed layout; port skew 0.191 ns at slow in the functional mode (at most 0.5) | yes | 4651d7e, sign-off `sdc`, `constrained`, `clocks`, run F2 |
| Hand-off models against flat timing | within 0.020 ns at every clocked port | worst 0.014 ns (`sample_data[38]` hold at slow); result outputs within 0.001 ns (release 1.0: 0.020 ns) | yes | 4651d7e, `make -k handoff-check`, run F2 |
| Scan chains | about eight on clk_core, one on clk_fe | 8 of 685 to 686 flops, 1 of 609; shift simulation passes on every chain | yes | 4651d7e, `scripts/scan_shift.py`, run F2 |
| TopMetal2 spacing (TM2.bR) | none drawn by the block | no TopMetal2 shape | yes | 4651d7e, `scripts/check_tm2.py`, run F2 |
| Static IR drop | 3% a rail | 0.123% (1.47 mV) | yes | 4651d7e, sign-off `ir`, run F2 |
| Global route | no overflow | 0 overflows, 33.7% of the resources | yes | 4651d7e, run F2 |
| Routing, DRC, LVS | clean | 0 routing violations; 0 DRC errors; LVS clean (SRAMs as black boxes) | yes | 4651d7e, sign-off `routing`, `drc`, `lvs`, run F2 |
| Antennas | clean | clean | yes | 4651d7e, sign-off `antenna`, run F2 |
| Power grid | every supply pin on its net, every rail fed | passes | yes | 4651d7e, sign-off `grid`, run F2 |
| Electrical (slew, capacitance, fan-out) | the kit's limits, fan-out 8 | none over | yes | 4651d7e, sign-off `electrical`, run F2 |
| Power | none given | 47.29 mW (workload, typical) | - | 4651d7e, sign-off `power`, run F2 |

The SRAMs' timing, power and clock-pin loads come from the kit's Liberty views, so every figure that passes through
an SRAM (its read paths, the sample banks' hold, insertion at their clock pins, power) rests on those models and is
an estimate.

## Known gaps

- Boundary: 24 of the 158 stream and reset ports still have no buffer of their own within 50 um of the pin: 17 of
  the sample stream and 7 of the tap stream. Their first cell is release 1.0's: a hold delay cell on 20, the flow's
  antenna diode on three (whose nets also feed a hold cell or an input buffer) and the output buffer on `tap_ready`,
  up to 264 um away with up to 36 fF of wire that the models include. The rows at the south
  and west pins are taken up by port registers, hold cells and input buffers: for 21 of them no run of fill within
  50 um holds even `sg13g2_buf_1`, and at the other three routed Metal2 of kept nets covers the new cell's pins. Four
  placements were tried (`runs/eco.rst`). Only moving cells of the release, or a new implementation that keeps rows
  free at the pins and puts the result registers by the east edge, would place them.
  The item stands in `signoff/pending`, so release 1.1 is not signed off although both sign-off verdicts pass, and
  release 1.0 remains the signed-off hand-off.
- The boundary rule's 50 um is measured as a straight line from the port's pin to the buffer's pin. Of the 134 ports
  that meet it, 38 lie more than 50 um away along the axes (at most 68.5 um), with up to 15.3 fF on the pin net at
  slow (run F2's report, `doc/boundary_ports.rst`).
- Two figures moved in the ECO for causes that were not read: hold at fast on a scan path in the residual file that
  the ECO does not touch (+0.052191 to +0.054621 ns), and `sample_ready`'s model against flat timing, now up to
  0.011 ns at slow after it got a pin buffer (0.009 ns before; limit 0.020 ns) (run F2, `runs/eco.rst`).
- The ECO's route of the result nets takes a single-threaded pass of the router of about 20 minutes (the guides of
  long nets whose paths overlap form one tile); the leg took about half an hour against two hours for the flow.
- Setup at slow holds +0.072 ns on the read loop (lane 5) and hold at fast +0.052 ns (+0.055 ns on the ECO's
  database). The file's multiplexer still
  has a `nand4_1` that drives a long wire at over 1 ns of slew (`runs/correlation.rst`); the kit has no stronger
  `nand4`. At global route hold read +0.050 ns in sign-off's view after repair had reached +0.100 ns in the flow's;
  the legalization right after that repair moved cells up to 78.1 um on C1 (3.8 um on B2), and the antenna diodes
  were placed after it (run C1's global-route row in `runs/runs.rst`).
- The flow repairs hold at the sample banks' clock pins with 0.1 ns more uncertainty than sign-off reads
  (`constraints/sagebrush_red_func.sdc`, flow only), because those inputs lost more hold to extraction than the common
  margin covers (runs R5 and B2).
- In the ECO's scratch route the clock nets are held at their rules' widths but their wider spacing is not kept
  against the new wires (sign-off's routing check holds them to the LEF's spacing, as the release's).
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
- In releases 1.0 and 1.1 the SRAM output buffers are held in place only on top-level nets (the tap and polarity
  SRAMs' 48): the sample banks' 256 carry their wrapper's hierarchy in their names, which the hold did not match.
  The head matches the names' last part and holds all 304 (trial T5's log: "304 SRAM output buffers held in place,
  256 of them the sample banks'"); no signed-off release has this yet.
- The four-state reset check (`scripts/reset_xcheck.sh`) runs in Icarus, which takes the else branch of an `if` on an
  unknown value, so an unknown that such a branch hides can be missed. It caught a missing reset on `result_valid`.
- Only L = 8 can be built by this RTL (`runs/runs.rst`, Lane count).
- The Liberty models cover the functional mode only, and shift mode is timed flat from the netlist, SPEF and
  shift-mode SDC.
- Release 1.1's figures are from run F2 at 4651d7e. The commits after it change documents, run records and
  excerpts, the layout picture, a comment of the change list, and the ECO's record figures in `runs/signoff.csv`, renewed from F2's ECO leg with
  `--record` (F2 itself compared against run D2's, within the record's tolerance). Run F1, `make signoff` of
  c3196ff (the 51-port change list), also ran both legs to SIGNOFF PASS with D1's and D2's figures.

## Documents

- `doc/specification.rst`: the specification, with the arithmetic, schedules, resets, scan, clocks, floorplan and grid
- `doc/interface.rst`: ports, stream formats, results, status codes and what is seen at the ports
- `doc/integration.rst`: integration notes
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `doc/release_notes.rst`: releases 1.1 and 1.0, their commits, contents, figures and listed misses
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
`.ci/run` does, and the boundary check on the placed database with its test on a bad input (`make boundary-placed
boundary-fault`). `make signoff` rebuilds the block from a clean checkout to GDS (`make finish`, with the shift-mode
hold stage after the clock tree), joins the supply pins of the clock cells (`make supply`), runs the whole sign-off
with `--release` and then every project script on the result (`make -k own-checks`, the boundary check included).
`make signoff-release` does the same from a finished flow. `make handoff` and `make -k handoff-check` write the
hand-off views of the signed-off database and read them back. A late change to a released layout is made by ECO
(`make eco-leg ECO_CHANGES=<change list> ECO_CONFIG=<its sign-off configuration>`, section ECO of the
specification); the head builds none. `make layout-image` draws the README's picture from the final database. `make
grt` stops the flow after global routing. `WORK` and `SIGNOFF_OUT` on make's command line choose the build and
sign-off folders, so that two builds can be signed off side by side.

Build products go to `build/`, which is not part of the repository.
