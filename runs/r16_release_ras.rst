==============================================
r16 Release run of the ras revision
==============================================

``signoff run --release`` ran on the ``ras`` revision from a clean clone of
commit 699e404, the release commit. The layouts of both revisions were
rebuilt from that checkout (``make signoff-layouts`` for each, four threads
each, side by side) and came out byte-identical to those of r14 and r15
(``ras`` DEF c9717dfcf904de3c..., GDS c4620948416d62ff...; ``base`` DEF
7b4f79335d7f6b7e..., GDS 44a9df993ffe7d7c...). The own checks of each
revision (``make signoff-own``) and the abstracts check ran next, then
``make signoff-command REVISION=ras THREADS=4 SIGNOFF_ARGS=--release``. It
used the default seed and took 155 minutes, the last 100 beside the base
release run r17.

.. image:: img/r15_ras_final_layout.png
   :width: 100%

The picture is the routed ``ras`` layout of r15, which this run judged
again unchanged.

1 Verdict
=========

Every check passed, with the release bars and nothing pending:

::

    PASS  frozen       4 of 4 items passed, 653 s
    PASS  electrical   13 of 13 items passed, 2021 s
    PASS  slack        42 of 42 items passed, 2031 s
    PASS  drc          3 of 3 items passed, 7534 s
            note: the deck ran on 88 of the die's 440 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 7953 s
            note: survivor 92 (control): rtl/gifu_mmu_link.sv:102: '~reset' stuck at 1, ...
            note: survivor 103 (control): rtl/gifu_regs.sv:292: '(|event_flags_q[n]) | ... stuck at 1, ...
    PASS  clocks       16 of 16 items passed, 8672 s
    PASS  faults       2 of 2 items passed, 299 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gifu_tlb-ras: 31 passed; not applicable: antenna, rebuilt, levels

The report marks the run as a release run (``"release": true``). The record
check compared 21 figures with runs/signoff.csv, which r15 wrote, and every
one lay within 2%.

The default draw caught all 30 mutants and 18 of the 20 in control logic.
The two control survivors are the counterparts of base's 91 and 102:
mutant 92 is proved equivalent at the MMU link's outputs (``make
mutant91``), and mutant 103 holds a counter's clock gate open, which changes
only power. The survivors of the seed-2 draw (r15) are not in this draw.
Mutant 27 of that draw is killed by the hazards case swept over every PMT id
(commit 3828b8c) on a rebuild of r15's mutated netlist against this
testbench. The command's mutant check with seed 2 confirmed it afterwards
(run r18).

The rtl check, which compares the routed netlist with the RTL, left 10 of
57,679 compare points (the ``pmt_tag_error_q`` flags of the registers) on
20,000 random cycles rather than a proof, as its note says, and passed.

2 Figures
=========

The figures below are the command's, from its report, against r15.

==============================  ======================  ======================
Figure                          ``ras`` r15             ``ras`` r16
==============================  ======================  ======================
Setup slack, func, SS/TT/FF     +124/+286/+325 ps       +124/+286/+325 ps
Setup slack, shift, SS          +6.32 ns                +6.32 ns
Hold slack at SS/TT/FF          +27.6/+17.2/+9.5 ps     +27.6/+17.2/+9.5 ps
``core_clk`` mean, SS/TT/FF     369.5/293.3/252.9 ps    369.5/293.3/252.9 ps
Port skew at SS                 15.9 ps                 15.9 ps
Clock pin slew at TT            35.1 ps                 35.1 ps
Static IR drop, worst rail      1.27% (8.9 mV)          1.27% (8.9 mV)
Power at TT (macros)            166.1 (127.5) mW        166.1 (127.5) mW
Router violations, DRC          0, 0 (88 windows)       0, 0 (88 windows)
Wire length, vias               821,371 um, 1.05 M      821,371 um, 1.05 M
Cells placed, utilization       93,014, 50.0%           93,014, 50.0%
Lines, branches covered         99.2%, 99.3%            99.2%, 99.3%
Mutants caught, in control      93.3%, 100% (seed 2)    100%, 90% (default)
Throughput, hit latency         100%, 100%, 7           100%, 100%, 7
==============================  ======================  ======================

The layout is the same, so its figures repeat exactly. Coverage stayed at
99.2% of lines although the ras run gained the data parity cases of each
lookup port, since those lines were reached before.

3 Own checks
============

The own checks of the clean checkout passed: 17 chains trace and shift in
both simulators, the floorplan check reports a starting utilization of
45.27% and 3.0% SLVT, every port register lies within 10 um of its pin and
within 30 ps of its interface's mean at every corner, and the abstracts
check reports a match of 1,781 pins, size 434.484 x 90.450 um and Liberty at
SS, TT and FF against the base views. ``make signoff`` itself was not run as
one target: its steps ran one by one as described above, with the two
commands overlapped instead of in sequence.
