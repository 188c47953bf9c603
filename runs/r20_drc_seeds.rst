==================================================
r20 DRC on further windows, seeds 3, 4 and 5
==================================================

The sign-off DRC runs the kit's deck on 88 of the die's 440 windows of
10 um, drawn by the run's seed. The whole runs of both revisions used seed 2
(r14, r15) and the default seed (r16, r17, r19). To check the same routed
layouts on other windows, ``signoff run signoff/gifu_tlb.toml -D
revision=REVISION --only drc --seed N`` ran for each revision with seeds 3, 4
and 5, on the clean clone of the release commit 699e404, whose layouts are
byte-identical to those of r19 (``ras`` GDS c4620948416d62ff..., ``base``
GDS 44a9df993ffe7d7c..., as each report's inputs show). They are partial
runs (SIGNOFF PARTIAL) and judge nothing but the DRC. Seeds 3 and 4 ran one
at a time at four threads, seed 5 both revisions side by side at three
threads, beside the ``ras`` run of r19.

1 Result
========

Every run passed, with no violation outside the rules that stock blocks
break too:

==========  ========  =============  ==================  ===========
Revision    Seed      Violations     Stock markers       Time
==========  ========  =============  ==================  ===========
``ras``     3         0              109,559             27 min
``base``    3         0              107,433             27 min
``ras``     4         0              109,827             28 min
``base``    4         0              109,388             26 min
``ras``     5         0              109,459             37 min
``base``    5         0              108,565             36 min
==========  ========  =============  ==================  ===========

The report of the ``ras`` run with seed 3 reads::

    PASS  drc          3 of 3 items passed, 1630 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_64x21, fakeregfile_64x64
            note: the deck ran on 88 of the die's 440 windows; --seed draws others

and the other five differ only in their times and marker counts. The
report does not list which windows a seed draws, so the overlap between the
five draws was not counted: the deck has now run on 88 windows in each of five draws of each
revision, not on a counted number of distinct windows, and no draw covers
the whole die.
