======================
Gifu-TLB release notes
======================

Release 1.0 is described in sections 1 to 4, release 1.1 in section 5,
release 1.2 in section 6, release 1.3 in section 7 and release 1.4 in
section 8.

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

5 Release 1.1
=============

5.1 What changed
----------------

Release 1.1 recovers area and power of both revisions in the outline, pins
and locked limits of release 1.0, so that either 1.1 revision takes a 1.0
slot. Its design and flow are commit d37561a; the commits after it add
records and documents only. Against release 1.0 only the layout flow
changed: the RTL, the constraints, the synthesis script and the locked
limits are those of release 1.0. The testbench and the upsets test carry
the checks added after release 1.0 (case 3g, the re-entry counter check),
and the project's sign-off configuration carries the goals of release 1.1.
The flow's changes, each recorded with its cause:

* Leaf clock buffers that drive register clock pins alone are no longer
  ``BUFx12f`` cells: they take a ``BUFx4f`` where the slew at their
  registers stays within 60 ps at SS by the placement estimate, else a
  ``BUFx6f`` (r23, r24).
* The tree builder forms leaf clusters of up to 64 registers over 60 um,
  and aims at a clock slew of 130 ps at SS; its leaves still stay far below
  that (r24).
* Setup repair aims 10 ps above the setup goal of +60 ps at SS, and hold
  repair adds no delay where the setup slack would fall below it (r24).

5.2 Sign-off
------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran as one target from a
clean checkout of commit d37561a (run r25). Both layouts were rebuilt
(``base`` DEF fa8b331fd650584f..., ``ras`` DEF 64d7e5b5df348aa4...), the
own checks and the abstracts check passed, and the command ended as below.

==========  ====================  =============================================
Revision    Verdict               Open
==========  ====================  =============================================
``base``    SIGNOFF OPEN          goals synth_cells and cell_area_um2; every
                                  other check passed (28 passed)
``ras``     SIGNOFF OPEN          goals synth_cells and cell_area_um2; every
                                  other check passed (29 passed)
==========  ====================  =============================================

SIGNOFF OPEN is not signed off. The two goals are on the pending list with
their causes, and ``signoff run --release``, whose bars allow nothing open,
was not run: it cannot pass while they are missed. Every check that release
1.0 passed passed again. The abstracts check compared each 1.1 revision's
views with those of release 1.0, rebuilt from commit 699e404 byte-identical,
and found them equal in outline, 1,781 pins with the M7 supply pins, and
Liberty pin lists (r24).

5.3 Figures against release 1.0
-------------------------------

==============================================  ==============  ==============  ==============  ==============
Figure                                          ``base`` 1.0    ``base`` 1.1    ``ras`` 1.0     ``ras`` 1.1
                                                (r17)           (r25)           (r16)           (r25)
==============================================  ==============  ==============  ==============  ==============
Synthesized cells (goal 60,000; 65,250)         70,691          70,691          76,112          76,112
Standard-cell area, um2 (goal 12,809; 13,424)   13,482.7        13,193.6        14,131.1        13,856.0
Power at TT, workload, mW (goal 162.1; 163.1)   165.07          162.05          166.08          162.74
Setup at SS, func, ps (goal +60)                +121.7          +121.7          +124            +142.5
Hold, worst corner, ps                          +10.3           +9.7            +9.5            +9.8
Clock latency, mean at SS, ps                   373.1           377.8           369.5           395.8
Port skew, ps (at most 53.3)                    15.4            21.6            15.9            22.3
Clock pin slew at TT, ps (limit 60)             28.6            42.1            35.1            44.6
Static drop per rail                            1.27%           1.27%           1.27%           1.27%
==============================================  ==============  ==============  ==============  ==============

5.4 Known weak points
---------------------

The points of section 4 stand, except that the synthesized count now has
its own goal. In addition:

* Release 1.1 misses two of its goals in each revision: the synthesized
  cells (70,691 in ``base`` against 60,000, 76,112 in ``ras`` against
  65,250) and the standard-cell area (13,193.6 um2 in ``base`` against
  12,809, 13,856.0 in ``ras`` against 13,424). The register inverters, a
  quarter of the cells, remain: storing registers as their complement
  removes most of them, but the sign-off's RTL check then fails (r22). The
  area was attempted three ways (leaf clock buffers and clusters, fewer
  placement buffers, registers stored as their complement; r22 to r24).
* The power goals are met by small margins: 0.05 mW in ``base`` and
  0.36 mW in ``ras``, from the command's power estimate with
  typical-only macro views.
