=================================================================
r31 Release 1.4: whole sign-off of both revisions after the mend
=================================================================

The RTL and testbench of r30 were signed off on a machine with an empty
build folder, in the working tree of commit 254baf1, whose build inputs
(RTL, testbench, constraints, flow and tools) are those of commit ea8ceb3:

::

  make REVISION=base THREADS=8 signoff-layouts &  make REVISION=ras THREADS=8 signoff-layouts
  make REVISION=ras THREADS=8 SIGNOFF_ARGS=--record signoff-command &
  make REVISION=ras signoff-own; make REVISION=base signoff-own; make abstracts
  make REVISION=ras model-ports
  make REVISION=base THREADS=8 SIGNOFF_ARGS=--record signoff-command

Both layouts were built again from synthesis in 5 minutes and came out as
the files of r30: ``base`` DEF 85c885999c9b9318... (the file of releases
1.2 and 1.3) and ``ras`` DEF a8c3fbc7a0345685.... The ``ras`` command
started beside the own checks, and the ``base`` command 20 minutes later,
beside it, once release 1.3's ``ras`` layout had been rebuilt for the
abstracts check; both exited 0, the ``ras`` command after 66 minutes and
the ``base`` command after 37. The kernel killed nothing. runs/signoff.csv
holds the recorded figures (``base`` rows unchanged from r29).

The command read the pending list at its start, before the ``ras`` rows
gave release 1.4's figures, so its two open ``ras`` goals below quote the
reasons of release 1.3. The list now gives 75,674 cells and 13,934 um2
(commit 21218a3).

1 Own checks and abstracts
==========================

Both revisions passed the floorplan check on the routed DEF, the scan chain
trace and shift simulation, the reset check, and the port register check at
SS, TT and FF (0 failures). For ``ras``: starting utilization 45.31%,
placed 49.50%, SLVT on 4.2% of cells, 18,177 scan flops in chains of 1,130
to 1,132 and 84, every chain shifted without a mismatch, and the port
registers at most 8.76 um from their pins (``req_va[620]``); ``base`` at
most 8.81 um. The ``ras`` port registers' late clock arrivals at SS (ps)::

  interface      regs     mean    least     most   spread
  link            133    406.4    405.3    407.3      1.1
  request         822    405.3    388.4    424.4     19.0
  translation     702    403.5    385.9    414.8     17.6

The abstracts check, with release 1.3's ``ras`` views rebuilt from a
clean checkout of commit d46865f (DEF 9ecb9174de8a14e0..., the file of
r29)::

  abstracts: match, 1781 pins, size 434.484 x 90.450 um, Liberty at ss, tt, ff   (base, ras of 1.4)
  1.3 ras vs 1.4 ras: abstracts: match, 1781 pins, size 434.484 x 90.450 um, Liberty at ss, tt, ff
  1.3 ras vs 1.4 base: abstracts: match, 1781 pins, size 434.484 x 90.450 um, Liberty at ss, tt, ff

Each revision's abstract matched its routed DEF (1,781 pins, 1,939
shapes). The SS timing model of the ``ras`` layout agrees with flat timing
within 1.0 ps (``make model-ports``; ``apb_prdata[0]`` 741.9 against
740.9 ps).

2 base
======

::

  PASS  rtl          6 of 6 items passed, 336 s
  PASS  gatesim      20 of 20 items passed, 1409 s
  PASS  power        4 of 4 items passed, 1479 s
  PASS  drc          3 of 3 items passed, 1645 s
  PASS  mutants      2 of 2 items passed, 1798 s
  PASS  clocks       16 of 16 items passed, 1974 s
  PASS  routing      6 of 6 items passed, 2050 s
  OPEN  goals        5 of 8 items passed, 0 s
          fail synth_cells: 70239 (at most 60000) [open: 70,239 against 60,000 (r26): ...]
          fail cell_area_um2: 13097 (at most 12809) [open: 13,097 against 12,809 (r26); ...]
          fail power_mw: 162.14 (at most 162.1) [open: 162.14 against 162.1 (r26); ...]
  PASS  faults       2 of 2 items passed, 145 s
  SIGNOFF OPEN gifu_tlb-base (not signed off): 28 passed; open: goals;
  not applicable: frozen, antenna, rebuilt, levels, record

