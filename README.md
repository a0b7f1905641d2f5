# Sagebrush-RED

Sagebrush-RED is the Cicada-attack residual-energy detector of a UWB secure-ranging chip. For each ranging window of
4,096 samples it rebuilds the received scrambled timestamp sequence from the channel taps at and after the first path,
subtracts it from the stored samples, correlates the residual against the pulse polarities in the 32 delay bins ahead of
the first path, and flags the window when a bin holds more energy than a set fraction of the first-path energy. It is
one flat block, `sagebrush_red`, on IHP SG13G2 at 133 MHz, with six kit SRAMs, eight replica and eight recorrelation
lanes and a 64-entry, eight-read-port register file built from flops.

![floorplan of the routed block](doc/images/sagebrush_red_floorplan.png)

The picture is release 2.0's routed block (run H2), whose placement release 2.1 keeps, and
`doc/images/sagebrush_red_eco.png` shows release 2.1's new cells in the energy unit (run W1). The residual file is
green and lies along the north edge between
recorrelation lanes 0 to 3 (west) and 4 to 7 (east), each lane in a colour of its own (lane 7 shares lane 0's). The
four sample banks sit in the south-east with their 80 um channels, and the tap and polarity SRAMs on the west edge.

The block is flat, so it has one level: no partition or hardened block is built, and sign-off times the whole layout
at once.

## Status

Release 2.1 is the block's **signed-off** hand-off. It carries the window's verdict in word 0 bits 7:5 as a
three-bit code of Hamming distance three, made by a functional ECO on release 2.0's routed layout, with pins, outline
and insertion as release 2.0's. Run W1, one `make signoff` of a clean checkout of df5690d into an empty build folder
at eight threads, rebuilt release 2.0 with a final layout byte-identical to H2's and ended **SIGNOFF PASS** with
`--release` for it (30 passed, record 18 of 18), then ran the ECO leg on that database and ended **SIGNOFF PASS**
with `--release` for release 2.1's configuration (31 passed, frozen 6 of 6, goals 9 of 9, record 18 of 18). Every
project script passed on both databases (`runs/signoff_w1.txt`). The hand-off views were written from W1's ECO
database and passed every read-back check (`runs/handoff_w1.txt`), with LEF pins and outline byte-identical to
release 2.0's. Release 2.1 is rebuilt from its commit: `git checkout df5690d`, then `make signoff` (release 2.0's
layout and the ECO leg on it) and `make eco-handoff`.

