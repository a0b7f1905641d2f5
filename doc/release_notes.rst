=============
Release notes
=============

Release 3.0 (in progress, not signed off)
=========================================

Release 3.0 is the block's faster speed grade: clk_core at 150 MHz at the slow corner, with the same layout to be signed
off at 133 MHz too. It is a drop-in for release 2.1 in function, cycle behaviour at the ports, outline and pins, and a
new implementation from RTL. Since 2020dd3 and 8e5e0dd the RTL also mends four faults at RESTART and abort that release
2.1 has, which change what the ports show only in those cases (below).

Release 3.0 is not signed off and not released (README, section Status). Run M7 (8e5e0dd's RTL, de4c8f7's flow)
passes sign-off's release runs for both grades on one database (``runs/signoff_m7.txt``) but misses the first two
items under Open below.

Release 2.1 stays the hand-off
------------------------------

Release 2.1's sign-off stands on run W1. It is rebuilt from its commit with ``git checkout df5690d``, then ``make
signoff`` (release 2.0's layout and the ECO leg on it) and ``make eco-handoff``. The testbench and the cases are now
locked at release 2.1's result words, so a release commit from before the merge, judged against today's lock, fails
sign-off's lock item, because its cases hold release 2.0's result words.

Release 2.1's RTL has the four faults that 2020dd3 and 8e5e0dd mend. More than seven windows in flight lose flushed results, a
second RESTART within two edges of the first can lose the polarity words sent after it, a RESTART behind a header
held in the tap port's skid buffer deadlocks the block until a reset, and a header held there at an abort returns no
result and takes no number (run record *RESTART and abort at the ports*). An engine on release 2.1 avoids them by
keeping at most seven windows unanswered, spacing RESTARTs three edges or more apart, and sending RESTART only with
the tap stream stopped at a window boundary and the previous window's polarity words sent.

Landed so far
-------------

- Release 2.1's RTL, model, case and design-description patches are merged into the tree (1253860), and ``rtl/``,
  ``model/`` and ``tests/cases/`` equal release 2.1's patched copy file for file. The ECO's patches, its
  configuration ``sagebrush_red_eco``, its 16 record rows, ``scripts/eco_design.py`` and the targets that applied
  the patches are retired. The ECO method stays for later changes (specification, section ECO).
- On the merged tree ``make fault`` reads no flagged window as clean (196 flips, 189 read flagged, 21 of them as
  invalid codes, 7 stall the energy unit), and ``make fault-release20`` sees 14 of 186 flips read clean on release
  2.0's RTL from 152ffc1, as it must. The sequencer proof reads ``red_energy_compare.sv`` and asserts that a forced
  result carries both complement copies low. Sign-off's function checks pass: lock, design, bench (12 of 12, window
  16,647 cycles), coverage and mutants (28 of 30 caught in the whole set, 18 of 20 in control).
- The functional constraints take clk_core's period from ``CORE_PERIOD_NS``, 6.666 ns by default, so the flow builds
  for 150 MHz, and synthesis aims at 6,666 ps. Configuration ``sagebrush_red`` (133 MHz) sets 7.518 ns for its
  functional mode. Configuration ``sagebrush_red_150`` includes the fast grade's locked limits and reads
  ``design_150.json``, which ``make design-check`` holds equal to ``design.json`` but for clk_core's period
  (specification, section Speed grades).
- Every ``set_max_delay`` (crossings, reset pins, ``scan_in``) is one bound of 5.5 ns in the constraints that both
  grades read (specification, section Clocks). With the earlier 7.5 ns the fast grade's sdc check failed, and with
  5.5 ns both grades' early checks pass. Release 2.1's layout uses at most 3.597 ns of the bound at the slow corner.
- Every pin and the outline are checked against release 2.1's by ``scripts/pin_check.tcl`` (``make own-pins``), which
  passes on run W1's databases and fails on a pin moved by three tracks and on two pins swapped (specification,
  section Pins).
- On the merged RTL the flow's global placement diverged (GPL-0305) in runs base0, base1 and base2 and in CI's first
  run. Its routability rounds now end at a weighted congestion of 1.16, and trial x4 and run base3 placed with it
  (run record *Release 3.0, unfinished*, section Global placement).
- The bin ring keeps a carry for each 4-bit group, so the read loop's add is a 4-bit add a group, and the carries
  are added back as a bin moves into the head, where ``head`` stays a whole sum (f6177b5, 53c3298, abac13d, e686438).
  Every term that does not need the read data is formed first, and each data bit only selects between two terms.
  The cycle behaviour is unchanged, and the lanes gain 240 flops (specification, section Recorrelation). Run Q2
  read every port at +1.217 ns or better at global route at 6.666 ns, where release 2.0's layout has +0.272 ns,
  and passed the floorplan check at 66.2% as placed. On the 3.0 RTL (fce4796) sign-off's function checks pass, the
  bench 12 of 12 with the window at 16,647 cycles and the mutants 28 of 30 and 19 of 20 in control. Its first
  synthesis (run Q5) has 43,298 standard cells, against 47,541 in release 2.x.
