=====================================================================
r24 Setup margin in repair, clock clusters, clock aim and leaf sizes
=====================================================================

r23 left ``ras`` at +56.0 ps of setup in the flow's own timing, against the
release 1.1 goal of +60 ps, and the power goals 1.53 mW away in ``base``.
This run times the r23 ``ras`` layout with the sign-off command, finds the
cause of its thin setup, and then works on the clock tree, which after the
SRAM macros and the registers draws the most power. Every variant below was
laid out from placement to the final stage (``make REVISION=... THREADS=4
signoff-layouts`` in a scratch worktree of the commit named, with the change
applied), and judged by the flow's own figures, the sign-off command's
power check alone (``signoff run ... --only power``), and the worst clock
pin slew at TT (``runs/breakdown/clock_slew.tcl``). The flow keeps the
changes of commits af3dc7f and d37561a. The whole sign-off runs of that flow
are r25.

1 ras timed by the command, flow of r23
=======================================

``make REVISION=ras THREADS=8 signoff-layout`` (placement, routing, slack,
electrical; the clocks check was stopped when the layout was replaced) on
the r23 ``ras`` layout (DEF 8785c2be6694fb8a...):

::

  PASS  placement    4 of 4 items passed, 50 s
  PASS  electrical   13 of 13 items passed, 639 s
  PASS  slack        42 of 42 items passed, 640 s
  PASS  routing      6 of 6 items passed, 972 s

The worst setup path in func at SS had +70.7 ps by the command
(timing/func/SS/setup.rpt of that run), where the flow read +56.0, and
hold at FF +9.8 ps. The goal of +60 ps was so met by 10.7 ps only. The
flow's worst path (``u_coalesce.pair_active[3]`` to
``u_replay.reentry_slot_store[1][4]``) carried three hold cells (87 ps)
on its shared end: hold repair may add delay wherever the setup slack
covers the hold deficit, down to no setup margin at all.

2 Setup margin in repair, and leaf clusters (commit af3dc7f)
=============================================================

Two changes, each with its cause:

- Setup repair aims 10 ps above the goal of +60 ps, and hold repair adds no
  delay where the setup slack would fall below that (``repair_timing
  -setup_margin 70`` in both; flow/setup.tcl, ``setup_keep``).
- The tree builder split a clock gate's 42 registers in one lane into six
  leaves of seven registers, with 13 ps of slew against its aim of 54 ps.
  Leaf clusters may now take up to 64 registers over 60 um.

=====================================  ===========  ===========  ===========  ===========
Flow figure, final stage               r23 flow     margin only  margin and   hold margin
                                                                 clusters     alone and
                                                                              clusters
=====================================  ===========  ===========  ===========  ===========
``base`` setup at SS (ps)              +112.4       +146.0       +162.0
``base`` clock / hold / repair cells   2,485 /      2,485 /      2,363 /
                                       4,135 /      4,115 /      4,364 /
                                       8,752        8,742        8,702
``base`` design area (um2)             17,734       17,672       17,670
``ras`` setup at SS (ps)               +56.0        +82.2        +149.3       +50.3
``ras`` clock / hold / repair cells    2,516 /      2,516 /      2,318 /      2,318 /
                                       4,430 /      4,804 /      4,853 /      4,848 /
                                       8,553        9,123        8,515        8,865
``ras`` design area (um2)              18,303       18,401       18,349       18,374
``base`` power, command (mW)           163.63                    162.84
``ras`` power, command (mW)            not run                   163.42
=====================================  ===========  ===========  ===========  ===========

Design area is the flow's figure, with the macros and tap cells counted
in; the power of the r23 flow is r23's whole run. The margin on the hold repair alone left ``ras`` at
+50.3 ps, so the setup repair's margin is needed as well. With both
changes ``ras`` has +149 ps in the flow and ``base`` loses 64 um2.

3 Clock aim and leaf sizes (commit d37561a)
===========================================

