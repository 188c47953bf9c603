==============================================================
r12 Both layouts with the scan chains stitched by clock net
==============================================================

Run r09 found that 70% of the routed base layout's hold cells sat on scan
shift hops between flops of two different clock gates or taps, and that
ordering each chain part by clock net cut them by 87% at global routing.
Commit 2e824c9 applies that change (runs/hold/stitch_by_clock.patch) to
flow/scan_stitch.tcl, and both revisions were built again from the scan
stage to the GDS with ``make signoff-layouts REVISION=base`` and
``REVISION=ras`` side by side, four threads each (404 and 415 seconds).
The RTL, the netlists, the floorplan, the pins and every other stage script
are those of r10 and r11.

=====================  =========================  =========================
Result                 ``base``                   ``ras``
=====================  =========================  =========================
Final DEF (sha256)     7b4f79335d7f6b7e...        a1dd1d6edb36bfc9...
GDS (sha256)           44a9df993ffe7d7c...        946b8af3151e33ad...
=====================  =========================  =========================

.. image:: img/r12_ras_final_layout.png
   :width: 100%

The picture is the routed ``ras`` layout; runs/img holds the ``base``
layout and both congestion maps of this run as well.

1 Hold cells and cells
======================

The flow's cell counts of the final stage before and after the change:

===========================  ============  ============  ============  ============
Cells (flow's final count)   base, r10     base, r12     ras, r11      ras, r12
===========================  ============  ============  ============  ============
Logic                        71,804        71,804        75,988        75,886
Clock tree                   2,574         2,485         2,597         2,567
Hold                         9,793         4,023         9,786         4,302
Repair                       8,802         8,800         9,208         8,961
Taps                         6,162         6,162         6,162         6,162
Total without fill           99,135        93,274        103,741       97,878
Routed wire (um)             772,303       787,335       782,973       796,476
Design area, flow (um2)      18,265        17,889        18,901        18,449
===========================  ============  ============  ============  ============

Hold cells fall by 59% (``base``) and 56% (``ras``). The clock tree stage
of ``base`` found 1,486 hold-violating ends (5,248 before) and inserted
2,355 hold cells (6,306), as the trial of r09 did. Routed wire grows 15 mm
(1.9%) in ``base``, as r09's trial found at global routing.

The hold cells of the new layouts were classed by path with
``runs/hold/hold_paths.py report`` (without the timing tables, so an input
port reached through logic counts as logic from a port; r09 counted these
as input port paths):

=====================================================  ========  ========  ========
Path of the hold cell                                  base r09  base r12  ras r12
=====================================================  ========  ========  ========
Shift hop, QN of a flop to SI of the next in a chain   6,877     831       812
Input port to its register, with or without logic      1,939     1,908     2,365
Pipeline register, only an inverter between            517       463       493
Register to register through logic                     355       193       290
Output port (``xl_pa``, ``xl_state``)                  64        596       320
SRAM macro input                                       31        19        13
Scan input port to the first flop of a chain           10        10        9
Pipeline register, nothing between                     0         3         0
=====================================================  ========  ========  ========

Shift-hop hold cells fall by 88%. Of the 831 left in ``base``, 503 sit on
hops between two gates of one tap and 151 between two taps: the hops where
one group of a chain part hands over to the next. The output ports gained
532 cells, as r09's trial foresaw: the register that the constraints take
for the mean clock arrival of the output budgets is picked anew for each
tree and moved, and with it the budget of ``xl_pa``. The input ports keep
their 1,900 to 2,400 cells, whose cause (a minimum input delay of 0 ps
against the late arrival at the port register) r09 explains; the
requirements give maximum delays only, so the constraints stay.

2 Timing in the flow
====================

The flow's own figures after the final stage (SS setup, FF hold; with the
functional constraints):

==================  ============  ============  ============  ============
Figure              base, r10     base, r12     ras, r11      ras, r12
==================  ============  ============  ============  ============
Setup WNS at SS     +108.3 ps     +115.0 ps     +68.2 ps      +66.9 ps
Setup WNS at TT     --            +296.3 ps     --            +278.8 ps
Hold WNS at SS      --            +25.4 ps      --            +29.4 ps
Hold WNS at FF      +10.7 ps      +10.5 ps      +10.4 ps      +10.6 ps
Router violations   0             0             0             0
Antenna violations  0             0             0             0
==================  ============  ============  ============  ============

The port registers moved with the new tree. Their late clock arrival at SS
is now 383.7 ps (link), 393.3 ps (request) and 392.1 ps (translation) in
``base``, against 397.7, 398.2 and 396.3 ps in r10; the spread within an
interface stays at 16.1 ps or less at every corner, against the check's
30 ps. In ``ras`` the means are 398.9, 391.8 and 390.8 ps at SS, and the
request registers spread by 29.2 ps there (19.4 ps at TT, 17.2 ps at FF),
just within the check's 30 ps; r08's ``ras`` layout spread by 16.0 ps at
SS. The outlier is one register, ``u_pass.lanes[11]`` behind
``req_mask[11]`` (7.2 um from its pin), which takes the clock at 362.6 ps;
the next earliest request register, ``u_pass.lanes[12]``, at 379.5 ps.

3 Own checks
============

``make signoff-own`` passed on both layouts: the chain trace (17 chains,
17,862 scan flops in ``base`` and 18,104 in ``ras``, lengths and ends as
before), the scan shift simulation of every chain, the four-state reset
check, the floorplan check on the routed layout (starting utilization
43.50% and 45.15%) and the port-register check at SS, TT and FF. ``make
abstracts`` compared the two revisions' new views: match, 1,781 pins,
434.484 x 90.450 um, Liberty at SS, TT and FF.

On ``ras`` the chain trace first failed: the repair had put a pair of
inverters (``rebuffer12830`` and ``rebuffer12831``) on one branch of the
scan enable tree, feeding two enable pins, and the check followed buffers
only. Commit 1c3c701 lets it follow inverters and fail on an odd count.
It was seen failing on a copy of the ``ras`` netlist with the second
inverter made a buffer ("2 scan enable pins reached through an odd number
of inverters"), and passes on both layouts. The shift simulation, which
drives the chains through that branch, passed on the layout as routed.

4 Not run here
==============

The whole sign-off of each new layout is runs r13 (``base``) and r14
(``ras``). The per-pin hold timing passes of r09 (hold_timing.tcl, about
half an hour a mode) were not run on the new layouts, so this record gives
the classes and counts of the hold cells but not their slack without them.
