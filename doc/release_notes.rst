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

Release 1.0 is commit 699e404. Both revisions passed the release runs of
the sign-off command on a clean clone of that commit.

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

The sign-off verdict of each revision is given below. Both runs used the
default seed and the release bars, with nothing pending, on layouts that the
release commit rebuilds byte-identical.

==========  ====================  =============================================
Revision    Verdict               Run
==========  ====================  =============================================
``base``    SIGNOFF PASS          r17, release run at commit 699e404, layout
                                  of r12 (commit 2e824c9), RTL of the freeze
                                  (commit 53489cf)
``ras``     SIGNOFF PASS          r16, release run at commit 699e404, layout
                                  of commit fb33fdf, RTL of commit 72b1280
==========  ====================  =============================================

Before the release, each revision ran the whole sign-off with seed 2, which
draws other mutants and DRC windows: ``base`` passed (r14), and ``ras``
passed every check but its faults check, whose planted patch no longer
applied (r15). The patch was brought up to date, and the release run of
``ras`` passed the faults check with it. ``make signoff`` was not run as one
target for the release. Its steps ran one by one on the clean clone, with
the two release runs overlapped. After the release, the target ran as one
from a clean checkout of commit 72f82df, which changes only documents
against the release commit (run r19): it rebuilt both layouts
byte-identical and ended in SIGNOFF PASS for both revisions, in sequence.

4 Known weak points
===================

The following limits are known at this release.

* Forward progress is not guaranteed when requests thrash far beyond the
  TLB's reach. Traffic with realistic locality completes ("Gifu-TLB
  specification", section 5.7).
* Mutants of the default draw survive the testbench in both revisions.
  Mutant 91 of ``base`` (92 of ``ras``) is proved equivalent at the MMU
  link's outputs, not at the block's ports, and mutant 94 of ``base`` is
  proved to leave the PMT's state unchanged. Mutant 102 of ``base`` (103 of
  ``ras``) holds a counter's clock gate open and changes only power.
  Of the mutants drawn with seed 2, mutant 7 of ``base`` (8 of ``ras``)
  is proved equivalent at the APB port under the APB rules. Mutant 6 of
  ``base`` (27 of ``ras``) is killed by a directed hazards case that
  reaches its window at 2 of 17 offsets in each of 16 rounds (after the
  release, the case also checks from the counters that each round decides
  the re-entry ahead of, inside and behind the FILLED window), and mutant 8
  of ``base`` by the data parity case of the ras run, as the command's
  mutant check with seed 2 showed on the release commit (run r18).
* In the release run of ``ras``, the rtl check, which compares the routed
  netlist with the RTL, left 10 of 57,679 compare points (the registers'
  PMT tag error flags) on 20,000 random cycles instead of a proof.
* In ``ras``, upsets of VALID and of the PMT state bits are tested by
  deposit in the RTL (``make upsets``), not from the ports. An upset that
  makes a FREE PMT entry look WAIT or SENT keeps STATUS.IDLE at 0 until a
  core reset ("Gifu-TLB specification", section 12.6). An upset that clears
  the poisoned bit of an entry already poisoned is not tested in release
  1.0; case 3g of the upsets test, added after it, tests it and passes.
* The SRAM macros have typical-only views, so slack through them, their
  power and the static drop are estimates.
* The sign-off DRC samples windows of the die. It ran on 88 of 440 in
  each run, drawn with seed 2 at r14 and r15 and with the default seed at
  the release runs. After the release, DRC-only runs with seeds 3, 4 and 5
  (r20) found no violation in either revision; the overlap of the draws is
  not counted.
* The synthesized count of 70,691 cells (``base``) is 41% above the
  estimate of 50,000 cells, and ``ras`` adds 5,421 against the 4,000
  planned.
