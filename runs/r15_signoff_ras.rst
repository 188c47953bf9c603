=====================================================
r15 Whole sign-off of the ras revision, port buffers
=====================================================

Run r13 failed the electrical check on one input port, ``req_valid``, that
the setup repair had left without a buffer. Commit fb33fdf puts a buffer
back on every signal port that a repair leaves bare, and the ``ras`` layout
was built again from the clock tree stage (DEF c9717dfcf904de3c..., GDS
c4620948416d62ff...). ``make signoff-command REVISION=ras THREADS=8
SIGNOFF_ARGS="--record --seed 2"`` then ran the whole sign-off at commit
11e6f54, with the same seed as r13, so the same mutants and DRC windows. It
took 152 minutes, the last hour beside the base run r14.

.. image:: img/r15_ras_final_layout.png
   :width: 100%

The picture is the routed ``ras`` layout; runs/img also holds its
congestion map (r15_ras_final_congestion.png).

1 Verdict
=========

Twenty-nine checks passed, the electrical check and the frozen check among
them, and one ended in error:

::

    PASS  frozen       4 of 4 items passed, 775 s
    PASS  electrical   13 of 13 items passed, 1502 s
    PASS  slack        42 of 42 items passed, 1509 s
    PASS  mutants      2 of 2 items passed, 3194 s
    PASS  clocks       16 of 16 items passed, 8383 s
    PASS  sdc          21 of 21 items passed, 8386 s
    ERROR faults       1 of 2 items passed, 314 s
            error demap_frees_filled_entry: patch exited with 1: 1 out of 2 hunks FAILED
    SIGNOFF FAIL gifu_tlb-ras (not signed off): 29 passed; failed: faults; not applicable: antenna, rebuilt, levels, record

The planted F1 fault could not be applied: the fix for review case U1
(commit 72b1280) added a branch beside the demap in the ``ras`` state
update, and the patch's second hunk no longer matched. Commit 7c70589
brings the patch up to the current RTL. The hazards run fails on it in both
revisions ("walk id 0 reused while its walk is outstanding"), and
``signoff run ... -D revision=ras --only faults`` then passed 2 of 2 (a
partial run, SIGNOFF PARTIAL). The ``ras`` revision is not signed off until
a whole run passes.

The timing audit of each mode at SS ran from 14:12 to 16:07, 115 minutes of
its 120-minute limit. The configuration now sets ``patience = 10``.

The mutants of seed 2 left the same two survivors as r13, with the
testbench of that commit. Mutant 8 is proved equivalent at the APB port
under the APB rules (``make mutant8``, commit 30fe989), and mutant 27 is
killed by a directed case of the hazards run (commit 8190a32). Unlike in
r13, the equivalence check proved every compare point.

2 Figures
=========

The figures below are the command's, from its report, against r11, the last
``ras`` run that reported them.

==============================  ======================  ======================
Figure                          ``ras`` r11             ``ras`` r15
==============================  ======================  ======================
Setup slack, func, SS/TT/FF     +79/+257/+304 ps        +124/+286/+325 ps
Setup slack, shift, SS          +6.29 ns                +6.32 ns
Hold slack at SS/TT/FF          +26.5/+16.8/+9.8 ps     +27.6/+17.2/+9.5 ps
``core_clk`` mean, SS/TT/FF     not reported            369.5/293.3/252.9 ps
Port skew, SS/TT/FF             not reported            15.9/14.7/13.9 ps
Clock pin slew at TT            not reported            35.1 ps
Static IR drop, worst rail      1.27% (8.9 mV)          1.27% (8.9 mV)
Power at TT (macros)            165.6 (127.5) mW        166.1 (127.5) mW
Router violations, DRC          0, 0                    0, 0 (88 windows)
Wire length, vias               782,974 um, 1.05 M      821,371 um, 1.05 M
Cells placed, utilization       97,579, 51.0%           93,014, 50.0%
Lines, branches covered         99.6%, 99.5%            99.2%, 99.3%
Mutants caught, in control      96.7%, 90%              93.3%, 100%
Throughput, hit latency         100%, 100%, 7           100%, 100%, 7
==============================  ======================  ======================

3 Layout and own checks
=======================

The flow's final figures against the layout of r13 are the following.

===========================  ============  ============
Flow's final figure          ras, r13      ras, r15
===========================  ============  ============
Logic cells                  77,102        77,105
Hold                         4,793         4,841
Total without fill           99,125        99,176
Setup WNS at SS (ps)         +111.2        +111.5
Hold WNS at SS (ps)          +24.7         +27.7
Hold WNS at FF (ps)          +9.6          +9.7
===========================  ============  ============

The own checks pass: 17 chains of 1,126 or 1,127 flops (84 on ``apb_clk``)
trace from port to port and shift without a mismatch in both simulators,
the floorplan check passes (starting utilization 45.27%, SLVT 3.0%), and
every port register lies within 8.9 um of its pin. The port registers' late
arrivals at SS are 392.0 ps (request), 390.4 ps (translation) and 383.0 ps
(link) on average, within 2.0 ps of those of ``base`` at every corner. The
SS timing model agrees with flat timing within 1.2 ps, and the abstracts
check reports a match with the base views.
