======================================================================
r26 Five RTL mends, their testbench cases, and the power of the layout
======================================================================

Five faults were reproduced at the ports of both revisions (the fifth in
``ras`` alone). Commit c2cb40d mends each at its cause, commit aea6d3b adds
a testbench case for each, and commits 8aed6fd and 6d8e1fa prove the
changed ``base`` units against release 1.1 wherever the mends leave them
equal. The mended RTL was laid out with the flow of release 1.1, missed the
``base`` power goal by 0.24 mW, and three changes of the flow were tried
against that; the third was adopted (commits d27c1bd and b65c7ca).

1 Faults and mends
==================

=====  =============================================  ==============================================
Fault  Seen at the ports                              Cause and mend
=====  =============================================  ==============================================
1      a page demap of size 3 removed only the 64 KB  the micro-TLB's demap key masked VPN[8:4] for
       block of its VPN, so 4 KB and 64 KB entries    size 2 alone; it now masks them for sizes 2
       elsewhere in its 2 MB region stayed in use     and 3
2      REQUESTS read 10 with 11 requests accepted     the request was counted when it left the
       while a translation was held                   input register; it is now counted in the
                                                      cycle after its transfer
3      one request was accepted after a completed     the new-request owner of the input cycle was
       write of CTRL.ENABLE = 0 that met a held       kept through the stall; it now gives up the
       pipeline                                       cycle while ENABLE is 0
4      a replay resolved in bypass counted in         the replay was counted as it left the input
       REPLAYS                                        register; it is now counted at PICK, where the
                                                      pass samples BYPASS, with a replay flag that
                                                      travels with each pass
5      ``ras``: with every micro-TLB entry disabled,  the fill installed nothing and its PMT entry
       a miss was walked 84 to 86 times in 4,000      was freed at S5 as if it had; the entry now
       cycles and never translated                    stays FILLED for the woken lanes, and is freed
                                                      once no woken lanes are left to replay
=====  =============================================  ==============================================

2 Testbench cases
=================

Each case failed on the RTL before c2cb40d in every revision where its
fault applies, and passes after it. Lines from the failing runs:

::

  test=demap     ERROR cycle 5083: size 3 page demap from the link: page 009a54323 walked 0 times after the demap, expected 1
  test=demap     ERROR cycle 5355: size 3 page demap from APB: page 009a54323 walked 0 times after the demap, expected 1
  test=registers ERROR cycle 12559: requests behind a held translation: REQUESTS reads 182, expected 183
  test=registers ERROR cycle 11136: enable against a held pipeline, round 0: 1 requests accepted after CTRL.ENABLE = 0 completed, xl_ready raised 0 cycles later
  test=registers ERROR cycle 10420: replay in bypass: REPLAYS reads 3, expected 2
  test=ras       ERROR cycle 111990: every micro-TLB entry disabled, round 47: request on page df6612087 not translated within 200 cycles, 13 walks

The registers run grew from 12,581 to 14,800 simulated cycles and the ras
run from 126,330 to about 130,700. With the mends, each of the 48 rounds of
the fifth case walks its page twice (the bad tag is found and the page walked
again), and the three requests after them walk once each. On the RTL before
the mends the fifth case already hangs in round 47, when the last usable
entry is disabled, so its later steps ran only on the mended RTL.

3 Equivalence against release 1.1
=================================

``make equivalence-previous`` compares each RTL file with that of commit
d37561a. The 14 unchanged files are listed by their hash, and each changed
unit of ``base`` is synthesized alone and proved against the unit of
d37561a under the condition below (4 minutes 30 seconds on this machine,
every job exit 0)::

  gifu_ctrl    exit 0     2 s  equal with cfg_enable held at 1; event_replay removed
  gifu_pass    exit 0    25 s  equal; pair_replay, status_replay and status_fill added
  gifu_pmt     exit 0    12 s  equal with data_fill_dropped held at 0; replay_open and fill_open unread
  gifu_replay  exit 0   195 s  equal; status_wake added
  gifu_utlb    exit 0    10 s  equal wherever no demap has size 3 (size 2 given to both); data_fill_dropped is 0

