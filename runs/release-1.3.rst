Release run of release 1.3
==========================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
deac4b1, with an empty build folder and the locked limits beside the clone,
on 2026-12-26. It built releases 1.0, 1.1 and 1.2 from the RTL to GDS and
checked their GDS against the SHA-256 of their release records, then built
both levels of release 1.3 and signed them off, and ran the own checks on
the release 1.3 top. It took 61 min 58 s on 15 cores, beside a CI run of
the same commit for its first 20 minutes. Every step passed:

::

   build/acq_channel/final.gds: OK
   build/wareham_acq/final.gds: OK
   build/wareham_acq_profile_span/final.gds: OK
   build/low_power/acq_channel/final.gds: OK
   build/low_power/wareham_acq/final.gds: OK
   SIGNOFF PASS acq_channel_recovery: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS wareham_acq_recovery: 31 passed; not applicable: rebuilt, faults, record
   prove_top_wiring: PASS

The lock check ran and passed at both levels. The record check wrote the
figures to ``runs/signoff.csv`` rather than comparing them, as ``--record``
does, and the rows of this run are committed. The five configurations of
releases 1.0 to 1.2 were not signed off again in this run: release 1.2's
release run took 108 min 55 s for them, and ``make signoff-all`` runs all
seven. The release 1.3 GDS have the SHA-256 562d1308... (partition) and
5b041ccb... (top), the same as a layout of the same commit in the working
tree.

Sign-off figures
----------------

Worst slack in ns, from each level's ``report.json``:

================  ==========  =========  ==========  =========  ========  =========
level, mode       setup slow  setup typ  setup fast  hold slow  hold typ  hold fast
================  ==========  =========  ==========  =========  ========  =========
1.3 func_hi       0.736       2.914      3.331       0.346      0.197     0.113
1.3 func_lo       1.514       3.061      3.472       0.346      0.197     0.113
1.3 scan          16.188      17.251     17.841      0.346      0.197     0.113
part 1.3 func_hi  0.740       2.419      2.830       0.273      0.165     0.105
part 1.3 func_lo  4.887       5.609      6.021       0.273      0.165     0.105
part 1.3 scan     14.845      15.567     15.978      0.273      0.165     0.105
================  ==========  =========  ==========  =========  ========  =========

"1.3" is ``wareham_acq_recovery`` and "part 1.3" ``acq_channel_recovery``;
"scan" is scan_shift and scan_capture, which gave the same figures.

=========================  =============  =============  =============  =============
figure                     part 1.2       part 1.3       1.2            1.3
=========================  =============  =============  =============  =============
logic cells                16,921         16,921         17,514         17,514
placed cells               20,857         21,303         30,818         29,401
cell area (um2)            381,124        385,061        542,682        528,580
workload power (mW)        6.80           6.55           46.50          43.88
static IR drop VDD / VSS   0.022 / 0.013  0.017 / 0.013  0.062 / 0.062  0.048 / 0.046
mutants all / control (%)  86.7 / 90      86.7 / 90      86.7 / 100     86.7 / 100
RTL coverage lines / br.   100 / 100      100 / 100      99.6 / 99.1    99.6 / 99.1
router violations          0              0              0              0
DRC / LVS                  clean / clean  clean / clean  clean / clean  clean / clean
=========================  =============  =============  =============  =============

IR drop is in percent of the supply. The power goals were 6.95 and
47.4 mW; the block's figure counts its four partitions.

Own checks
----------

Every own check printed PASS: the top's wiring against release 1.1 (the
functional and the intended comparison proved, the free one differing at
exactly the three new ``scan_en`` pins), the four-state reset check, scan
shift through the partition's four chains and the top's 24 with their
lock-up latches, flat timing, TopMetal2 spacing, the floorplan check of
both levels and the routed clock switch.

Flat timing of release 1.3 across the hierarchy, from sign-off's netlists
and parasitics:

=================  ======  =====  =====  =========  =====  =====
mode, corner       setup   hold   skew   insertion  high   low
=================  ======  =====  =====  =========  =====  =====
func_hi slow       0.734   0.273  0.592  4.663      4.348  4.347
func_hi fast       3.329   0.105  0.295  1.944      4.349  4.346
func_lo slow       1.520   0.273  0.592  4.713
scan_shift slow    16.191  0.196  0.592  4.443
scan_shift fast    17.842  0.011  0.295  1.857
=================  ======  =====  =====  =========  =====  =====

"high" and "low" are the clock mux's output phases in ns; scan_capture gave
the figures of scan_shift. The gated branches lie within 0.1 ns of the free
registers' mean except 11 of 70 at the slow corner (worst +0.243 ns) and 5
at the fast corner (+0.127 ns); the front end's pin registers take
``clk_fe`` 0.813 ns after the pin, 0.694 ns ahead of the mean of the front
end's registers. The routed clock switch simulation gave shortest mux
phases of 4.349 ns high and 4.347 ns low, sweep results and grids matched
the model, and its timing-check violations after reset were all at
synchronizer first stages.

``flow/layout_figures.py`` on the release build gave, for the top, 144
tracks of global route overflow before hold repair and 154 after, 1,214
hold buffers (46 on shift paths), 44 lock-up latches, 504 spare cells
(7,722 um2) and chains of 129, 5 x 790, 305 and 353 flops; for the
partition, 6 tracks before and after, 295 hold buffers (1 on a shift
path), 7 lock-up latches, 360 spare cells (5,516 um2) and chains of 843,
842, 843 and 842 flops.

Hand-off
--------

``make handoff`` then built the release 1.3 views from this run's build in
1 min 42 s (``doc/integration.rst``). Its slack comparisons gave at most
1 ps between the working and the hand-off constraints in every mode and
corner, its power report gave 6.548 mW for the partition and 43.903 mW for
the block, against sign-off's 6.551 and 43.885 mW (within 0.04%), and each
level's folder holds its spare-cell table. Its manifests name commit
deac4b1, marked as modified because the run's record had written its rows
to ``runs/signoff.csv``, which are committed.

The bench's runs took 64 s in the partition's sign-off and 61 s in the
top's on this loaded machine, over sign-off's 40 s note.

The earlier releases' sign-off
------------------------------

After the release run, ``make signoff-all`` was started in the same clone on
the same build, so every layout was already built and no view was made
again. It gave SIGNOFF PASS for the five earlier configurations, each with
its record check against ``runs/signoff.csv``:

::

   SIGNOFF PASS acq_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS wareham_acq: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS wareham_acq_profile_span: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS acq_channel_low_power: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS wareham_acq_low_power: 32 passed; not applicable: rebuilt, faults

and every own check of releases 1.0, 1.1 and 1.2 passed, among them the
reset-hold cases and the enable-gated modules' equivalence on release
1.2's copy, whose sources release 1.3 shares. These five runs took 1 h 38 min
beside other work. Its repeat of the two release 1.3 configurations had not
ended when this record was written. This is not a clean-checkout run of
``make signoff-all``.

Not run
-------

The kit's extra DRC rules at the top, as its sign-off configuration states;
flat timing at the typical corner; a clean-checkout run of
``make signoff-all``.
