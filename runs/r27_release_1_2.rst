===================================================================
r27 Release 1.2: make signoff from a clean checkout, both revisions
===================================================================

The mended RTL and the flow adopted in r26 were run as one target from a
clean checkout of commit 1b8a189 (design and flow of b65c7ca, with the
pending list), with the figures recorded:

::

  git clone MAIN clean && cd clean && git checkout 1b8a189
  make signoff THREADS=8 SIGNOFF_ARGS=--record

It built both layouts side by side, ran the own checks of each and the
abstracts check, and then the whole sign-off command on ``base`` and on
``ras`` in sequence. The layouts came out byte-identical to those of r26
(``base`` DEF 85c885999c9b9318..., ``ras`` DEF 1d00200607aeffd6...). The
target took 4 hours 17 minutes and exited 0 (the command ends SIGNOFF OPEN
with exit 0). CI ran beside it twice, on commits 1b8a189 and d144254, and
passed both times (23 minutes under that load). runs/signoff.csv holds the
recorded figures of both revisions.

1 Own checks and abstracts
==========================

Both revisions passed the floorplan check on the routed DEF (SLVT on 3.8%
and 4.6% of cells, starting utilization 43.44% and 45.12%), the scan chain
trace and shift simulation, the reset check, and the port register check at
SS, TT and FF (at most 8.8 and 8.3 um from the pin; 0 failures). The
abstracts check of the two revisions, and of each against release 1.1
rebuilt from commit a8dd0db in a scratch clone (its DEFs byte-identical to
r25's, ``base`` fa8b331fd650584f..., ``ras`` 64d7e5b5df348aa4...)::

  abstracts: match, 1781 pins, size 434.484 x 90.450 um, Liberty at ss, tt, ff
  $ python3 checks/abstracts.py REL11/build/base/views build/base/views
  abstracts: match, 1781 pins, size 434.484 x 90.450 um, Liberty at ss, tt, ff
  $ python3 checks/abstracts.py REL11/build/ras/views build/ras/views
  abstracts: match, 1781 pins, size 434.484 x 90.450 um, Liberty at ss, tt, ff
  $ python3 checks/abstracts.py REL11/build/base/views build/ras/views
  abstracts: match, 1781 pins, size 434.484 x 90.450 um, Liberty at ss, tt, ff

The SS timing models agree with flat timing within 0.6 ps (``base``) and
2.0 ps (``ras``), by ``make model-ports`` on a scratch build of b65c7ca with
the same DEFs.

2 base
======

::

  PASS  rtl          6 of 6 items passed, 886 s
  PASS  slack        42 of 42 items passed, 1388 s
  PASS  power        4 of 4 items passed, 1665 s
  PASS  gatesim      20 of 20 items passed, 2042 s
  PASS  drc          3 of 3 items passed, 2608 s
  PASS  mutants      2 of 2 items passed, 2739 s
  PASS  clocks       16 of 16 items passed, 3916 s
  OPEN  goals        5 of 8 items passed, 0 s
          fail synth_cells: 70239 (at most 60000) [open: ...]
          fail cell_area_um2: 13097 (at most 12809) [open: ...]
          fail power_mw: 162.14 (at most 162.1) [open: ...]
  PASS  faults       2 of 2 items passed, 307 s
  SIGNOFF OPEN gifu_tlb-base (not signed off): 28 passed; open: goals;
  not applicable: frozen, antenna, rebuilt, levels, record

Setup at SS is +93.1 ps in func (+6.31 ns in shift) and hold +10.0 ps at
FF, +17.4 at TT and +25.6 at SS. The rtl check proved all 787 outputs,
17,869 registers and 2,568 macro inputs equal to the RTL. Coverage is
99.6% of lines and 99.5% of branches, and the mutant check caught 30 of
30 and 17 of 20 in control. The clock arrives at the registers 378.1 ps
after the pin at SS on average, with 23.3 ps of port skew and a clock pin
slew of at most 51.4 ps at TT. The static drop is 1.27% (8.9 mV).

3 ras
=====

::

  PASS  frozen       4 of 4 items passed, 683 s
  PASS  rtl          7 of 7 items passed, 1319 s
  PASS  power        4 of 4 items passed, 1738 s
  PASS  slack        42 of 42 items passed, 2072 s
  PASS  gatesim      20 of 20 items passed, 2493 s
  PASS  drc          3 of 3 items passed, 2775 s
  PASS  mutants      2 of 2 items passed, 2902 s
  PASS  clocks       16 of 16 items passed, 9367 s
  OPEN  goals        6 of 8 items passed, 0 s
          fail synth_cells: 75025 (at most 65250) [open: ...]
          fail cell_area_um2: 13792 (at most 13424) [open: ...]
  PASS  faults       2 of 2 items passed, 217 s
  SIGNOFF OPEN gifu_tlb-ras (not signed off): 29 passed; open: goals;
  not applicable: antenna, rebuilt, levels, record

The frozen check held the outline, pins and pin order of ``ras`` against the
``base`` layout of this run. Setup at SS is +97.3 ps in func (+6.27 ns in
shift) and hold +9.6 ps at FF, +13.9 at TT and +20.3 at SS. The rtl check
proved all 787 outputs and 18,107 of 18,116 registers equal to the RTL and
left 9 (the PMT tag error flags) to 64 random runs of 20,000 cycles, which
found no difference. Coverage is 99.2% of lines and 99.3% of branches, and
the mutant check caught 29 of 30 and 18 of 20 in control. The clock arrives 400.7 ps
after the pin at SS on average, 22.6 ps later than in ``base``, with 30.8 ps
of port skew and a clock pin slew of at most 46.2 ps at TT. The static drop
is 1.27% (8.9 mV) and the power 162.86 mW. The clocks, exceptions and
constraint checks of ``ras`` waited on two single-thread timing audits at
SS, which ran from 10:30 to about 12:30 (in r25 they took 81 minutes of the
run).

4 Not checked
=============

``signoff run --release`` was not run, since its bars allow nothing open.
Mutant 12 of ``ras`` (``slot_wake | reentry_valid | take_replay`` stuck at 0
in the PMT's ``replay_open``) survived the testbench; it stays listed
until a better test catches it.
The DRC ran on 88 of 440 windows of each revision. The clock pin slew at
TT rose from 42.1 ps (r25) to 51.4 ps in ``base``; the cause, which goes
with synthesis at the sign-off derate (attempts 1 and 3 of r26 raised the
tree's power as well), was not traced.
