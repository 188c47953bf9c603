==================================================
r19 make signoff as one target, both revisions
==================================================

``make signoff THREADS=8`` ran as one target on a clean clone of commit
72f82df, whose design, constraints, layout scripts and testbench are those
of the release commit 699e404 (the commits between change documents only).
The build folder was empty at the start. The target did what the Makefile
says, in order, and exited 0 after 3 hours 53 minutes (21:47 to 01:40 UTC):

1. the layouts and hand-off views of both revisions side by side, four
   threads each (11 minutes). Both came out byte-identical to those of
   r12/r14 and r15/r16: ``base`` DEF 7b4f79335d7f6b7e..., GDS
   44a9df993ffe7d7c...; ``ras`` DEF c9717dfcf904de3c..., GDS
   c4620948416d62ff..., as the command's reports list among their inputs;
2. the own checks of each revision (``make signoff-own``) and the
   abstracts check (20 minutes);
3. the whole sign-off run of ``base`` (78 minutes at eight threads, from
   22:18), then that of ``ras`` (122 minutes, from 23:37), one after the
   other, with the default seed.

Other work shared the machine: CI on a clean clone of commit c2b1a64 beside
the layouts and own checks, the builds and runs of the upsets test (commit
8b6fcb1) and of the hazards case (commit bfbbaa9) and CI on a clean clone of
commit 3efbd6c beside the ``base`` run, and the DRC draws of r20 beside both
runs. The machine's memory in use peaked at 34.4 GB
of 47 GB, at 23:46, with the ``ras`` run in its first hour beside a DRC run.

.. image:: img/r15_ras_final_layout.png
   :width: 100%

The picture is the routed ``ras`` layout of r15, which this run rebuilt
byte-identical and judged again; runs/img also holds the ``base`` layout of
r12 (r12_base_final_layout.png), likewise rebuilt.

1 Verdicts
==========

Both runs ended in SIGNOFF PASS, with nothing pending:

::

    signoff run signoff/gifu_tlb.toml -D revision=base -j 8  --out build/base/signoff/full
    PASS  drc          3 of 3 items passed, 2903 s
            note: the deck ran on 88 of the die's 440 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 3059 s
            note: survivor 91 (control): rtl/gifu_mmu_link.sv:102: '~reset' stuck at 1, ...
            note: survivor 94 (control): rtl/gifu_pmt.sv:428: u_pmt.walk_mask[7] stuck at 0 as the condition of ...
            note: survivor 102 (control): rtl/gifu_regs.sv:292: '(|event_flags_q[n]) | ... stuck at 1, ...
    PASS  clocks       16 of 16 items passed, 4401 s
    PASS  faults       2 of 2 items passed, 275 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gifu_tlb-base: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    signoff run signoff/gifu_tlb.toml -D revision=ras -j 8  --out build/ras/signoff/full
    PASS  frozen       4 of 4 items passed, 594 s
    PASS  drc          3 of 3 items passed, 2459 s
    PASS  mutants      2 of 2 items passed, 2529 s
            note: survivor 92 (control): rtl/gifu_mmu_link.sv:102: '~reset' stuck at 1, ...
            note: survivor 103 (control): rtl/gifu_regs.sv:292: '(|event_flags_q[n]) | ... stuck at 1, ...
    PASS  clocks       16 of 16 items passed, 7034 s
    PASS  faults       2 of 2 items passed, 297 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gifu_tlb-ras: 31 passed; not applicable: antenna, rebuilt, levels

The record check of each run compared 21 figures with runs/signoff.csv and
found every one within 2%. The survivors are those of r16 and r17, and
their answers stand: 91 and 92 are proved at the MMU link's outputs (``make
mutant91``), 94 is proved to leave the PMT's state unchanged (``make
mutant94``), and 102 and 103 hold a counter's clock gate open, which changes
only power. The rtl check of ``ras`` left the same 10 of 57,679 compare
points (the registers' ``pmt_tag_error_q`` flags) on 20,000 random cycles
rather than a proof, as in r16.

2 Figures
=========

The layouts are those of r16 and r17, and every figure repeats theirs:

==============================  ======================  ======================
Figure                          ``base`` r19            ``ras`` r19
==============================  ======================  ======================
Setup slack, func, SS/TT/FF     +122/+300/+335 ps       +124/+286/+325 ps
Setup slack, shift, SS          +6.24 ns                +6.32 ns
Hold slack at SS/TT/FF          +27.2/+15.7/+10.3 ps    +27.6/+17.2/+9.5 ps
``core_clk`` mean, SS/TT/FF     373.1/296.7/256.3 ps    369.5/293.3/252.9 ps
Port skew at SS                 15.4 ps                 15.9 ps
Clock pin slew at TT            28.6 ps                 35.1 ps
Static IR drop, worst rail      1.27% (8.9 mV)          1.27% (8.9 mV)
Power at TT (macros)            165.1 (127.5) mW        166.1 (127.5) mW
Router violations, DRC          0, 0 (88 windows)       0, 0 (88 windows)
Wire length, vias               787,336 um, 0.98 M      821,371 um, 1.05 M
Cells placed, utilization       87,112, 48.3%           93,014, 50.0%
Lines, branches covered         99.6%, 99.5%            99.2%, 99.3%
Mutants caught, in control      100%, 85% (default)     100%, 90% (default)
Throughput, hit latency         100%, 100%, 7           100%, 100%, 7
==============================  ======================  ======================

3 Own checks
============

The own checks passed for both revisions: the 17 chains of each trace and
shift in both simulators (``SCAN SHIFT PASS`` twice a revision), the
four-state reset check finds no unknown control output, the floorplan check
reports a starting utilization of 43.50% (``base``) and 45.27% (``ras``)
with 0 misses, and the port registers show 0 failures at SS, TT and FF. The
abstracts check reads::

    abstracts: match, 1781 pins, size 434.484 x 90.450 um, Liberty at ss, tt, ff

4 What it closes
================

``make signoff`` rebuilds both revisions from a clean checkout, runs the
own scripts on each, then the command on each, and fails if anything
fails. This run is that target, run as one, with both commands in
sequence.

runs/logs/r19_make_signoff.txt holds the summary lines of the target's log
(the chain traces, the own checks' results and both runs' verdict lines),
cut from it by the grep command named in its first lines.
