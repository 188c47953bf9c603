==================================================
r14 Whole sign-off of the base revision, seed 2
==================================================

Run r12 stitched the scan chains by clock net and changed the signed-off
base layout, which had passed its last whole run in r10. This run signs
off that layout again from the tree of the final RTL drop.
``make signoff-command REVISION=base THREADS=8 SIGNOFF_ARGS="--record
--seed 2"`` ran at commit 8190a32 on the base layout as rebuilt from that
tree, byte-identical to r12's (DEF 7b4f79335d7f6b7e..., GDS
44a9df993ffe7d7c...): the port buffers of commit fb33fdf add none to it.
The seed draws other mutants and DRC windows than r10 did. It took 115
minutes, beside the ras run r15 for its first hour, at four threads.

.. image:: img/r12_base_final_layout.png
   :width: 100%

The picture is the routed ``base`` layout of r12, which this run judged.

1 Verdict
=========

Every check passed:

::

    PASS  electrical   13 of 13 items passed, 2371 s
    PASS  slack        42 of 42 items passed, 2375 s
    PASS  clocks       16 of 16 items passed, 5559 s
    PASS  drc          3 of 3 items passed, 6216 s
            note: the deck ran on 88 of the die's 440 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 6458 s
            note: survivor 6 (all): rtl/gifu_pmt.sv:408: u_pass.data_kind[1] stuck at 1 in 'data_kind == PASS_FILL', ...
            note: survivor 7 (all): rtl/gifu_cdc.sv:71: u_cdc.request stuck at 1 in 'request & acknowledge_apb', ...
            note: survivor 8 (all): rtl/gifu_utlb.sv:529: 'sel_index0 == INDEX_WIDTH'(entry)' stuck at 0 in
                  'data_parity_error[0] & (sel_index0 == INDEX_WIDTH'(entry))', in the logic of u_utlb.data_invalidate
            note: survivor 90 (control): rtl/gifu_pmt.sv:408: 'data_kind == PASS_FILL' stuck at 1, ...
    PASS  faults       2 of 2 items passed, 293 s
    SIGNOFF PASS gifu_tlb-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The fault patch of F1 was brought up to the current RTL (commit 7c70589)
while this run was in its timing audit, before its faults check copied the
project; both planted faults fail the hazards run.

The mutant bars are met (27 of 30, 19 of 20 in control), but the seed-2 draw
leaves three survivors that need a better test or a proof. Mutants 6 and 7
are the ones that r13 found in ``ras`` (27 and 8 there). Mutant 7 is proved
equivalent at the APB port by ``make mutant8``, which the command does not
read. Mutant 6 is killed on a source-level copy by the hazards case of
commit 8190a32, which this run already held, so the case does not reach its
window in the command's mutant run; its control counterpart 90 survives as
well. Mutant 8 keeps a data parity error on lookup port 0 from invalidating
its micro-TLB entry; no test has been written for it yet.

2 Figures
=========

The figures below are the command's, from its report, against r10 on the
layout before the new stitching.

==============================  ======================  ======================
Figure                          ``base`` r10            ``base`` r14
==============================  ======================  ======================
Setup slack, func, SS/TT/FF     +113/+292/+330 ps       +122/+300/+335 ps
Setup slack, shift, SS          +6.25 ns                +6.24 ns
Hold slack at SS/TT/FF          +28.3/+16.9/+10.4 ps    +27.2/+15.7/+10.3 ps
``core_clk`` mean, SS/TT/FF     372.7/294.8/253.6 ps    373.1/296.7/256.3 ps
Port skew, SS/TT/FF             15.0/13.9/13.1 ps       13.4/11.9/15.4 ps
Clock pin slew at TT            29.6 ps                 28.6 ps
Static IR drop, worst rail      1.27% (8.9 mV)          1.27% (8.9 mV)
Power at TT (macros)            165.7 (127.5) mW        165.1 (127.5) mW
Router violations, DRC          0, 0                    0, 0 (88 windows)
Wire length, vias               772,303 um, 1.00 M      787,336 um, 0.98 M
Cells placed, utilization       92,973, 49.3%           87,112, 48.3%
Lines, branches covered         99.4%, 99.2%            99.4%, 99.2%
Mutants caught, in control      100%, 85%               90%, 95%
Throughput, hit latency         100%, 100%, 7           100%, 100%, 7
==============================  ======================  ======================

The new stitching shows in fewer placed cells (5,861 fewer, mostly hold
buffers) and 15 mm more wire, as r12 found in the flow.
