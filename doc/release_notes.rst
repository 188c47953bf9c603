======================
Gifu-TLB release notes
======================

1 Release 1.0
=============

Release 1.0 hands Gifu-TLB, the L1 TLB and lane address coalescer of one
shader core, to chip integration as a flat ASAP7 block in two revisions. The
``base`` revision is the design of the RTL freeze, and the ``ras`` revision
adds tag parity for the data-centre SKU. Both share one outline, one set of
pins and 21 SRAM macros, and either can take the block's place in the
floorplan. How to use the views is given in "Gifu-TLB integration notes".

This is a draft. It becomes the release note when both revisions have
passed the release runs of the sign-off command, and the release commit is
then named here.

2 Contents
==========

Each revision ships the views below, built by ``make views`` from its routed
layout into ``build/REVISION/views``.

===========  =====  ========================================================
View         Files  Contents
===========  =====  ========================================================
GDS          1      the routed layout, with the SRAM macros as empty cells
LEF          1      the abstract, with M7 supply pins
Liberty      3      timing models at SS, TT and FF
Netlist      1      Verilog of the routed design, scan chains stitched
SPEF         3      parasitics for SS, TT and FF, from one extraction
SDC          2      constraints of the ``func`` and ``shift`` modes
===========  =====  ========================================================

The release also carries the runs table ("Gifu-TLB runs") with the record of
each run and the figures of the recorded sign-off runs.

3 Sign-off
==========

The sign-off verdict of each revision is given below.

==========  ====================  =============================================
Revision    Verdict               Run
==========  ====================  =============================================
``base``    SIGNOFF PASS          r14 (seed 2), layout of r12 (commit 2e824c9),
                                  RTL of commit 53489cf
``ras``     SIGNOFF FAIL          r15 (seed 2), layout of commit fb33fdf, RTL
                                  of commit 72b1280: 29 checks passed, and the
                                  faults check met a planted patch that no
                                  longer applied (fixed since)
==========  ====================  =============================================

Both verdicts come from runs before the release runs. A whole run of
``ras`` and the release runs (``signoff run --release`` on both revisions
from a clean checkout of the release commit) are still to come.

4 Known weak points
===================

The following limits are known at this release.

* Forward progress is not guaranteed when requests thrash far beyond the
  TLB's reach. Traffic with realistic locality completes ("Gifu-TLB
  specification", section 5.7).
* Mutants survive the testbench in both revisions. Mutant 91 is proved
  equivalent at the MMU link's outputs, not at the block's ports, and
  mutant 94 is proved to leave the PMT's state unchanged. Mutant 102 (103
  in ``ras``) holds a counter's clock gate open and changes only power.
  Of the mutants drawn with seed 2, mutant 7 of ``base`` (8 of ``ras``)
  is proved equivalent at the APB port under the APB rules. Mutant 6 of
  ``base`` (27 of ``ras``) is killed by a directed hazards case that
  reaches its window at 2 of 17 offsets in each of 16 rounds, and mutant 8
  of ``base`` by the data parity case of the ras run. These two kills were
  shown on a rebuild of the command's mutated netlists against the
  testbench, not by a run of the command with seed 2.
* In ``ras``, upsets of VALID and of the PMT state bits are tested by
  deposit in the RTL (``make upsets``), not from the ports. An upset that
  makes a FREE PMT entry look WAIT or SENT keeps STATUS.IDLE at 0 until a
  core reset ("Gifu-TLB specification", section 12.6). An upset that clears
  the poisoned bit of an entry already poisoned is not tested.
* The SRAM macros have typical-only views, so slack through them, their
  power and the static drop are estimates.
* The sign-off DRC samples windows of the die. At r14 and r15 it ran on
  88 of 440, drawn with seed 2.
* The synthesized count of 70,691 cells (``base``) is 41% above the
  estimate of 50,000 cells, and ``ras`` adds 5,421 against the 4,000
  planned.
