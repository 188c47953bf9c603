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
passed sign-off. The release commit is RAS-FIGURE.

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
``base``    SIGNOFF PASS          r07, layout of commit 1dee882, RTL of commit
                                  53489cf
``ras``     RAS-FIGURE            RAS-FIGURE
==========  ====================  =============================================

4 Known weak points
===================

The following limits are known at this release.

* Forward progress is not guaranteed when requests thrash far beyond the
  TLB's reach. Traffic with realistic locality completes ("Gifu-TLB
  specification", section 5.7).
* Two mutants survive the testbench. Mutant 91 is proved equivalent at the
  MMU link's outputs, not at the block's ports. Mutant 94 is argued
  equivalent by reading, and the induction attempts did not decide.
* The SRAM macros have typical-only views, so slack through them, their
  power and the static drop are estimates.
* The sign-off DRC samples windows of the die. At r07 it ran on 88 of 440.
* The synthesized count of 70,691 cells (r07) is 41% above the estimate of
  50,000 cells.
