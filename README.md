# Sagebrush-RED

Sagebrush-RED is the Cicada-attack residual-energy detector of a UWB secure-ranging chip. For each ranging window of
4,096 samples it rebuilds the received scrambled timestamp sequence from the channel taps at and after the first path,
subtracts it from the stored samples, correlates the residual against the pulse polarities in the 32 delay bins ahead of
the first path, and flags the window when a bin holds more energy than a set fraction of the first-path energy. It is
one flat block, `sagebrush_red`, on IHP SG13G2 at 133 MHz, with six kit SRAMs, eight replica and eight recorrelation
lanes and a 64-entry, eight-read-port register file built from flops.

![floorplan of the routed block](doc/images/sagebrush_red_floorplan.png)

The picture is release 2.0's routed block (run H2, fa9419a; `make layout-image` on H2's database drew the three
pictures byte for byte as committed from run H1, whose layout differs only in two placement statuses), with the residual file in green and the recorrelation
lanes each in a colour of their own (lane 7 shares lane 0's): the four sample banks in the south-east with their 80
um channels, the tap and polarity SRAMs on the west edge, and along the north edge the file between lanes 0 to 3
(west) and lanes 4 to 7 (east). `doc/images/sagebrush_red_boundary.png` shows the same run's placed block with the
158 pin buffers and the SRAM output buffers highlighted, and `doc/images/sagebrush_red_layout.png` its routing
(`make layout-image`, with `LAYOUT_VIEW` units, boundary or routing).

The block is flat, so it has one level: no partition or hardened block is built, no level has timing views of its
own, and sign-off times the whole layout at once.

Release 2.0 is the block's **signed-off** hand-off (`doc/release_notes.rst`): a new implementation of the same
frozen RTL (6f54d89) in which each of the 158 stream and reset ports gets a fixed buffer at its pin before global
placement (`flow/port_buffers.tcl`), held fixed through both route stages' antenna repair
(`flow/hold_pin_buffers.tcl`). Run H2, one `make signoff` of a clean checkout of fa9419a into an empty build folder
at eight threads, ended **SIGNOFF PASS** with `--release` (30 checks passed, run record 18 of 18), and every project
script passed on its database, the boundary check included: all 158 ports have a fixed buffer of their own within
46.0 um of their pins along both axes (`runs/signoff_h2.txt`, `runs/boundary_h2.txt`). The hand-off views were
written from H2's database, and every read-back check passes (`runs/handoff_h2.txt`). The release commit, 152ffc1,
differs from fa9419a only in documents, run records and the emptied pending list; run J1 judged H2's database with
its sign-off configuration and scripts: SIGNOFF PASS with `--release` and every own script passing
(`runs/signoff_j1.txt`). Against release 1.0, setup at
slow (the read loop's worst port) rose from +0.072 to +0.276 ns, the clock skew at slow fell from 0.525 to 0.471 ns,
and hold at fast went from +0.052 to +0.051 ns, 0.001 ns less.

Run L1, a `make signoff` of a clean checkout of ea34f8a (whose RTL, constraints, flow and sign-off files equal the
release commit's) into an empty build folder at eight threads, ran to its end: SIGNOFF PASS with `--release`, every
own script passing, its final DEF and netlist byte-identical to H2's and every sign-off figure equal to H2's but the
RTL simulation time (`runs/signoff_l1.txt`).

Release 2.1, which carries the window's verdict as a three-bit code of Hamming distance three in word 0 bits 7:5 by a
functional ECO on release 2.0's layout, is **not signed off** and is not a hand-off; release 2.0 remains the block's
signed-off hand-off. What exists of 2.1 is listed in `runs/release21.rst`: the RTL, model, case and bench patches in
`eco/` with their tests (`make eco-test`; `make ci` runs all of them but the run of release 2.0's expected words on the
patched RTL), the verdict fault test, which fails on release 2.0's RTL and
passes on the patched copy, and the ECO's change script (`eco/verdict.tcl`) with the generalized placement stage
(`flow/eco_place.tcl`), run so far up to a first route on H2's database, which failed. Its route, sign-off configuration, record rows,
sign-off and hand-off views are not done.

Run H1 (9280889), the same flow without the hold, had ended SIGNOFF PASS too, but two output pin buffers had been
reset from fixed to placed by the global-route stage's antenna repair, and the boundary check failed them; H2's
final layout differs from H1's only in those two buffers' placement status (the two DEF files differ in those two
lines), so every sign-off figure of H2 equals H1's. Release 1.0 (6081c62; run C1, of 24f4a3f) was the hand-off until H2, and
release 1.1 (4651d7e, run F2), an ECO that left 24 ports without a pin buffer, was never signed off; both stay
buildable from their commits.

## Targets and measured results

Every figure comes from run H2, `make signoff` of a clean checkout of fa9419a into an empty build folder at eight
threads: sign-off's checks as named, the project's scripts as `make -k own-checks` ran them on its database, and the
hand-off checks as `make -k handoff-check` ran them on the views written from it (`runs/signoff_h2.txt`,
`runs/handoff_h2.txt`, `runs/boundary_h2.txt`). Release 1.0's figure, from run C1 (repeated by F2's release leg), is
given where release 2.0 was to keep or better it. `runs/runs.rst` has every flow run.

| Target (specification) | Limit | Measured | Met | Commit, run |
|---|---|---|---|---|
| Sign-off of release 2.0 | SIGNOFF PASS with `--release` | PASS, 30 checks passed, record 18 of 18 | yes | fa9419a, sign-off, run H2 |
| Boundary: a fixed buffer of its own within 50 um along the axes of each stream and reset pin | every one of 158 ports | 158 of 158, every buffer fixed; farthest 46.0 um (`tap_data[19]`); run H1: 156 (two buffers reset from fixed by the antenna repair), release 1.1: 134 (straight line), release 1.0: 65 | yes | fa9419a, `scripts/check_boundary.tcl`, run H2 |
| Sustained window time, L = 8 | at most 131,072/L + 320 = 16,704 cycles | 16,647 cycles | yes | fa9419a, sign-off `bench`, run H2 |
| Lane count L | 6 to 10 | 8 | yes | fa9419a, sign-off `goals`, run H2 |
| Results bit-exact against the model | every result word | 12 of 12 runs on the RTL, 24 of 24 on the synthesized and final netlists | yes | fa9419a, sign-off `bench`, `gatesim`, run H2 |
| Final netlist against the RTL | every register | 6,217 of 6,217 next states proved equal, in functional mode (scan_en and test_mode low) | yes | fa9419a, sign-off `rtl`, run H2 |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | yes | fa9419a, sign-off `mutants`, run H2 |
| Coverage | 90% lines and branches | 98.8% lines, 97.9% branches | yes | fa9419a, sign-off `coverage`, run H2 |
| Standard cells | estimate 32,000 (planned size now 47,500, `runs/size.rst`), ceiling 64,000 | 47,541 cells in synthesis; 56,723 placed (968,142 um²) | estimate exceeded | fa9419a, sign-off `size`, `placement`, run H2 |
| Outline | frozen at RTL freeze: die 1,751.5 x 1,174.4 um, 3:2 from 54% starting utilization | 2,056,924 um² (1.491), 71.1% as placed (71.0% in the floorplan check) | yes | fa9419a, sign-off `goals`, floorplan check, run H2 |
| clk_core, slow corner | 7.518 ns, WNS 0 | setup +0.276 ns (release 1.0: +0.072 ns) | yes | fa9419a, sign-off `slack`, run H2 |
| Hold, every corner and mode | 0 | function: +0.230 ns at slow, +0.124 ns at typical, +0.051 ns at fast; shift: the same (release 1.0: +0.052 ns at fast) | yes | fa9419a, sign-off `slack`, run H2 |
| clk_core at typical and fast | 7.518 ns | +2.167 ns, +2.555 ns | yes | fa9419a, sign-off `slack`, run H2 |
| Read ports, one-cycle loop, slow corner | slack 0 on every port | worst +0.276 ns (port 1), best +0.703 ns (port 6); release 1.0: +0.072 ns (port 5) to +0.483 ns | yes | fa9419a, `scripts/port_report.tcl`, run H2 |
| clk_core insertion delay | at most 2.7 ns | 1.679 to 2.150 ns at slow, 1.092 to 1.418 ns at typical, 0.769 to 1.017 ns at fast | yes | fa9419a, `scripts/clock_report.tcl`, run H2 |
| clk_core skew | at most 0.6 ns | 0.471 ns at slow, 0.326 ns at typical, 0.248 ns at fast (release 1.0: 0.525, 0.412, 0.339 ns) | yes | fa9419a, `scripts/clock_report.tcl`, run H2 |
| Clock-pin slew, typical | at most 150 ps | 58.1 ps | yes | fa9419a, sign-off `clocks`, run H2 |
| Port budgets, uncertainty, derates, drivers, loads | the specification's | as written in the SDC, read back on the routed layout; port skew 0.234 ns at slow in the functional mode (at most 0.5); output setup +2.496 ns at slow | yes | fa9419a, sign-off `sdc`, `constrained`, `clocks`, `slack`, run H2 |
| Hand-off models against flat timing | within 0.020 ns at every clocked port | worst 0.015 ns (`sample_data[4]` hold at slow); result outputs within 0.001 ns, `sample_ready` 0.012 ns (release 1.0: 0.020 ns) | yes | fa9419a, `make -k handoff-check`, run H2 |
| Scan chains | about eight on clk_core, one on clk_fe | 8 of 685 to 686 flops, 1 of 609; shift simulation passes on every chain | yes | fa9419a, `scripts/scan_shift.py`, run H2 |
| TopMetal2 spacing (TM2.bR) | none drawn by the block | no TopMetal2 shape | yes | fa9419a, `scripts/check_tm2.py`, run H2 |
| Static IR drop | 3% a rail | 0.134% (1.61 mV) | yes | fa9419a, sign-off `ir`, run H2 |
| Global route | no overflow | 0 overflows, 33.9% of the resources | yes | fa9419a, run H2 |
| Routing, DRC, LVS | clean | 0 routing violations in sign-off's check; 0 DRC errors over 590 rules; LVS clean (SRAMs as black boxes) | yes | fa9419a, sign-off `routing`, `drc`, `lvs`, run H2 |
| Antennas | clean | clean | yes | fa9419a, sign-off `antenna`, run H2 |
| Power grid | every supply pin on its net, every rail fed | passes | yes | fa9419a, sign-off `grid`, run H2 |
| Electrical (slew, capacitance, fan-out, port buffers) | the kit's limits, fan-out 8, a buffer at every port | none over; no port meets logic without a buffer | yes | fa9419a, sign-off `electrical`, run H2 |
| Power | none given | 47.48 mW (workload, typical) | - | fa9419a, sign-off `power`, run H2 |

The SRAMs' timing, power and clock-pin loads come from the kit's Liberty views, so every figure that passes through
an SRAM (its read paths, the sample banks' hold, insertion at their clock pins, power) rests on those models and is
an estimate.

## Known gaps

- Boundary: the pin buffer hold after each route stage's antenna repair mends a reset that happens in the flow
  rather than avoiding it: on run H2 the global-route stage's antenna repair again left the buffers of
  `result_data[11]` and `result_data[14]` placed, at their sites, and the hold fixed them again (FLW-0984; the
  detailed-route stage's repair reset none). Why repair_antennas resets fixed cells next to its diodes was not read
  in the tool's source.
- The read loop keeps +0.276 ns at the slow corner (port 1; release 1.0 kept +0.072 ns). The file's multiplexer has no stronger
  `nand4` than `nand4_1`, and its last stage drives the long wire back to the lane; on trial T5 a loop that read
  +0.990 ns on global-route parasitics lost 1.113 ns to extraction (`runs/release2.rst`). Repair now aims 1.2 ns
  past zero, which covers the largest loss measured on T5 and F2 by 0.09 ns only.
- Hold at the fast corner is +0.051 ns, on a scan input of the tap port (release 1.0: +0.052 ns). The flow repairs hold at the sample banks' clock pins
  with 0.1 ns more uncertainty than sign-off reads (`constraints/sagebrush_red_func.sdc`, flow only), because those
  inputs lost more hold to extraction than the common margin covers (runs R5 and B2).
- The output ports' pin buffers are fixed but not dont_touch (their far nets must be buffered before them, which the
  resizer refuses on a dont_touch pin), so repair may size one; the pin buffer hold stops the flow if one changes
  cell, and on run H2 all 37 are still `sg13g2_buf_4`. `test_mode`, a constant by case analysis in both modes, has
  no buffer: the flow's port buffering leaves it out, as in release 1.0.
- Four readings came from openroad sessions whose scripts were not committed: the counts of the pin buffer hook's
  first session on run F2's synthesis (the flow's logs of T5, H1 and H2 show the same counts), T5's slow clock pin
  (96 um from its leaf's centroid), the placement status of H1's two failing buffers by stage, and the probe of the
  global-route stage's steps (run T8) (`runs/release2.rst`). The flow's own hold (FLW-0984) now logs the pin
  buffers' status after each route stage, though not step by step.
- The ECO's scratch route holds the clock nets at their rules' widths but not their wider spacing against new
  wires, and the 0.25 um clear-pin margin of the placement stage is empirical; `scripts/check_boundary.tcl`
  duplicates the wire decoding of `flow/eco_place.tcl`. The placement stage now takes a gate-level change script;
  release 1.1's port-buffer change list is built from its own commit.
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
- The four-state reset check (`scripts/reset_xcheck.sh`) runs in Icarus, which takes the else branch of an `if` on an
  unknown value, so an unknown that such a branch hides can be missed. It caught a missing reset on `result_valid`.
- Only L = 8 can be built by this RTL (`runs/runs.rst`, Lane count), and it synthesizes to 47,541 cells against the
  requirements' estimate of about 32,000 (`runs/size.rst`).
- The Liberty models cover the functional mode only, and shift mode is timed flat from the netlist, SPEF and
  shift-mode SDC.
- Release 1.1's open items (`doc/release_notes.rst`) stay with it: 24 ports without a pin buffer, a straight-line
  measure of the rule, and two figures whose movement in the ECO was not traced to a cause.
- The flow's last detailed-route pass on runs H1 and H2 reported the same five Metal2 shorts between four nets of the
  residual file (`5_route_drc.rpt`), where sign-off's routing check on the final database found none, and its DRC
  and LVS passed. Read on H1's final DEF: one reported pair, `u_residual_file/net8692` and `_05095_`, has no wire or
  pin of `net8692` within the reported box (its nearest pin lies about 6 um away), while `_05095_`'s Metal2 runs
  through it; why the router names that net was not found. A rerun of the detailed router on a copy of H1's routed
  database was started and stopped at one violation; nothing of it is used.
- Run L1 (ea34f8a) is the clean `make signoff` of release 2.0's build inputs that ran to its end; the release
  commit 152ffc1 itself was not rebuilt to its end (run H3 was stopped in detailed route). The README's figures are
  H2's (fa9419a), which L1 repeated.
- Release 2.1 is open (`runs/release21.rst`): the ECO has been placed on H2's database (trial V1), and its first
  route (trial V2) stopped at 24 spacing and short violations between rerouted `sum_q`, `product_q` and clock leaf
  nets and held wiring in the energy unit; it has no sign-off configuration or run record rows, and none of its
  sign-off, own checks on an ECO database or hand-off views exist. The verdict fault test finds 7 flips of a drain-state bin tag register on the patched copy
  that leave the energy unit in its drain with no result (a stall, not a clean word).
- The head differs from run H2's commit in documents, run records, excerpts, the generated port tables and the
  pending list, which H2's run still held with the boundary row (named after the project's boundary script, not a
  sign-off check; no check failed, so the row could not change H2's verdict) and which is now empty.
- `flow/config.mk`'s comment on the hold says that the antenna repair of both route stages resets fixed cells; only
  the global-route stage's was seen to (runs H1, H2, T8, T9). The comment is left as run, so that the flow files
  equal H2's.

## Documents

- `doc/specification.rst`: the specification, with the arithmetic, schedules, resets, scan, clocks, floorplan and grid
- `doc/interface.rst`: ports, stream formats, results, status codes and what is seen at the ports
- `doc/integration.rst`: integration notes
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `doc/release_notes.rst`: releases 2.0, 1.1 and 1.0, their commits, contents, figures and listed misses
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
`.ci/run` does, the boundary check on the placed database with its test on a bad input (`make boundary-placed
boundary-fault`), and release 2.1's patched copy with its bench, model, case, reset and verdict fault tests (the
targets of `make eco-test` but `eco-bench-stale`). The pin buffer hold's test (`make boundary-hold`) tests a build script and is run by hand. `make signoff` rebuilds the block from a clean checkout to GDS (`make finish`, with the shift-mode
hold stage after the clock tree), joins the supply pins of the clock cells (`make supply`), runs the whole sign-off
with `--release` and then every project script on the result (`make -k own-checks`, the boundary check included).
`make signoff-release` does the same from a finished flow. `make handoff` and `make -k handoff-check` write the
hand-off views of the signed-off database and read them back. A late change to a released layout is made by ECO (`make eco-synth`, then
`make eco-stage ECO_CHANGES=<change script>`); release 2.1's is `eco/verdict.tcl`, whose sign-off leg
(`make eco-leg`) has no configuration yet. `make layout-image` draws the README's picture from the final database. `make
grt` stops the flow after global routing. `WORK` and `SIGNOFF_OUT` on make's command line choose the build and
sign-off folders, so that two builds can be signed off side by side.

Build products go to `build/`, which is not part of the repository.
