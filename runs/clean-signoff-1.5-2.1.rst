Clean sign-off run of releases 1.5 and 2.1
==========================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
b5b0cc5, with an empty build folder and the locked limits beside the
clone, from 19:59 to 22:41 on 2026-12-27 (162 minutes), and ended with
exit 0. Nothing was stopped, moved or run by hand in its build. It is the
first such run of the current tops, each on its second layout with bounded
clock routes (run record "Release 2.1 top laid out again: bounded clock
routes"). Commits after b5b0cc5 change the README, the documents, the
pending list and the run records only.

The run laid out both lines side by side: releases 1.0, 1.2 and 1.3 and
then release 1.5's top in one, release 2.0 and then release 2.1's top in
the other, each followed by the sign-off of its partition and top (seven
cores each) and by the own checks of its top. It then checked the earlier
releases' GDS against their records and the repaired partitions' synthesis
against their releases' netlists.

Excerpt of the run's log::

   SIGNOFF PASS acq_channel_wide_repair: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS acq_channel_repair: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS wareham_acq_wide_repair: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS wareham_acq_repair: 31 passed; not applicable: rebuilt, faults, record
   flat_timing: PASS
   flat_timing: PASS
   build/acq_channel/final.gds: OK
   build/wareham_acq/final.gds: OK
   build/low_power/acq_channel/final.gds: OK
   build/low_power/wareham_acq/final.gds: OK
   build/recovery/acq_channel/final.gds: OK
   build/recovery/wareham_acq/final.gds: OK
   build/wide/acq_channel/final.gds: OK
   build/wide/wareham_acq/final.gds: OK
   PASS: release 1.5's partition netlist is release 1.3's
   PASS: release 2.1's partition netlist is release 2.0's

The lock check ran and passed at every level. The record check wrote each
level's figures to ``runs/signoff.csv``; they equal the rows already
committed, so the file did not change. Both tops came out byte for byte as
the second layouts signed off in the release build (GDS SHA-256
3777a367... for release 1.5, 93d486e7... for release 2.1), and the
partitions as their releases' layouts.

Sign-off figures
----------------

Worst slack in ns over the modes named, from each level's ``report.json``:

=================================  ==========  ==========  =========  =========
level, mode                        setup slow  setup fast  hold slow  hold fast
=================================  ==========  ==========  =========  =========
``acq_channel_repair`` func_hi     0.740       2.830       0.273      0.105
``acq_channel_repair`` func_lo     4.887       6.021       0.273      0.105
``acq_channel_repair`` scan        14.845      15.978      0.273      0.105
``wareham_acq_repair`` func_hi     0.331       3.117       0.280      0.099
``wareham_acq_repair`` func_lo     1.998       3.438       0.280      0.099
``wareham_acq_repair`` scan        15.949      17.693      0.280      0.060
``acq_channel_wide_repair`` hi     1.017       2.706       0.234      0.083
``acq_channel_wide_repair`` lo     4.610       5.896       0.234      0.083
``acq_channel_wide_repair`` scan   14.568      15.854      0.234      0.083
``wareham_acq_wide_repair`` hi     0.446       3.180       0.304      0.114
``wareham_acq_wide_repair`` lo     1.841       3.487       0.304      0.114
``wareham_acq_wide_repair`` scan   16.194      17.826      0.267      0.055
=================================  ==========  ==========  =========  =========

Workload power at the typical corner: 6.55 mW (1.5 partition), 43.67 mW
for the 1.5 block, 9.38 mW (2.1 partition), 54.92 mW for the 2.1 block.
Static IR drop 0.017%, 0.041%, 0.013% and 0.056%. Mutants caught, all /
control: 86.7% / 90% (1.5 partition), 86.7% / 100% (1.5 top), 90% / 95%
(2.1 partition), 86.7% / 100% (2.1 top); RTL coverage 100% / 100% at both
partitions and 99.6% / 99.1% at both tops.

Own checks
----------

Every own check of ``make signoff`` ran in the run's build from the
netlists and parasitics that sign-off exported, and passed:

======================================================  =========================  =========================
check (``make`` target)                                 release 1.5                release 2.1
======================================================  =========================  =========================
model, partition tests, top smoke test, flag unit test  pass                       pass
(``unit-tests-r15``, ``unit-tests-r21``)
four-state reset check (``reset-xcheck-*``)             pass                       pass
scan shift through every chain (``scan-shift-*``)       pass                       pass
flat timing (``flat-timing-*``)                         pass                       pass
TopMetal2 spacing (``tm2-spacing-*``)                   pass, 71 shapes            pass, 73 shapes
floorplan check of both levels (``floorplan-*``)        pass, top 2.004:1          pass, top 2.025:1
routed clock switch (``clock-switch-routed-*``)         pass                       pass
reset-hold cases (``reset-hold-*``)                     pass                       pass
repair tests with the faulty copies                     pass                       pass
(``repair-tests-r15``, ``repair-tests-r21``)
repair tests on release 1.4 and 2.0                     1.4: every case fails      2.0: every case fails
(``repair-tests-before``)                               with its fault             with its fault
======================================================  =========================  =========================

Flat timing, in ns:

=====================================================  =======================  =======================
figure                                                 release 1.5              release 2.1
=====================================================  =======================  =======================
setup func_hi slow                                     +0.329                   +0.444
hold, scan modes, fast                                 +0.075                   +0.056
core skew slow / fast                                  0.377 / 0.226            0.639 / 0.343
core insertion slow, func_hi / func_lo / scan          4.104 / 4.273 / 4.330    4.762 / 4.958 / 4.650
core clock mux high / low, func_hi slow                4.338 / 4.356            4.351 / 4.344
gated branches over 0.1 ns from the free mean, slow    6 of 70 (worst +0.169)   10 of 70 (worst +0.262)
gated branches over 0.1 ns from the free mean, fast    0 of 70                  0 of 70
front end's pin registers, ``clk_fe`` insertion slow   0.815                    0.918
=====================================================  =======================  =======================

Every figure equals the one that the second layouts gave in the release
build.

Layout figures
--------------

The tops' first global route, before hold repair, ends 1,290 tracks over
capacity on release 1.5 and 255 on release 2.1 (the sum over the
router's congestion report, ``reports/congestion.rpt``), as on the second
layouts in the release build; detailed routing ends with no violations.
These, the gated branches and the pin register insertion stay missed and
in ``signoff/pending``.

Hand-off
--------

After the run, ``make handoff-1.5`` and ``make handoff-2.1`` ran in its
build at the same commit and rebuilt no stage. In every package the
stand-alone constraints match the working ones within 1 ps at every mode
and corner, and the manifests name commit b5b0cc5. The hand-off power
reports, in func_hi at the typical corner, against sign-off:

=========================  ==============  ==============
level                      release 1.5     release 2.1
=========================  ==============  ==============
partition                  6.548 mW        9.377 mW
                           (-0.04%)        (-0.05%)
block, with 4 partitions   43.691 mW       54.932 mW
                           (+0.04%)        (+0.02%)
=========================  ==============  ==============

CI with the mutant check
------------------------

After the run, ``.ci/run`` ran on another clean clone of commit b5b0cc5,
with an empty home and nothing else running, and passed in 1,686 s
(28 minutes), against CI's aim of 20 minutes. The test command ran the
lock, design, bench, mutant and coverage checks of the four current
levels side by side; their mutant checks passed in 1,210 s
(``acq_channel_repair``), 1,365 s (``acq_channel_wide_repair``), 1,587 s
(``wareham_acq_repair``) and 1,668 s (``wareham_acq_wide_repair``). The
miss stands in ``signoff/pending`` (``ci_duration``).

Not run
-------

``make signoff`` does not make the func_lo workload power (``make
power-func-lo-r15``, ``-r21``), the sign-off of the earlier configurations
(``make signoff-all``) or the replaced-detection flags' own mutants
(``make mutants-replaced-flags``); none of them ran in this build.
