=============
Gifu-TLB runs
=============

Each run that decided something is listed below, newest last. Runs of the
``ras`` revision are marked, and the others are of ``base``. Timing is the
setup slack at SS with 5% derates and 32 ps uncertainty, from the constraints
of the functional mode; before the clock tree the clocks are ideal and hold
is not judged. Areas are standard-cell area without taps, fill or macros,
except the final areas of r04 and r05, which are the flow's figure with the
macros (4,226 um2) and taps (180 um2) counted in.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - r01
     - 9c0732d
     - placement
     - +57
     - 0
     - not judged
     - not routed
     - not routed
     - 74,214 synth.
     - not recorded
     - r01_first_placement.rst
   * - r02
     - 680c385
     - placement
     - +104
     - 0
     - not judged
     - not routed
     - not routed
     - 70,708 synth., 80,593 placed
     - 16,936 placed
     - r02_tlb_entries_48.rst
   * - r03
     - be7920b
     - placement
     - +84
     - 0
     - not judged
     - not routed
     - not routed
     - 70,712 synth.
     - 16,908 placed
     - r03_model_fixes.rst
   * - r04
     - 9d8bf7b
     - routed, finished
     - +156
     - 0
     - +7.7 (FF)
     - 109 edges at global route
     - 0 (router)
     - 70,712 synth.
     - 17,994 final
     - r04_first_route.rst
   * - r05
     - ffee49a
     - sign-off, incomplete
     - +156
     - 0
     - +7.7 (FF)
     - as r04
     - not reported
     - 70,712 synth.
     - 17,994 final
     - r05_first_full_signoff.rst
   * - r06
     - 1dee882
     - routed, finished
     - +108
     - 0
     - +10.7 (FF)
     - 1 edge at global route
     - 0 (router)
     - 70,712 synth.
     - 13,859 final
     - r06_port_registers.rst
   * - r07
     - 1dee882
     - whole sign-off, SIGNOFF PASS
     - +113
     - 0
     - +10.4 (FF)
     - as r06
     - 0 (sign-off)
     - 70,691 (size check)
     - 13,859 (sign-off)
     - r07_signoff_base.rst
   * - r08 (ras)
     - 7c9d631
     - routed, own checks, frozen check
     - +68
     - 0
     - +10.4 (FF)
     - 1 edge
     - 0 (router)
     - 75,118 (size check)
     - 14,495 final
     - r08_ras_layout.rst
   * - r09
     - ac94da3 with runs/hold/stitch_by_clock.patch
     - global route, repaired (trial)
     - +104
     - 0
     - +10.0 (FF, estimates)
     - 0 edges at global route
     - not routed
     - 70,712 synth., 86,977 placed
     - 13,476 after global route
     - r09_hold_buffers.rst
   * - r10
     - 43801f2
     - whole sign-off, SIGNOFF PASS
     - +113
     - 0
     - +10.4 (FF)
     - as r06
     - 0 (sign-off)
     - 70,691 (size check)
     - 13,859 (sign-off)
     - r10_signoff_base_ras_tree.rst
   * - r11 (ras)
     - c5b7fd3
     - whole sign-off, SIGNOFF FAIL (one timing audit timed out)
     - +79
     - 0
     - +9.8 (FF)
     - as r08
     - 0 (sign-off)
     - 75,118 (size check)
     - 14,496 (sign-off)
     - r11_signoff_ras.rst
   * - r12
     - 2e824c9
     - routed layout, chains stitched by clock net
     - +115 (flow)
     - 0
     - +10.5 (FF, flow)
     - 0
     - 0 (router)
     - 93,274 placed, 4,023 hold
     - 17,889 flow, with macros
     - r12_stitch_by_clock.rst
   * - r12 (ras)
     - 2e824c9
     - routed layout, chains stitched by clock net
     - +67 (flow)
     - 0
     - +10.6 (FF, flow)
     - 0
     - 0 (router)
     - 97,878 placed, 4,302 hold
     - 18,449 flow, with macros
     - r12_stitch_by_clock.rst
   * - r13 (ras)
     - 74150b2
     - whole sign-off, seed 2, stopped at its audit: electrical failed (a bare port)
     - +111 (flow)
     - 0
     - +9.6 (FF, flow)
     - 0
     - 0 (sign-off)
     - 76,112 (size check), 99,125 placed
     - 18,532 flow, with macros
     - r13_signoff_ras.rst
   * - r14
     - 8190a32
     - whole sign-off, seed 2, SIGNOFF PASS
     - +122
     - 0
     - +10.3 (FF)
     - 0
     - 0 (sign-off)
     - 70,691 (size check), 87,112 placed
     - 13,483 (sign-off)
     - r14_signoff_base.rst
   * - r15 (ras)
     - 11e6f54
     - whole sign-off, seed 2, SIGNOFF FAIL (a stale fault patch; 29 checks passed)
     - +124
     - 0
     - +9.5 (FF)
     - 0
     - 0 (sign-off)
     - 76,112 (size check), 93,014 placed
     - 14,131 (sign-off)
     - r15_signoff_ras.rst
   * - r16 (ras)
     - 699e404
     - release run, default seed, SIGNOFF PASS
     - +124
     - 0
     - +9.5 (FF)
     - 0
     - 0 (sign-off)
     - 76,112 (size check), 93,014 placed
     - 14,131 (sign-off)
     - r16_release_ras.rst
   * - r17
     - 699e404
     - release run, default seed, SIGNOFF PASS
     - +122
     - 0
     - +10.3 (FF)
     - 0
     - 0 (sign-off)
     - 70,691 (size check), 87,112 placed
     - 13,483 (sign-off)
     - r17_release_base.rst
   * - r18 (both)
     - 699e404
     - mutant check alone, seed 2, PASS (partial run)
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - r18_mutants_seed2.rst
   * - r19
     - 72f82df
     - ``make signoff`` from a clean checkout, default seed, SIGNOFF PASS
     - +122
     - 0
     - +10.3 (FF)
     - 0
     - 0 (sign-off)
     - 70,691 (size check), 87,112 placed
     - 13,483 (sign-off)
     - r19_make_signoff.rst
   * - r19 (ras)
     - 72f82df
     - ``make signoff`` from a clean checkout, default seed, SIGNOFF PASS
     - +124
     - 0
     - +9.5 (FF)
     - 0
     - 0 (sign-off)
     - 76,112 (size check), 93,014 placed
     - 14,131 (sign-off)
     - r19_make_signoff.rst
   * - r20 (both)
     - 699e404
     - DRC alone, seeds 3, 4 and 5, PASS (partial runs)
     - not judged
     - not judged
     - not judged
     - not judged
     - 0 in each draw of 88 windows
     - not judged
     - not judged
     - r20_drc_seeds.rst
   * - r21 (both)
     - 72f82df
     - cells and power of the release layouts by origin, unit and path, no new layout
     - as r19
     - as r19
     - as r19
     - as r19
     - as r19
     - 87,112 and 93,014 placed
     - 13,483 and 14,131
     - r21_breakdown.rst
   * - r22 (base)
     - 3050836
     - registers stored as their complement after mapping, laid out to the final stage; the sign-off's RTL check fails, so the step left the flow (7b5d1e7)
     - +117 (flow)
     - 0
     - +10.4 (FF, flow)
     - 0
     - not judged
     - 66,381 (synthesis), 4,757 hold cells
     - 13,221
     - r22_register_polarity.rst
   * - r23 (base)
     - e4de2c6
     - leaf clock buffers, whole sign-off of base (SIGNOFF OPEN: goals only); placement keeping fewer buffers tried and rejected
     - +119.1
     - 0
     - +10.1 (FF)
     - 0
     - 0 (88 windows)
     - 70,691 (synthesis)
     - 13,328
     - r23_leaf_clock_buffers.rst
   * - r24 (base, ras)
     - d37561a
     - setup margin in repair, leaf clusters, clock aim and selected leaf sizes, each laid out to the final stage; power check alone: 162.05 mW base, 162.74 mW ras; r23's ras timed by the command at +70.7 ps; abstracts match release 1.0
     - +117.7, +135.1 (flow)
     - 0
     - +9.9, +9.9 (FF, flow)
     - 0
     - not judged
     - 2,125 and 2,188 clock cells
     - about 13,194 and 13,856
     - r24_clock_tree_power.rst
   * - r25 (base, ras)
     - d37561a
     - release 1.1: ``make signoff`` with ``--record`` from a clean checkout, layouts as r24; SIGNOFF OPEN in both, only the goals of cells and area open (28 and 29 passed); power 162.05 and 162.74 mW
     - +121.7, +142.5
     - 0
     - +9.7, +9.8 (FF)
     - 0
     - 0 (88 windows)
     - 70,691 and 76,112 (synthesis)
     - 13,194 and 13,856
     - r25_release_1_1.rst
   * - r26 (base, ras)
     - c2cb40d, b65c7ca
     - five RTL mends with a testbench case each (every case failed before them), base units proved against release 1.1 where the mends leave them equal; layout with the 1.1 flow missed the base power goal (162.34 mW), three flow attempts, the third adopted (synthesis at the sign-off derate and power recovery after the tree): 162.14 and 162.86 mW, power check alone
     - +86.8, +91.8 (flow)
     - 0
     - +10.0, +10.0 (FF, flow)
     - 0
     - not judged
     - 70,239 and 75,025 (synthesis)
     - 13,097 and 13,792
     - r26_rtl_mends.rst
   * - r27 (base, ras)
     - 1b8a189 (layouts of b65c7ca)
     - release 1.2: ``make signoff`` with ``--record`` from a clean checkout, layouts as r26; SIGNOFF OPEN in both (28 and 29 passed), open the goals of cells and area and the base power goal; power 162.14 and 162.86 mW
     - +93.1, +97.3
     - 0
     - +10.0, +9.6 (FF)
     - 0
     - 0 (88 windows)
     - 70,239 and 75,025 (synthesis)
     - 13,097 and 13,792
     - r27_release_1_2.rst
   * - r28 (ras)
     - d6c398c, 01a05f9, 3a1270b
     - ras mend: a dropped fill's PMT entry held while any slot waits on a walk (release 1.2 walked a request's pages up to k(k+1)/2 times); testbench case failing before it; base netlist byte-identical and proved equal to release 1.2's RTL; ras layout by the flow, one port register 10.46 um from its pin moved back by the final stage (2.08 um)
     - +93.7 (flow)
     - 0
     - +10.1 (FF, flow)
     - 0
     - not judged
     - 75,260 (synthesis)
     - not recorded
     - r28_waiting_slots.rst
   * - r29 (base, ras)
     - 01a05f9 (base), d46865f (ras)
     - release 1.3: whole sign-off command with ``--record`` on both, base layout as r27; SIGNOFF OPEN in both (28 and 29 passed), open the goals of cells and area and the base power goal; power 162.14 and 162.93 mW
     - +93.1, +103.4
     - 0
     - +10.0, +10.0 (FF)
     - 0
     - 0 (88 windows)
     - 70,239 and 75,260 (synthesis)
     - 13,097 and 13,819
     - r29_release_1_3.rst
   * - r30 (ras)
     - d2418c6, 878734b, 43b2629, 0d829fe
     - ras mend: held FILLED entries also for a slot that waits for any PMT entry (release 1.3 walked such a slot's pages again, and never answered a request on more pages than usable PMT entries); two testbench cases failing before it; base netlist byte-identical and proved equal to release 1.3's RTL; ras layout by the flow, final stage without the port register ECO
     - +96.9 (flow)
     - 0
     - +9.9 (FF, flow)
     - 0
     - not judged
     - 75,674 (synthesis)
     - not recorded
     - r30_wait_any_slots.rst
   * - r31 (base, ras)
     - 254baf1 (build inputs of ea8ceb3)
     - release 1.4: whole sign-off command with ``--record`` on both, base layout as r27 and r29; SIGNOFF OPEN in both (28 and 29 passed), open the goals of cells and area and the base power goal; power 162.14 and 163.00 mW
     - +93.1, +110.2
     - 0
     - +10.0, +10.0 (FF)
     - 0
     - 0 (88 windows)
     - 70,239 and 75,674 (synthesis)
     - 13,097 and 13,934
     - r31_release_1_4.rst
