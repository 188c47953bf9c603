==============================================
r09 Hold buffers of the routed base layout
==============================================

The routed base layout of runs r06 and r07 (final DEF e8da4a11...) holds
9,793 hold cells that the repairs of the clock tree and routing stages
inserted (7,199 HB1, 1,192 HB3, 932 HB2, 407 HB4 and 63 buffers, 638 um2 or
4.6% of the cell area). This run finds the paths that they sit on, the
setting that made them necessary and the cause, and tries a fix up to
global routing.

The scripts are in runs/hold/. ``hold_paths.py`` reads the DEF and the
kit's LEF, follows every hold cell back to the net that it was inserted on
and forward to the pins that it feeds, and classes each pin by its path.
``hold_timing.tcl`` reads the same DEF into OpenROAD with the kit's
Liberty at SS and FF and the constraints of one mode, and times hold at
those pins and at every scan input in the passes of the table below.
``spef_without.py`` writes the copy of the SPEF that the last three use.

=========  ===========  =====================================================
Pass       Hold cells   Parasitics
=========  ===========  =====================================================
extracted  kept         final SPEF
mixed      kept         nets of the hold cells from placement, others from SPEF
stripped   taken out    as mixed, so the clock tree keeps its extraction
nominal    taken out    as mixed, and the constraints' 5% derates taken off
=========  ===========  =====================================================

One run per mode makes all four passes, and HOLD_PASSES can pick some of
them. On 2 threads the first three passes took 26 minutes in the functional
mode and 18 in the shift mode, and the nominal pass 7 minutes more. The
steps were these (LEFS stands for the kit's two cell LEFs and the two macro
LEFs).

::

    python3 runs/hold/hold_paths.py pins --def 7_final.def --lef $LEFS \
      --pins hold.pins --nets hold.nets
    python3 runs/hold/spef_without.py --spef 7_final.spef --nets hold.nets --out kept.spef
    PLATFORM_DIR=$PLATFORM HOLD_DEF=7_final.def HOLD_SPEF=7_final.spef \
      HOLD_KEPT_SPEF=kept.spef HOLD_PINS=hold.pins \
      HOLD_SDC=constraints/gifu_tlb_func.sdc HOLD_OUT=func.tsv \
      openroad -no_splash -exit -threads 2 runs/hold/hold_timing.tcl
    python3 runs/hold/hold_paths.py report --def 7_final.def --lef $LEFS \
      --timing func=func.tsv shift=shift.tsv --table pins.tsv

1 Where the buffers sit
=======================

Each buffer is counted with the pins behind it, shared out evenly where one
buffer serves pins of several classes. The table below gives the buffers
of each class.

=====================================================  ========  =======
Path                                                   Buffers   Share
=====================================================  ========  =======
Shift hop, QN of a flop to SI of the next in a chain   6,877     70.2%
Input port to its register (mostly ``req_va``)         1,939     19.8%
Pipeline register, only an inverter between            517       5.3%
Register to register through logic                     355       3.6%
Output port (``xl_pa``, ``xl_state``)                  64        0.7%
SRAM macro input                                       31        0.3%
Scan input port to the first flop of a chain           10        0.1%
=====================================================  ========  =======

The table below gives the same buffers by the module of the capturing
register.

=============  =======  ==========  =========  =====  =====  =====
Module         Shift    Input port  Pipeline   Logic  Other  Total
=============  =======  ==========  =========  =====  =====  =====
u_lane (16)    1,842    1,694       430        125    38     4,129
u_utlb         2,554    0           57         7      0      2,618
u_pmt          881      0           7          126    0      1,014
u_replay       706      0           0          20     0      726
u_pass         304      79          1          9      0      393
u_mmu_link     108      166         0          0      0      274
u_regs         212      0           0          4      0      216
u_ctrl         74       0           1          18     3      96
u_outq         70       0           21         3      0      94
u_coalesce     73       0           0          0      0      73
ports          0        0           0          0      64     64
u_cdc          52       0           0          1      0      53
top level      2        0           0          43     0      45
=============  =======  ==========  =========  =====  =====  =====

