==========================
Gifu-TLB integration notes
==========================

1 Design
========

Gifu-TLB is the L1 TLB and lane address coalescer of one shader core. It is
placed 96 times on the chip, once per core, in a strip between the
load-store unit (south) and the L1 data cache's tag stage (north), and it
talks to the GPU MMU over a credit link on its west edge. It is delivered as
a flat hard block in ASAP7 with 21 SRAM macros, in two revisions built from
one source. The ``base`` revision is the design of the RTL freeze with the
mends of release 1.2, and the ``ras`` revision adds tag parity ("Gifu-TLB specification", section 12).
Both have the same outline and pins, so either can take the block's place
in the chip floorplan. Its behaviour at the ports is specified in "Gifu-TLB
interface", and its design in "Gifu-TLB specification".

These notes give what the chip must provide around the block and what it
receives, for release 1.4 (RTL commit 878734b, flow ea8ceb3). The
``base`` layout of release 1.4 is byte-identical to that of releases 1.2
and 1.3, and its figures come from run r27 (``make signoff`` from a clean
checkout of commit 1b8a189), which runs r29 and r31 repeated with the same
results. The ``ras`` figures come from run r31, the sign-off command and
the own checks on a build of commit 254baf1, whose build inputs are those
of ea8ceb3, unless a section names another run. Release 1.4 keeps the
outline, pins and supply pins of releases 1.0 to 1.3; the ``ras``
revision's clock arrival, timing models and power differ from release
1.3's.

1.1 Outline
-----------

The outline was fixed at RTL freeze ("Gifu-TLB specification", section
7.4). The die measures 434.484 x 90.450 um around a core of
430.164 x 86.130 um, with 2.16 um between die and core edge on every side.
Positions in these notes are in um from the lower left corner of the die,
which is the origin of the abstract.

1.2 Pins
--------

Every signal pin is 0.024 um wide and reaches 0.084 um in from the die edge.
Lanes 0 to 7 lie west of the centre column and lanes 8 to 15 east of it, at
a pitch of 20.64 um. The lane positions below hold to within 0.06 um. The pin
groups are placed as follows.

===============================================  =====  =====  ==============================
Pins                                             Edge   Layer  Position
===============================================  =====  =====  ==============================
lane i of ``req_va`` and ``req_mask``            south  M5     7.0 um from x = 3.80 + 20.64 i
                                                               (lanes 0 to 7) or
                                                               103.79 + 20.64 i (8 to 15)
``req_valid``, ``req_ready``, ``req_asid``,      south  M5     x = 182.4 to 265.6, in that
``req_state``                                                  order
lane i of ``xl_pa``, ``xl_fault`` and            north  M5     19.2 um from x = 2.89 + 20.64 i
``xl_mask``                                                    (lanes 0 to 7) or
                                                               102.88 + 20.64 i (8 to 15)
``xl_valid``, ``xl_ready``, ``xl_state``         north  M5     x = 169.4 to 265.1, in that
                                                               order
``mmu_resp_`` ports                              west   M4     y = 3.5 to 55.4
``mmu_walk_credit``, other ``mmu_walk_`` ports   west   M4     y = 56.0 to 87.0
``scan_out``, ``scan_in``, ``scan_en``,          east   M4     y = 33.6 to 59.8, upwards
``test_mode``, ``ras_error``, ``core_rst_n``
``core_clk``                                     east   M4     y = 60.252
``apb_clk``                                      east   M4     y = 60.492
``apb_rst_n`` and the ``apb_`` ports             east   M4     y = 60.8 to 87.1, upwards
===============================================  =====  =====  ==============================

The abstract holds the exact shape of each pin. Signals of the block use no
layer above M7.

2 Clocks and resets
===================

2.1 Signals
-----------

The chip provides the clocks and resets below.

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
cycles. After each rise of ``apb_rst_n``, the APB bus master must sample no
setup phase at the first 5 ``apb_clk`` edges that sample the pin high.

Either reset can be applied alone. A reset of ``core_clk`` alone drops the
block's requests in flight, which is why the load-store unit is reset with
it. A reset of ``apb_clk`` alone leaves the block's function untouched.

2.2 Clock arrival
-----------------

The chip's clock tree should treat the ``core_clk`` pin as a sink with the
block's insertion delay, so that the neighbours' registers and the block's
port registers take the same edge. Any skew between them comes out of the
port budgets of "Gifu-TLB specification", section 11.1. Those budgets count
from the mean clock arrival at the block's registers, and the mode
constraints name the register nearest that mean at all three corners as the
reference of every port delay.

