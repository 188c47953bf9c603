==========================================================
r21 Where the cells and the power of release 1.0 go
==========================================================

Release 1.1 recovers the area and power that the layout spends on cells
with no function of their own. This run finds those cells and their power on
the release layouts, before anything is changed. It reads the layouts that
``make signoff`` rebuilt in r19 from commit 72f82df, which are byte-identical
to those of release 1.0 (``base`` DEF 7b4f79335d7f6b7e..., ``ras`` DEF
c9717dfcf904de3c...), with the stage databases, logs and the sign-off run
folder of each. ``runs/breakdown/breakdown.sh REVISION BUILD OUT`` runs every
script of this record; nothing in the build folders was changed.

Note that the ``ras`` figures of r12 (8,961 repair and 4,302 hold cells) are
those of an earlier ``ras`` layout. The released ``ras`` layout (r15, r16)
holds 8,550 repair and 4,841 hold cells, and these are the figures that
release 1.1 is measured against.

1 Repair cells
==============

Counting the cells' name prefixes in the databases of the stages gives the
step that added each repair cell. The buffers that timing-driven global
placement keeps (``rebuffer``) are most of them:

=====================================================  ==========  ==========
Origin                                                 ``base``    ``ras``
=====================================================  ==========  ==========
Buffers kept by timing-driven global placement         6,757       6,344
Setup repair at the clock tree stage                   5           243
Input port buffers (``buffer_ports``)                  949         934
Output port buffers (``buffer_ports``)                 804         804
Design repair after placement                          266         204
Design repair on global routes                         19          21
Total, the flow's class ``repair``                     8,800       8,550
=====================================================  ==========  ==========

To find the limit behind each placement buffer, the buffer trees of each
root net were taken out of the placed database of ``base``
(``runs/breakdown/rebuffer_removal.tcl``), the loads of the other polarity
on one inverter, and the database was timed as the placement stage times it
(SS, ideal clocks, placement estimates). Trees were taken out in passes until
nothing failed:

=========================================  ===========  ===========
Limit that a tree fails without its cells  ``base``     ``ras``
=========================================  ===========  ===========
Slew (the scan enable tree: 409 cells)     2,819        2,819
Capacitance                                1,939        1,719
Setup                                      87           137
Nothing fails                              1,912        1,669
=========================================  ===========  ===========

Without the 1,912 cells of the last class the ``base`` placement loses 1,191
cells net (721 new inverters take the other polarity) and its setup slack
falls from +54.2 to +20.8 ps. No fanout limit is set, so none binds.

Every tied pin has a tie cell of its own: 1,389 in ``base``, 1,374 of them
on macro pins (1,088 on the write masks of the 17 register files, 286 on
unused write data bits). The flow counts them as logic, since they are
named after their loads.

2 Hold cells
============

The hold cells, classed by path as r12 did (``runs/hold/hold_paths.py
report``):

======================================================  ==========  ==========
Path of the hold cell                                   ``base``    ``ras``
======================================================  ==========  ==========
Input port to its register, with or without logic       1,908       2,846
Shift hop, QN of a flop to SI of the next               831         850
Pipeline register, only an inverter between             463         659
Register to register through logic                      193         402
Output port                                             596         54
SRAM macro input                                        19          19
Scan input port to the first flop of a chain            10          10
Pipeline register, nothing between                      3           0
Total                                                   4,023       4,840
======================================================  ==========  ==========

Their slack without them was not timed.

3 Power at TT on the workload
=============================

``runs/breakdown/power_cells.tcl`` reads the final netlist with the sign-off
run's TT parasitics, activity and macro views, and matches the command's
figures cell by cell (difference 0.000 mW). The command's total of
165.07 mW for ``base`` is 136.37 mW from Liberty and 28.7 mW of macro power
stated in the limits. The standard cells draw 37.58 mW, split as follows:

====================================  ==========  ========  ===========
Unit or flow-made group (``base``)    Cells       mW        Share
====================================  ==========  ========  ===========
Clock tree, clock gates included      2,781       11.47     30.5%
Lanes (16), registers                 7,008       8.40      22.4%
Lanes (16), logic                     8,840       1.18      3.1%
Placement buffers (``rebuffer``)      6,757       5.66      15.1%
``u_utlb``                            12,123      2.51      6.7%
``u_coalesce``                        6,065       2.17      5.8%
``u_replay``                          19,545      1.17      3.1%
``u_pmt``                             6,806       1.15      3.1%
Other units                           11,085      2.49      6.6%
Hold cells                            4,023       0.44      1.2%
Design repair, port buffers           2,043       0.64      1.7%
Tie cells                             1,389       0.00      0.0%
====================================  ==========  ========  ===========

The inverters right behind a flip-flop's QN draw 1.41 mW (11,755 cells).
Of the placement buffers, those for slew draw 2.43 mW, for capacitance
1.79 mW and those without a failing limit 1.43 mW. ``ras`` draws 38.60 mW
in its standard cells, with 12.03 mW in the clock tree.

4 Clock tree
============

The ``core_clk`` arrival at the registers at SS is 358.8 to 389.6 ps, mean
373.1 ps (``base``; ``ras`` 356.0 to 388.7, mean 369.5), equal to the
sign-off figure. Most of the tree's power is below the clock gates, where
nearly every leaf buffer is a ``BUFx12f``:

========================================  =========  ========  ========================
Level (``base``)                          Cells      mW        Masters
========================================  =========  ========  ========================
Trunk, taps and tap padding               61         0.55      BUFx16f, BUFx6f
Below a tap, inner and leaf               676        4.23      BUFx4f to BUFx12f
Clock gates                               296        0.24      ICGx1
Behind a clock gate, inner                395        1.54      BUFx12f, BUFx16f
Behind a clock gate, leaf buffers         1,308      4.33      BUFx12f (1,288)
Macro clock buffers                       21         0.56      BUFx12f, BUFx8
``apb_clk`` tree                          24         0.03
========================================  =========  ========  ========================

The leaves reach the registers with slews of 12 to 36 ps, against the
tree builder's aim of 54 ps.

5 Register inverters
====================

The mapped netlist of ``base`` holds 17,866 flip-flops and 16,334 inverters
(the synthesis netlist before any later step). An inverter
follows the QN output of 12,022 flip-flops; the other 5,844 feed their logic
from QN alone. An inverter drives the D input of 10,426 flip-flops, 7,143 of
them from the QN of another flip-flop (pipelines and shift registers). The
specification's count, an inverter behind each of the 17,862 registers, is
so an upper bound.

Synthesis was tried in a scratch folder with other settings; the inverters
behind QN that each left are given below.

==========================================================  ============  ==============
Synthesis setting                                           Behind QN     Worst slack
==========================================================  ============  ==============
Release script                                              12,022        -48 ps
Without the same-polarity rule                              12,022        -48 ps
Register policy ``free``, without the same-polarity rule     11,959        -55 ps
Area goal                                                   12,015        -107 ps
The kit's small inverting cells allowed                     9,647         -1,338 ps
==========================================================  ============  ==============

Slacks are synthesis's own estimate before layout. None of these settings
lets registers store their complement where that saves an inverter, so r22
does that after mapping.

6 Not done
==========

No layout was built without any of these cells in this run. The removal
test of section 1 is timed at placement only. Hold slack without the hold
cells was not timed.