Every figure equals r29's: setup at SS +93.1 ps in func (+6.31 ns in
shift), hold +10.0 ps at FF, +17.4 at TT and +25.6 at SS, all 17,869
registers and 787 outputs proved equal to the RTL, coverage 99.6% of lines
and 99.5% of branches, mutants 30 of 30 and 17 of 20 in control, clock
mean 378.1 ps at SS, port skew 23.3 ps, clock pin slew 51.4 ps at TT, drop
1.27% (8.89 mV on VSS), power 162.14 mW, cell area 13,097 um2. The
control survivors of this draw are numbers 93 (the MMU link's reset term
of ``resp_take``), 96 (entry 7's stale bit when a walk leaves) and 104
(a counter's clock gate held open): the changes listed as mutants 91, 94
and 102 in the README, proved by ``make mutant91`` and ``make mutant94``
or changing only power.

3 ras
=====

::

  PASS  frozen       4 of 4 items passed, 348 s
  PASS  rtl          7 of 7 items passed, 640 s
  PASS  power        4 of 4 items passed, 1022 s
  PASS  gatesim      20 of 20 items passed, 1787 s
  PASS  drc          3 of 3 items passed, 1875 s
  PASS  mutants      2 of 2 items passed, 1980 s
  PASS  ir           2 of 2 items passed, 2124 s
  PASS  routing      6 of 6 items passed, 2203 s
  PASS  clocks       16 of 16 items passed, 3760 s
  OPEN  goals        6 of 8 items passed, 0 s
          fail synth_cells: 75674 (at most 65250) [open: 75,260 against 65,250 (r28): as for base (r22)]
          fail cell_area_um2: 13934 (at most 13424) [open: 13,819 against 13,424 (r29); as for base (r22 to r24, r26)]
  PASS  faults       2 of 2 items passed, 170 s
  SIGNOFF OPEN gifu_tlb-ras (not signed off): 29 passed; open: goals;
  not applicable: antenna, rebuilt, levels, record

The frozen check held ports, pins, pin order and outline against the
``base`` layout. Setup at SS is +110.2 ps in func (+6.29 ns in shift) and
hold +10.0 ps at FF, +17.1 at TT and +27.5 at SS. The rtl check proved all
787 outputs, 18,171 of 18,181 registers and 2,568 macro inputs equal to the
RTL and left 10 (the PMT tag error flags of ``u_regs``) to 64 random runs
of 20,000 cycles, which found no difference. Coverage is 99.2% of lines and
99.3% of branches. The mutant check caught 30 of 30 and 18 of 20 in
control (one proved equivalent; survivors 94 and 105, the link reset term
and the counter clock gate listed as 92 and 103 in the README). Its draw
held mutant 17 on the line of ``replay_open`` (``slot_wait | slot_wake``
inverted), caught by the ras run, and control mutant 92 on the mend's
wait-any term (``wait_any_blocks[29]`` inverted in the eligibility of the
replay slots), caught by the pmt run. The clock
arrives 383.0 ps after the pin at SS on average (4.9 ps later than
``base``; 385.2 in release 1.3), 303.0 at TT and 260.5 at FF, with port
skew of 18.2, 18.0 and 18.9 ps and a clock pin slew of at most 46.5 ps at
TT; ``apb_clk`` arrives at 175.7, 141.2 and 122.5 ps. The drop is 1.27%
(8.86 mV on VSS), the power 163.00 mW (goal 163.1 met by 0.10 mW), the
standard-cell area 13,934 um2 and the routed wire 809,800 um.

4 Not checked
=============

``signoff run --release`` was not run, since its bars allow nothing open.
The DRC ran on 88 of 440 windows of each revision. The order in which an
owed slot that waits for any entry allocates against older slots of the
wait-any queue is checked by no case (release notes, section 8.4). The
counterpart of mutant 12 of r27 was not run again on the 1.4 RTL. The rise
of ``base``'s clock pin slew since release 1.1 was not traced.

.. image:: img/r31_ras_final_layout.png
   :width: 100%

The picture is the routed ``ras`` layout of this run (DEF
a8c3fbc7a0345685..., the file of r30).
