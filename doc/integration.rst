==========================
Gifu-TLB integration notes
==========================

1 Design
========

Gifu-TLB is the L1 TLB and lane address coalescer of one shader core. It is
placed 96 times on the chip, once per core, in a strip between the
load-store unit (south) and the L1 data cache's tag stage (north), and it
talks to the GPU MMU over a credit link on its west edge. It is delivered as
a flat hard block in ASAP7, in two revisions (``base`` and ``ras``) with the
same outline, pins and macros. Its behaviour at the ports is specified in
"Gifu-TLB interface", and its design in "Gifu-TLB specification".

These notes give what the chip must provide around the block. The core
measures 430.3 x 86.1 um and is fixed at RTL freeze ("Gifu-TLB
specification", section 7.4).

2 Clocks and resets
===================

The chip provides the clocks and resets below. Each reaches its pin on the
east edge.

==============  =============================================================
Signal          Requirement
==============  =============================================================
``core_clk``    937.5 MHz, the shader core's clock, ratio-locked to the
                fabric, running during reset
``apb_clk``     100 MHz, asynchronous to ``core_clk``, running during reset
``core_rst_n``  active low, may be asserted asynchronously, and also resets
                the load-store unit and the MMU's port for this core
``apb_rst_n``   active low, may be asserted asynchronously
==============  =============================================================

The block synchronizes both resets itself. Its logic enters reset within 4
cycles of its clock after the pin falls and leaves it within 4 cycles after
the pin rises, counted from the first edge at which the pin is sampled at its
new level. When ``core_rst_n`` is released asynchronously to ``core_clk``,
the synchronizer can take one cycle more. The link's input flops carry no
reset, so the block still captures a message sent in the 5th cycle after the
rise, and the MMU's quiet period of section 3 stays 4 cycles.

At power-up both resets must be low together for at least 4 ``apb_clk``
cycles.

Either reset can be applied alone. A reset of ``core_clk`` alone drops the
block's requests in flight, which is why the load-store unit is reset with
it. A reset of ``apb_clk`` alone leaves the block's function untouched.

3 MMU link
==========

The link is credit based in both directions, and both credit counts start
full. After a reset the block may send ``WALK_CREDITS`` walk requests (4)
before the MMU returns a credit, and the MMU may send 4 responses before the
block returns one. The MMU must reserve 4 walk slots for each core to match.

The MMU's side of the link must follow these rules:

* its port for this core is reset with ``core_rst_n``, so that both credit
  counts restart together;
* it sends nothing, neither a response nor a walk credit, in the first 4
  ``core_clk`` cycles after ``core_rst_n`` rises;
* its port for this core accepts walks from the 5th ``core_clk`` cycle after
  ``core_rst_n`` rises, since a walk that reaches a port still in reset is
  lost with its credit;
* it sends a response only while it holds a response credit;
* it answers each walk with one fill carrying the walk's id, VPN and ASID;
* it changes a mapping in the page table before it sends the demap that
  removes the old one, and it takes the demap's credit as the sign that no
  translation of the old mapping will be used any more;
* it returns one walk credit for each walk slot that it frees, and never
  more than the walks it received.

Messages are single-cycle pulses without back-pressure. The link ports are
registered within a few microns of their pins on both sides, with the
outside budgets of "Gifu-TLB specification", section 11.

4 Neighbours
============

4.1 Load-store unit
-------------------

The load-store unit must keep ``req_valid`` high and all ``req_`` fields
stable from the moment it raises ``req_valid`` until the transfer.
``req_ready`` comes from a flop, so the unit may use it early in the cycle.
Requests accepted before a core reset are lost, and the unit is reset with
the core. Lane i's pins sit above the west part of lane column i on the
south edge, about 7 um wide beside the lane's replay macro, so the unit's
lane outputs should be placed in the same order.

4.2 Tag stage
-------------

The tag stage may lower ``xl_ready`` at any time. A request can arrive as
several translations, each with its ``xl_mask``, and translations of
different requests can arrive out of request order. The tag stage matches
them to their instruction by ``xl_state``. A lane with ``xl_fault`` = 1
still carries a composed PA, which must not be used for an access. Lane i's
pins sit above lane column i on the north edge.

5 Power
=======

The block's supply pins are its M7 straps of VDD and VSS, which run north
to south over the full height of the core. The chip's M8 straps run east to
west across them, and each crossing of an M8 strap with an M7 strap of the
same net is a feed point. M8 and M9 belong to the chip, and the block uses
no layer above M7.

The static drop limit of 3 % per rail is shared between the levels. The
block meets 1.5 % (10.5 mV at 0.7 V) from its feed points, and the chip's
grid from the bumps to the feed points must stay within the other 1.5 %.
At the block's 116 mW the chip's grid carries 166 mA on each rail into
each copy.

The block was analysed with the chip's M8 straps given in the table below.
Offsets are strap centres above the block's origin.

=======================  ====================================
Item                     Value
=======================  ====================================
M8 strap pitch           24 um for each net, VDD and VSS alternating
M8 strap width           1.6 um
M8 VDD offset            3.2 um, then every 24 um
M8 VSS offset            15.2 um, then every 24 um
M7 supply pin pitch      5.4 um, 80 pairs, 0.416 um wide
Feed points              320 for each net
=======================  ====================================

The chip's M8 straps should land at these offsets in every copy, which
holds when the copies stand on a vertical pitch that is a multiple of
24 um. The block's drop was also analysed with the straps shifted by 6, 12
and 18 um, and stayed within its share. A wider M8 pitch or narrower
straps need a new analysis of the block.

6 Scan
======

The block has full scan with 17 chains. Chains 0 to 15 are clocked by
``core_clk`` and stitched by location, each along one lane column with a
strip of the centre column, and hold 1,111 or 1,112 flops. Chain 16 is
clocked by ``apb_clk`` and holds 84 flops. The scan pins are the following.

=================  ===  =====  =============================================
Port               Dir  Width  Use
=================  ===  =====  =============================================
``scan_en``        in   1      1 during shift
``test_mode``      in   1      1 in test, holding the internal resets off
``scan_in``        in   17     chain inputs, bit i to chain i
``scan_out``       out  17     chain outputs, bit i from chain i
=================  ===  =====  =============================================

Shift runs at 100 MHz on both clocks, with ``scan_en`` and ``test_mode`` at
1. In functional operation both are held at 0. The reset synchronizers'
flops with asynchronous reset are outside the chains. The scan data pass
from flop to flop through the QN outputs, so each flop inverts the value
that it passes on, and the test patterns must allow for it.

7 Hand-off views
================

Each revision is handed over as the views below, built by the repository's
Makefile from a clean checkout.

=========  ==================================================================
View       Contents
=========  ==================================================================
GDS        the routed layout with the SRAM macros merged
LEF        the abstract, with outline, pins with layers and positions, M7
           supply pins and obstructions on M1 to M7
Liberty    timing models of the ports at the slow and fast corners
netlist    Verilog of the routed design, with the scan chains stitched
SPEF       parasitics of the routed design
SDC        constraints of the ``func`` and ``shift`` modes
=========  ==================================================================

The two revisions have the same outline, pin names and pin positions, and a
script in the repository shows that their abstracts match. The ``base``
revision drives ``ras_error`` to 0, so the chip can wire the pin the same
way for both. Timing through the SRAM macros rests on their typical-only
models, so the Liberty views carry those paths as estimates.
