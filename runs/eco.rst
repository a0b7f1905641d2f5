==================================
Post-route ECO, trials on run R5
==================================

The ECO stage (``flow/eco.tcl``, ``make eco``) repairs the routed block on sign-off's own extraction: it reads the
committed function constraints with ``scan_en`` left free, each corner's SPEF from a ``signoff run --only
parasitics`` of the finished database, repairs slew, capacitance, fan-out, setup and hold, legalizes, routes the
touched nets again, and writes the variant's ``6_1_fill.odb`` for the flow's final report and GDS. It was tried on
run R5's finished database with R5's sign-off parasitics, four threads (``build/eco_test``).

Repair
======

On R5's extraction the repair gave, at the slow corner for setup and over all three corners for hold:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - before
     - setup -1.220 ns (TNS -20.7 ns), hold -0.072 ns
   * - ``repair_design``
     - 91 buffers on 109 nets (15 fan-out and 16 capacitance violations)
   * - ``repair_timing -setup``
     - 110 cells upsized, pins swapped on 44; -0.102 ns left at lane 7's ``bin_i_q[3][10]``. Rebuffering failed on
       every try (RSZ-0075), because the repair had no estimate for the nets that it changed (EST-0027)
   * - ``repair_timing -hold``
     - 72 hold buffers, hold +0.051 ns

Repair estimates the nets that it changes from the global route, so the stage now makes that estimate first and
reads the extraction over it. With that (trial X4, repair only), setup reached +0.053 ns with 22 buffers, 15 cells
upsized and pins swapped on 25, and hold +0.050 ns with 3 hold buffers; ``repair_design`` added 49 buffers on 106
nets.

With ``scan_en`` free, its own paths read -1.262 ns and 143 ns of TNS at the function clock's period; they are not
real in either mode, and the stage now leaves their setup alone.

Routing the change
==================

.. list-table::
   :header-rows: 1

   * - Trial
     - Legalization
     - Incremental global route
     - Result
   * - X1
     - every unchanged cell locked; one resized cell moved 294 um
     - flow's reserves
     - 880 nets to route; the global route was still resolving congestion after 20 minutes (GRT-0273, clock nets'
       rules dropped) and was stopped
   * - X2
     - nothing locked
     - reserves released, ``-allow_congestion``
     - 3,417 nets; global route at once; detailed route's first pass 29,505 violations
   * - X3
     - nothing locked
     - flow's reserves, ``-allow_congestion``
     - 3,796 nets; global route at once; detailed route's first pass 29,928 violations

The flow's own detailed route of R5 ended its first pass at 31,932 violations, so the router took up nearly every net
again, whatever the guides of the touched ones: the ECO's route costs about as much as the flow's. The stage keeps
X3's settings. Neither trial was routed to the end.
