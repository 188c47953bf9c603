====================================================
r13 Whole sign-off of the ras revision, seed 2
====================================================

The upsets testbench (``make upsets``) deposits single-bit upsets that error
injection cannot reach. Its case 3d, a SENT PMT entry whose state is flipped
to FILLED, hung the waiting request: the state parity poisoned the entry, but
a FILLED entry was freed only by its own fill pass, which never came. Cases
3e and 3f, added after it, set the poisoned bit of a WAIT and of a SENT
entry, and the upset was handled but not counted, so PARITY_ERRORS stayed 0
and RAS_ERROR stayed clear. Commit 72b1280 fixes both in the ``ras``
generate block of the PMT ("Gifu-TLB design review", rows U1 and U2), and
"Gifu-TLB specification", sections 12.3 and 12.4, say so. The base netlist
of the new tree is byte-identical to that of the freeze, and the equivalence
checker again proves it equal to the frozen RTL.

The ``ras`` layout was built again from the new netlist with ``make
signoff-layouts REVISION=ras THREADS=8`` (six minutes). Then
``make signoff-command REVISION=ras THREADS=8 SIGNOFF_ARGS="--record --seed
2"`` ran the whole sign-off at commit 74150b2 on that layout: both modes at
SS, TT and FF, the ``[frozen]`` table against the base revision's routed
DEF, and mutants and DRC windows drawn with seed 2. It was stopped after 64
minutes, when its result was decided and the timing audit of the func mode
at SS was still running, so that the fixed layout could be run (r15).

.. image:: img/r13_ras_final_layout.png
   :width: 100%

The picture is the routed ``ras`` layout. runs/img also holds its
congestion map (r13_ras_final_congestion.png).

1 Verdict
=========

Twenty-three checks passed, the frozen check among them, and one failed.
The audit's four checks (clocks, sdc, constrained, exceptions) and the
remaining project checks had not reported when the run was stopped.

::

    PASS  frozen       4 of 4 items passed, 832 s
    FAIL  electrical   12 of 13 items passed, 1664 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: req_valid
    PASS  slack        42 of 42 items passed, 1676 s
    PASS  drc          3 of 3 items passed, 3085 s
            note: the deck ran on 88 of the die's 440 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 3163 s
            note: survivor 8 (all): rtl/gifu_cdc.sv:71: u_cdc.request stuck at 1 in 'request & acknowledge_apb', ...
            note: survivor 27 (all): rtl/gifu_pmt.sv:408: u_pass.data_kind[1] stuck at 1 in 'data_kind == PASS_FILL', ...
    PASS  routing      6 of 6 items passed, 3751 s

In the routed DEF, ``req_valid`` drives ``u_pass._1088_`` (AND2x2) directly.
The port's buffer from ``buffer_ports`` had been replaced by a repair buffer
in placement, and the setup repair after the clock tree removed that one,
since the port then drove a single gate. Commit fb33fdf puts a BUFx2 back on
every signal port that a repair leaves bare, after the repairs of the clock
tree and route stages, and holds the port net, so that later repair can
size the buffer but not remove it. On the ``ras`` netlist it adds three
(``apb_psel``, ``req_mask[0]``, ``req_valid``) after the clock tree, and none
after routing. The ``base`` layout needs none and rebuilds byte-identical.

Seed 2 drew two mutants that survive the testbench. Survivor 8 lets the APB
side see a handshake complete on the acknowledge alone, and survivor 27 lets
a bubble at DATA count as a fill pass in the PMT's free of a FILLED entry.
Each gets a better test or a proof of equivalence before the release runs.

The equivalence check passed with a note that 11 of its 57,679 compare
points (the registered PMT tag error count, ``u_regs.g_tag_error.pmt_tag_error_q``)
rest on 20,000 random cycles rather than a proof. The project's own
equivalence job (``make equivalence REVISION=ras``, run in CI) proves the ``ras``
netlist equal to its RTL.

2 Layout
========

The flow's figures of the final stage, against the ``ras`` layout of r12,
are the following.

===========================  ============  ============
Flow's final figure          ras, r12      ras, r13
===========================  ============  ============
Synthesized cells            75,118        76,112
Logic cells                  75,886        77,102
Clock tree                   2,567         2,518
Hold                         4,302         4,793
Repair                       8,961         8,550
Total without fill           97,878        99,125
Design area, flow (um2)      18,449        18,532
Setup WNS at SS (ps)         +66.9         +111.2
Hold WNS at FF (ps)          +10.6         +9.6
===========================  ============  ============

The fix adds 168 cells to the PMT. Synthesis of the whole flat design moved
the other units by up to 250 cells each, so the netlist grew by 994 cells
(1.3%) for 0.5% more area. Final DEF sha256 c4598e753a6eae14..., GDS
af72c5e4b9338ea5.... The router left no violation and no antenna.

By the classes of ``runs/hold/hold_paths.py report``, the 4,793 hold cells
sit on logic paths from the request and link ports (3,074, of them 2,481 in
the lanes), on shift hops (848), on pipeline registers with only an inverter
between (624), on input ports with no logic (166), on output ports (51), on
SRAM inputs (20) and on scan input ports (10).

3 Own checks and views
======================

``make signoff-own REVISION=ras`` first failed on the scan chain check:
chain 4 reached ``rebuffer2628`` (CKINVDCx16), an inverter that timing
repair had put on a net feeding both logic and the next flop's scan input,
and the check followed only inverters named INV. Commit d50f8ed makes it
follow the clock inverters too. Chain 4 then traces 1,126 flops, and the
shift simulation passes every chain in both simulators. The floorplan
check passes (starting utilization 45.27%, SLVT 2.8%), and every port
register lies within 8.9 um of its pin.

The port registers' late clock arrivals in ps (mean, least and most) are
the following.

=============  ======================  ======================  ======================
Interface      SS                      TT                      FF
=============  ======================  ======================  ======================
Request        393.8 (380.1, 409.1)    311.8 (302.4, 324.5)    268.6 (257.6, 279.7)
Translation    392.1 (384.0, 402.8)    311.1 (302.4, 320.4)    268.5 (256.1, 276.6)
MMU link       385.6 (385.1, 386.2)    306.1 (305.0, 306.7)    263.6 (262.0, 264.4)
=============  ======================  ======================  ======================

The SS timing model agrees with flat timing within 1.1 ps on one input and
one output of each interface (``make model-ports``), and ``make abstracts``
reports a match with the base views of r12: 1,781 pins, size 434.484 x
90.450 um, and the same Liberty pins at SS, TT and FF.
