==============================================
r17 Release run of the base revision
==============================================

``signoff run --release`` ran on the ``base`` revision from the same clean
clone of commit 699e404 as r16, on the base layout rebuilt there
byte-identical to r12's (DEF 7b4f79335d7f6b7e..., GDS 44a9df993ffe7d7c...).
``make signoff-command REVISION=base THREADS=4 SIGNOFF_ARGS=--release`` was
started 54 minutes after the ras release run, once that run had passed its
heavy checks, and at a lower priority for the kernel's out-of-memory killer.
It used the default seed and took 109 minutes. The two runs together used at
most 40.8 GB of the machine's 47 GB.

.. image:: img/r12_base_final_layout.png
   :width: 100%

The picture is the routed ``base`` layout of r12, which this run judged
again unchanged.

1 Verdict
=========

Every check passed, with the release bars and nothing pending:

::

    PASS  electrical   13 of 13 items passed, 2295 s
    PASS  slack        42 of 42 items passed, 2303 s
    PASS  clocks       16 of 16 items passed, 5176 s
    PASS  drc          3 of 3 items passed, 5955 s
            note: the deck ran on 88 of the die's 440 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 6145 s
            note: survivor 91 (control): rtl/gifu_mmu_link.sv:102: '~reset' stuck at 1, ...
            note: survivor 94 (control): rtl/gifu_pmt.sv:428: u_pmt.walk_mask[7] stuck at 0 as the condition of ...
            note: survivor 102 (control): rtl/gifu_regs.sv:292: '(|event_flags_q[n]) | ... stuck at 1, ...
    PASS  faults       2 of 2 items passed, 213 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gifu_tlb-base: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The report marks the run as a release run. The record check compared 21
figures with runs/signoff.csv, which r14 wrote, and every one lay within 2%.

The default draw caught all 30 mutants and 17 of the 20 in control logic,
with the survivors that r10 listed: mutant 91 is proved equivalent at the
MMU link's outputs (``make mutant91``), mutant 94 is proved to leave the
PMT's state unchanged (``make mutant94``), and mutant 102 holds a counter's
clock gate open, which changes only power. The three survivors of the
seed-2 draw of r14 are not in this draw. Mutants 6 and 90 are killed by the
hazards case swept over every PMT id (commit 3828b8c) and mutant 8 by the
data parity case of the ras run (commit 683e6df), each shown on a rebuild of
r14's mutated netlist against this testbench. The command's mutant check
with seed 2 confirmed them afterwards (run r18). Mutant 7 is proved equivalent at the APB port under the APB
rules (``make mutant8``).

2 Figures
=========

The figures below are the command's, from its report, against r14.

==============================  ======================  ======================
Figure                          ``base`` r14            ``base`` r17
==============================  ======================  ======================
Setup slack, func, SS/TT/FF     +122/+300/+335 ps       +122/+300/+335 ps
Setup slack, shift, SS          +6.24 ns                +6.24 ns
Hold slack at SS/TT/FF          +27.2/+15.7/+10.3 ps    +27.2/+15.7/+10.3 ps
``core_clk`` mean, SS/TT/FF     373.1/296.7/256.3 ps    373.1/296.7/256.3 ps
Worst port skew                 15.4 ps                 15.4 ps
Clock pin slew at TT            28.6 ps                 28.6 ps
Static IR drop, worst rail      1.27% (8.9 mV)          1.27% (8.9 mV)
Power at TT (macros)            165.1 (127.5) mW        165.1 (127.5) mW
Router violations, DRC          0, 0 (88 windows)       0, 0 (88 windows)
Wire length, vias               787,336 um, 0.98 M      787,336 um, 0.98 M
Cells placed, utilization       87,112, 48.3%           87,112, 48.3%
Lines, branches covered         99.4%, 99.2%            99.6%, 99.5%
Mutants caught, in control      90%, 95% (seed 2)       100%, 85% (default)
Throughput, hit latency         100%, 100%, 7           100%, 100%, 7
==============================  ======================  ======================

The layout is the same, so its figures repeat exactly. Coverage of ``base``
rose because its ras run now holds the data parity cases of both lookup
ports, which reach the data parity branches of the micro-TLB.

3 Own checks
============

The own checks of the clean checkout passed for ``base`` as for ``ras``
(r16): the chains trace and shift in both simulators, the floorplan check
reports a starting utilization of 43.50%, and the port registers lie within
10 um of their pins and within 30 ps of their interface's mean at every
corner.