Release 3.0, the 150 MHz speed grade with the RESTART and abort mends, is **not signed off** and not released.
Run M7 (8e5e0dd's RTL, de4c8f7's flow) passes sign-off's release runs for both grades on one database:
`sagebrush_red_150` ended **SIGNOFF PASS** with `--release` (30 checks passed, setup +0.260 ns at 6.666 ns, hold
+0.041 ns, 54.94 mW) and `sagebrush_red` too (30 passed, setup +1.112 ns at 7.518 ns), each with record 18 of 18
(`runs/signoff_m7.txt`), and its hand-off views pass every read-back check (`runs/handoff_m7.txt`). It is not
signed off, because the floorplan script fails on its final database (72.01% as placed against the plan's 72%) and
no single `make signoff` of one commit has built it: M7 is a clean clone of 8e5e0dd built to detailed placement and
resumed from its own repair stage with de4c8f7. Every other project script passes on it. Release 2.1 stays the
hand-off. The tree holds release 2.1's function as its own RTL, model and cases, and the testbench and cases are
locked at release 2.1's result words, so a release commit from before that merge fails sign-off's lock item when
judged today; release 2.1's sign-off stands on run W1.

Since 2020dd3 the RTL mends four faults at RESTART and abort that release 2.1 has: results lost with more than seven
windows in flight, polarity words lost behind a second, close RESTART, a deadlock when a RESTART waits behind a
header held in the tap port's skid buffer, and such a header dropped at an abort without a result. Since 8e5e0dd
the bound on windows in flight acts at `tap_ready`, so that a RESTART that has crossed the pins never waits for
results to leave (run record *RESTART and abort at the ports*). Ten directed runs of the testbench fail on the RTL
before their mends (bc6b373, and 2020dd3 for the four bound runs) and pass after them, and CI traces the placed
design's scan chains against the specification. Run M7 is their layout: every placed check of CI passes, global
route reached +0.35 ns with no overflow, and the router reached 0 violations in 10 iterations (70 minutes).

![mended RTL, run M7, placed cells at global route](doc/images/sagebrush_red_m7_grt.png)

Run M7's global-route database (de4c8f7, placement view, drawn by `make layout-image LAYOUT_STAGE=5_1_grt
LAYOUT_VIEW=placement`), before detailed routing. The file's region (752 to 1,436 um along the north edge) is the
one weighted by repair's growth; the routed picture below is the same database after detailed routing.

![release 3.0 candidate, run M7, routed](doc/images/sagebrush_red_release30.png)

Run M7's routed block (de4c8f7, routing view, `make layout-image`). The residual file and the lanes fill the north
half; the sample stack sits in the south-east and the tap and polarity SRAMs on the west edge, as in release 2.x.

Release 2.0 (release commit 152ffc1, run H2 of fa9419a) was the hand-off before it and stays buildable from its
commit. It is a new implementation of the frozen RTL (6f54d89) in which each of the 158 stream and reset ports has a
fixed buffer of its own at its pin, and runs L1 and W1 rebuilt its layout byte for byte.

Release 1.0 (6081c62, run C1) was the hand-off until release 2.0, and release 1.1 (4651d7e, run F2) was never signed
off. Both stay buildable from their commits. The release notes give every release's commits, runs, changes and
listed misses.

## Targets and measured results

### Release 3.0 candidate and trials (not signed off)

| Target (specification) | Limit | Measured | Met | Commit, run |
|---|---|---|---|---|
| Read ports at 6.666 ns, global route (review S1) | +1.2 ns on every port | +1.217 ns (port 1) to +1.667 ns (port 5), `scripts/port_report.tcl` on the global-route database, whose RC reads about 0.28 ns kinder than the flow's (run A1) | by the script, with 0.017 ns to spare; with the spares and the SRAM branches port 2 read +1.150 ns (run Q6, 2481690) | fce4796, run Q5 (same figures as Q2) |
| Sign-off, 150 MHz grade | SIGNOFF PASS with `--release` | PASS with `--release`, 30 passed, record 18 of 18; setup +0.260 ns, hold +0.041 ns, 54.94 mW (K1, `--record` only: +0.234 ns) | yes; the layout is not signed off (section Status) | de4c8f7, run M7 (`runs/signoff_m7.txt`) |
| Sign-off, 133 MHz grade, same database | SIGNOFF PASS with `--release` | PASS with `--release`, 30 passed, record 18 of 18; setup +1.112 ns, hold +0.041 ns, 48.86 mW | yes | de4c8f7, run M7 |
| Read ports at 6.666 ns, sign-off's extraction, slow (review S1) | 0 ns | +0.383 ns (port 0) to +1.141 ns (port 7) (K1: +0.234 to +1.155 ns) | yes, port 0 with least margin | de4c8f7, run M7, `scripts/port_report.tcl` |
| clk_core insertion means (review S4) | within 0.10 ns of 1.923, 1.250, 0.875 ns | 1.887, 1.215, 0.838 ns (slow, typical, fast) | yes | de4c8f7, run M7, `scripts/clock_report.tcl` |
| clk_core skew, all clock pins, slow | at most 0.60 ns | 0.477 ns (1.651 to 2.128 ns); K1: 0.677 ns | yes | de4c8f7, run M7 |
| Pins and outline as release 2.1's (review S4) | every pin's layer, shape and edge order | outline and 180 pin shapes equal to release 2.1's start, order kept on every edge (K1: 157 pins shuffled) | yes | de4c8f7, run M7, `scripts/pin_check.tcl` |
| Boundary, scan, TopMetal2, reset, spares on the final database | each check passes | 158 of 158; 29 of 29 (trace and shift of 9 chains); pass; 2 of 2; spare listing passes | yes | de4c8f7, run M7 |
| Utilization on the final database (plan, Area) | 54 +/- 3% at the outline, at most 72% as placed | 54.4%; **72.01%** as placed (1,437,482 of 1,996,085 um², SRAMs counted); 66.7% after detailed placement; K1: 71.4% | **no**, by 0.01 points | de4c8f7, run M7, `scripts/check_floorplan.tcl` |
| Hand-off views | every read-back check passes | LEF, obstructions, models (every clocked port within 0.020 ns of flat timing), netlist | yes | de4c8f7, run M7 (`runs/handoff_m7.txt`) |
| Standard cells at synthesis | estimate 32,000, ceiling 64,000 | 43,306 | estimate exceeded | 8e5e0dd, run M7 (sign-off `size`) |
| Read ports at 6.666 ns, after extraction | 0 ns | +0.668 ns (port 1) to +1.309 ns (port 6) with the flow's extraction, 0.27 to 0.97 ns below global route; block +0.03 ns by the flow's final report | yes, not by sign-off | fce4796, run Q5 routed |
| Read ports at 6.666 ns, every 3.0 change, global route | +1.2 ns on every port | +1.436 ns (port 5) to +1.789 ns; block +0.34 ns | by the script | f5caab6, run Q8 |
| Other paths at global route, 6.666 ns | 0 ns | +0.219 ns with the sample store's registered flags (run Q7, 57d5392, without the spares); before them -0.119 ns on the store's block compare (run Q5, fce4796), and -0.180 ns with -0.078 ns on bank 0's read (run Q6, 2481690, with the spares and SRAM branches) | on Q7 | 57d5392, run Q7 |
| Crossing, reset and scan bounds (review S5) | every set_max_delay at most 6.666 ns | 5.5 ns; fast grade's sdc check passes in the early check, fails at the old 7.5 ns | yes | 3275223, early checks on W1's placed database |
| Pin check's own test | fails on a bad input | `make own-pins` passes on W1's databases and fails on a pin moved by three tracks and on two pins swapped (on a 3.0 layout: run K1's row above) | yes | 06dfcab |
| Spare cells | about 1% of the cells | 518 spares (486 gates in 54 groups, 32 scan flops), 0.98% of 52,775 placed cells | yes | abd9ae4, run Q3 |
| Utilization with spares | 54 +/- 3% at the outline, at most 72% as placed | 54.5%, 66.4% as placed | yes | abd9ae4, run Q3 |
| clk_core cluster arrivals, tree stage, global-route parasitics | insertion at most 2.7 ns; mean within 0.10 ns of release 2.1's | median 1.948 ns, last 2.308 ns (W1: median 1.918 ns) | so far | 2481690, run Q6 |
| Standard cells at the first synthesis | estimate 32,000, ceiling 64,000 | 43,298 (44,010 with the spares and their ties) | estimate exceeded | fce4796, run Q5 |
| Directed runs at RESTART and abort (interface, sections Results, Meeting requests and Status; specification, section Resync and RESTART) | each fails before the mends and passes after | all six fail on bc6b373 (9 windows without a result; window 36's result after 28's; STS_FRAME at RESTART spacings (1, 1) to (1, 5) and (2, 1); no result for 40,000 cycles; a held header without a result) and pass on 2020dd3 | yes | c022967, `make bench` on clones of bc6b373 and 2020dd3 with c022967's bench (`runs/restart.rst`) |
| Directed runs at the bound on windows in flight (specification, section Window records; interface, Meeting requests) | each fails before the mend and passes after | restart_bound's four runs fail on 2020dd3 (sample_ready high after the clear request and W without a result; H not taken with six groups) and pass on 8e5e0dd | yes | 8e5e0dd, Verilator builds of both trees with its bench (`runs/restart.rst`) |
| Bench and clock-gate runs on the mended RTL | every run passes | 22 of 22 (`make bench`), 22 of 22 (`make gates`); sequencer safety and liveness proofs, the reset X-check and the verdict fault test pass | yes | 8e5e0dd, `make test` |
| Sign-off's function checks on the mended RTL | SIGNOFF PASS of design, bench, coverage, mutants | lock 3 of 3, design 14 of 14, bench 16 of 16 items (window 16,647 cycles), coverage 97.8% lines and 97.0% branches, mutants 28 of 30 and 18 of 20; survivors 3, 8, 90 and 94 (this RTL's draw holds no skid mutant) | yes | 8e5e0dd, sign-off `--only lock,design,bench,coverage,mutants` at three cores |
| Sign-off's surviving mutant 9 on 95b7397 (the tap port's skid RESTART take inverted) | caught by a test | sign-off's twelve runs miss it; the directed runs restart_held and restart_bound +state=run (five and six groups) fail it (19 of 22 pass); on 2020dd3's RTL restart_flight +results=flowing failed it too (16 of 18) | by the project's bench, not by sign-off's | 8e5e0dd, `make mutant-skid`; 6d4b32d |
| Scan chains of the placed design (CI) | about eight on clk_core, one on clk_fe; every flop on its chain's clock; no reset synchronizer stage | 8 chains of 721 or 722 clk_core flops, 1 of 609 clk_fe flops, 0 scan flops left out, 0 synchronizer stages in a chain (16 of 16 items); the fault target cuts a chain and drops a scan port, and the trace fails 5 items and names each | yes | CI run of 95b7397, `make scan-placed scan-fault` |
| Global route of the mended RTL, 6.666 ns | no overflow, slack 0 | 0 overflow (33.45% of the resources), worst slack +0.27 ns, 72% utilization; a trial clone of 2020dd3 at six threads (run M2) gave the same wire length (4,695,206 um) and slack | yes | 95b7397, run M3 |
| Global route with the file's region weighted for repair, 6.666 ns | no overflow, slack 0 | 0 overflow (33.63%), worst slack +0.26 ns, 72% utilization, 4,700,901 um; this placement fails the spare listing by one flop, mended by b5dad17 and de4c8f7 | yes | 529ef07, run M5 |
| Global route of the RTL with the bound at `tap_ready`, 6.666 ns | no overflow, slack 0 | 0 overflow (33.75%), worst slack +0.35 ns, 72% utilization, 4,706,244 um; CI's placed checks all pass (spare flops within 23.0 um of their registers, chains 16 of 16) | yes | de4c8f7 (8e5e0dd's RTL), run M7 |
| Detailed route of the mended RTL | 0 violations | 0 after 10 iterations (29,487, 10,616, 10,033, 1,385, 428, 153, 53, 11, 11, 0) in 70 min, then two antenna rounds (25 and 2 diodes) each routed to 0; the flow's last report holds no short; M4 (95b7397): 58 after 19 of 24, unfinished | yes | de4c8f7, run M7 (`runs/restart.rst`) |
| Bench, coverage, mutants on the 3.0 RTL | 12 runs pass; 90%; 26 of 30 and 14 of 20 | 12 of 12, window 16,647 cycles; 98.9% lines, 97.9% branches; 28 of 30, 19 of 20 | yes | fce4796, `make function` |

### Release 2.1 (signed off)

Release 2.1's rows come from run W1 (`runs/signoff_w1.txt`, `runs/handoff_w1.txt`). Every other figure comes from
run H2, `make signoff` of a clean checkout of fa9419a into an empty build folder at eight
threads: sign-off's checks as named, the project's scripts as `make -k own-checks` ran them on its database, and the
hand-off checks as `make -k handoff-check` ran them on the views written from it (`runs/signoff_h2.txt`,
`runs/handoff_h2.txt`, `runs/boundary_h2.txt`). Release 1.0's figure, from run C1 (repeated by F2's release leg), is
given where release 2.0 was to keep or better it. `runs/runs.rst` has every flow run.

| Target (specification) | Limit | Measured | Met | Commit, run |
|---|---|---|---|---|
| Sign-off of release 2.0 | SIGNOFF PASS with `--release` | PASS, 30 checks passed, record 18 of 18 | yes | fa9419a, sign-off, run H2 |
| Sign-off of release 2.0, repeated | SIGNOFF PASS with `--release` | PASS, 30 passed, record 18 of 18; final DEF and netlist byte-identical to H2's | yes | df5690d, sign-off, run W1 |
| Sign-off of release 2.1 (ECO) | SIGNOFF PASS with `--release` | PASS, 31 passed, record 18 of 18; ECO netlist proved equal to the resynthesised patched RTL (`equiv`) | yes | df5690d, sign-off, run W1 |
| Release 2.1 ECO goals (own) | 0 cells moved, at most 2 removed, 277 added, 390 nets routed again; placement, ports, pins, pin order and outline frozen | 0, 2, 277, 390; frozen 6 of 6 | yes | df5690d, sign-off `frozen`, `goals`, run W1 |
| Release 2.1 timing | setup and hold 0 | setup +0.277 ns at slow, hold +0.051 ns at fast in both modes; clk_core skew 0.470 ns at slow | yes | df5690d, sign-off `slack`, `scripts/clock_report.tcl`, run W1 |
| Release 2.1 verdict under single upsets (own) | no flagged window reads clean | 196 flips: 0 read clean, 189 flagged (21 invalid codes), 7 stall the energy unit; release 2.0: 14 of 186 read clean | yes (the stalls are a listed gap) | 08dd5f3 and CI of 8ae11eb, `make eco-fault`, `make eco-fault-release` (`runs/release21.rst`) |
| Release 2.1 scan, read ports, boundary (own) | as release 2.0's | 8 clk_core chains of 686 to 687 flops, shift passes; worst read port +0.277 ns; 158 of 158 pin buffers | yes | df5690d, own scripts, run W1 |
| Release 2.1 hand-off models against flat timing | within 0.020 ns at every clocked port | worst 0.012 ns (`sample_ready` setup at slow); every read-back check passes | yes | df5690d, `make eco-handoff-check`, run W1 |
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

Release 3.0, open:

- Utilization as placed on run M7's final database is 72.01% against the plan's 72% (1,437,482 um² of cells and
  SRAMs over 1,996,085 um² of core), so the floorplan check fails by 0.01 points and release 3.0 is not signed off. The
  cell area grew 11,732 um² over K1's (987,602 against 975,870 um²), with 384 more cells at synthesis (43,306) and the
  repair around the weighted file region. No area ECO was tried; about 300 um² would close it (for example 42 of the
  6,268 tie cells merged, or a few dozen oversized repair buffers downsized) on the routed database, followed by a
  new sign-off of both grades.
- Sign-off's bench takes at most twelve runs, all in the design description, so the ten directed runs at RESTART
  and abort run only in `make bench` and `make gates` (`tb/directed_runs.txt`). Sign-off's mutants therefore do
  not see them: on 95b7397 its mutant 9 (the tap port's skid RESTART take inverted) survived, and `make
  mutant-skid` shows the directed runs catching it. On 8e5e0dd sign-off's draw holds no such mutant.
- The bench times the FIFO clear of only the first of RESTARTs within 20 clk_fe cycles of each other, since a
  second, close RESTART waits for the first clear's release; the clear of such a second RESTART is not checked.
- CI's chain trace reads the placed database without a shift simulation (which runs on the final database in
  `make signoff`), and holds the clk_fe chain to no length, since the specification gives none.
- Run M7 was built in two steps: a clean clone of 8e5e0dd to detailed placement, then, after de4c8f7 changed the
  spare flop placement, resumed from its own saved repair stage (whose inputs de4c8f7 does not change). No single
  `make signoff` of one commit into an empty folder has been run for it.
- Read port 0 keeps +0.383 ns at 6.666 ns after sign-off's extraction on M7; hold at the fast corner is +0.041 ns
  at both grades.
- No compare register was added in the energy unit, since its paths meet at 6.666 ns, so the plan's duplicated
  compare register does not exist to be flipped by the fault test.
- Four mutants survive sign-off's draw on 8e5e0dd, within its bars: `active_q` never reset changes only the cycle
  of the first pass after a RESTART, which the locked bench does not check; `read_pending_q` stuck at 1 and the
  FIFO entry's clock-gate enable change no port at any edge (release notes, release 3.0); and lane 4's select
  enable stuck at 1 (control set), as in K1's record run.
- CI passed on a clone of 95b7397 in 57 min 26 s, held to three cores beside run M3. Earlier it passed on a clone of 8c74dc7 in 25 min 25 s, held to seven cores beside run K1, on a clone of 4ac8faf
  in 29 min 29 s and on a clone of 0694204 in 28 min 1 s, each with the machine otherwise idle, over its aim of
  about 20 minutes. At
  b8550a2 it failed the spare listing (a spare flop in sample bank 2's keep-out), which 4ac8faf fixed. `make ci`
  passed on a clone of ddcb339 (run M7's flow inputs) in 50 min 47 s, the machine otherwise idle.

Release 2.1, the hand-off:

- Margins: the read loop keeps +0.276 ns of setup at the slow corner (port 1). On trial T5 the loop lost 1.113 ns
  from global-route parasitics to extraction, and repair's margin of 1.2 ns covers that loss by 0.09 ns only. Hold at
  the fast corner is +0.051 ns, on a scan input of the tap port.
- Release 2.1's ECO routes 10 nets that the change does not touch (held neighbours at old pins whose access the
  router could not repeat), and its two complement flops sit 95 um from their placement targets on a longer clock
  leaf, within every timing limit.
- Upsets: in both releases, one upset of a bin tag register while the energy unit drains its bins can leave the unit
  in its drain with no result, and the fault test leaves such a stall by resetting the block (specification, section
  Verdict code). In release 2.0 one upset of the flag, of word 0's flag bit or of a bin tag register
  can also turn a flagged window into a clean result.
- The Liberty models cover the functional mode only. Shift mode is timed flat from the netlist, SPEF and shift-mode
  SDC.
- `test_mode`, a constant by case analysis in both modes, has no pin buffer. The output ports' pin buffers are fixed
  but not dont_touch, so repair may size one. The flow stops if one changes cell, and on run H2 all 37 are
  `sg13g2_buf_4`.
- The flow's last detailed-route pass on runs H1 and H2 reported five Metal2 shorts in the residual file that
  sign-off's routing check, DRC and LVS do not find. The cause was not found.
- Three mutants survive sign-off's testbench. `make gates` catches each, but sign-off does not count it, and it has
  not been run on the netlists. The four-state reset check runs in Icarus, which can hide an unknown behind an `if`.
- Only L = 8 can be built by this RTL, and it synthesizes to 47,541 cells against the requirements' estimate of about
  32,000.

## Documents

- Sagebrush-RED specification (`doc/specification.rst`): arithmetic, schedules, errors, resets, scan, clocks,
  floorplan and grid
- Sagebrush-RED interface (`doc/interface.rst`): ports, stream formats, results, status codes and what is seen at the
  ports
- Sagebrush-RED integration (`doc/integration.rst`): outline, power, clocks, boundary cells and hand-off views for the
  chip
- Design review (`doc/design_review.rst`): the review findings and the test or run that covers each
- Release notes (`doc/release_notes.rst`): releases 2.1, 2.0, 1.1 and 1.0, their commits, runs, changes, figures and
  listed misses
- Runs (`runs/`): the table of flow runs, a record of each run that decided something, and the history of release
  2.0's records

## Tools

The project needs the installed tools and nothing else: OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys
(with `read_slang`), Verilator 5, Icarus Verilog 13, SymbiYosys with Z3, KLayout, Python 3 with NumPy, and the IHP
SG13G2 kit in `$PDK_ROOT`. Sign-off is the installed command `signoff`, configured in `signoff/`; only its verdict
SIGNOFF PASS counts as signed off.

## Building and testing

The test command is `make test`, and CI (`.ci/run`) runs `make ci`. Build products go to `build/`, which is not part
of the repository. `WORK` and `SIGNOFF_OUT` on make's command line choose the build and sign-off folders, so that two
builds can be signed off side by side.

| Target | What it does |
|---|---|
| `make test` | the reference model's self-test, the regenerated cases, the testbench on the RTL (sign-off's twelve runs from the design description, then the ten directed runs at RESTART and abort in `tb/directed_runs.txt`), the same runs with the clock-gate checks (`make gates`), the four-state reset check, the sequencer proof and the verdict fault test (`make fault`) |
| `make ci` | `make test`, sign-off's function checks, the flow through placement, sign-off's early check on the placed database, the floorplan check, the boundary check, the spare listing and the scan chain trace on the placed database, each with its test on a bad input (`make boundary-placed boundary-fault spares-placed spares-fault scan-placed scan-fault`) |
| `make mutant-skid` | sign-off's surviving mutant 9 (the tap port's skid RESTART take inverted) applied to a copy of the RTL, with the bench's twenty-two runs, which must fail it (run by hand, outside CI) |
| `make fault-release20` | the verdict fault test on release 2.0's RTL and cases from its release commit, which succeeds only when the test sees flagged windows read clean |
| `make boundary-hold` | the pin buffer hold's test, which tests a build script and is run by hand |
| `make signoff` | rebuilds the block from a clean checkout to GDS (`make finish`, with the shift-mode hold stage after the clock tree), joins the supply pins of the clock cells (`make supply`), runs the whole sign-off with `--release` and then every project script on the result (`make -k own-checks`, the boundary check included) |
| `make signoff-release` | the same from a finished flow |
| `make handoff`, `make -k handoff-check` | write the hand-off views of the signed-off database and read them back |
| `make eco-synth ECO_DESIGN_JSON=<design description>`, `make eco-stage ECO_CHANGES=<change script>` | a late change to a released layout by ECO, as release 2.1 was made (its change script and patches stand at df5690d) |
| `make layout-image` | draws the README's picture from the final database |
| `make grt` | stops the flow after global routing |
