========================
Release 2.0 record notes
========================

These notes keep details of release 2.0's runs that the README and the release notes leave out. Each release's
commits, runs, changes and listed misses are in the release notes, and each run is in the table of runs.

Pictures
========

The three pictures in ``doc/images`` were drawn by ``make layout-image`` from run H1's database, with ``LAYOUT_VIEW``
set to units (``sagebrush_red_floorplan.png``, the README's picture), boundary (``sagebrush_red_boundary.png``, the
placed block with the 158 pin buffers and the SRAM output buffers highlighted) and routing
(``sagebrush_red_layout.png``). The same target on run H2's database drew all three byte for byte as committed, since
H2's layout differs from H1's only in the placement status of two pin buffers.

Readings without a committed script
===================================

Four readings came from openroad sessions whose scripts were not committed (release 2.0 run record):

- the counts of the pin buffer hook's first session on run F2's synthesis, which the flow's logs of T5, H1 and H2
  show again
- T5's slow clock pin, 96 um from its leaf's centroid
- the placement status of H1's two failing pin buffers, stage by stage
- the probe of the global-route stage's steps (run T8)

The pin buffer hold (FLW-0984) now logs the pin buffers' status after each route stage, though not step by step.

Files left as run
=================

The comment on the pin buffer hold in ``flow/config.mk`` says that the antenna repair of both route stages resets
fixed cells. Only the global-route stage's repair was seen to do so (runs H1, H2, T8 and T9). The comment is left as
it was run, so that the flow files equal H2's.

``scripts/check_boundary.tcl`` repeats the wire decoding of ``flow/eco_place.tcl``.

The head and run H2's commit
============================

The head differs from fa9419a, the commit of run H2, in documents, run records, excerpts, the generated port tables
and the pending list, and in release 2.1's files: the patches and the change script in ``eco/``, the ECO's placement
stage (``flow/eco_place.tcl``, now driven by a change script) and ``flow/eco_module.py``, ``scripts/eco_design.py``,
the verdict fault test (``tests/verdict``) and the Makefile's ``eco-*`` targets. ``make ci`` now runs release 2.1's
tests and no longer the pin buffer hold's test (``make boundary-hold``). The Makefile's targets that build and sign
off release 2.0 did not change. H2's run still
held the pending list with the boundary row, which is named after the project's boundary script and not after a
sign-off check. No check failed, so the row could not change H2's verdict, and the list is now empty.