* The clock tree has changed. The insertion delay, the port skew and the
  clock pin slew are given above and in "Gifu-TLB integration notes",
  section 2.2; a chip tree balanced to release 1.0 must be balanced again.
  The two revisions no longer share one clock arrival: ``ras`` takes the
  clock 18.0 ps later than ``base`` at SS, 13.8 ps at TT and 11.7 ps at FF
  (within 2 ps in release 1.0), so a tree balanced to one revision takes
  that difference out of the other's port budgets.

6 Release 1.2
=============

6.1 What changed
----------------

Release 1.2 mends five faults of the RTL in the outline, pins and locked
limits of the earlier releases, so that either 1.2 revision takes a 1.0 or
1.1 slot. Its design and flow are commit b65c7ca; the commits after it add
the pending list, records and documents. The mends, each seen at the ports
and covered by a testbench case that failed before it (run r26):

* A page demap of size 3 removes every entry of its 2 MB region, as a
  2 MB demap, where it removed only its own 64 KB block.
* REQUESTS counts a request accepted while a translation is held, in the
  cycle after its transfer.
* No request is accepted once a write of CTRL.ENABLE = 0 has completed,
  also when the write met a held pipeline.
* A replay resolved in bypass no longer counts in REPLAYS.
* In ``ras``, a fill that finds no usable micro-TLB entry resolves the
  lanes that it wakes from its PMT entry ("Gifu-TLB specification", section
  12.2), where the page was walked again and again. Lanes of a slot that
  still waited on other walks were not covered; release 1.3 mends that
  (section 7).

The ``base`` revision is therefore no longer the RTL of the freeze. Each
changed ``base`` unit is proved equal to that of release 1.1 wherever the
mends leave it so (``make equivalence-previous``), and the other RTL files
are unchanged. Two changes of the flow came with the release, against a
power goal that the mended RTL missed with the flow of 1.1 (r26):
synthesis times at the sign-off derate instead of 5% beyond it, and setup
slack above the repair's aim of 70 ps is given back as smaller cells after
the clock tree's setup repair.

6.2 Sign-off
------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran as one target from a
clean checkout of commit 1b8a189 (run r27). Both layouts were rebuilt
byte-identical to those of r26 (``base`` DEF 85c885999c9b9318..., ``ras``
DEF 1d00200607aeffd6...), the own checks and the abstracts check passed,
and the command ended as below.

==========  ====================  =============================================
Revision    Verdict               Open
==========  ====================  =============================================
``base``    SIGNOFF OPEN          goals synth_cells, cell_area_um2 and
                                  power_mw; every other check passed (28
                                  passed)
``ras``     SIGNOFF OPEN          goals synth_cells and cell_area_um2; every
                                  other check passed (29 passed)
==========  ====================  =============================================

SIGNOFF OPEN is not signed off. The open goals are on the pending list with
their causes, and ``signoff run --release``, whose bars allow nothing open,
was not run: it cannot pass while they are missed. The abstracts check
compared each 1.2 revision's views with those of release 1.1, rebuilt
byte-identical from commit a8dd0db, and found them equal in outline, 1,781
pins with the M7 supply pins, and Liberty pin lists.

6.3 Figures against release 1.1
-------------------------------

The figures of release 1.2 are given below against those of release 1.1.

==============================================  ==============  ==============  ==============  ==============
Figure                                          ``base`` 1.1    ``base`` 1.2    ``ras`` 1.1     ``ras`` 1.2
                                                (r25)           (r27)           (r25)           (r27)
==============================================  ==============  ==============  ==============  ==============
Synthesized cells (goal 60,000; 65,250)         70,691          70,239          76,112          75,025
Standard-cell area, um2 (goal 12,809; 13,424)   13,193.6        13,097          13,856.0        13,792
Power at TT, workload, mW (goal 162.1; 163.1)   162.05          162.14          162.74          162.86
Setup at SS, func, ps (goal +60)                +121.7          +93.1           +142.5          +97.3
Hold, worst corner, ps                          +9.7            +10.0           +9.8            +9.6
Clock latency, mean at SS, ps                   377.8           378.1           395.8           400.7
Port skew, ps (at most 53.3)                    21.6            23.3            22.3            30.8
Clock pin slew at TT, ps (limit 60)             42.1            51.4            44.6            46.2
Static drop per rail                            1.27%           1.27%           1.27%           1.27%
==============================================  ==============  ==============  ==============  ==============

6.4 Known weak points
---------------------

The points of sections 4 and 5.4 stand, with the figures above. In
addition:

* The ``base`` power goal is missed by 0.04 mW (162.14 against 162.1 mW).
  The mended RTL synthesized with 2,387 more cells under the flow of 1.1
  (162.34 mW), and none of three changes of the flow reached the goal
  (r26). The ``ras`` power goal is met by 0.24 mW.
