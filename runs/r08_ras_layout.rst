==========================================
r08 First layout of the ras revision
==========================================

The ``ras`` revision (RTL of commit d3ba6f2, synthesized with ``RAS=1``)
was taken through the base revision's frozen floorplan, pin script, grid,
scan, placement, clock tree, routing and finishing stages with ``make final
gds REVISION=ras`` at commit 7c9d631 (final DEF 1179a704..., GDS
939b4a5c...). The same tree builds ``base`` to a netlist byte-identical to
that of the RTL freeze, and the equivalence checker proves it equal to the
frozen RTL of commit 53489cf (log in tools/logs), so the base
layout of r06 stands unchanged.

.. image:: img/r08_ras_final_layout.png
   :width: 100%

1 Size and utilization
======================

The drop adds 4,427 cells at synthesis, about the 4,000 that the
specification estimates. The table below compares the two revisions.

=================================  ============  ============
Figure                             ``base``      ``ras``
=================================  ============  ============
Cells at synthesis (size check)    70,691        75,118
Registers                          17,866        18,108
Starting utilization over core     43.50%        45.15%
Routed utilization (flow)          49%           51%
Hold buffers after routing         9,793         9,786
Scan chains                        1,111-1,112   1,126-1,127
=================================  ============  ============

The floorplan check passes on the routed ``ras`` layout (45.15%, at most
48%), and so do the scan shift simulation of all 17 chains, the four-state
reset check (0 unknown control outputs) and the port-register check at SS,
TT and FF. The sign-off command's frozen check passes against the base
revision's routed DEF (ports, pins, pin order and outline, 4 of 4 items).

2 Timing
========

The flow's own timing of the routed and extracted layout is given below,
against r06 for ``base``.

==============================  ================  ================
Figure                          ``base`` r06      ``ras`` r08
==============================  ================  ================
Placed setup WNS at SS          +56 ps            +73 ps
Routed setup WNS at SS/TT/FF    +108/+292/+329    +68/+259/+305 ps
Routed hold WNS at SS/TT/FF     +27/+17/+11       +26/+17/+10 ps
Router violations               0                 0
==============================  ================  ================

Global routing left one overflowing edge to the detailed router, which
finished with no violation.

The worst routed path of ``ras`` is the base revision's S5 decision, from
the data macro's read port to the PMT state. ``make parity-paths`` times
the parity logic on its own (setup slack at SS, routed and extracted):

::

    micro-TLB tags to match registers (S3)           243.0 ps
    micro-TLB tags to ras registers                  245.3 ps
    micro-TLB ras registers to anywhere              188.1 ps
    PMT keys to anywhere (S5 decision)               110.0 ps  ...g_entry[5].asid[4] -> u_regs...pmt_tag_error_q[3]
    PMT ras registers to anywhere                    163.1 ps
    anywhere to PMT ras registers                    107.5 ps  data macro rd_out[4] -> u_pmt.g_ras.state_parity[13]
    anywhere to error count registers                110.0 ps
    whole design                                      70.9 ps  data macro rd_out[4] -> u_pmt.entry_state[0][0]

The micro-TLB check sits off the key path, as section 11.2 of the
specification plans: the tag side of the compare keeps 243 ps. The PMT's
parity trees reach the S5 decision and the error count with 107 to 110 ps
to spare. Nothing missed, so no parity path was changed.

3 Port-register check
=====================

The first run of the own checks on this layout failed at all three corners:

::

    FAIL  req_valid: port register u_pass.lanes[0]$_DFFE_PP_ lies 178.8 um from the pin (at most 10)
    1 failures

In the ``ras`` netlist, synthesis reaches lane 0's valid register from
``req_valid`` through two gates, at the same depth as the request's own
register ``u_pass.fresh``, so the rule of the specification (the registers
that an input first reaches through up to three levels of logic) names it
for ``req_valid`` as well as for ``req_mask[0]``. The placement stage had
packed it beside ``req_mask[0]``, 2 um from that pin, above lane column 0,
and a register captured from two pins 179 um apart cannot lie beside both.
The check now holds a register that several inputs reach to the nearest of
their pins, as the specification says in section 9. It passes on both
revisions (0 failures at SS, TT and FF) and still fails on a bad bound (980
failures with 3 um in place of 10 at SS).

4 Not run
=========

This run is the flow's. The whole sign-off of this layout is run r09.
