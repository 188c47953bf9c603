=================================================================
r29 Release 1.3: whole sign-off of both revisions after the mend
=================================================================

The RTL and testbench of r28 were signed off in two targets, since the
``ras`` layout changed once more after the first had started:

::

  git clone MAIN clean13 && cd clean13 && git checkout 01a05f9
  make signoff THREADS=8 SIGNOFF_ARGS=--record          # base command kept

  git clone MAIN clean14 && cd clean14 && git checkout d46865f
  make REVISION=base THREADS=4 signoff-layouts &  make REVISION=ras THREADS=4 signoff-layouts
  make REVISION=base signoff-own; make REVISION=ras signoff-own; make abstracts
  make REVISION=ras THREADS=8 SIGNOFF_ARGS=--record signoff-command

In the first target both layouts were built, and the own port register
check of ``ras`` failed (r28, section 4); the target went on, ran the whole
command on ``base``, and was stopped once the ``base`` verdict was written,
before its ``ras`` command, whose layout predated the port register change
of commit 3a1270b. The second target built both layouts again in 10
minutes (``base`` DEF 85c885999c9b9318..., the same file as in r27 and the
first target; ``ras`` DEF 9ecb9174de8a14e0...), passed both revisions' own
checks and the abstracts check in 17 minutes more, and ran the ``ras``
command. Its first ``ras`` command, started while the first target's
``base`` command still ran, was killed by the kernel for want of memory
(the machine's 47 GB were in use) after its frozen check had passed; run
again alone, it took 2 hours 32 minutes and exited 0. CI ran beside it on
commit c7770ee and passed in 26 minutes. runs/signoff.csv holds the
recorded figures (``base`` rows unchanged from r27).

1 Own checks and abstracts
==========================

Both revisions passed the floorplan check on the routed DEF (starting
utilization 43.44% and 45.17%, SLVT on 3.8% and 5.2% of cells), the scan
chain trace and shift simulation, the reset check, and the port register
check at SS, TT and FF (0 failures; ``ras`` at most 9.68 um from the pin,
``base`` 8.8 um). The abstracts check::

  abstracts: match, 1781 pins, size 434.484 x 90.450 um, Liberty at ss, tt, ff   (base, ras of d46865f)
  1.2 base vs 1.3 base: abstracts: match, 1781 pins, size 434.484 x 90.450 um, Liberty at ss, tt, ff
  1.2 ras vs 1.3 ras: abstracts: match, 1781 pins, size 434.484 x 90.450 um, Liberty at ss, tt, ff
  1.2 base vs 1.3 ras: abstracts: match, 1781 pins, size 434.484 x 90.450 um, Liberty at ss, tt, ff

with release 1.2's views from the clean build of r27. The SS timing model
of the new ``ras`` layout agrees with flat timing within 0.9 ps (``make
model-ports`` on the second build).

2 base (first target, commit 01a05f9)
=====================================

::

  PASS  rtl          6 of 6 items passed, 614 s
  PASS  slack        42 of 42 items passed, 1659 s
  PASS  power        4 of 4 items passed, 1795 s
  PASS  gatesim      20 of 20 items passed, 2190 s
  PASS  drc          3 of 3 items passed, 3022 s
  PASS  mutants      2 of 2 items passed, 3131 s
  PASS  clocks       16 of 16 items passed, 4397 s
  OPEN  goals        5 of 8 items passed, 0 s
          fail synth_cells: 70239 (at most 60000) [open: ...]
          fail cell_area_um2: 13097 (at most 12809) [open: ...]
          fail power_mw: 162.14 (at most 162.1) [open: ...]
  PASS  faults       2 of 2 items passed, 231 s
  SIGNOFF OPEN gifu_tlb-base (not signed off): 28 passed; open: goals;
  not applicable: frozen, antenna, rebuilt, levels, record

Every figure equals r27's: setup at SS +93.1 ps in func (+6.31 ns in
shift), hold +10.0 ps at FF, +17.4 at TT and +25.6 at SS, coverage 99.6%
of lines and 99.5% of branches, mutants 30 of 30 and 17 of 20 in control,
clock mean 378.1 ps at SS, port skew 23.3 ps, clock pin slew 51.4 ps at
TT, drop 1.27% (8.9 mV), power 162.14 mW. The ``base`` tree of d46865f
differs from 01a05f9 only in the flow's final stage, which leaves the
``base`` DEF byte-identical, and in documents.

3 ras (second target, commit d46865f)
=====================================

::

  PASS  frozen       4 of 4 items passed, 642 s
  PASS  rtl          7 of 7 items passed, 1644 s
  PASS  power        4 of 4 items passed, 1916 s
  PASS  gatesim      20 of 20 items passed, 2624 s
  PASS  drc          3 of 3 items passed, 3349 s
  PASS  mutants      2 of 2 items passed, 3447 s
  PASS  clocks       16 of 16 items passed, 8848 s
  OPEN  goals        6 of 8 items passed, 0 s
          fail synth_cells: 75260 (at most 65250) [open: 75,260 against 65,250 (r28): as for base (r22)]
          fail cell_area_um2: 13819 (at most 13424) [open: against 13,424, figure of r29; as for base (r22 to r24, r26)]
  PASS  faults       2 of 2 items passed, 250 s
  SIGNOFF OPEN gifu_tlb-ras (not signed off): 29 passed; open: goals;
  not applicable: antenna, rebuilt, levels, record

The frozen check held ports, pins, pin order and outline against the
``base`` layout. Setup at SS is +103.4 ps in func (+6.16 ns in shift) and
hold +10.0 ps at FF, +14.0 at TT and +25.5 at SS. The rtl check proved all
787 outputs, 18,108 of 18,117 registers and 2,568 macro inputs equal to the
RTL and left 9 to 64 random runs of 20,000 cycles, which found no
difference. Coverage is 99.2% of lines and 99.3% of branches. The mutant
check caught 30 of 30 and 18 of 20 in control (one proved equivalent;
survivors 92 and 103, the known link reset term and counter clock gate);
its draw held mutant 17 on the line of ``replay_open`` (``slot_wait |
slot_wake`` inverted), caught by the ras run. The clock arrives 385.2 ps
after the pin at SS on average (7.1 ps later than ``base``), with 17.6 ps of
port skew and a clock pin slew of at most 46.8 ps at TT. The drop is 1.27%
(8.86 mV on VSS), the power 162.93 mW (goal 163.1 met), and the standard-cell
area 13,819 um2. The pending row of the area named its figure only as that
of this run, since the run read the list before the figure was known; the
list now gives 13,819.

4 Not checked
=============

``signoff run --release`` was not run, since its bars allow nothing open.
The DRC ran on 88 of 440 windows of each revision. The counterpart of
mutant 12 of r27 passes the 1.3 testbench (r28, section 5). The rise of
``base``'s clock pin slew since release 1.1 was not traced.

.. image:: img/r29_ras_final_layout.png
   :width: 100%

The picture is the routed ``ras`` layout of this run (commit d46865f).