- The group carry registers take the bin registers' late clock (3beb10e).
- 486 spare gates in 54 groups and 32 spare scan flops, with 194 tie cells, are placed over the core for later
  metal-only changes (dd4a7d9, 8d4c6d8, abd9ae4), 0.98% of run Q3's cells. ``scripts/list_spares.tcl`` lists them
  and fails on a missing, untied or unprotected spare (specification, section Spare cells). The clk_core chains
  hold 690 or 691 flops with the spare flops, against 686 or 687.
- The clock tree hook takes a blockage only in the rows that it overlaps along x and halves a cluster whose pins
  lie on both sides of a hard blockage (ea821af). With the spares the earlier hook had built a leaf at 3.494 ns and placed a
  cluster buffer past a row end. On base3's placement the fixed hook builds the same 3,248 clock cells.
- Each SRAM clock pin has a branch of its own that joins the tree at the cluster of most of its capture registers
  (6e0b2da, 9d16f5c, 200cdc2). On release 2.0's placement (run Q4) the tap SRAM's read at the slow corner keeps
  +0.318 ns at global route instead of +0.078 ns, and the register means stay within 0.018 ns of release 2.1's.
  The planned lead of the SRAM clocks could not be held within the 0.6 ns skew limit (specification, section
  Clocks).

- The sample store keeps a fill count with registered empty and full flags, so that block available and the
  ready's ring term leave it from flops (7e4f9d3, e6be98f, 57d5392). Run Q7 met every path at global route at
  6.666 ns (+0.219 ns), where Q5 had missed by 0.119 ns on the store's block compare. No cycle changes: a bounded
  proof showed the old and new store equal (specification, section Replica).

- The spares are held where they are put: the gate groups are fixed at clear sites, and the spare flops go beside
  their legalized registers after detailed placement and are fixed there (02e0efb). CI at 03cc979 had failed the
  spare listing, because the legalizer moved a group into an SRAM keep-out and a flop 33.4 um from its register
  (run record *Release 3.0, unfinished*, section The spares' places after legalization).
- ``make signoff`` signs off both grades, 150 MHz first, and ``make record`` records both (02e0efb, 8c74dc7). The
  hand-off writes the functional constraints of both grades (21d22e5).
- Run K1, a clean clone of 8c74dc7 built with ``make finish`` into an empty folder at eight threads (route 24
  iterations, ending at one short report that sign-off does not find), then ``make record``: **SIGNOFF PASS** for
  ``sagebrush_red_150`` (28 passed; setup +0.234 ns, hold +0.0005 ns, 54.06 mW) and for ``sagebrush_red`` (29
  passed; setup +1.086 ns at 7.518 ns, 48.08 mW). Both grades' record rows come from it. Read ports after sign-off's
  extraction +0.234 (port 7) to +1.155 ns at 6.666 ns. Own checks: floorplan (54.2% at the outline, 71.4% as
  placed), boundary 158 of 158, scan 26 of 26, TopMetal2, reset 2 of 2 and the spare listing pass; the clock
  report and the pin check fail (``runs/signoff_k1.txt``).
- Every pin is now placed from release 2.1's committed start (b8550a2), since K1's pin placer shuffled 157 pins
  within their edge ranges.
- RESTART and abort (981ca9b, 2020dd3). A header is a window from its transfer, also while it waits in the tap
  port's skid buffer, and returns a flushed result at an abort. A header or packet word ahead of a RESTART leaves
  with it in one cycle. An STS word behind a second, close RESTART waits for the second realignment. Six directed
  runs of the testbench fail on bc6b373 and pass on 2020dd3, with the twelve earlier runs (18 of 18).
- The bound on windows in flight at ``tap_ready`` (8e5e0dd). The tap port adds the shadow's window and every
  buffered header to the sequencer's count and holds ``tap_ready`` high only while the sum, with a header
  crossing, is at most six, so at most seven windows are in flight and no header, cut or RESTART that has crossed
  waits for room. In 2020dd3 a RESTART behind a held header waited for results to leave, the next window's beats
  were taken and discarded meanwhile, and that window returned no result. The four runs of ``restart_bound`` fail on
  2020dd3 and pass on 8e5e0dd; ``make test`` passes (bench and gates 22 of 22), and sign-off's function checks pass
  (mutants 28 of 30 and 18 of 20).
- CI traces the placed design's scan chains against the specification (count, clock of each flop, clk_core lengths,
  no reset synchronizer stage), with a fault target (2634530). CI passed on a clone of 95b7397 (57 min 26 s on
  three cores beside run M3).

Open
----

- Run M7's final database fails the floorplan check's utilization as placed (72.01% against 72%, 1,437,482 of
  1,996,085 um²); about 300 um² less would meet it. No area change was tried.
- No release run: M7 was built to detailed placement from a clean clone of 8e5e0dd and resumed from its own repair
  stage with de4c8f7, so no single ``make signoff`` of one commit has built it. Its hand-off views exist and pass
  their read-back checks (``runs/handoff_m7.txt``); the documents' release figures are not written.
- Read port 0 keeps +0.383 ns after sign-off's extraction on M7 (K1: port 7 at +0.234 ns). Hold at the fast corner
  is +0.041 ns at both grades.
- The router's last pass on K1 and Q5 ended with a short report in the residual file that sign-off's routing check,
  DRC and LVS do not find; M7's final detailed-route report is empty. The cause on K1 and Q5 was not found.
- Five of bank 1's capture registers were placed in bank 2's channel on the spares' trial Q3; K1's placement was not
  read for this.
