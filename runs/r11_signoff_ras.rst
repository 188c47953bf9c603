==================================================
r11 Whole sign-off of the ras revision
==================================================

``make signoff-command REVISION=ras THREADS=6 SIGNOFF_ARGS=--record`` was
run at commit c5b7fd3 on the layout of run r08 (final DEF 1179a704...,
RTL of commit d3ba6f2), with the ``ras`` configuration: both modes at SS,
TT and FF, the drop fed at the chip's M8 straps, and the ``[frozen]`` table
against the base revision's routed DEF. A first start beside the base run
r10 ended when the kernel stopped its main process (12.6 GB) for lack of
memory, after its frozen check, so this run started when r10 was in its
last checks. It took 90 minutes.

.. image:: img/r08_ras_final_layout.png
   :width: 100%

1 Verdict
=========

Twenty-five checks passed, among them frozen, and four failed because one
tool run did not finish in time:

::

    PASS  frozen       4 of 4 items passed, 842 s
    PASS  drc          3 of 3 items passed, 4913 s
    PASS  mutants      2 of 2 items passed, 4997 s
    ERROR sdc          0 of 1 items passed, 5396 s
    ERROR exceptions   0 of 1 items passed, 5396 s
    ERROR clocks       0 of 1 items passed, 5396 s
    ERROR constrained  0 of 1 items passed, 5396 s
    SIGNOFF FAIL gifu_tlb-ras (not signed off): 25 passed; failed: clocks, sdc, constrained, exceptions; not applicable: antenna, rebuilt, levels, faults, record

Each of the four reports the same cause: "openroad had not finished after
60 minutes (patience = 3 triples every time-out); see
timing/func/SS/audit.log". The audit of the func mode at SS is one
single-thread timing session. In r10 the same session took 63 minutes for
``base`` and finished. Here it had written about three quarters of its
table (5.6 of 7.5 MB) when it was stopped, with the run on six threads and
a mutant run and a proof beside it. Nothing in its log points to the
design: the log ends in the same warnings as that of ``base``.

The configuration now sets ``patience = 6``, which doubles every time-out
of the command. The four checks were then run again alone
(``--only clocks,sdc,constrained,exceptions`` at commit 5ec24b5) on a
lighter machine. Its audit had started 17 minutes after the run and had
written about half its table 27 minutes later, when the run was stopped
unfinished. It decided nothing. The
``ras`` revision is not signed off until a whole run passes.

2 Figures
=========

The figures below are the command's, from its report, against r10 for
``base``.

==============================  ====================  ====================
Figure                          ``base`` r10          ``ras`` r11
==============================  ====================  ====================
Setup slack, func, SS/TT/FF     +113/+292/+330 ps     +79/+257/+304 ps
Setup slack, shift, SS          +6.25 ns              +6.29 ns
Hold slack at SS/TT/FF          +28.3/+16.9/+10.4 ps  +26.5/+16.8/+9.8 ps
Static IR drop, worst rail      1.27% (8.9 mV)        1.27% (8.9 mV)
Power at TT (macros)            165.7 (127.5) mW      165.6 (127.5) mW
Router violations, DRC          0, 0                  0, 0
Wire length, vias               772,303 um, 1.00 M    782,974 um, 1.05 M
Cells placed, utilization       92,973, 49.3%         97,579, 51.0%
Die area                        39,299 um2            39,299 um2
Lines, branches covered         99.4%, 99.2%          99.6%, 99.5%
Mutants caught, in control      100%, 85%             96.7%, 90%
Throughput, hit latency         100%, 100%, 7         100%, 100%, 7
==============================  ====================  ====================

The DRC deck ran on 88 of the die's 440 windows, as in r10. The mutant run
left survivor 0 (``u_utlb.qualify1[8]`` stuck at 1, the parity check of
micro-TLB entry 8 on lookup port 1), which the ras run of the testbench did
not reach, and the control survivors 92 and 103, the counterparts of base's
91 and 102. A sweep that puts a tag error on every entry and looks each up
on both ports was added to the ras run after this run, and the command's
mutant check then caught all 30 (18 of 20 in control). Clock latency, skew,
slew and port skew come from the audit and are not reported by this run.

3 Hold buffers
==============

Run r09 placed the base layout's 9,793 hold buffers: 70% on scan shift hops
between flops under different clock gates or taps, 20% on the request and
link inputs, whose minimum input delay of 0 meets a late port register, and
the rest on pipeline and logic paths. The ``ras`` layout has 9,786, and the
stitching order and the constraints are the same, so the same split is
expected. The trial stitch of r09, which groups each chain by clock net,
is not applied to either layout yet.
