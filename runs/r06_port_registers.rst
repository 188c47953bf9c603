==============================================
r06 Port registers beside their pins
==============================================

The plan puts each interface's port registers within a few microns of their
pins (Gifu-TLB specification, section 9). A new check of the routed layout
(``make port-registers``, checks/port_registers.tcl) traces each port of the
request, translation and MMU link interfaces to its port register, and
fails on a register more than 10 um from its pin or with a clock arrival
more than 30 ps from its interface's mean. Run on the routed layout of
commit b73ce7b (final DEF 33d807ba...), it failed.

1 Finding
=========

The placer had pulled the port registers towards the logic they feed. The
check's lines at SS on that layout:

::

    FAIL  mmu_resp_asid[0]: port register u_mmu_link.resp_asid[0]$_DFF_P_ lies 107.3 um from the pin (at most 10)
    FAIL  mmu_resp_asid[1]: port register u_mmu_link.resp_asid[1]$_DFF_P_ lies 47.4 um from the pin (at most 10)
    link            133    399.4    390.2    420.3     20.9
    request         822    401.4    386.8    412.9     14.6
    translation     702    398.2    381.6    410.4     16.5
    1160 failures

The clock balance was within bounds; the distances were not. The request
pins of each lane were also spread over the whole column, above the replay
macro, although the plan puts them over the west part of the column. Rows
above a replay macro start 28 um from the edge, so no register could sit
close to those pins.

2 Fix
=====

The placement stage now packs the 1,657 port registers into the free row
sites nearest their pins, pins in order along each edge, and holds them
fixed through global placement (flow/port_registers.tcl, commit 0aa3e39).
The request pins of a lane lie between the west neighbour's macro halo and
the own replay macro's pin channel, and the centre's south pins lie east of
the state macro's pin channel (flow/pins.py). A first trial with the old
pin positions packed the registers to at most 18.4 um and left 186 request
registers beyond 10 um after routing, which led to the pin change.

3 Results
=========

The table compares the two routed layouts. Distances are from the pin to
the nearest edge of the register, at SS.

=================================  ===================  ====================
Figure                             b73ce7b              1dee882
=================================  ===================  ====================
Link registers, mean / farthest    97.2 / 216.3 um      2.2 / 2.2 um
Translation, mean / farthest       18.1 / 71.9 um       2.8 / 3.5 um
Request, mean / farthest           20.7 / 251.1 um      4.5 / 8.4 um
Port-register check failures       1,160                0 (SS, TT, FF)
Largest port arrival spread, SS    20.9 ps              15.4 ps
Placed setup slack at SS           +84 ps               +56 ps
Routed setup slack at SS           +95.0 ps             +108.3 ps
Routed hold slack at SS / FF       +22.4 / +10.4 ps     +27.2 / +10.7 ps
Hold buffers after routing         9,748                9,793
Cell area after finishing          13,759 um2           13,859 um2
Router and antenna violations      0                    0
=================================  ===================  ====================

Insertion delay at the port registers is about 398 ps at SS, 314 ps at TT
and 270 ps at FF, with each interface within 16 ps of its mean. Stage times
on 4 threads were 38 s for placement, 196 s for the clock tree, 140 s for
routing and 38 s for finishing. Global routing left one overflowing edge,
which detailed routing cleared. The floorplan check on the routed DEF
(``make check-final``) passes: starting utilization 43.50%, 49.3% after
routing, SLVT on 3.0% of cells, every flop stitched.

.. image:: img/r06_final_layout.png
   :width: 100%

.. image:: img/r06_final_congestion.png
   :width: 100%

4 Not checked here
==================

The APB interface is left out of the check and the packing, because it
decodes and answers from logic within the access and has no register at
its pins. Slack figures above are the flow's own; the sign-off figures of
this layout are in run r07.
