=====================================================================
r30 ras: held FILLED entries for slots that also wait for any entry
=====================================================================

A fault of the ``ras`` walk loop, left by the mend of release 1.3, was
reproduced at the ports, mended in commits d2418c6 and 878734b and covered
by two testbench cases in commit 43b2629. The ``base`` netlist is unchanged
and proved equal to release 1.3 (commit c8ad376). The ``ras`` layout was
rebuilt by the flow in the frozen outline; the final stage's port register
ECO, which it did not need, was taken out of the build (commits 0d829fe,
ea8ceb3). Run r31 holds the sign-off.

1 Fault
=======

With no usable micro-TLB entry, a fill installs nothing and its PMT entry
stays FILLED, so that the lanes that waited on its walk take the
translation from it. Release 1.3 held such entries while a valid slot
waited on a WAIT or SENT entry. A slot that also waited for any entry
(``wait_any``, its pages outnumbering the FREE entries) waited on no
pending entry once its walks had filled, and was not woken, since a slot
with ``wait_any`` set waits for the queue to pop it. The held entries were
freed, the slot was popped, replayed all its lanes, missed on every page
and walked them all again. With fewer usable PMT entries than its pages the
slot allocated the same entries again and again and was never answered.

2 Mend
======

In the ``ras`` generate blocks of the replay unit, each slot gets an owed
flag, set when a fill or drop clears one of its wait bits and cleared when
the slot is taken for a replay. The registered ``status_wait``, which holds
the entries, now covers valid slots that are owed as well as those that
wait on a pending entry. A slot that waits for any entry and is owed is
woken while the PMT holds a FILLED entry after its fill (a new PMT output,
``entry_kept``: some entry FILLED and no fill in S0 to S4), without leaving
the wait-any queue; its lanes take the held translations, and lanes that
find no FREE entry wait for any entry again. A slot that resolves its last
lanes while queued must not be given to a new request before the queue
pops it, or the queue could hold it twice; and a pop of such a slot must
end its wake once the slot is not valid, since it decides no pass.

Three forms were synthesized (``ras``, cells by unit, and the synthesis
estimate's area):

=====================================================  ======  =========  =========
``ras`` synthesis                                      Cells   Area, um2  Registers
=====================================================  ======  =========  =========
release 1.3 (commit d46865f)                           75,260  15,131.8   18,117
parked flag from the last pass's lanes (d2418c6)       75,993  15,260.7   18,245
parked flag set while queued and valid                 77,440  15,296.6   18,245
wait-any bit reset, queued slots kept out (878734b)    75,674  15,180.9   18,181
=====================================================  ======  =========  =========

The adopted form resets the wait-any bit in ``ras`` only and leaves a slot
out of the free search while it is set, which needs no register of its own.
A first form without ``entry_kept`` woke every queued slot that was owed,
also after fills that had installed their translation; the pmt run's check
R7 then accepted new hits in 295 of 1,200 cycles against its bound of a
quarter, and failed. With ``entry_kept`` it reads 394 of 1,200, as before.

The ``base`` netlist of every form with the ``ras`` logic in generate
branches is byte-identical to release 1.3's (70,239 cells). One earlier
form, which wrote the new terms as expressions with the constant ``RAS``
inside them, gave a ``base`` netlist of 70,275 cells, equivalent but not
identical, and was dropped.

3 Testbench cases
=================

Both go on from ``ras_all_disabled_pages``, with every micro-TLB entry
disabled. ``ras_pmt_full_pages`` sends a request on 6 new pages and one
right behind it on 16, so that the second waits for any entry with 6
pages, and answers the held walks at random, 30 cycles apart; then the same
with 7 and 16 pages. ``ras_pmt_disabled_pages`` disables one more PMT entry
at a time by a PMT_TAG injection, d from 1 to 6, and after each sends a
request on 16 new pages answered the same way. Each page must be walked
once, the MMU must see one walk and one fill a page, and each 16-page
request must be answered within 6,000 cycles. On the RTL of release 1.3
(commit d46865f) the ras run fails with 23 errors, among them::

  ERROR cycle 120326: every micro-TLB entry disabled, PMT full, requests on 6 and 16 pages: 32 walks and 32 fills, expected 22 each
  ERROR cycle 121358: every micro-TLB entry disabled, PMT full, requests on 7 and 16 pages: 32 walks and 32 fills, expected 23 each
  ERROR cycle 121414: every micro-TLB entry disabled, PMT full: WALKS rose by 64, expected 45
  ERROR cycle 127674: every micro-TLB entry disabled, PMT entries disabled, 1 disabled, request on 16 pages: 1 requests unanswered after 6000 cycles, 203 walks

and 19 lines of pages walked twice. On commit 878734b all ten runs pass in
both revisions, and the upsets test passes. The cases first ran from a core
reset each, which took the ras run to 167,155 cycles, past the watchdog of
150,000 in the locked bench top; they now share the disabled micro-TLB of
the case before and read the counters once a case, and the run takes
144,895 cycles.

4 Equivalence against release 1.3
=================================

``make equivalence-previous`` now takes release 1.3 (commit d46865f) as
the reference: EQUIVALENT in 11 s, 804 outputs and 2,568 macro pins
compared, ``scan_en`` at 0. Against release 1.1's RTL
(``PREVIOUS_COMMIT=d37561a``) it ends NOT-EQUIVALENT and fails, as it must
(tools log ``eqcheck_previous.txt``). ``cmp`` finds the ``base`` netlist
byte-identical to release 1.3's.

5 Layout
========

The flow built both layouts without change of its settings. The ``base``
DEF is byte-identical to release 1.3's (85c885999c9b9318...). The ``ras``
DEF is new (a8c3fbc7a0345685...). The flow's own timing of the routed and
extracted ``ras`` design::

  final      ss setup WNS     96.9 ps  TNS        0.0 ps
  final      ff hold  WNS      9.9 ps  TNS        0.0 ps
  final      cells  logic 76774  clock 2289  hold 4553  repair 8691  taps 6162  fill 571961  macros 21

The router's DRC and antenna reports were empty, and the final stage's
port register ECO found nothing to move::

  Port registers beyond 10.0 um of their pins after routing: none

Since neither layout needs it, the final stage no longer runs
``flow/port_eco.tcl`` (commit 0d829fe), which moved one register of the
``ras`` layout of release 1.3 and stays in the tree outside the build. The
final stage run again without it on copies of both routed databases wrote
the same DEFs.