Each job failed once on a bad input (the condition dropped, or one gate
changed), as tools/logs records. The micro-TLB is not proved for a size-3
demap: the new unit keeps the size code 3 in its key register, which
reaches a data macro's write pins while the macro is idle, and the checker
compares macro pins in every cycle. That part of the mend (the mask of
VPN[8:4] for sizes 2 and 3) was read in the RTL, not proved. No condition
makes the top equal: the whole ``base`` netlist against the RTL of d37561a
differs at ``req_ready`` (the ENABLE mend), and REQUESTS and REPLAYS are
counted at other points.

4 Layout with the flow of release 1.1
=====================================

Both revisions were synthesized and laid out at c2cb40d with the flow of
release 1.1. Synthesis gave ``base`` 73,078 cells (70,691 before) and
``ras`` 75,755 (76,112), with 3 and 12 more registers. The units of
``base`` grew by 600 cells in the coalescer, whose source is unchanged, 700
in the replay buffer and 500 in the micro-TLB: the mapping moved, while the
mends themselves add about 20 cells. The sign-off's power check on the
final stage (``signoff run ... --only power``):

================================  ==========  ==========
Final stage, flow of 1.1          ``base``    ``ras``
================================  ==========  ==========
Setup at SS, flow (ps)            +185.2      +144.2
Hold at FF, flow (ps)             +10.0       +10.0
Design area with macros (um2)     17,656      18,241
Power, power check (mW)           162.34      162.69
Power goal (mW)                   162.1       163.1
================================  ==========  ==========

The ``base`` goal was missed by 0.24 mW. Against the af3dc7f layout of
r24, the placement buffers and the logic inverters and buffers of ``base``
drew 0.5 mW more, on 1,550 more inverters and buffers from synthesis.

5 Attempts on the power of base
===============================

The layouts kept far more setup than the goal's +60 ps, and synthesis had
aimed 5% beyond the sign-off derate. Three changes were tried, each laid
out to the final stage and judged by the power check alone:

1. Synthesis at the sign-off derate (1.05, macros 1.10, in place of 1.10
   and 1.15): 70,260 and 75,046 cells by the synthesis report.
2. Power recovery after the tree's setup repair (``repair_timing
   -recover_power 100`` with the repair's aim of 70 ps kept), before hold
   repair.
3. Both together.

=================================  ==========  ==========  ==========  ==========
Final stage                        flow 1.1    attempt 1   attempt 2   attempt 3
=================================  ==========  ==========  ==========  ==========
``base`` setup at SS, flow (ps)    +185.2      +133.3      +96.1       +86.8
``base`` design area (um2)         17,656      not read    17,591      17,503
``base`` power (mW, goal 162.1)    162.34      162.20      162.17      162.14
``ras`` setup at SS, flow (ps)     +144.2      +106.8      +85.6       +91.8
``ras`` design area (um2)          18,241      not read    18,232      18,198
``ras`` power (mW, goal 163.1)     162.69      162.80      162.74      162.86
=================================  ==========  ==========  ==========  ==========

None met the ``base`` goal. The third gives the lowest ``base`` power, the
smallest area in both revisions and a setup margin of about 27 ps over the
goal in each, and keeps the ``ras`` power goal with 0.24 mW to spare, so it
was adopted. Its groups of the ``base`` power check (``runs/breakdown/power_groups.py``)::

  Group                             Cells  Internal  Switching  Leakage  Total mW
  macro                                21     95.96       0.12    2.707     98.79
  registers                         17869     12.76       1.34    0.050     14.15
  clock tree                         2360      4.13       4.49    0.061      8.68
  placement buffers                  6693      0.80       4.99    0.013      5.80
  logic                             35690      2.13       1.29    0.042      3.46
  logic inverters and buffers       16201      0.22       1.63    0.008      1.86
  hold cells                         4251      0.23       0.23    0.001      0.47
  port buffers                       1772      0.11       0.12    0.001      0.23

With the adopted flow the sign-off's size and placement checks read
70,239 and 75,025 synthesized cells and 13,097 and 13,792 um2 of cell area
(goals 60,000, 65,250, 12,809 and 13,424). The ``base`` power goal joins
the cell and area goals on tb/pending with its best figure. Synthesis
changes the count of inverters and buffers from one RTL to the next by
more than the 0.04 mW that is missing. The whole sign-off of the adopted
flow is run r27.

6 Not checked
=============

The attempts were judged by the power check alone, not by the whole
sign-off. Attempt 1's design area was not read. The clock tree's power
rose by 0.35 mW with synthesis at the sign-off derate (attempts 1 and 3),
which was not traced further.
