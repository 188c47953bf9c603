=================================================
r18 Mutant check of both revisions, seed 2
=================================================

Runs r14 and r15 left survivors in the seed-2 draw that the release runs,
with the default seed, did not draw again. ``signoff run ... --only mutants
--seed 2`` ran for each revision on the clean clone of the release commit
699e404, which holds the hazards case swept over every PMT id (commit
3828b8c) and the data parity cases of each lookup port (commits 683e6df and
20afb31). The two runs took 7 minutes side by side at seven threads each.
They are partial runs (SIGNOFF PARTIAL), and judge no layout.

1 Result
========

The command's own mutants now fail the new cases:

::

    gifu_tlb-base
    6,all,caught,test=hazards,"rtl/gifu_pmt.sv:408: u_pass.data_kind[1] stuck at 1 in 'data_kind == PASS_FILL', ...
    8,all,caught,test=ras,"rtl/gifu_utlb.sv:529: 'sel_index0 == INDEX_WIDTH'(entry)' stuck at 0 in ...
    90,control,caught,test=hazards,"rtl/gifu_pmt.sv:408: 'data_kind == PASS_FILL' stuck at 1, ...
    PASS  mutants      2 of 2 items passed, 381 s
            note: survivor 7 (all): rtl/gifu_cdc.sv:71: u_cdc.request stuck at 1 in 'request & acknowledge_apb', ...

    gifu_tlb-ras
    27,all,caught,test=hazards,"rtl/gifu_pmt.sv:408: u_pass.data_kind[1] stuck at 1 in 'data_kind == PASS_FILL', ...
    PASS  mutants      2 of 2 items passed, 427 s
            note: survivor 8 (all): rtl/gifu_cdc.sv:71: u_cdc.request stuck at 1 in 'request & acknowledge_apb', ...

The table below compares the seed-2 draw before and after the new cases.

===========================  ======================  ======================
Mutants caught, in control   before (r14, r15)       after (r18)
===========================  ======================  ======================
``base``                     90%, 95%                96.7%, 100%
``ras``                      93.3%, 100%             96.7%, 100%
===========================  ======================  ======================

The one survivor left in each revision is the same mutation of the register
handshake, which completes on the acknowledge alone. It is proved
equivalent at the APB port under the APB rules by ``make mutant8``, which
CI runs and the command does not read.