- On 8e5e0dd four mutants survive sign-off's draw, within its bars. Three of them survived on the earlier 3.0 RTL: ``u_sequencer.active_q`` never reset, ``u_sample_store.read_pending_q``
  stuck at 1, and the clock-gate enable of ``u_sample_fifo`` entry 1 with ``~clear_req_fe`` stuck at 1; in K1's
  record run a fourth, the lane select enable stuck at 1 (control set), survived too, within the bars. No case file
  can catch the first three. The first needs a bench change (run record *Release 3.0, unfinished*, section
  Surviving mutants).
- No compare register was added in the energy unit, since its paths meet, so the plan's duplicated compare
  register does not exist.
- Sign-off's bench takes twelve runs, so the ten directed runs run only in ``make bench`` and ``make gates``. On
  95b7397 sign-off's mutant 9 (the tap port's skid RESTART take inverted) survived there; ``make mutant-skid`` shows
  the directed runs catching it (19 of 22 pass on 8e5e0dd).
- The drain-state stall under a bin tag upset stays as in release 2.1 (specification, section Verdict code).

Release 2.1
===========

Release 2.1 hardens the window's verdict against a single upset, by a functional ECO on release 2.0's routed layout.
Run W1, one ``make signoff`` of a clean checkout of df5690d, signed it off: release 2.0's leg rebuilt H2's layout
byte for byte and ended SIGNOFF PASS with ``--release``, and the ECO leg ended SIGNOFF PASS with ``--release`` for
``signoff/sagebrush_red_eco.toml`` (31 passed, frozen 6 of 6, goals 9 of 9), with every project script passing on
both databases (``runs/signoff_w1.txt``). Its hand-off views come from W1's ECO database and passed every read-back
check (``runs/handoff_w1.txt``). Release 2.1 is the block's hand-off, in place of release 2.0.

What the chip sees change
-------------------------

- Result word 0 bits 7:5 carry the verdict as a three-bit code of Hamming distance three. Bit 7 is the flag as in
  release 2.0, and bits 6:5, which are zero in release 2.0, hold two complement copies of it. A clean window reads
  3'b011, and a flagged or forced one 3'b100. Any other value is a fault, which the chip must read as flagged
  (interface, section Verdict code in release 2.1).
- Software written for release 2.0 reads bit 7 alone. It still reads every clean and flagged word correctly, but it
  takes three of the fault codes for clean (integration notes, section Result verdict).
- Pins, outline and the clock's insertion delay are as release 2.0's. Sign-off's frozen check found pins, pin order
  and outline unchanged, and the LEF's header, pins and outline are byte-identical to release 2.0's; its
  obstructions differ where the new wires lie.

State
-----

The RTL, model, case and bench changes are patches that make applies to a copy of the design files, so that the
repository still builds release 2.0. On the patched copy the patched bench passes with every result word compared
bit for bit with the patched model, the four-state reset check passes, and the verdict fault test reads no flagged
window as clean (specification, section Verdict code). At df5690d ``make ci`` runs these tests.

The ECO's change script (``eco/verdict.tcl``) adds 277 cells on fill near their logic and removes the two gates of
release 2.0's flag decode that the new decode replaces. No other cell moves. It routes the 380 touched and new nets
and 10 held neighbours that the router met at old pins in a scratch session and splices them into the database.
Its sign-off configuration freezes placement, ports, pins, pin order and outline, and sets goals of 0 cells moved, 2
removed, 277 added and 390 nets routed again. Trial V6 recorded its figures before the release run.

Listed misses
-------------

- One upset of a bin tag register in the energy unit's drain can stall the unit with no result, as in release 2.0
  (specification, section Verdict code).
- The ECO's scratch route holds the clock nets at their rules' widths, but not at their wider spacing against new
  wires.
- The ECO routes 10 held nets again beside the touched ones (released neighbours at old pins whose access the
  router could not repeat), so it is not strictly a change of the touched nets alone.
- The two complement copies sit 95 um from their placement targets, on the first fill run whose clock pin lies
  clear of held Metal2, which lengthens the flag's clock leaf.
- The placement stage keeps new cells' pins 0.25 um clear of held wiring, an empirical margin.

Release 2.0
===========

Release 2.0 is a new implementation of the same frozen RTL (6f54d89) with a buffer of its own at every stream and
reset pin, fixed from the floorplan on, so that each of the 158 ports meets the boundary rule. Release 2.0 is
**signed off** and is the block's hand-off: its release run ended SIGNOFF PASS with ``--release``, and every project
script passed, the boundary check included. It replaces release 1.0 as the hand-off.

Commit and run
--------------

