===============================================================
r10 Whole sign-off of the base revision built from the ras tree
===============================================================

``make signoff-revision REVISION=base THREADS=5 SIGNOFF_ARGS=--record`` was
run at commit 43801f2, the tree that builds both revisions. Synthesis of
``base`` from this tree wrote a netlist byte-identical to that of the RTL
freeze, so every layout stage kept its database: the final DEF and GDS are
those of r06 and r07 (sha256 e8da4a11... and 850a3590...). The equivalence
checker proved the base netlist equal to the frozen RTL of commit 53489cf
beforehand (log in tools/logs). The command took 104 minutes on
5 threads, part of it beside the ``ras`` flow.

1 Verdict
=========

The own checks (scan shift of 17 chains, reset X check, floorplan check,
port registers at SS, TT and FF) passed, and so did the command:

::

    PASS  drc          3 of 3 items passed, 5746 s
            note: the deck ran on 88 of the die's 440 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 6029 s
            note: survivor 91 (control): rtl/gifu_mmu_link.sv:102: '~reset' stuck at 1, in the logic of u_mmu_link.resp_take
            note: survivor 94 (control): rtl/gifu_pmt.sv:423: u_pmt.walk_mask[7] stuck at 0 as the condition of 'entry_state[entry] <= PMT_SENT;', in the logic of u_pmt.entry_stale
            note: survivor 102 (control): rtl/gifu_regs.sv:284: '(|event_flags_q[n]) | (|counter_extra) | counter_clear' stuck at 1, in the logic of u_regs.g_counter[10].u_counter_clock_gate.enable
    N/A   faults       no [[fault]] is listed for this run
    SIGNOFF PASS gifu_tlb-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

2 Against r07
=============

Every figure that the command recorded equals that of r07, so
runs/signoff.csv is unchanged: setup +113 ps (func SS), hold +10.4 ps (FF),
clock slew 29.6 ps, port skew 15 ps, IR drop 1.27% (8.9 mV), power
165.7 mW, 0 router and DRC violations, lines 99.4% and branches 99.2%
covered. The differences come from the tree, not the layout, and are
listed below.

=============================  =====================  =====================
Item                           r07                    r10
=============================  =====================  =====================
Testbench runs                 9                      10 (``test=ras`` added)
Mutants caught, in control     100%, 90% (18 of 20)   100%, 85% (17 of 20)
Survivors                      91, 94                 91, 94, 102
=============================  =====================  =====================

The ``ras`` logic in the counters moved the draw, which now holds mutant
102: the clock-gate enable of counter 10 (FILL_ERRORS) stuck at 1. With the
gate always open the counter loads its own value whenever no event comes, so
no port can tell the mutant from the design, and only its power differs. The
command's proof of that did not decide within its time, so it stays a
survivor. The bar of 14 of 20 is met.

3 Not covered by this run
=========================

The F1 and F2 faults were added to the configuration after this run
started, so it judged no fault. They are run on their own with
``--only faults`` at the commit of run r11.