The table below gives the arrivals of the ``base`` layout of releases 1.2 to 1.4
in ps after the edge at the pin, with the least and the most arrival of each
interface in parentheses. The port register rows are late arrivals under
the constraints' 5% derate (``make port-registers`` in run r27). The other
rows are the sign-off command's figures of r27, which are computed without
the derate.

==================================  ====================  ====================  ====================
Arrival                             SS                    TT                    FF
==================================  ====================  ====================  ====================
Request port registers (822)        402.5 (377.2, 416.0)  317.0 (300.9, 327.9)  271.6 (258.6, 281.1)
Translation port registers (702)    400.2 (385.8, 414.8)  315.2 (305.0, 327.8)  269.9 (256.1, 281.9)
MMU link port registers (133)       412.7 (411.6, 414.1)  324.3 (323.5, 325.2)  276.8 (276.2, 277.5)
``core_clk``, mean of registers     378.1                 297.9                 255.0
``core_clk``, port skew             23.3                  15.5                  16.5
``apb_clk``, mean of registers      122.8                 97.2                  83.3
==================================  ====================  ====================  ====================

The insertion delay is about 123 ps shorter at FF than at SS. The chip's
tree must match it at every corner, because hold at the ports is judged at
FF and setup at SS. Clock pin slew at TT is at most 51.4 ps. Against
release 1.1 (r25: means of 377.8, 298.5 and 256.1 ps, port skew 21.6, 12.0
and 13.1 ps, slew 42.1 ps) the mean of ``core_clk`` is within 1.1 ps, so a
chip tree balanced to release 1.1 stays balanced. The ``apb_clk`` tree now
takes the clock about 36 ps earlier at SS.

The ``ras`` layout's arrivals are given below in the same form (``make
port-registers`` and the sign-off command's figures, both of r31). Clock
pin slew at TT is at most 46.5 ps. ``ras`` takes the clock 4.9 ps later
than ``base`` at SS (7.1 ps in release 1.3), and within 2.2 ps of the
``ras`` layout of release 1.3 at every corner (385.2, 303.3 and 259.6 ps
there). A chip tree balanced to one revision takes that difference out of
the other revision's port budgets, so the tree should be balanced to the
revision that the chip uses.

==================================  ====================  ====================  ====================
Arrival                             SS                    TT                    FF
==================================  ====================  ====================  ====================
Request port registers (822)        405.3 (388.4, 424.4)  320.2 (308.6, 335.1)  275.3 (259.4, 288.4)
Translation port registers (702)    403.5 (385.9, 414.8)  318.7 (299.4, 328.2)  274.0 (252.5, 282.4)
MMU link port registers (133)       406.4 (405.3, 407.3)  320.9 (320.1, 321.8)  275.0 (274.2, 276.1)
``core_clk``, mean of registers     383.0                 303.0                 260.5
``core_clk``, port skew             18.2                  18.0                  18.9
``apb_clk``, mean of registers      175.7                 141.2                 122.5
==================================  ====================  ====================  ====================

3 MMU link
==========

The link is credit based in both directions, and both credit counts start
full. After a reset the block may send ``WALK_CREDITS`` walk requests (4)
before the MMU returns a credit, and the MMU may send 4 responses before the
block returns one. The MMU must reserve 4 walk slots for each core to match.

The MMU's side of the link must follow these rules:

* Its port for this core is reset with ``core_rst_n``, so that both credit
  counts restart together.
* It sends nothing, neither a response nor a walk credit, in the first 4
  ``core_clk`` cycles after ``core_rst_n`` rises.
* Its port for this core accepts walks from the 5th ``core_clk`` cycle after
  ``core_rst_n`` rises, since a walk that reaches a port still in reset is
  lost with its credit.
* It sends a response only while it holds a response credit.
* It answers each walk with one fill carrying the walk's id, VPN and ASID.
* It changes a mapping in the page table before it sends the demap that
  removes the old one, and it takes the demap's credit as the sign that no
  translation of the old mapping will be used any more.
* It returns one walk credit for each walk slot that it frees, and never
  more than the walks it received.

Messages are single-cycle pulses without back-pressure. The link ports are
registered within a few microns of their pins on both sides, with the
outside budgets of "Gifu-TLB specification", section 11.1.