* The micro-TLB's size-3 demap is not machine-proved against release 1.1:
  the key register keeps the size code, which reaches an idle data macro's
  write pins, and the equivalence checker compares macro pins in every
  cycle. That mend was read in the RTL. No condition makes the top equal
  to release 1.1's, since the ENABLE mend acts at ``req_ready`` and
  REQUESTS and REPLAYS count at other points.
* The testbench case of a replay in bypass does not check the PA of that
  replay directly: the BYPASS write overlaps the request, so the scoreboard
  takes either PA, and the bypass pass is seen from LOOKUPS and REPLAYS.
* The case with every micro-TLB entry disabled bounds the wait for a
  translation at 200 cycles and the walks of a page at two. Those bounds
  are the testbench's; the interface states no figure for them.
* With every micro-TLB entry disabled, a PMT entry that holds a fill's
  translation was freed before the lanes of a slot still waiting on other
  walks had replayed, so their pages were walked again (mended in release
  1.3, section 7).
* Mutant 12 of ``ras`` in r27 survives the testbench: it holds the woken
  slots, the re-entries and the replay owner of S0 out of the condition
  that keeps a FILLED entry of a dropped fill, so that such an entry can
  be freed before its woken lanes replay. The case with every micro-TLB
  entry disabled allows two walks a page and does not catch it; no better
  test was written in this release, and the mutant bar (26 of 30) is met
  with 29 of 30.

7 Release 1.3
=============

7.1 What changed
----------------

Release 1.3 mends one fault of the ``ras`` walk loop in the outline, pins
and locked limits of the earlier releases, so that either 1.3 revision
takes a 1.0, 1.1 or 1.2 slot. Its RTL and testbench are commit 01a05f9 and
its flow commit d46865f; the commits after it add documents and records.

* In ``ras``, with no usable micro-TLB entry, a fill's PMT entry stays
  FILLED until no slot waits on a WAIT or SENT entry and no woken lanes are
  left to replay ("Gifu-TLB specification", section 12.2). Release 1.2
  freed it while a slot whose lanes had waited on that walk still waited on
  other walks, so those lanes walked their page again: a request on 8 pages
  took 36 walks, one on 16 pages 105. Each page of such a request was then
  walked once, and the lanes that waited on each walk took its translation
  when their slot replayed (run r28), except in a slot that also waited
  for any PMT entry, which release 1.4 mends (section 8.1). A testbench
  case with every micro-TLB entry disabled sends requests on 8, 16, and 5
  and 6 new pages and checks one walk a page; it fails on release 1.2 and
  passes on 1.3.
* The final stage of the flow moves a port register that the routing
  stage's repairs pushed beyond 10 um of its pin back beside it, as a
  scripted change of the routed database. In ``ras`` it moved one register
  from 10.46 to 2.08 um of its pin; in ``base`` it changes nothing. Release
  1.4 no longer runs it (section 8.1).

The ``base`` RTL changes only in wiring that the ``base`` logic does not
read. Its netlist is byte-identical to release 1.2's, the equivalence
checker proves it equal to the RTL of release 1.2 (``make
equivalence-previous``), and its layout is byte-identical to release 1.2's
(DEF 85c885999c9b9318...). The ``ras`` layout is new (DEF
9ecb9174de8a14e0...), made by the flow in the frozen outline.

7.2 Sign-off
------------

The whole sign-off command ran on each revision (run r29): on ``base``
within ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean
checkout of commit 01a05f9, and on ``ras`` from a clean checkout of commit
d46865f, whose ``base`` layout is the same file, after both layouts, their
own checks and the abstracts check. The ``ras`` command of the first target
was stopped: its layout predated the port register change.

==========  ====================  =============================================
Revision    Verdict               Open
==========  ====================  =============================================
``base``    SIGNOFF OPEN          goals synth_cells, cell_area_um2 and
                                  power_mw; every other check passed (28
                                  passed)
``ras``     SIGNOFF OPEN          goals synth_cells and cell_area_um2; every
                                  other check passed (29 passed, among them
                                  the frozen check against the ``base``
                                  layout)
==========  ====================  =============================================

The ``ras`` power goal is met with 162.93 mW (0.17 mW under it). In
``ras`` the rtl check proved all 787 outputs and 18,108 of 18,117
registers equal to the RTL and left 9 to 64 random runs of 20,000 cycles,
which found no difference; coverage is 99.2% of lines and 99.3% of
branches, and the mutant check caught 30 of 30 and 18 of 20 in control.

