===========================================================================
r23 Leaf clock buffers, whole sign-off of base, and fewer placement buffers
===========================================================================

r21 found that most of the clock tree's power lies in the leaf buffers
behind the clock gates, nearly all ``BUFx12f`` with edges far sharper than
the tree's aim. Since commit 3050836 the clock tree stage (flow/cts.tcl,
section "leaf sizes") gives a ``BUFx6f`` to every leaf that drives register
clock pins alone, ahead of the tap padding, which balances the taps against
the new delays. This run lays out both revisions with that flow (commit
e4de2c6: release 1.0's RTL, constraints and synthesis), runs the whole
sign-off command on ``base`` with ``--record``, and tries one more cause of
area, the buffers that timing-driven global placement keeps.

The layouts were rebuilt from a clean build folder on a new machine and came
out byte-identical to those of the session that made the flow change
(``base`` DEF 9f63ec2ede92b0ec..., ``ras`` DEF 8785c2be6694fb8a...).

1 Whole sign-off of base
========================

``make REVISION=base THREADS=8 SIGNOFF_ARGS=--record signoff-command``:

::

  PASS  slack        42 of 42 items passed, 826 s
  PASS  power        4 of 4 items passed, 943 s
  PASS  gatesim      20 of 20 items passed, 1165 s
  PASS  clocks       16 of 16 items passed, 2099 s
  OPEN  goals        5 of 8 items passed, 0 s
          fail synth_cells: 70691 (at most 60000)
          fail cell_area_um2: 13328 (at most 12809)
          fail power_mw: 163.63 (at most 162.1)
  PASS  faults       2 of 2 items passed, 130 s
  SIGNOFF OPEN gifu_tlb-base (not signed off): 28 passed; open: goals;
  not applicable: frozen, antenna, rebuilt, levels, record

Every check that release 1.0 passed passed again; the three goals of size,
area and power are open, each under its row of tb/pending. The figures
against release 1.0 (r17):

=====================================  ==============  ==============  ==========
Figure (``base``)                      r17 (1.0)       r23             Goal 1.1
=====================================  ==============  ==============  ==========
Synthesized cells                      70,691          70,691          60,000
Standard-cell area (um2)               13,482.7        13,327.9        12,809
Power at TT, workload (mW)             165.07          163.63          162.1
Clock tree power (mW)                  11.47 (r21)     9.95
Setup slack, func, SS (ps)             +121.7          +119.1          +60
Hold slack, worst corner (ps)          +10.3           +10.1           0
Port skew (ps)                         15.4            15.4
=====================================  ==============  ==============  ==========

The leaf buffers save 155 um2 and 1.44 mW and cost 2.6 ps of setup. The
power goal is 1.53 mW away, the area goal 519 um2.

.. image:: img/r23_base_final_layout.png

2 ras, flow figures only
========================

No whole or partial sign-off run of ``ras`` was made with this flow in this
run; an earlier partial run was lost with its machine. The flow's own
figures of the ``ras`` layout: setup at SS +56.0 ps after extraction (the
goal is +60, judged by the command), 4,430 hold cells, 8,553 repair cells,
standard-cell area 13,896.7 um2 (r16: 14,131.1). The worst path runs from
``u_coalesce.pair_active[3]`` to ``u_replay.reentry_slot_store``, with a
long launch clock on the centre tap. So the ``ras`` setup goal may be
missed with this flow; that is open until the command times it.

.. image:: img/r23_ras_final_layout.png

3 Fewer buffers kept by global placement
========================================

r21 counted 6,757 buffers that timing-driven global placement keeps in
``base``, 1,912 of them with no failing limit behind them. Global placement
with ``-keep_resize_below_overflow 0`` (a scratch copy of flow/place.tcl,
``base``, to the final stage) keeps fewer:

=====================================  ==============  ==============
Flow figure (``base``)                 e4de2c6         keep 0
=====================================  ==============  ==============
Repair cells, final                    8,752           7,081
Hold cells, final                      4,135           4,535
Setup at SS, clock tree stage (ps)     +75.4           +78.7
Setup at SS, after extraction (ps)     +112.4          +40.7
Design area with macros and taps       17,734          17,655
=====================================  ==============  ==============

It saves 79 um2 but leaves +40.7 ps of setup, below the goal of +60, so the
flow keeps the placement as it is. The loss of setup appears after global
routing, where the fewer buffers leave longer unbuffered wires.

4 Not done
==========

The sign-off command was not run on the ``ras`` layout, nor on the layout
of section 3. No abstracts check of the new LEFs against release 1.0's was
run. Power of section 3's layout was not measured.