All 768 ``req_va`` bits take about two buffers each (1,690 in all). Their
minimum input delay of 0 ps counts from the early clock arrival at the one
register that the constraints pick near the mean, while the check takes the
port register's late arrival with no reconvergence credit. On bit 0 of
lane 3 at FF the reference register clocks at 224.1 ps and the port
register at 272.5 ps, of which about 25 ps are the derates and 24 ps the
tree's own difference between the two.

2 Mode and corner
=================

The layout stages repair hold in the functional mode alone, at SS and FF.
Besides its checks on SI for ``SE`` high, the kit's scan flop has one
without a condition, so the functional mode times every shift hop as well. Clock paths are the same in
both modes. With the shift constraints, OpenROAD stops the clock at every
clock gate (``scan_en`` at 1 disables the gate's CLK to GCLK arc), so only
1,640 of the 19,611 pins have a timed path in that mode. On those pins the
two modes agree within 0.5 ps for 94% of the pins.

The table below counts the buffers by the corners at which their pins fall
below the repair's 10 ps margin without them.

===========================  ==========  ========  =======  ==========
Path                         FF only     FF, SS    neither  Total
===========================  ==========  ========  =======  ==========
Shift hop                    5,468       1,124     286      6,877
Input port                   5           1,934     0        1,939
Pipeline, inverter between   288         7         222      517
Logic                        86          10        259      355
Other                        28          10        67       105
===========================  ==========  ========  =======  ==========

Every shift-hop buffer that the extracted layout still needs is needed at
FF, and a sixth of them at SS as well. The pins above the margin on the
extracted layout (neither) were repaired on the placement and global-route
estimates, which read less slack.

3 Slack and skew before repair
==============================

With every hold cell taken out, hold in the functional mode reads as
follows. The clock tree stage saw similar figures on its own estimates,
before it inserted 6,321 of the cells.

=========================================  ===================  ===================
Functional mode, no hold cells             SS                   FF
=========================================  ===================  ===================
WNS, TNS                                   -61.4, -24,885 ps    -42.3, -31,220 ps
Ends below 0 ps                            1,078                1,943
Ends below 10 ps                           1,531                6,655
Same without derates, below 0 / 10 ps      141 / 324            604 / 1,893
Clock tree stage estimates, WNS, TNS       -70.8, -34,503 ps    -46.8, -36,309 ps
=========================================  ===================  ===================

Of the shift-hop buffers, 4,857 sit on hops that met hold at 0 to 10 ps
without them, 1,734 on hops that failed, and 286 on hops above 10 ps. The
median shift hop with buffers had +4.5 ps at its worst corner.

Every shift hop of the layout, with or without buffers, is classed below
by where the launch and capture clock paths part. Slack and skew are
medians at each hop's worst corner without hold cells. Skew is the capture
clock's lead over the launch clock after the reconvergence credit, as the
check sees it, and nominal skew is the same without derates.

=====================  ======  ========  =======  ======  ======  =======  ======
Clock paths part       Hops    Buffered  Buffers  Slack   Skew    Nominal  Credit
=====================  ======  ========  =======  ======  ======  =======  ======
Under one clock gate   9,635   15        16       +16.8   0.3     0.2      34.7
One tap, no gate       1,505   113       116      +17.2   0.3     0.2      33.4
Two gates, one tap     5,703   4,419     5,204    +6.3    11.0    4.3      24.0
Two taps               992     961       1,566    -1.9    19.7    6.7      14.9
=====================  ======  ========  =======  ======  ======  =======  ======

A hop's data path is the flop's clock to QN and a short wire, 29.5 ps at
FF, against a hold time of 4.5 ps, the 8 ps uncertainty and the 10 ps
margin. A hop that sees more than about 7 ps of skew takes a buffer.

4 Cause
=======

The stitching order accounts for most of the buffers. A chain is ordered by
place within its lane column and centre strip, so 6,695 of its 17,835 hops
join flops of two different clock gates or taps, and those hops carry
6,770 of the 6,877 shift-hop buffers. Hops between flops of one gate carry
16. The inverter-less hop is not the cause, since hops within one gate have
the same data path and keep +16.8 ps.

The clock tree is balanced well. The nominal skew between two gates' trees
is 4.3 ps and between two taps 6.7 ps. The rest of the skew comes from the
derates on the clock branches that the two flops do not share, about
100 ps more of them behind two gates than behind one. Only a longer shared
path, that is keeping neighbouring chain links on one gate, removes it.

5 Trial fix
===========

The trial applies runs/hold/stitch_by_clock.patch to flow/scan_stitch.tcl.
Within a chain's lane part and centre part, the flops are grouped by the
clock net at their clock pin, the groups are taken in the order of their
mean place along the old serpentine, and each group gets a serpentine of
its own. Chain membership, lengths and the entry and exit points stay as
they were. Placement, clock tree and global routing with repair were run on
4 threads from the base's scan database, once with the patch and once
without, and the run without it gave the base's figures exactly.

The table compares the two after the repair that follows global routing.

===============================================  ====================  ====================
Figure                                           Base                  Grouped chains
===============================================  ====================  ====================
Hold-violating ends at the clock tree repair     5,248                 1,486
Hold cells after the clock tree stage            6,321                 2,361
Hold cells after global routing                  8,392                 3,888
Of these on shift hops                           5,824                 751
Hold cell area after global routing              557 um2               276 um2
Shift hops across two gates or two taps          6,695                 762
Scan wire, sum of hop distances                  37,706 um             58,400 um
Global route wire length                         962,370 um            977,445 um
Global route overflow at the end                 0                     0
Setup WNS at SS after repair                     +94.0 ps              +103.6 ps
Hold WNS at FF after repair                      +10.0 ps              +10.0 ps
Cells, standard-cell area                        91,572, 13,778 um2    86,977, 13,476 um2
===============================================  ====================  ====================

The flow's own slack lines before the clock tree repair show the change
at SS and FF.

::

    base     tree       ss hold  WNS    -70.8 ps  TNS   -34502.8 ps
    base     tree       ff hold  WNS    -46.8 ps  TNS   -36309.0 ps
    grouped  tree       ss hold  WNS    -51.9 ps  TNS   -32190.8 ps
    grouped  tree       ff hold  WNS    -42.8 ps  TNS   -31617.9 ps

TNS falls little, because the input ports, which the patch leaves alone,
carry most of it. Shift-hop buffers fall by 87% and all hold cells by 54%.
The other classes gained 569 cells, of which 509 sit on ``xl_pa`` outputs. The new placement
gave a slightly different tree, and the register that the constraints pick
as the mean clock arrival moved from a lane 2 register to a u_pmt register,
which moved the output budget with it. That pick is made anew for every
tree, so this count can go either way from run to run. In the base,
detailed routing and the repair on extraction added another 1,401 hold
cells. With the patch the final layout should hold about 4,500 to 5,300,
the lower figure if that addition shrinks in proportion.

The patch is the proposed fix, in flow/scan_stitch.tcl alone. It adds about
21 mm to the sum of hop distances and 15 mm (1.6%) to the global route,
and leaves every chain's length and ends as they were.

6 Other classes
===============

The 1,939 input-port buffers follow from the minimum input delay of 0 ps
(section 1). Without buffers the median input path fails by 28 ps on the
request and 40 ps on the MMU link. A minimum delay of that size, agreed
with the load-store unit and the MMU, would remove most of them, but the
requirements give maximum delays only, so the constraints stay as they are.
The 517 pipeline buffers mostly join registers of two clock gates on one
tap (486 buffers, 29 more on two taps) with only an inverter between. That
is the chains' cause on a functional path, which can't be reordered. Of the
355 on logic paths, 259 meet 10 ps on extraction without them and were
repaired on the estimates, mostly in the lanes and u_pmt.

7 Not checked here
==================

The trial stops after global routing. Detailed routing, extraction, the
repair on extraction and sign-off were not run with the patch, and the
scan shift simulation was not run on the new chains. The figures without
hold cells estimate the nets of the removed cells from placement, which
reads a median 4.6 ps less slack than extraction on those nets, so they
lean pessimistic. The shift-mode figures cover ungated flops only, for the
reason in section 2. The per-pin tables and logs are build outputs and are
not kept.
