==============================================
r07 Whole sign-off of the routed base design
==============================================

``make signoff SIGNOFF_ARGS=--record`` was run on the layout of run r06
(commit 1dee882, final DEF e8da4a11..., RTL of commit 53489cf) with the
repository's configuration signoff/gifu_tlb.toml: both modes (``func``,
``shift``) at SS, TT and FF, and the drop fed at the 320 crossings of the
chip's M8 straps. The own checks ran first, then the command on 4 threads.
The whole target took 126 minutes, the command about 115 of them.

1 Verdict
=========

Every check passed, so nothing is pending. The last lines of the command's
report:

::

    PASS  drc          3 of 3 items passed, 6745 s
            note: the deck ran on 88 of the die's 440 windows; --seed draws others
            note: 107600 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 6956 s
            note: survivor 91 (control): rtl/gifu_mmu_link.sv:102: '~reset' stuck at 1, in the logic of u_mmu_link.resp_take
            note: survivor 94 (control): rtl/gifu_pmt.sv:405: u_pmt.walk_mask[7] stuck at 0 as the condition of 'entry_state[entry] <= PMT_SENT;', in the logic of u_pmt.entry_stale
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gifu_tlb-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The checks lock, size, design, structure, placement, crossings, equiv, lvs,
rtl, coverage, grid, bench, electrical, parasitics, corners, slack, power,
macros, ir, routing, gatesim, exceptions, constrained, clocks and sdc passed
as well. Frozen, antenna, rebuilt, levels and faults had nothing to judge:
no frozen table yet, no antenna rules in the kit, no rebuilt views, no
hardened block and no listed fault. Record wrote the figures of this run,
which later runs are compared with.

2 Figures
=========

The figures below are the command's, from its report.

==============================  =======================  ==================
Figure                          func                     shift
==============================  =======================  ==================
Setup slack at SS, TT, FF       +113, +292, +330 ps      +6.25, +6.47, +6.59 ns
Hold slack at SS, TT, FF        +28.3, +16.9, +10.4 ps   the same
Clock latency at SS             373 ps                   the same
Clock skew, port skew           32 ps, 15 ps             the same
Clock pin slew at typical       29.6 ps (limit 60 ps)    the same
Static IR drop, worst rail      1.27% (8.9 mV)           not judged
Power at TT                     165.7 mW (macros 127.5)  not judged
Wire length, vias               772,303 um, 1,000,937    
Router violations, DRC          0, 0                     
Cells placed, utilization       92,973, 49.3%            
Lines, branches covered         99.4%, 99.2%             
Mutants caught, in control      100%, 90% (18 of 20)     
==============================  =======================  ==================

The own checks that ``make signoff`` runs before the command passed:

::

    chain  clock      flops  inverted
        0  core_clk    1112  0
    scan flops 17862, chained 17862
    SCAN SHIFT PASS                  (four-state simulator and Verilator)
    synth pass, 4 s, 282 core_clk cycles checked, 0 with an unknown control output
    7_final pass, 5 s, 282 core_clk cycles checked, 0 with an unknown control output
    0 missed                         (floorplan check of the routed DEF)
    0 failures                       (port registers, at SS, TT and FF)

3 Estimates and gaps
====================

Slack on paths through the SRAM macros, their power and so the drop rest on
the macros' typical-only views and the stated macro powers. DRC ran on 88 of
the 440 windows that the command draws, and 107,600 markers in rules that
stock blocks also break were not judged. Equivalence and the RTL check held
``scan_en`` and ``test_mode`` low; the chains are covered by the shift
simulation. Mutants 91 and 94 survive: 91 is proved equivalent at the MMU
link's outputs (``make mutant91``), and 94 is argued equivalent by reading
but not proved.
