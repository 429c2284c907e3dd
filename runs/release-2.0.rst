Release run of release 2.0
==========================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
0ef5ef0, with an empty build folder and the locked limits beside the clone,
on 2026-12-26. It built releases 1.0 to 1.4 from the RTL to GDS and checked
their GDS against the SHA-256 of their release records while it laid out
both levels of release 2.0, signed off the current release of each line
side by side, and ran the own checks on both current tops. It took
99 min 40 s on 15 cores, beside a CI run of the same commit for its first
22 minutes. Every step passed:

::

   build/acq_channel/final.gds: OK
   build/wareham_acq/final.gds: OK
   build/wareham_acq_profile_span/final.gds: OK
   build/low_power/acq_channel/final.gds: OK
   build/low_power/wareham_acq/final.gds: OK
   build/recovery/acq_channel/final.gds: OK
   build/recovery/wareham_acq/final.gds: OK
   build/replaced_flags/wareham_acq/final.gds: OK
   SIGNOFF PASS acq_channel_recovery: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS acq_channel_wide: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS wareham_acq_replaced_flags: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS wareham_acq_wide: 30 passed; not applicable: frozen, rebuilt, faults, record

The lock check ran and passed at every level. The record check wrote the
figures to ``runs/signoff.csv`` rather than comparing them, as ``--record``
does, and the rows of this run are committed. The configurations of
releases 1.0 to 1.3 were not signed off again in this run; ``make
signoff-all`` runs all ten. The release 2.0 layouts are those of the
working tree: the partition's final DEF and the top's global route came out
byte for byte the same. The CI run (``.ci/run`` on a clean clone of
0ef5ef0) passed in 1,290 s while this run built its layouts on the same
cores.

Sign-off figures
----------------

Worst slack in ns, from each level's ``report.json``:

================  ==========  =========  ==========  =========  ========  =========
level, mode       setup slow  setup typ  setup fast  hold slow  hold typ  hold fast
================  ==========  =========  ==========  =========  ========  =========
2.0 func_hi       0.384       2.768      3.222       0.272      0.167     0.093
2.0 func_lo       2.206       3.104      3.500       0.272      0.167     0.093
2.0 scan          16.186      17.294     17.894      0.272      0.167     0.093
part 2.0 func_hi  1.017       2.246      2.706       0.234      0.159     0.083
part 2.0 func_lo  4.610       5.436      5.896       0.234      0.159     0.083
part 2.0 scan     14.568      15.394     15.854      0.234      0.159     0.083
1.4 func_hi       0.735       2.912      3.329       0.346      0.197     0.113
part 1.3 func_hi  0.740       2.419      2.830       0.273      0.165     0.105
================  ==========  =========  ==========  =========  ========  =========

"2.0" is ``wareham_acq_wide``, "part 2.0" ``acq_channel_wide``, "1.4"
``wareham_acq_replaced_flags`` and "part 1.3" ``acq_channel_recovery``, all
of this run; "scan" is scan_shift and scan_capture, which gave the same
figures.

=============================  ===============  ===============  =============  =============
figure                         part 2.0         2.0              part 1.3       1.4
=============================  ===============  ===============  =============  =============
logic cells                    19,176           17,496           16,921         17,573
placed cells                   24,285           29,269           21,303         29,401
cell area (um2)                454,010          530,380          385,061        528,580
die area (um2)                 1,148,902        6,778,591        1,056,939      6,324,980
workload power (mW)            9.38             55.20            6.55           43.91
power goal (mW)                10.2             59.6             6.95           47.4
static IR drop (%)             0.013            0.049            0.017          0.048
hypothesis period (cycles)     33,857           33,857           33,473         33,473
mutants all / control (%)      90 / 95          86.7 / 100       86.7 / 90      86.7 / 100
RTL coverage lines / br. (%)   100 / 100        99.6 / 99.1      100 / 100      99.6 / 99.1
DRC / LVS                      clean / clean    clean / clean    clean / clean  clean / clean
=============================  ===============  ===============  =============  =============

The block's power counts its four partitions at each partition's own
figure. Logic cells are the count of sign-off's size check, which counts
the synthesis netlist.

Own checks
----------

The own checks ran on both current tops from the netlists and parasitics
that sign-off exported, each line's in a make of its own, side by side.
Every one passed, and every bad input failed as it must. Release 1.4's are
those of its own release run. Release 2.0's:

======================================================  ==========================================
check (``make`` target)                                 result
======================================================  ==========================================
model, partition tests with the bias loop and phase     pass at 32 delays; the late start and the
accumulator assertions, top smoke test, flag unit       skipping accumulator trip their assertions
test (``unit-tests-wide``)
four-state reset check (``reset-xcheck-wide``)          pass
scan shift through every chain (``scan-shift-wide``)    pass, partition 4 chains, top 8
flat timing (``flat-timing-wide``)                      pass: setup +0.381 ns, hold +0.010 ns (scan,
                                                        fast), skew 0.605 / 0.370 ns, insertion
                                                        5.032 / 5.092 / 4.832 ns, mux phases
                                                        4.340 / 4.355 ns
TopMetal2 spacing (``tm2-spacing-wide``)                pass
floorplan check of both levels (``floorplan-wide``)     pass, top 2.025:1
floorplan check on a die stretched by 10%               fails on the ratio (2.228:1), as it must
routed clock switch, ID 0x5741_0200, 32-delay cases     pass: 40 switches, grids bit exact, mux
(``clock-switch-routed-wide``)                          phases 4.338 / 4.358 ns
routed clock switch with the release cases              fails on the delay count (32 in the
(``clock-switch-routed-wide-release-cases``)            package, 20 in the cases), as it must
reset-hold cases (``reset-hold-wide``)                  pass, both faulty copies fail
delay count guards on bad inputs (``wide-guards-bad``)  all seven runs fail on the delay count, as they must
======================================================  ==========================================

Flat timing reports 70 gated branches, 7 of them more than 0.1 ns from the
free mean at the slow corner and 1 at the fast corner, and the front end's
pin registers at 0.862 ns; both targets are missed and stay open
(``runs/derivative-2.0.rst``). The GDS of release 2.0 have the SHA-256
a3da14b3... (partition) and deeb3f9d... (top), the same as the working
tree's layouts of the same commit.

Hand-off
--------

``make handoff`` ran on the release build after the run, with the clone's
``runs/signoff.csv`` set back to the commit, so that both manifests name
0ef5ef0 with a clean tree. It wrote the views of both current releases, each
in its own folder (``build/handoff/release-1.4``, ``build/handoff/release-2.0``),
in 3 min 46 s. Its power reports agree with sign-off's:

=========================  ==============  ==============  =======
level                      hand-off (mW)   sign-off (mW)   change
=========================  ==============  ==============  =======
release 2.0 partition      9.377           9.381           -0.05%
release 2.0 block          55.215          55.204          +0.02%
release 1.4 partition      6.548           6.551           -0.04%
release 1.4 block          43.930          43.911          +0.04%
=========================  ==============  ==============  =======