The command's per-cell power of the af3dc7f layout of ``base``
(``runs/breakdown/power_groups.py`` on the power check's instances.tsv):

::

  Group                             Cells  Internal  Switching  Leakage  Total mW
  macro                                21     95.96       0.12    2.707     98.79
  registers                         17866     12.75       1.37    0.052     14.17
  clock tree                         2659      4.79       4.63    0.088      9.50
  placement buffers                  6692      0.72       4.78    0.013      5.51
  logic                             36051      2.15       1.27    0.045      3.47
  logic inverters and buffers       16350      0.27       1.78    0.009      2.06
  hold cells                         4364      0.22       0.24    0.001      0.45
  port buffers                       1753      0.11       0.08    0.001      0.19
  Liberty total                                                            134.14
  with stated macro power                                                  162.84

The registers' own clock power is fixed by the clock gating of the RTL; the
tree's buffers draw 4.79 mW inside them, 3.21 mW of it in the 1,401
``BUFx6f`` leaves. The leaves still reach the registers far below the
tree's aim, so the aim was raised, and smaller leaves were tried:

=======================================  =========  =========  =========  =========  =========  =========  =========
``base``, final stage                    af3dc7f    leaves     aim 100    aim 100,   aim 100,   aim 130    aim 130,
                                         (aim 70)   BUFx4f                leaves     leaves                selected
                                                                          BUFx4f     selected              leaves
=======================================  =========  =========  =========  =========  =========  =========  =========
Setup at SS (ps)                         +162.0     +121.8     +132.6     +185.1     +134.3     +120.3     +117.7
Clock / hold cells                       2,363 /    2,363 /    2,220 /    2,220 /    2,220 /    2,125 /    2,125 /
                                         4,364      4,038      4,059      4,252      4,214      4,836      4,629
Design area (um2)                        17,670     17,624     17,614     17,589     17,585     17,664     17,600
Worst clock pin slew at TT (ps)          46.0       65.5       43.2       63.0       44.2       43.7       44.3
Power, command (mW)                      162.84     162.67     162.58     162.20     162.27     162.40     162.05
=======================================  =========  =========  =========  =========  =========  =========  =========

A ``BUFx4f`` on every leaf breaks the sign-off's clock pin slew limit of
60 ps at TT (65.5 ps by this measure, which read 1.3 ps above the command on
the release 1.0 layout). Selected leaves take a ``BUFx4f`` only where the
placement estimate of the slew at their registers stays within 60 ps at SS,
else a ``BUFx6f``; at an aim of 130 ps, 1,218 of 1,268 leaves took the
smaller cell and the worst slew at TT was 44.3 ps. That variant alone met
the ``base`` power goal of 162.1 mW, and it is the flow's now. On ``ras``:

=====================================  ==============  ==============  ==============
``ras``, final stage                   af3dc7f         aim 100,        aim 130,
                                                       selected        selected
                                                       leaves          leaves
=====================================  ==============  ==============  ==============
Setup at SS (ps)                       +149.3          +69.5           +135.1
Clock / hold / repair cells            2,318 / 4,853   2,136 / 4,547   2,188 / 4,449
                                       / 8,515         / 8,933         / 8,694
Design area (um2)                      18,349          18,280          18,262
Worst clock pin slew at TT (ps)                                        47.1
Power, command (mW)                    163.42          162.57          162.74
=====================================  ==============  ==============  ==============

With the flow of d37561a the power check read 162.05 mW for ``base`` (goal
162.1) and 162.74 mW for ``ras`` (goal 163.1). Standard-cell area, taken as
the design area less the 4,406 um2 that separate the two figures in r23, is
about 13,194 um2 for ``base`` (goal 12,809) and 13,856 um2 for ``ras``
(goal 13,424); r25 gives the command's figures.

The clock arrives later. Under the constraints' 5% derate the mean late
arrival of all registers at SS is 398.0 ps in ``base`` and 419.4 ps in
``ras`` (``runs/breakdown/clock_arrival.tcl`` on the d37561a layouts), and
every port register lies within 22.4 ps of that mean (the port tables of
``make port-registers`` against it). The command's figures without the
derate, from r25, are in "Gifu-TLB release notes", section 5.3.

.. image:: img/r24_base_final_layout.png

.. image:: img/r24_ras_final_layout.png

The pictures are the d37561a layouts (``base`` DEF fa8b331fd650584f...,
``ras`` DEF 64d7e5b5df348aa4...).

4 Abstracts against release 1.0
===============================

Release 1.0 was rebuilt from commit 699e404 in a scratch worktree on this
machine; its DEFs came out byte-identical to the release's (``base``
7b4f79335d7f6b7e..., ``ras`` c9717dfcf904de3c...). The abstracts check
compared each d37561a revision's views with those of the same revision of
release 1.0, and ``ras`` of d37561a with ``base`` of release 1.0:

::

  $ python3 checks/abstracts.py REL10/build/base/views build/base/views
  abstracts: match, 1781 pins, size 434.484 x 90.450 um, Liberty at ss, tt, ff
  $ python3 checks/abstracts.py REL10/build/ras/views build/ras/views
  abstracts: match, 1781 pins, size 434.484 x 90.450 um, Liberty at ss, tt, ff
  $ python3 checks/abstracts.py REL10/build/base/views build/ras/views
  abstracts: match, 1781 pins, size 434.484 x 90.450 um, Liberty at ss, tt, ff

The 1,781 pins include the M7 supply pins of ``VDD`` and ``VSS``. Either
1.1 revision so keeps release 1.0's outline, pins, pin shapes and layers.

5 Not done
==========

No variant here was run through the whole command; r25 does that for the
adopted flow. The clocks check was not run on any variant: the clock pin
slew and the port register arrivals above are the project's own measures.
Power of the "margin only" and "hold margin alone" layouts was not
measured. The area goals stay missed; their attempts are r22 (registers
stored as their complement), r23 (leaf clock buffers, fewer placement
buffers) and this run (clusters, aim and leaf sizes).