Run H2 is one ``make signoff`` of a clean checkout of commit fa9419a into an empty build folder at eight threads
(``runs/signoff_h2.txt``, ``runs/release2.rst``): the flow, the supply stage, sign-off with
``signoff/sagebrush_red.toml --release`` and the project's own scripts. Sign-off's verdict is **SIGNOFF PASS**, 30
checks passed, run record 18 of 18. Every own script passes; the boundary check finds all 158 pin buffers fixed
within 46.0 um of their pins along the axes (``runs/boundary_h2.txt``). The hand-off views were written from H2's
database, and every read-back check passes (``runs/handoff_h2.txt``, the manifest naming H2 and fa9419a). The
release commit, 152ffc1, differs from fa9419a in documents, run records, excerpts, the generated port tables and the
emptied pending list, and in no file that the build or its checks read but that list, whose boundary row (named
after the project's boundary script, not a sign-off check) could not change H2's verdict, since no check failed.
Run J1 judged H2's database again with the release commit's sign-off configuration and scripts: SIGNOFF PASS with
``--release``, 30 checks passed, record 18 of 18, and every own script passing (``runs/signoff_j1.txt``).
A clean ``make signoff`` of 152ffc1 itself (run H3) was stopped in its first detailed-route iteration, since it
could not end within the session; up to there it rebuilt H2's databases (``runs/release2.rst``). Run L1, a clean
``make signoff`` of ea34f8a, whose build inputs equal 152ffc1's, ran to its end with the same verdict, a final
layout byte-identical to H2's and every sign-off figure equal to H2's (``runs/signoff_l1.txt``). The commits after
152ffc1 leave the RTL, testbench, model, cases and flow configuration and hooks as they are, and the Makefile's
targets that build and sign off release 2.0 unchanged; release 2.1's patches and scripts are used only by the
``eco-*`` targets.

Run H1 (9280889) came before it: the same flow without the pin buffer hold, SIGNOFF PASS, but the global-route
stage's antenna repair had reset the pin buffers of ``result_data[11]`` and ``result_data[14]`` from fixed to
placed, and the boundary check failed them. fa9419a holds the pin buffers after each route stage's antenna repair
(``flow/hold_pin_buffers.tcl``) and renews the run record's slack figures from H1. H2's final DEF differs from H1's
in those two buffers' placement status only, so its sign-off figures equal H1's. Trial T5 (6ebe5ee) came before
both, and its setup miss and clock-pin slew gave the two closure changes of 1f2a621.

Releases 1.0 and 1.1 stay buildable from their commits. For release 1.0, ``git checkout 6081c62`` and ``make
signoff`` in an empty build folder build and sign off its block; for release 1.1, ``git checkout 4651d7e`` and ``make
signoff`` build release 1.0's block and run the ECO leg on it. ``make handoff`` then writes each release's views with
the arguments that its own README gives (section Building and testing).

What changed
------------

- ``flow/port_buffers.tcl``, a hook before global placement, gives each of the 158 ports an ``sg13g2_buf_2``
  (inputs) or ``sg13g2_buf_4`` (outputs) on the free site nearest its pin, within 50 um along both axes, fixed, on a
  dont_touch port net; an input's buffer is dont_touch too. The two rows along each SRAM's pin edge stay free for
  the SRAM output buffers. The flow's own port buffering still buffers ``scan_en``, ``scan_in[8:0]`` and
  ``scan_out[8:0]``.
- The tap and STS pins lie only where the channel's free rows are within reach: from 32 um below to 32 um above them
  (``flow/pins.tcl``). The other pin ranges are release 1.0's.
- The result port stays beside the energy unit; the 34 result nets cross the die to their pin buffers through
  repair's repeaters (specification, Other groups).
- All 304 SRAM output buffers are held in place, the sample banks' 256 too (``flow/connect_supplies.tcl``).
- Repair aims at a setup margin of 1.2 ns (was 0.96 ns), and a clock leaf with a pin more than 50 um from its pins'
  centroid takes ``sg13g2_buf_8`` (``flow/config.mk``, ``flow/clock_trunk.tcl``; ``runs/release2.rst``).
- ``scripts/check_boundary.tcl`` measures along both axes and runs on the placed database in the CI flow and on the
  routed one in ``make -k own-checks``; ``tests/boundary/axis_fault.tcl`` shows it failing on a bad input.
- Each pin buffer keeps its site in a database property, and ``flow/hold_pin_buffers.tcl``, after each route stage's
  antenna repair, stops the flow on a buffer that moved or changed cell and fixes again each one that the repair reset
  to placed (run H2: two, in the global-route stage); ``tests/boundary/hold_fault.tcl`` shows it on bad inputs.
- ``make signoff`` signs the flow's block off with ``--release`` and runs every own check; it runs no ECO. Release
  1.1's change list and ECO configuration stay at 4651d7e; the ECO scripts remain the block's method for a later
  change (specification, section ECO).
- The RTL did not change.

What the chip sees change
-------------------------

- Pins: the 36 tap and STS pins below lie where the channel's free rows are within reach; every other pin is where
  release 1.0 put it. From ``scripts/pin_moves.py`` on the two releases' final DEFs (run F2's release leg, which
  repeats C1, and run H1, whose final DEF equals H2's but for two placement statuses):

  .. code-block:: text

     180 signal pins, 36 moved (um, DEF units / 1000)
       clk_core         1 pins, none moved
       clk_fe           1 pins, none moved
       result_data     32 pins, none moved
       result_last      1 pins, none moved
       result_ready     1 pins, none moved
       result_valid     1 pins, none moved
       rst_core_n       1 pins, none moved
       rst_fe_n         1 pins, none moved
       sample_data     64 pins, none moved
       sample_last      1 pins, none moved
       sample_ready     1 pins, none moved
       sample_valid     1 pins, none moved
       scan_en          1 pins, none moved
       scan_in          9 pins, none moved
       scan_out         9 pins, none moved
       sts_data        16 pins, 8 moved, at most 44.10 um; was x 0.36..0.36, y 1010.52..1050.42, now x 0.36..0.36, y 1012.62..1054.62
       sts_last         1 pins, 1 moved, at most 12.60 um; was x 0.36..0.36, y 1008.42..1008.42, now x 0.36..0.36, y 1021.02..1021.02
       sts_ready        1 pins, none moved
       sts_valid        1 pins, none moved
       tap_data        32 pins, 24 moved, at most 71.40 um; was x 0.36..0.36, y 922.32..1006.32, now x 0.36..0.36, y 943.32..1048.32
       tap_first        1 pins, 1 moved, at most 8.40 um; was x 0.36..0.36, y 979.02..979.02, now x 0.36..0.36, y 987.42..987.42
       tap_ready        1 pins, 1 moved, at most 2.10 um; was x 0.36..0.36, y 997.92..997.92, now x 0.36..0.36, y 1000.02..1000.02
       tap_valid        1 pins, 1 moved, at most 2.10 um; was x 0.36..0.36, y 995.82..995.82, now x 0.36..0.36, y 997.92..997.92
       test_mode        1 pins, none moved

- Boundary cells: each of the 158 stream and reset ports now drives or is driven by one ``sg13g2_buf_2`` (inputs) or
  ``sg13g2_buf_4`` (outputs) within 46.0 um of its pin along the axes, with at most 10.9 fF of wire at slow
  (integration notes, Boundary cells). Release 1.0's first cells lay up to 1,700 um away.
- Insertion delay: clk_core reaches its registers in 1.679 to 2.150 ns at slow (release 1.0: 1.670 to 2.194 ns), with
  0.471 ns of skew (0.525 ns); the mean arrivals from which the port budgets count are in the manifest and the
  integration notes.
- Timing models: new Liberty views at the three corners from H2's database; every clocked port's arcs lie within
  0.015 ns of flat timing (release 1.0: 0.020 ns), the result outputs' within 0.001 ns, and the mean clock arrivals that the budgets count
  from moved (clk_core at slow 1.923 ns, was 1.890 ns).
- LEF and GDS: the same outline, layers and supply pins; the pins above moved, and the obstructions follow the new
  placement and routing.
- RTL: unchanged (6f54d89).

Figures
-------

From run H2 (``runs/signoff_h2.txt``), beside release 1.0's from run C1; the README's table has every target with
its limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (C1)
     - Release 2.0 (H2)
   * - sign-off
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS with ``--release``, 30 checks passed, record 18 of 18
   * - boundary (``scripts/check_boundary.tcl``)
     - 93 of 158 ports break the rule
     - none of 158 breaks it (run H1: 2, two output buffers no longer fixed)
   * - setup at slow; hold at fast
     - +0.072 ns; +0.052 ns
     - +0.276 ns; +0.051 ns
   * - read ports at slow
     - +0.072 to +0.483 ns
     - +0.276 to +0.703 ns
   * - clk_core skew at slow, typical, fast
     - 0.525, 0.412, 0.339 ns
     - 0.471, 0.326, 0.248 ns
   * - output setup at slow
     - +2.592 ns
     - +2.496 ns
   * - cells placed; standard-cell area
     - 56,455; 958,898 um²
     - 56,723; 968,142 um²
   * - wire length; power
     - 3,644,390 um; 47.28 mW
     - 3,702,368 um; 47.48 mW

Listed misses
-------------

- The read loop keeps +0.276 ns at the slow corner (port 1, release 1.0: +0.072 ns). The file's multiplexer has no
  stronger ``nand4`` than ``nand4_1``, and its last stage drives the long wire back to the lane. On trial T5 a loop
  that read +0.990 ns on global-route parasitics lost 1.113 ns to extraction (``runs/release2.rst``). Repair aims
  1.2 ns past zero, which covers the largest loss measured on T5 and F2 by 0.09 ns only.
- Hold at the fast corner is +0.051 ns, on a scan input of the tap port (release 1.0: +0.052 ns). The flow repairs
  hold at the sample banks' clock pins with 0.1 ns more uncertainty than sign-off reads
  (``constraints/sagebrush_red_func.sdc``, flow only), because those inputs lost more hold to extraction than the
  common margin covers (runs R5 and B2).
- The output ports' pin buffers are fixed but not dont_touch, because their far nets must be buffered before them,
  which the resizer refuses on a dont_touch pin. Repair may therefore size one. The pin buffer hold stops the flow if
  one changes cell, and on run H2 all 37 are still ``sg13g2_buf_4``. ``test_mode``, a constant by case analysis in
  both modes, has no buffer, because the flow's port buffering leaves it out, as in release 1.0.
- The pin buffer hold mends the antenna repair's reset of fixed cells after the fact instead of avoiding it. On run
  H2 the global-route stage's antenna repair again left the buffers of ``result_data[11]`` and ``result_data[14]``
  placed at their sites, and the hold fixed them again (FLW-0984). The detailed-route stage's repair reset none. Why
  repair_antennas resets fixed cells next to its diodes was not read in the tool's source.
- The flow's last detailed-route pass on runs H1 and H2 reported the same five Metal2 shorts between four nets of the
  residual file (``5_route_drc.rpt``). Sign-off's routing check on the final database found none, and its DRC and
  LVS passed. Read on H1's final DEF, one reported pair, ``u_residual_file/net8692`` and ``_05095_``, has no wire or
  pin of ``net8692`` within the reported box (its nearest pin lies about 6 um away), while the Metal2 of ``_05095_``
  runs through it. Why the router names that net was not found. A rerun of the detailed router on a copy of H1's
  routed database was stopped at one violation, and nothing of it is used.
- Three mutants survive sign-off's testbench: ``active_q`` of the sequencer without its reset, ``read_pending_q`` of
  the sample store stuck at 1, and the clear term of FIFO entry 1's clock-gate enable stuck at 1. Each changes
  clock-gate enables and internal state that no port shows in any cycle. With ``read_pending_q`` at 1 the capture
  gates of the four sample banks open in every cycle, and the capture flops reload the SRAM output, which changes
  only on a read. With the clear term at 1, entry 1 takes a beat that arrives as the write side sees a clear request,
  and the read side restarts at entry 0 and reaches entry 1 only after it has been written again. Without its reset,
  ``active_q`` keeps the recorrelation gates open for at most four cycles during and just after a core reset,
  stepping rings that the next window's first step loads afresh. A sign-off bench may not bind a monitor inside the
  design, so ``make gates`` repeats the bench's runs with a monitor on every kit clock gate. The FIFO entry gates must
  open exactly at the clk_fe edges that write a beat, and every clk_core gate must stay closed from a core reset until
  the next window header. It fails on a copy of the RTL with each of the three changes. Simulated beside the
  unmutated RTL in the twelve runs from an all-ones start and two random starts, the same copies changed no port (36
  of 36 runs each), while a copy whose entry 3 gate never opens differed in all 36. Sign-off's figures do not count
  ``make gates``, and it has not been run on the netlists.
- The four-state reset check (``scripts/reset_xcheck.sh``) runs in Icarus, which takes the else branch of an ``if`` on
  an unknown value, so an unknown that such a branch hides can be missed. It caught a missing reset on
  ``result_valid``.
- Only L = 8 can be built by this RTL (``runs/runs.rst``, Lane count), and it synthesizes to 47,541 cells against the
  requirements' estimate of about 32,000 (``runs/size.rst``).
- The Liberty models cover the functional mode only, and shift mode is timed flat from the netlist, SPEF and
  shift-mode SDC.
- The history of release 2.0's records (``runs/history.rst``) lists readings whose scripts were not committed and a
  flow comment left as run.

Release 1.1
===========

Release 1.1 gives the stream and reset ports of Sagebrush-RED a buffer at their pins, made by an ECO on release
1.0's routed layout. The RTL, the constraints and the flow up to the routed and filled database did not change, so
make rebuilds release 1.0's database, and the ECO is a script on it with its own sign-off configuration. Release 1.1
is not signed off: 24 of the 158 ports under the boundary rule still have no buffer within 50 um of their pins.
Release 1.0 remained the signed-off hand-off until release 2.0.

Commit and run
--------------

Run F2 is one ``make signoff`` of a clean checkout of commit 4651d7e into an empty build folder at eight threads
(``runs/signoff_f2.txt``). Its flow rebuilt release 1.0's block with run C1's figures to the last digit; its release
leg signed that block off with ``signoff/sagebrush_red.toml`` and its ECO leg signed the ECO's database off with
``signoff/sagebrush_red_eco.toml --release``. Both verdicts are **SIGNOFF PASS**, the ECO's [frozen] targets are
met, and every project script passes on both databases except the boundary check on the ECO's. The hand-off views
were written from F2's ECO database (``runs/handoff_f2.txt``, the manifest naming F2 and 4651d7e). The later commits
change documents, run records and excerpts, the layout picture, and the ECO's record figures in
``runs/signoff.csv``, which were renewed from F2's ECO leg.

Earlier runs of the same ECO with its first change list of 51 ports: run D1 (7ac67e2, its ECO leg stopped in the GDS
step), run D2 (7c2a666, the ECO leg alone on D1's database) and run F1 (c3196ff, one ``make signoff`` with both
legs at SIGNOFF PASS and 42 ports over the boundary limit).

What changed
------------

- ``make eco`` (``flow/eco_place.tcl``, ``eco_guides.tcl``, ``eco_route.tcl``, ``eco_splice.tcl``,
  ``flow/eco_nets.py``) replaces the earlier repair stage. It reads its edits from ``eco/boundary_buffers.txt``: 69
  ports get an ``sg13g2_buf_1``, ``sg13g2_buf_2`` or ``sg13g2_buf_4`` within 50 um of their pins, placed on fill where
  no routed Metal2 wire of a kept net covers the new cell's pins, with an antenna diode on each of the 33 long result
  nets. Only the fill under a new cell is taken out and only the gaps are filled again. The changed nets are routed
  in a scratch session in which every other net is special wiring, the inner nets along the port nets' old wires,
  and spliced into the patched database (``runs/eco.rst``).
- ``signoff/sagebrush_red_eco.toml`` includes the same limits and the shared part of the configuration
  (``signoff/sagebrush_red.block.toml``), freezes logic, placement, clock tree, ports, pins, pin order and outline
  against the release's routed database, and sets the ECO's goals: no cell moved or removed, at most 69 cells added
  and 138 nets routed again. Its record figures stand under ``sagebrush_red_eco`` in ``runs/signoff.csv``.
- ``make signoff`` runs the release leg and the ECO leg with their own supply, sign-off and parasitics folders;
  ``make handoff`` and the clock and read-port reports of the ECO leg take the ECO's database and extraction.
- ``scripts/check_boundary.tcl`` measures the boundary rule; it runs on the ECO's database only. On release 1.0's
  database it fails 93 of 158 ports.
- The RTL did not change.

Figures
-------

From run F2's two legs; the README's table has every target with its limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release leg
     - ECO leg
   * - sign-off
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS with ``--release``, 31 checks passed, goals 9 of 9
   * - frozen
     - -
     - 0 cells moved or removed, 69 added, 138 nets routed again
   * - boundary (``scripts/check_boundary.tcl``)
     - 93 of 158 ports break the rule (on run C1's database, which F2 rebuilt)
     - 24 of 158 break it (17 sample, 7 tap)
   * - setup at slow; hold at fast
     - +0.072 ns; +0.052 ns
     - +0.072 ns; +0.055 ns
   * - output setup at slow
     - +2.592 ns
     - +2.277 ns
   * - read ports at slow
     - +0.072 to +0.483 ns
     - +0.072 to +0.483 ns
   * - clk_core skew at slow
     - 0.525 ns
     - 0.522 ns
   * - models against flat timing, result outputs
     - up to 0.020 ns (release 1.0's views, run C1)
     - up to 0.001 ns
   * - power
     - 47.28 mW
     - 47.29 mW

Listed misses
-------------

- The boundary rule is met on 134 of 158 ports. The other 24 keep release 1.0's first cell, a hold delay cell, the
  flow's antenna diode or (``tap_ready``) an output buffer up to 264 um from the pin: for 21 of them no run of fill
  within 50 um of the pin holds even ``sg13g2_buf_1``, and at the other three routed Metal2 of kept nets covers the
  new cell's pins. Four placements were tried (``runs/eco.rst``); only moving cells of the release, or a new
  implementation that keeps rows free at the pins, would place them. The row stood in ``signoff/pending`` at 4651d7e.
- The boundary rule was measured along a straight line. Along both axes, as release 2.0 measures it, 38 of the ports
  that release 1.1 passed lie 50.2 to 68.5 um from their buffers (``runs/boundary_f2.txt``).
- Two figures moved in the ECO without a traced cause: the worst hold path at fast, whose cells and nets the ECO does
  not change, went from +0.052191 to +0.054621 ns, and the model of ``sample_ready`` differs from flat timing by up
  to 0.011 ns at slow against 0.009 ns before (``runs/eco.rst``).
- The weaknesses of release 1.0 below stand, except the models' check at its tolerance on the result port, which
  the ECO removes.

Release 1.0
===========

Release 1.0 of Sagebrush-RED, the Cicada-attack residual-energy detector of a UWB secure-ranging chip: one flat block,
``sagebrush_red``, on IHP SG13G2 at 133 MHz, with six kit SRAMs, eight replica and eight recorrelation lanes and a
64-entry, eight-read-port register file built from flops.

Commit and run
--------------

The release's figures come from run C1, one ``make signoff`` of a clean checkout of commit 24f4a3f into an empty
build folder at eight threads (``NUM_CORES = 8``, ``OR_SEED = 1``): synthesis, floorplan, placement, clock tree,
shift-mode hold, global and detailed route, fill and GDS, the supply stage, the whole sign-off and the project's own
scripts. Sign-off's verdict: **SIGNOFF PASS**, 30 checks passed, none pending, none failed
(``runs/signoff_c1.txt``). The hand-off views were written from the same database with ``make handoff`` and read back
with ``make -k handoff-check`` (``runs/handoff_c1.txt``).

The release commit, 6081c62, differs from 24f4a3f in documents, run records, pictures and excerpts
(README, ``doc/``, ``runs/*.rst`` and ``runs/*.txt``) and in two comments, in ``flow/clock_trunk.tcl`` and
``flow/macro_place.tcl``, corrected after a review; no command of the flow changed, and the constraints, RTL,
sign-off configuration, limits, pending list and run record (``runs/signoff.csv``) are the same, so ``make signoff``
there builds and judges the same block. Run D1, at 7ac67e2, whose flow is the same, rebuilt it with C1's figures to
the last digit and signed it off again.

Contents
--------

- RTL (``rtl/``, frozen at 6f54d89), the reference model (``model/``), the testbench (``tb/``), the sequencer's proof
  (``formal/``) and the clock-gate monitor runs (``make gates``).
- Constraints by mode (``constraints/``): functional and scan shift, with the sample FIFO's crossing exceptions.
- The flow (``flow/``): the OpenROAD-flow-scripts configuration and its hooks: SRAM placement and channels, the
  cluster's three placement regions, scan insertion and stitching, the clock tree with its late bin registers,
  shift-mode hold, SRAM output buffers, route reserves, layer RC per corner and the supply stage. The ECO stage
  (``make eco``) is included but ``make signoff`` does not run it.
- The sign-off configuration and limits (``signoff/``) and the run record (``runs/signoff.csv``).
- The project's own checks (``scripts/``): floorplan, clock insertion and skew, read ports, TopMetal2, scan shift and
  the four-state reset check.
- Hand-off (``make handoff``): GDS with fill cells and the SRAM layouts merged, abstract LEF, Liberty models at slow,
  typical and fast in the functional mode, the netlist with and without physical cells, SPEF at each corner, SDC by
  mode, the read-port report and a manifest; ``make -k handoff-check`` reads them back and places and times a small
  top level (``tests/handoff``).
- Documents: specification, interface, integration notes and design review (``doc/``), and a record of every flow
  run (``runs/``).

Figures
-------

From run C1 (``runs/signoff_c1.txt``, ``runs/handoff_c1.txt``); the README's table has every target with its limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run C1
   * - sign-off
     - SIGNOFF PASS: 30 checks passed (frozen, rebuilt, levels and faults not applicable); run record 18 of 18
   * - setup, clk_core at 7.518 ns
     - +0.072 ns at slow (lane 5's read loop), +2.161 ns at typical, +2.553 ns at fast
   * - hold, both modes
     - +0.199 ns at slow, +0.119 ns at typical, +0.052 ns at fast
   * - read ports, one-cycle loop at slow
     - every port met (``scripts/port_report.tcl``)
   * - clk_core insertion and skew
     - insertion 1.670 to 2.194 ns at slow, skew 0.525 ns at slow, 0.412 ns at typical, 0.339 ns at fast
       (``scripts/clock_report.tcl``)
   * - clock-pin slew at typical; port skew at slow
     - 75.0 ps (at most 150 ps); 0.192 ns in the functional mode (at most 0.5 ns)
   * - cells and area
     - 47,541 cells in synthesis; 958,898 um² of standard cells placed; die 1,751.5 x 1,174.4 um (2.057 mm²)
   * - routing
     - global route without overflow; 0 routing violations, 0 DRC errors over 862 rules, LVS clean, antennas clean
   * - static IR drop
     - 0.123% (1.47 mV) against 3% a rail
   * - power
     - 47.28 mW (workload at typical)
   * - function
     - window time 16,647 cycles (L = 8); 12 of 12 bench runs on the RTL and 24 of 24 on the synthesized and final
       netlists; every register's next state proved equal to the RTL; coverage 98.8% of lines and 97.9% of branches;
       mutants 28 of 30 and 19 of 20 in control
   * - hand-off
     - every view built; LEF, obstruction, model, netlist and top-level checks pass

Changes since run N2
--------------------

- The file and recorrelation cluster is cut into three placement regions, lanes 0 to 3 west of the file and lanes 4
  to 7 east of it, so every lane sits beside the file. On the worst read loop the return to the lane went from eight
  wire buffers to three (``runs/correlation.rst``).
- The lanes' bin registers take two more tree pads after their gates, so the loop's capture clock comes after its
  launch while staying inside the tree's spread (``runs/clock_tree.rst``).
- Repair aims at a setup margin of 0.96 ns, the 90th percentile of the measured estimate-to-extraction gap.
- Hold at the sample banks' clock pins is repaired 0.1 ns past the common uncertainty, in the flow only; run B2 had
  missed hold there by 0.009 ns at the fast corner.
- The ECO stage routes clock nets with a non-default rule whole and puts new buffers on free sites (trial X8,
  ``runs/eco.rst``); it stays out of ``make signoff``.

Known limitations
-----------------

- The SRAMs are timed and powered from the kit's Liberty views: every figure through an SRAM is an estimate, and
  DRC and LVS treat the SRAMs as black boxes.
- Only L = 8 can be built by this RTL. The block synthesizes to 47,541 cells against the requirements' estimate of
  about 32,000 (``runs/size.rst``).
- The hand-off's Liberty models cover the functional mode only; shift mode is timed flat from the netlist, SPEF and
  shift-mode SDC.
- The ECO stage has not produced a database that sign-off accepts: on run N2 its route detoured the file's select
  nets (``runs/eco.rst``).
- Three mutants survive sign-off's testbench; ``make gates`` catches each, but sign-off does not count it, and it has
  not been run on the netlists.
- The sample banks' SRAM output buffers are not held in place by name (only the tap and polarity SRAMs' 48 are).
- The four-state reset check runs in Icarus, which can hide an unknown behind an ``if``.

Listed misses
-------------

None against the limits: sign-off passes with nothing pending, and every project script passes on run C1.
Weaknesses that pass but are close, and the tests that stay listed:

- The read loop keeps +0.072 ns at the slow corner; one ``nand4_1`` of the file's multiplexer still drives a long
  wire at over 1 ns of slew (``runs/correlation.rst``).
- The hand-off models' check passes at its tolerance: ``result_data[26]`` differs from flat timing by 0.020 ns at the
  fast corner (0.021 ns on run B2, where it failed). The result port's output buffers sit by their registers: on B2
  the buffer of ``result_data[24]`` drove 318 fF of wire to its pin, which the model folds into its arc. The buffers
  belong at the pins.
- Hold at the fast corner is +0.052 ns, on a scan input in the file. At global route hold read +0.050 ns in
  sign-off's view after repair had reached +0.100 ns in the flow's; the legalization right after that repair moved
  cells up to 78.1 um (3.8 um on B2), and the antenna diodes were placed after it.
- ``make gates``, which catches the three mutants that sign-off's bench misses, is not counted by sign-off and has not
  been run on the netlists.