SIGNOFF OPEN is not signed off. The open goals are on the pending list with
their causes, and ``signoff run --release``, whose bars allow nothing open,
was not run. The abstracts check found the views of both 1.3 revisions
equal to each other and to those of release 1.2 in outline, 1,781 pins with
the M7 supply pins, and Liberty pin lists.

7.3 Figures against release 1.2
-------------------------------

The ``base`` figures of release 1.3 equal those of release 1.2 (r27), since
its layout is the same. The ``ras`` figures are given below.

==============================================  ==============  ==============
Figure                                          ``ras`` 1.2     ``ras`` 1.3
                                                (r27)           (r29)
==============================================  ==============  ==============
Synthesized cells (goal 65,250)                 75,025          75,260
Standard-cell area, um2 (goal 13,424)           13,792          13,819
Power at TT, workload, mW (goal 163.1)          162.86          162.93
Setup at SS, func, ps (goal +60)                +97.3           +103.4
Hold, worst corner, ps                          +9.6            +10.0
Clock latency, mean at SS, ps                   400.7           385.2
Port skew, ps (at most 53.3)                    30.8            17.6
Clock pin slew at TT, ps (limit 60)             46.2            46.8
Static drop per rail                            1.27%           1.27%
Port registers, farthest from the pin, um       8.3             9.68
==============================================  ==============  ==============

The ``ras`` clock now arrives 7.1 ps later than ``base``'s at SS (mean of
registers 385.2 against 378.1 ps; 22.6 ps in release 1.2), 5.4 ps at TT
and 4.6 ps at FF. A chip tree balanced to release 1.2's ``ras`` takes the
clock about 15 ps late for a 1.3 ``ras`` copy, which the tree
should be balanced again for ("Gifu-TLB integration notes", section 2).

7.4 Known weak points
---------------------

The points of sections 4, 5.4 and 6.4 stand, except where marked mended
there. In addition:

* The hold of a dropped fill's PMT entry reads a flag of the replay slots
  one cycle late. That this is enough rests on the specification's
  argument (section 12.2) and on the testbench; no formal proof was run.
* With every micro-TLB entry disabled, such entries stay FILLED while any
  slot waits on a walk, so under constant misses they hold PMT entries and
  new pages can wait for a free one. The testbench runs the requests of
  the new case and three single-page requests in that state; longer
  traffic in it was not run.
* Mutant 12 of release 1.2 (woken slots, re-entries and the replay owner
  of S0 held out of that condition) has a counterpart in 1.3: with the same
  three terms held at 0, the ``ras`` run of the 1.3 testbench still passes
  (a probe on a scratch copy, r28), since the fill in S0 to S4 and the
  woken slot's own replay pass covered every case it runs. The mutant check of r29 drew a different mutant on that line ('slot_wait | slot_wake' inverted), which the ras run caught; the counterpart stays listed until a test delays a woken slot's replay past its fill.

8 Release 1.4
=============

8.1 What changed
----------------

Release 1.4 mends one more fault of the ``ras`` walk loop in the outline,
pins and locked limits of the earlier releases, so that either 1.4
revision takes a 1.0 to 1.3 slot. Its RTL is commit 878734b, its testbench
commit 43b2629 and its flow commit ea8ceb3; the commits after it add
documents and records.

* In ``ras``, with no usable micro-TLB entry, a fill's PMT entry stays
  FILLED so that the lanes that waited on its walk take its translation.
  Release 1.3 freed such entries once no valid slot waited on a WAIT or
  SENT entry. A slot that also waited for any PMT entry, because its pages
  outnumbered the FREE entries, waited on no walk once its walks had
  filled and was not woken, so the held entries were freed before its
  lanes took their translations. Its pages were walked again, and when
  fewer PMT entries were usable than its pages, the request was not
  answered: with 15 usable entries a request on 16 pages was still
  unanswered after 6,000 cycles and 203 walks (run r30). Each slot now has
  an owed flag, set when a fill or a drop clears one of its wait bits;
  held entries stay FILLED while any valid slot is owed a replay, and a
  slot that waits for any entry and is owed is woken while an entry is
  held, without leaving the wait-any queue ("Gifu-TLB specification",
  sections 5.4 and 12.2). Each page of such a request is now walked once,
  also when its pages outnumber the usable PMT entries, and the request is
  answered (run r30).
* Two testbench cases, with every micro-TLB entry disabled, send a request
  on 6 (then 7) pages and one right behind it on 16, and a request on 16
  pages after 1 to 6 PMT entries have been disabled, with the walks
  answered 30 cycles apart. They check one walk and one fill a page and an
  answer within 6,000 cycles. They fail on release 1.3 (23 errors) and
  pass on 1.4.
