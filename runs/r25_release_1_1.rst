===================================================================
r25 Release 1.1: make signoff from a clean checkout, both revisions
===================================================================

The flow of commit d37561a (r24) was run as one target from a clean
checkout of that commit on this machine, with the figures recorded:

::

  git clone MAIN clean && cd clean && git checkout d37561a
  make signoff THREADS=8 SIGNOFF_ARGS=--record

It built both layouts side by side, ran the own checks of each and the
abstracts check, and then the whole sign-off command on ``base`` and on
``ras`` in sequence. The layouts came out byte-identical to those of r24
(``base`` DEF fa8b331fd650584f..., ``ras`` DEF 64d7e5b5df348aa4...). The
target took 2 hours 13 minutes and exited 0 (the command ends SIGNOFF OPEN
with exit 0). CI ran beside it for 20 minutes, on commit 7c2cbf0.
runs/signoff.csv holds the recorded figures of both revisions.

1 Own checks and abstracts
==========================

Both revisions passed the floorplan check on the routed DEF (SLVT on 4.1%
and 3.6% of cells), the scan chain trace and shift simulation, the reset
check, and the port register check at SS, TT and FF (at most 9.0 and 8.8 um
from the pin, spreads within 24.9 ps of each interface's mean; 0 failures).
The abstracts check of the two revisions::

  abstracts: match, 1781 pins, size 434.484 x 90.450 um, Liberty at ss, tt, ff

2 base
======

::

  PASS  rtl          6 of 6 items passed, 263 s
  PASS  slack        42 of 42 items passed, 674 s
  PASS  power        4 of 4 items passed, 871 s
  PASS  gatesim      20 of 20 items passed, 1173 s
  PASS  drc          3 of 3 items passed, 1329 s
  PASS  mutants      2 of 2 items passed, 1520 s
  PASS  clocks       16 of 16 items passed, 2112 s
  OPEN  goals        6 of 8 items passed, 0 s
          fail synth_cells: 70691 (at most 60000) [open: ...]
          fail cell_area_um2: 13194 (at most 12809) [open: ...]
  PASS  faults       2 of 2 items passed, 128 s
  SIGNOFF OPEN gifu_tlb-base (not signed off): 28 passed; open: goals;
  not applicable: frozen, antenna, rebuilt, levels, record

3 ras
=====

::

  PASS  frozen       4 of 4 items passed, 255 s
  PASS  rtl          7 of 7 items passed, 520 s
  PASS  slack        42 of 42 items passed, 536 s
  PASS  gatesim      20 of 20 items passed, 1350 s
  PASS  drc          3 of 3 items passed, 1522 s
  PASS  power        4 of 4 items passed, 1598 s
  PASS  mutants      2 of 2 items passed, 1607 s
  PASS  clocks       16 of 16 items passed, 4880 s
  OPEN  goals        6 of 8 items passed, 0 s
          fail synth_cells: 76112 (at most 65250) [open: ...]
          fail cell_area_um2: 13856 (at most 13424) [open: ...]
  PASS  faults       2 of 2 items passed, 133 s
  SIGNOFF OPEN gifu_tlb-ras (not signed off): 29 passed; open: goals;
  not applicable: antenna, rebuilt, levels, record

The frozen check held the outline, pins and pin order of ``ras`` against the
``base`` layout of this run. The rtl check passed all 7 items. The exceptions
and clocks checks of ``ras`` took 81 minutes of the run, on two single-thread
timing audits at SS.

The command's clock arrival in ``ras`` is 395.8 ps at SS, 312.3 at TT and
267.8 at FF, against 377.8, 298.5 and 256.1 in ``base``: 12 to 18 ps later.
In release 1.0 the two revisions lay within 2 ps of each other (r15, r14).

4 Figures against release 1.0
=============================

=============================================  ===========  ===========  ===========  ===========
Figure                                         ``base``     ``base``     ``ras``      ``ras``
                                               r17 (1.0)    r25 (1.1)    r16 (1.0)    r25 (1.1)
=============================================  ===========  ===========  ===========  ===========
Synthesized cells (goal 60,000; 65,250)        70,691       70,691       76,112       76,112
Standard-cell area, um2 (goal 12,809; 13,424)  13,482.7     13,193.6     14,131.1     13,856.0
Power at TT, workload, mW (goal 162.1; 163.1)  165.07       162.05       166.08       162.74
Clock tree power, mW                           11.47 (r21)  8.50         12.03 (r21)  8.78
Setup at SS, func, ps (goal +60)               +121.7       +121.7       +124         +142.5
Hold, worst corner, ps                         +10.3        +9.7         +9.5         +9.8
Clock latency at SS, ps                        373.1        377.8        369.5        395.8
Port skew, ps (at most 53.3)                   15.4         21.6         15.9         22.3
Clock pin slew at TT, ps (at most 60)          28.6         42.1         35.1         44.6
Static drop per rail                           1.27%        1.27%        1.27%        1.27%
Mutants, all and control (default draw)        30/30 17/20  30/30 17/20  30/30 18/20  30/30 18/20
=============================================  ===========  ===========  ===========  ===========

The power goals and the setup goal are met in both revisions; the goals of
synthesized cells and standard-cell area are missed in both, and stay on
tb/pending with their causes (r22 to r24). ``signoff run --release`` was
not run: its bars allow nothing open.

.. image:: img/r24_base_final_layout.png

.. image:: img/r24_ras_final_layout.png

The pictures are of the r24 layouts, which r25 rebuilt byte-identical.

5 Not done
==========

``signoff run --release`` of either revision, for the reason above. The
DRC ran on 88 of 440 windows in each revision, drawn with the default
seed.
