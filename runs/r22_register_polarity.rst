===============================================================
r22 Registers stored as their complement, and synthesis effort
===============================================================

r21 found an inverter behind the QN of 12,022 of the 17,866 flip-flops of
``base``, and one before the D of 10,426. The kit's scan flop has QN only,
and synthesis keeps every register's stored value as the RTL writes it, so
a register whose readers want its true value needs an inverter. This run
tried three ways to lose those inverters: other synthesis settings, letting
registers store their complement after mapping, and synthesizing that
netlist again. None reached the goal of 60,000 synthesized cells with the
sign-off passing, and the flow keeps the release's synthesis.

1 Synthesis settings
====================

Synthesis of ``base`` was run in a scratch folder with each setting below,
and the netlist's cells and inverters counted. The slack is synthesis's own
estimate before layout.

====================================================  =========  ===========  ============
Setting                                               Cells      Behind QN    Worst slack
====================================================  =========  ===========  ============
Release script                                        70,712     12,022       -48 ps
Without the same-polarity rule                        70,712     12,022       -48 ps
Register policy ``free``, same-polarity rule off      74,272     11,959       -55 ps
Area goal                                             70,685     12,015       -107 ps
The kit's small inverting cells allowed               69,728     9,647        -1,338 ps
Trade-off of period for area (1)                      71,909     9,704        -314 ps
High effort                                           69,434     11,744       -45 ps
Highest effort                                        69,303     11,672       -72 ps
====================================================  =========  ===========  ============

Cells counts include the 21 macros. Only high effort gave fewer cells at no
cost in the estimate. Laid out (placement to the final stage, with the leaf
clock buffers of r23), its netlist met setup at SS with 72 ps in the flow's
own timing, where the release netlist meets it with 117 ps, and it took
4,934 hold cells. 1,278 cells (1.8%) were not worth 45 ps of the margin
that the next speed grade needs, so synthesis stays at medium effort.

2 Registers stored as their complement
======================================

``runs/polarity/register_polarity.py`` reads the mapped netlist and chooses
for each flip-flop whether it stores its register's value or the
complement. A flip-flop that stores the complement takes the inverted data,
either the input of the inverter that fed its D or, where a gate feeds D
alone, the gate's inverting twin (an ``AO32`` with a repeated input becomes
an ``AOI22``), and gives its register's value on QN. The choice is made
greedily flip-flop by flip-flop until no change saves an inverter. Every
port and every other cell keeps its function, and the equivalence checker
proved the new netlist equal to the mapped one (mode replace, registers
paired by behaviour). On ``base`` it gave:

========================================  ============  ============
Figure                                    ``base``      ``ras``
========================================  ============  ============
Flip-flops storing the complement         2,849         2,845
Gates turned into their inverting twin    1,112         1,111
Inverters removed                         4,310         4,321
Synthesized cells                         66,402        71,812
========================================  ============  ============

Synchronizer stages keep their polarity. Laid out with the leaf clock
buffers of r23, ``base`` had 13,220.5 um2 of cells (release 13,482.7) and
4,757 hold cells (4,023): 682 of them on pipeline registers that now have
nothing between them, where the release had 463 on pipelines with an
inverter between. The sign-off's power check, alone, read 163.81 mW.

The sign-off's RTL check compares the final netlist with the RTL register by
register, and it could not pair a register with a flip-flop that stores its
complement. It was run (``--only rtl``) on the netlist after scan insertion
in four forms, each taking 10 to 40 minutes:

=====================================================  ===========================================
Form                                                   Result
=====================================================  ===========================================
Flip-flops under their registers' names                16,797 of 17,510 register next states differ
The 2,853 registers listed under ``[[retimed]]``       10,093 of 15,383 differ, 24 outputs, 348 macro inputs
Flip-flops renamed with the suffix ``_inverted``       the same
Flip-flops renamed with the suffix ``$not``            the same
=====================================================  ===========================================

With the registers listed or renamed, 2,892 registers of the RTL and 2,535
flip-flops of the netlist found no partner, and every register that reads
one of them failed. Its report reads::

    FAIL  rtl          3 of 6 items passed, 2347 s
            fail registers: 10093 of 15383 registers' next states differ from the RTL: ...
            note: 2892 registers of the RTL have no partner: u_utlb.key_lookup[0], ...

The equivalence checker's reset analysis shows that the reset sets only
2,514 of the registers, so most registers that would store the complement
start from values that a compare from matching start states cannot relate.
A whole sign-off run of this layout (stopped once the RTL check was known to
fail) also failed the crossing check, since its listed crossings name the
``u_cdc`` registers by their RTL names; its timing, electrical, power,
placement, LVS and grid checks passed.

3 Synthesis again from that netlist
===================================

Synthesis reading the polarity netlist with its logic cells dissolved and
built anew, the registers kept, came out at 76,080 cells: it maps the logic
around the flipped registers back to inverters and worse.

4 Result
========

The goal of 60,000 synthesized cells for ``base`` (65,250 for ``ras``) is
missed. The one step that removes a large share of the register inverters
makes the sign-off's RTL check fail, which the specification does not
allow, and the settings that keep the check passing leave 70,691 cells. The
goal stays pending with that figure and this cause.
