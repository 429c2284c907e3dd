Hand-off, func_lo power and the kit's full DRC of the 1.5 and 2.1 tops
======================================================================

The clean sign-off run of commit c179608, moved to 766ba8a (run record
"Snapshot SRAMs off the partition edges: tops of releases 1.5 and 2.1 laid
out again", "Clean run"), left three things not run on the current tops:
the hand-off views, the func_lo workload power and the kit's extra DRC
rules anywhere but along the macro edges. This record gives those runs, on
2026-12-28, and a second try of sign-off's drc on release 2.0's top.

Build
-----

The hand-off and power runs used that clean run's build folder, whose
layouts are the signed-off ones (top GDS 76f0d79a... for release 1.5 and
95887c9f... for release 2.1). They ran from a clone of commit fedb3bf,
whose build inputs are 766ba8a's; the clone's files were given a date
before the build's, so that make took the build as it stood. Every
sub-make of the layouts said "Nothing to be done", and the hand-off GDS
have the signed-off hashes. The kit DRC targets (`make kit-drc-r15`,
`make kit-drc-r21`, `make kit-drc-before`) ran in the working checkout at
commit 4f7a1a6, whose build holds the same two top GDS, byte for byte.

Hand-off
--------

`make handoff-1.5` and `make handoff-2.1` ran side by side, about two
minutes each, and ended without error. Each wrote both levels' folders
with a manifest of 39 files naming commit fedb3bf and the sign-off run
(SIGNOFF PASS) of the level.

========================================  ===================  ===================
figure                                    release 1.5          release 2.1
========================================  ===================  ===================
hand-off constraints against working      within 1 ps, both    within 1 ps, both
ones, 4 modes x 3 corners, setup / hold   levels               levels
partition power, func_hi typical          6.548 mW (sign-off   9.377 mW (9.381,
                                          6.551, -0.04%)       -0.05%)
block power, func_hi typical              43.885 mW (43.868,   55.015 mW (55.005,
                                          +0.04%)              +0.02%)
pins annotated, top / partition           106,778 / 75,959,    104,773 / 86,787,
                                          all                  all
top GDS in the hand-off, sha256           76f0d79a...          95887c9f...
========================================  ===================  ===================

Workload power in func_lo
-------------------------

`make power-func-lo-r15` and `make power-func-lo-r21` simulated the
workload at func_lo rates on each release's final netlists with sign-off's
typical parasitics (28 and 31 minutes, side by side with the other runs).
Figures in mW:

=========================  ===========  ===========
instance                   release 1.5  release 2.1
=========================  ===========  ===========
top (own cells)            13.342       13.318
u_channel0                 6.681        9.848
u_channel1                 5.742        8.390
u_channel2                 5.715        8.369
u_channel3                 5.345        7.810
block                      36.825       47.734
=========================  ===========  ===========

Release 1.5's block takes 49.6% less than release 1.1's 73.07 mW, against
the requirement of 20% less. The partitions' figures equal those of the
first layouts, whose partitions are the same; the blocks' were 36.74 and
47.59 mW on the first layouts of the tops.

Sign-off's drc tried again
--------------------------

With signoff 1.6d, `signoff run signoff/wareham_acq_wide.toml --only drc`
on release 2.0's top (GDS deeb3f9d..., the one recorded), with
`-D channel_signoff=` naming the release 2.1 partition's passing run, whose
partition GDS is release 2.0's byte for byte, gave::

   PASS  drc          3 of 3 items passed, 720 s
           note: black boxes, not checked inside: acq_channel (passed in build/signoff/acq_channel_wide_repair/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

The top whose snapshot SRAMs break the kit's rules at the partition edges
passes sign-off's drc as before, so `macro_edge_drc` stays in
`signoff/pending` with its 'tool:' reason.

The kit's decks over the whole top
----------------------------------

First by hand, the kit's `run_drc.py` ran with both decks, density aside
(`--mp=4 --no_density`, the deck's default threads), over each whole
merged top GDS, the two side by side: 97 minutes for release 1.5 and 103
for release 2.1. Each reported one violated rule, `metal1_pin_Offgrid`,
with 17,408 markers. All of them lie inside the top's 17 kit SRAMs (16 of
512x64 and one of 64x64, the partitions' twelve among them), 1,024 each:
the 256 Metal1 pin shapes of each SRAM that the kit draws off the 5 nm
grid. No marker of any other rule of the main or the extra deck was found.

`flow/check_kit_drc.py` makes this a check: it runs the same decks and
fails on every marker but grid-rule markers inside the kit's SRAMs.

`make kit-drc-before` ran it on a 220 x 100 um window of release 2.0's
top (x 80 to 300 um, y 600 to 700 um), where a snapshot SRAM stands against
the south partition. It failed there, as it must (2 minutes)::

   kit drc: 1527 markers, 0 of grid rules inside the kit's SRAMs (allowed), 496 within 2 um of the window's edge (not judged), 1031 judged
     M2.b: 928 at (201.625, 646.380); (153.035, 646.380); (152.788, 646.380); (128.565, 646.380) and more
     M4.a: 34 at (150.475, 646.380); (161.715, 646.380); (172.955, 646.380); (184.195, 646.380) and more
     M4.b: 68 at (237.585, 646.380); (231.965, 646.380); (254.445, 646.380); (293.785, 646.380) and more
     NW.a: 1 at (104.455, 646.380)
   FAIL: 1031 markers of 4 rules of the kit's decks in build/wide/wareham_acq/final.gds (window)
   PASS: the kit drc check finds markers on release 2.0's top

The same window of release 2.1's top, run by hand, passed. `make
kit-drc-r15` and `make kit-drc-r21` then ran side by side, seven parts and
seven threads each, 102 and 110 minutes, and both passed::

   kit drc: 17408 markers, 17408 of grid rules inside the kit's SRAMs (allowed), 0 within 2 um of the window's edge (not judged), 0 judged
     grid rule inside the kit's SRAMs, allowed: metal1_pin_Offgrid 17408
   PASS: no marker of the kit's main and extra rules in build/repair/wareham_acq/final.gds, grid rules inside the kit's SRAMs aside

(release 1.5's; release 2.1's lines are the same with its own path). The
kit's density rules were not run, and the GDS has no fill.

CI
--

`.ci/run` on a clean clone of commit 4f7a1a6 with an empty home passed
in 1,391 s, beside the two kit DRC runs.