4 Neighbours
============

4.1 Load-store unit
-------------------

The load-store unit must keep ``req_valid`` high and all ``req_`` fields
stable from the moment it raises ``req_valid`` until the transfer.
``req_ready`` comes from a flop, so the unit may use it early in the cycle.
Requests accepted before a core reset are lost, and the unit is reset with
the core. Lane i's request pins lie over the west part of lane column i,
beside the lane's replay macro (section 1.2), so the unit's lane outputs
should be placed in the same order.

4.2 Tag stage
-------------

The tag stage may lower ``xl_ready`` at any time. A request can arrive as
several translations, each with its ``xl_mask``, and translations of
different requests can arrive out of request order. The tag stage matches
them to their instruction by ``xl_state``. A lane with ``xl_fault`` = 1
still carries a composed PA, which must not be used for an access. Lane i's
translation pins lie over lane column i.

5 Power
=======

5.1 Supply pins and feed points
-------------------------------

The block's supply pins are its M7 straps, 80 of ``VDD`` and 80 of ``VSS``,
0.416 um wide at a pitch of 5.4 um for each net. They run north to south over
the full height of the core (y = 2.151 to 88.299). The chip's M8 straps run
east to west across them, and each crossing of an M8 strap with an M7 strap
of the same net is a feed point. M8 and M9 belong to the chip.

The block was analysed with the chip's M8 straps given in the table below.
Offsets are strap centres above the block's origin.

=======================  ====================================
Item                     Value
=======================  ====================================
M8 strap pitch           24 um for each net, VDD and VSS alternating
M8 strap width           1.6 um
M8 VDD straps            3.2, 27.2, 51.2 and 75.2 um
M8 VSS straps            15.2, 39.2, 63.2 and 87.2 um
Feed points              320 for each net
=======================  ====================================

The chip's M8 straps should land at these offsets in every copy, which
holds when the copies stand on a vertical pitch that is a multiple of
24 um. The placed design was also analysed with the straps shifted by 6, 12
and 18 um, and stayed within its share ("Gifu-TLB specification", section
10.6). A wider M8 pitch or narrower straps need a new analysis of the block.

5.2 Static drop
---------------

The limit of 3% of 0.7 V (21 mV) per rail covers the whole path from the
bumps to the cells, so the block's drop and the chip grid's drop add. The
specification gives each level 1.5% ("Gifu-TLB specification", section
10.3). In release 1.4 the block took 1.27% (8.9 mV) from its 320
feed points, at TT with the workload's activity (``base``, r27, r29 and
r31), and the ``ras`` revision took 1.27% (8.9 mV, r31). This leaves the
chip's grid 1.73% (12.1 mV) from the bumps to the feed points of a copy of
either revision, as in the earlier releases.

The analysed power of release 1.4 is 162.14 mW at TT for ``base`` and
163.00 mW for ``ras`` (release 1.3: 162.14 and 162.93 mW), so each copy
draws about 231.6 mA (``ras`` 232.9 mA) on each rail at 0.7 V. Of that,
127.5 mW is the SRAM macros' power from their typical-only views, so the
power and the drop are estimates. The chip holds 96 copies: about 15.57 W
for ``base`` copies and 15.65 W for ``ras`` copies, against 15.57 and
15.64 W with release 1.3.

6 Scan
======

The block has full scan with 17 chains. Chains 0 to 15 are clocked by
``core_clk`` and stitched by location, each along one lane column with a
strip of the centre column, with the flops of each part grouped by clock
net so that few shift hops cross between clock gates. Chain 16 is clocked by
``apb_clk``. In ``base`` the core chains hold 1,111 or 1,112 flops and chain
16 holds 84. The chain lengths of ``ras`` are 1,130 to 1,132 and 84 (run r31). The scan pins are the following.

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

7 Error reporting
=================

7.1 ``ras_error``
-----------------

``ras_error`` is a ``core_clk`` output from a flop, with the output budget of
the other functional ports ("Gifu-TLB specification", section 11.1). A
receiver on another clock must synchronize it.

In ``base`` the pin is tied low through its flop, which loads 0 at every
``core_clk`` edge. In ``ras`` it follows STATUS.RAS_ERROR. It is set by a tag
parity error in the micro-TLB or the pending-miss table, or by a bad state
word in the pending-miss table, and stays set until a core reset. An APB reset does not clear it, and data parity errors do not
set it. In both revisions the flop sits in a scan chain, so the pin carries
chain data during shift and must be ignored while ``test_mode`` is 1.