* The final stage of the flow no longer runs the port register ECO of
  release 1.3 (``flow/port_eco.tcl``), which neither 1.4 layout needs: no
  port register of either is beyond 10 um of its pin after routing. The
  script stays in the tree outside the build; it ran from commit 3a1270b
  to commit d46865f.

The ``base`` RTL changes only inside the ``ras`` generate branches. Its
netlist is byte-identical to release 1.3's, the equivalence checker proves
it equal to the RTL of release 1.3 (``make equivalence-previous``), and
its layout is byte-identical to release 1.3's (DEF 85c885999c9b9318...).
The ``ras`` layout is new (DEF a8c3fbc7a0345685...), made by the flow in
the frozen outline.

8.2 Sign-off
------------

The whole sign-off command ran on each revision (run r31), after both
layouts, their own checks and the abstracts check, in a build of commit
254baf1, whose build inputs are those of commit ea8ceb3.

==========  ====================  =============================================
Revision    Verdict               Open
==========  ====================  =============================================
``base``    SIGNOFF OPEN          goals synth_cells, cell_area_um2 and
                                  power_mw; every other check passed (28
                                  passed)
``ras``     SIGNOFF OPEN          goals synth_cells and cell_area_um2; every
                                  other check passed (29 passed, among them
                                  the frozen check against the ``base``
                                  layout)
==========  ====================  =============================================

The ``ras`` power goal is met with 163.00 mW (0.10 mW under it). In
``ras`` the rtl check proved all 787 outputs and 18,171 of 18,181
registers equal to the RTL and left 10 to 64 random runs of 20,000 cycles,
which found no difference; coverage is 99.2% of lines and 99.3% of
branches, and the mutant check caught 30 of 30 and 18 of 20 in control,
among them a mutant of the new wait-any term, caught by the pmt run.

SIGNOFF OPEN is not signed off. The open goals are on the pending list with
their causes, and ``signoff run --release``, whose bars allow nothing open,
was not run. The abstracts check found the views of both 1.4 revisions
equal to each other and the 1.4 ``ras`` views equal to those of the 1.3
``ras`` layout, rebuilt from commit d46865f, in outline, 1,781 pins with
the M7 supply pins, and Liberty pin lists.

8.3 Figures against release 1.3
-------------------------------

The ``base`` figures of release 1.4 equal those of releases 1.2 and 1.3
(r27, r29, r31), since its layout is the same. The ``ras`` figures are
given below.

==============================================  ==============  ==============
Figure                                          ``ras`` 1.3     ``ras`` 1.4
                                                (r29)           (r31)
==============================================  ==============  ==============
Synthesized cells (goal 65,250)                 75,260          75,674
Registers                                       18,117          18,181
Standard-cell area, um2 (goal 13,424)           13,819          13,934
Power at TT, workload, mW (goal 163.1)          162.93          163.00
Setup at SS, func, ps (goal +60)                +103.4          +110.2
Hold, worst corner, ps                          +10.0           +10.0
Clock latency, mean at SS, ps                   385.2           383.0
Port skew at SS, ps (at most 53.3)              17.6            18.2
Clock pin slew at TT, ps (limit 60)             46.8            46.5
Static drop per rail                            1.27%           1.27%
Port registers, farthest from the pin, um       9.68            8.76
==============================================  ==============  ==============

The ``ras`` clock now arrives 4.9 ps later than ``base``'s at SS (mean of
registers 383.0 against 378.1 ps; 7.1 ps in release 1.3), 5.1 ps at TT
and 5.5 ps at FF. A chip tree balanced to release 1.3's ``ras`` takes the
clock within 2.2 ps of a 1.4 ``ras`` copy at SS, 0.3 ps at TT and 0.9 ps
at FF ("Gifu-TLB integration notes", section 2).

8.4 Known weak points
---------------------

The points of sections 4, 5.4, 6.4 and 7.4 stand, except where marked
mended there. In addition:

* A slot that waits for any entry and is woken because it is owed a replay
  can allocate a FREE entry in that replay ahead of older slots in the
  wait-any queue, since it replays without leaving the queue. Interface
  section 11 wakes waiting requests oldest first; no case checks the order
  of allocation in that state, and none was seen to starve.
* The owed flag, like the wait flag, is read a cycle late by the hold of
  the FILLED entries. That this suffices rests on the argument of
  specification section 12.2 and on the testbench, not on a proof.
* The new cases bound the answer of a 16-page request at 6,000 cycles.
  That bound is the testbench's; the interface states none.
* The protocol models follow the ``base`` rules; the ``ras`` walk loop
  with disabled entries is checked by the testbench only.
