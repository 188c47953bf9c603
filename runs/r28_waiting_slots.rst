=====================================================================
r28 ras: a dropped fill's PMT entry held for slots that still wait
=====================================================================

A fault of the ``ras`` walk loop, left by the mend of release 1.2, was
reproduced at the ports, mended in commit d6c398c and covered by a new
testbench case in commit 01a05f9. The ``base`` netlist is unchanged, and the
``base`` revision is proved equal to release 1.2 (commit 43452ae). The
``ras`` layout was rebuilt by the flow in the frozen outline, with one port
register moved back beside its pin by the final stage (commit 3a1270b); run
r29 holds the sign-off.

1 Fault and mend
================

With every micro-TLB entry disabled, a fill installs nothing and its PMT
entry stays FILLED so that the lanes that waited on its walk take the
translation from it. Release 1.2 freed such entries once no woken slot, no
re-entry and no replay pass up to BCAST was left. A slot whose wait bit the
fill cleared, but which still waited on another walk, was none of these, so
the entry was freed before that slot's lanes replayed, and their page was
walked again. A request of k pages so took up to k(k+1)/2 walks.

The mend adds ``status_wait`` to the replay unit: a register that is set
when a valid slot waited on a WAIT or SENT entry in the cycle before. The
top ORs it into ``replay_open``, which the PMT's ``ras`` generate block reads
to free these entries. A wait bit is set only while its entry is pending,
so a slot that waited on a walk waits from the fill's dispatch at the
latest, and in that cycle the fill is in S0, which holds the entries too;
the register's one cycle of delay is therefore covered. The same hold taken
from the slots' wait bits without the register was synthesized first:

=======================================  =============  ==============  ===========
``ras`` synthesis                        Cells          Area, um2       Spare, ps
=======================================  =============  ==============  ===========
release 1.2 (r27)                        75,025         15,113.3        3
hold from the wait bits directly         76,318         15,191.1        1
hold from the registered flag (adopted)  75,260         15,131.8        6
=======================================  =============  ==============  ===========

The direct form put a 1,024-bit OR ahead of the PMT's state update, and
synthesis grew cells in most units to meet the clock. The ``base`` netlist
of the mended RTL is byte-identical to release 1.2's (70,239 cells): the
flag is read only inside the ``ras`` generate block.

2 Testbench case
================

``ras_all_disabled_pages`` (run test=ras) disables every micro-TLB entry as
the case before it does and then sends: one request on 8 new pages whose
held walks are answered one at a time, at random, every 30 cycles; one
request with its 16 lanes on 16 new pages; and two requests of 5 and 6 new
pages side by side, the MMU answering after 20 to 60 cycles. Every page
must be walked once, and the scoreboard checks each lane's translation. On
the RTL of commit c12b53c (release 1.2) the run fails with 31 errors, among
them::

  ERROR cycle 119318: every micro-TLB entry disabled, requests on several pages, 8 pages answered 30 cycles apart: page 492637885 walked 6 times, expected once
  ERROR cycle 119379: every micro-TLB entry disabled, requests on several pages, 8 pages: WALKS reads 36, expected 8
  ERROR cycle 119444: every micro-TLB entry disabled, requests on several pages, 8 pages: FILLS reads 36, expected 8
  ERROR cycle 121089: every micro-TLB entry disabled, requests on several pages, 16 pages: page 4f97b774e walked 11 times, expected once
  ERROR cycle 121534: every micro-TLB entry disabled, requests on several pages, two requests of 5 and 6 pages: page 7fef13632 walked 2 times, expected once

The 16-page request took 105 walks there, one page 12 times, and 8 of the
11 pages of the two requests were walked 2 to 5 times. On commit 01a05f9
all ten runs pass in both revisions; the ras run lasts 137,540 cycles.

3 Equivalence against release 1.2
=================================

``make equivalence-previous`` now runs the job of the top with the RTL of
release 1.2 (commit b65c7ca) as the reference and the ``base`` netlist of
the mended RTL as the candidate. It ended EQUIVALENT in 24 s, with 804
outputs and 2,568 macro pins compared and ``scan_en`` at 0. The same
target against release 1.1's RTL (``PREVIOUS_COMMIT=d37561a``) ended
NOT-EQUIVALENT at ``apb_prdata[0]`` in 191 s and failed, as it must, since
the five mends of release 1.2 lie between (tools log
``eqcheck_previous.txt``).

4 Layout
========

Both layouts were first built by ``make signoff`` from a clean checkout of
commit 01a05f9. The ``base`` DEF is byte-identical to that of r27
(85c885999c9b9318...). The ``ras`` DEF was new (fcd84b263a595fdf...), made
by the flow without change in the frozen outline; the flow's own timing on
the routed and extracted ``ras`` design at SS gave +93.7 ps of setup (r27:
+91.8), +10.1 ps of hold at FF, and the router's DRC report was empty. The
own port register check of that layout failed at SS, TT and FF::

  FAIL  req_va[382]: port register g_lane[7].u_lane.in_va[46]$_DFF_P_ lies 10.5 um from the pin (at most 10)

Its siblings lie about 7 um from their pins. The register sat 150.44 um
from the left edge at 4_place, 150.17 after the tree, and 148.72, two rows
higher, after the routing stage's hold repair and legalisation, which may
nudge port registers. The final stage now sources ``flow/port_eco.tcl``
(commit 3a1270b): it finds the port registers as the placement stage does,
moves each one beyond 10 um to the nearest row site towards its pin whose
cells may move, holds the other port registers while the legaliser makes
room, and routes every net of a moved cell again. On the routed ``ras``
database above::

  Port register g_lane\[7\].u_lane.in_va\[46\]$_DFF_P_ moved from 10.46 to 2.08 um of its pin
  Port register ECO: 1 moved, 71 cells shifted, 154 nets routed again
  final      ss setup WNS     93.7 ps  TNS        0.0 ps
  final      ff hold  WNS     10.1 ps  TNS        0.0 ps

The router ended with 0 violations, and the port register check then
reported 0 failures at all three corners, the farthest register at 9.68 um
(``u_pass.lanes[3]``, behind ``req_mask[3]``). On the ``base`` database the
stage finds no register beyond 10 um, changes nothing, and the DEF stays
85c885999c9b9318.... The layouts of the sign-off (r29) were built again from
a clean checkout of commit d46865f: ``ras`` DEF 9ecb9174de8a14e0....

5 Probe: the counterpart of mutant 12
=====================================

Mutant 12 of release 1.2 (r27) held ``slot_wake | reentry_valid |
take_replay`` at 0 in ``replay_open`` and survived the testbench. On a
scratch copy of the mended RTL, the same three terms held at 0 (leaving
``slot_wait | pass_replay``) pass the ``ras`` run of the new testbench as
well: in every case it runs, the waking fill is still in S0 to S4, or the
woken slot's replay pass has entered, whenever the woken lanes have not yet
replayed. A woken slot waits for IN behind re-entries and link messages
only. The weakness stays listed; no test that delays a woken slot's replay
past its fill was written in this issue.