7.2 Error injection
-------------------

Software can test the error path through ERR_INJECT, whose fields in each
revision are listed below. The block clears each bit when it has used it.
The full rules are in "Gifu-TLB interface", section 7.5.

=====  =============  ==============  ==========================================
Bit    Name           ``base``        ``ras``
=====  =============  ==============  ==========================================
0      DATA_PARITY    as in ``ras``   the next fill written into the micro-TLB
                                      stores inverted data parity
1      TLB_TAG        reads 0         the next fill installed stores its tag
                                      with an error
2      PMT_TAG        reads 0         the PMT entries allocated in the next
                                      cycle in which the table allocates store
                                      their tags with an error
3      TAG_FLIP       reads 0         error kind for bits 1, 2 and 4: 0 inverts
                                      the parity bit, 1 inverts VPN bit 0
4      PMT_SENT       reads 0         the next PMT entry whose walk is sent
                                      stores its tag with an error
=====  =============  ==============  ==========================================

In ``base`` bits 1 to 4 ignore writes. In both revisions a data parity
error on a hit turns it into a miss and counts in PARITY_ERRORS, without
setting ``ras_error``. In ``ras`` a tag error found in the micro-TLB or the
PMT disables the entry until a core reset, counts in PARITY_ERRORS and sets
``ras_error``, and a hit on a bad micro-TLB tag becomes a miss. Software can
tell the revisions apart by ID.REVISION.

8 Revisions
===========

The two revisions are interchangeable in the floorplan. The table below
gives what they share and where they differ.

==============================  =========================  ==============================
Item                            ``base``                   ``ras``
==============================  =========================  ==============================
Outline, pin names, positions   as in section 1            the same
and layers
SRAM macros                     21                         the same
Port timing budgets             "Gifu-TLB specification",  the same
                                section 11.1
Synthesized cells               70,691 (r07)               76,112 (r15), about 4,000
                                                           more planned
Starting utilization            43.50% (r06)               45.27% (r15), at most 48%
ID.REVISION                     0                          1
``ras_error``                   tied low                   sticky tag parity error
PARITY_ERRORS                   data parity errors on      also each micro-TLB entry
                                hits, per port             found with a tag error and
                                                           each PMT entry poisoned or
                                                           found with a bad state
ERR_INJECT bits 1 to 4          read 0                     tag error injection
==============================  =========================  ==============================

The timing models of the two revisions have the same pins and clock pins,
while their arc values follow each layout.

9 Hand-off views
================

9.1 Files
---------

``make views REVISION=base`` and ``make views REVISION=ras`` each write the
views of one revision from its routed layout into ``build/REVISION/views``.
The files are the following.

==================================  ==================================================
File                                Contents
==================================  ==================================================
``gifu_tlb.gds``                    the routed layout
``gifu_tlb.lef``                    the abstract, with the M7 supply pins
``gifu_tlb_ss.lib``,                timing models at SS, TT and FF, one corner in each
``gifu_tlb_tt.lib``,
``gifu_tlb_ff.lib``
``gifu_tlb.v``                      Verilog netlist of the routed design, with the
                                    scan chains stitched
``gifu_tlb_ss.spef``,               parasitics of the routed design for each corner
``gifu_tlb_tt.spef``,
``gifu_tlb_ff.spef``
``gifu_tlb_func.sdc``,              constraints of the ``func`` and ``shift`` modes,
``gifu_tlb_shift.sdc``              with the boundary budgets
==================================  ==================================================

``make views`` also compares every pin of the abstract with the routed DEF.
On the layouts of both revisions in run r31 all 1,781 pins with
their 1,939 shapes match.

9.2 Abstract and layout
-----------------------

The abstract blocks M1 to M7 and the threshold voltage layers over the whole
outline, because the chip routes only M8 and M9 across the block. The pins
keep their own shapes, and ``VDD`` and ``VSS`` are pins of 80 M7 shapes
each.

The SRAM macros are empty cells in the GDS, because the kit has no layout
for them. The chip's DRC and LVS must take them as black boxes with their
LEF pins, as the block's sign-off did.

9.3 Timing models
-----------------

Each timing model holds one corner and is written in a session of its own.
With several corners loaded, every model would carry the slow corner's clock
to output. The models are written from the functional constraints without
their driving cells, because a driving cell on the clock port would be
counted into every arc.

The models' delay arcs carry no on-chip variation, while their setup and
hold arcs already include the block's 5%. The chip must therefore derate the
block as it derates a cell. The crossing bounds of the constraints start and
end inside the block, so the models hold no arc between a port and the other
clock. Timing through the SRAM macros rests on their typical-only views and
is an estimate.

The SS model of the ``base`` layout of releases 1.2 to 1.4 was timed
against flat timing of the routed layout (``make model-ports`` on a build of commit b65c7ca whose
DEFs equal those of run r27) on one input and one output of each
interface. An input's figure is the setup that it needs before the
capturing edge at the clock pin, and an output's figure is its latest
arrival after the launching edge at the clock pin. The results are given
below.

===========  ==================  ===============  ==========  =========  ===============
Interface    Port                Check            Model (ps)  Flat (ps)  Difference (ps)
===========  ==================  ===============  ==========  =========  ===============
request      ``req_valid``       setup            78.8        78.8       0.0
request      ``req_ready``       clock to output  639.7       639.2      0.5
translation  ``xl_ready``        setup            93.1        93.1       0.0
translation  ``xl_valid``        clock to output  579.3       579.0      0.3
MMU link     ``mmu_resp_valid``  setup            -122.2      -122.1     -0.1
MMU link     ``mmu_walk_valid``  clock to output  567.9       567.6      0.3
APB          ``apb_psel``        setup            365.5       365.5      0.0
APB          ``apb_prdata[0]``   clock to output  717.7       717.1      0.6
===========  ==================  ===============  ==========  =========  ===============

The model agrees with flat timing within 0.6 ps. The setup of
``mmu_resp_valid`` is negative because its register takes the clock about
410 ps after the pin. The same comparison on the ``ras`` layout of release
1.4 (``make model-ports`` on the build of run r31) is given below. It
agrees within 1.0 ps.

=============  ====================  ===============  ==========  =========  ==========
Interface      Port                  Check            Model (ps)  Flat (ps)  Difference
=============  ====================  ===============  ==========  =========  ==========
request        ``req_valid``         setup            45.8        45.8       0.0
request        ``req_ready``         clock to output  635.8       635.4      0.4
translation    ``xl_ready``          setup            78.0        78.0       0.0
translation    ``xl_valid``          clock to output  637.3       637.2      0.1
MMU link       ``mmu_resp_valid``    setup            -141.9      -141.9     0.0
MMU link       ``mmu_walk_valid``    clock to output  581.8       581.3      0.5
APB            ``apb_psel``          setup            357.0       357.7      -0.7
APB            ``apb_prdata[0]``     clock to output  741.9       740.9      1.0
=============  ====================  ===============  ==========  =========  ==========

9.4 Parasitics and constraints
------------------------------

ASAP7 has one set of extraction rules, so the three SPEF files hold the same
extraction.

The mode constraints give each port its delay against the reference register
that the block's constraints chose at all three corners. They name that
register's clock pin, so they apply to the netlist with its parasitics and
not to a timing model. The driving cells are named without their library, so
that the cell is found at any corner.

9.5 Abstracts check
-------------------

``make abstracts`` compares the views of the two revisions. It compares the
size and origin of the abstracts, every pin's name, direction, use, layers
and shapes, the supply pins, and at each corner the pin lists, directions
and clock pins of the timing models. It prints each difference and fails on
any. It has been seen to fail on an abstract with one pin moved and on one
with a pin missing (``make abstracts-cases``). When it passes, the chip may
swap one revision for the other in the floorplan. On the views of release
1.4 (run r31) it reports a match: 1,781 pins, size 434.484 x 90.450 um, and
the same Liberty pins at SS, TT and FF. The 1.4 ``ras`` views also match
those of the 1.3 ``ras`` layout, rebuilt from commit d46865f with release
1.3's DEF, 9ecb9174de8a14e0... (run r31), and the 1.4 ``base`` views are
built from the same layout as 1.3's. Each 1.3 revision's views matched those of the same revision of
release 1.2 (run r29), 1.2's matched those of release 1.1, rebuilt
byte-identical from commit a8dd0db (run r27), and 1.1's matched those of
release 1.0 (run r24), so a 1.4 copy drops into a 1.0 to 1.3 slot.
