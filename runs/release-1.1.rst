Release run of release 1.1
==========================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
ea1f5d9, with an empty build folder and the locked limits beside the clone,
on 2026-12-25. It built the partition and the release 1.0 top from the RTL
to GDS, ran ``signoff run`` on both and the own checks on the release 1.0
top, then built the profile span ECO on that top, ran ``signoff run`` on it
and the own checks on the ECO layout and the patched copy. It took 58 min
43 s on 15 cores. Every step passed:

::

   SIGNOFF PASS acq_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS wareham_acq: 30 passed; not applicable: frozen, rebuilt, faults, record
   frozen_except: PASS, the 36 names of signoff/wareham_acq_profile_span.toml are those the ECO changed
   SIGNOFF PASS wareham_acq_profile_span: 31 passed; not applicable: rebuilt, faults, record

The lock check ran and passed at every level. The record check wrote the
figures to ``runs/signoff.csv`` rather than comparing them, as ``--record``
does. The own checks printed PASS for the model and unit tests (with the top
smoke test), the reset four-state check, scan shift, flat timing, TopMetal2
spacing and the routed clock switch, once on each top layout; on the ECO,
the model checks and smoke test ran on the patched copy and the reset check
on the patched RTL.

Release 1.0 rebuilt
-------------------

The merged GDS of the release 1.0 top and of the partition had the SHA-256
that ``runs/release-1.rst`` gives (top f0c9684a..., partition b05d61cd...),
so ``make`` still rebuilds the release 1.0 database bit for bit. The ECO's
GDS had the same SHA-256 as the one built in the working tree
(3e72909f...), on which ``runs/profile-span-eco.rst`` reports.

Sign-off figures
----------------

Worst slack in ns, from each level's ``report.json``:

===============  ======  =======  =======  =======  =======  =======
level, mode      setup   setup    setup    hold     hold     hold
                 slow    typ      fast     slow     typ      fast
===============  ======  =======  =======  =======  =======  =======
1.1 func_hi      0.436   2.611    3.166    0.241    0.141    0.088
1.1 func_lo      1.595   2.611    3.166    0.241    0.141    0.088
1.1 scan         15.927  17.025   17.664   0.241    0.141    0.088
1.0 func_hi      0.439   2.611    3.166    0.241    0.141    0.088
1.0 func_lo      1.594   2.611    3.166    0.241    0.141    0.088
1.0 scan         15.928  17.025   17.664   0.241    0.141    0.088
part func_hi     0.707   2.290    2.741    0.292    0.175    0.099
part func_lo     4.679   5.480    5.931    0.292    0.175    0.099
part scan        14.636  15.438   15.889   0.292    0.175    0.099
===============  ======  =======  =======  =======  =======  =======

"1.1" is ``wareham_acq_profile_span``, "1.0" is ``wareham_acq`` and "part"
is ``acq_channel``; "scan" is scan_shift and scan_capture, which gave the
same figures.

======================  ================  ================  ================
figure                  acq_channel       wareham_acq 1.0   wareham_acq 1.1
======================  ================  ================  ================
logic cells             16,922            17,366            17,380
placed cells            20,924            28,698            28,800
cell area               382,280 um2       517,050 um2       518,309 um2
IR drop VDD / VSS       0.034 / 0.019%    0.060 / 0.046%    0.060 / 0.046%
workload power (typ)    13.7 mW           90.5 mW           90.4 mW
mutants all / control   86.7 / 90%        86.7 / 90%        86.7 / 90%
coverage lines / br.    100 / 100%        99.6 / 99.2%      99.6 / 99.2%
bench runs, in all      32 s              39 s              41 s
cells added / removed   n/a               n/a               130 / 28
cells moved / resized   n/a               n/a               0 / 0
router violations       0                 0                 0
DRC / LVS               clean / clean     clean / clean     clean / clean
======================  ================  ================  ================

The bench times are sign-off's; the ECO's bench has ten runs to the
release's nine. An earlier run of the same layouts on a machine that ran
other jobs took 44 s and 56 s.

Own checks
----------

Flat timing across the hierarchy, from sign-off's netlists and parasitics:

=================  ================  ================  ================  ================
mode, corner       setup 1.0/1.1     hold 1.0/1.1      skew 1.0/1.1      insertion
=================  ================  ================  ================  ================
func_hi slow       0.440 / 0.437     0.241 / 0.241     0.614 / 0.615     4.600 / 4.601
func_hi fast       3.147 / 3.147     0.089 / 0.089     0.344 / 0.345     2.014 / 2.014
func_lo slow       1.527 / 1.527     0.241 / 0.241     0.614 / 0.615     4.720 / 4.721
scan_shift slow    15.928 / 15.927   0.241 / 0.241     0.614 / 0.614     4.363 / 4.364
scan_capture slow  15.928 / 15.927   0.241 / 0.241     0.614 / 0.614     4.363 / 4.364
=================  ================  ================  ================  ================

The clock mux's output phases were 4.346 ns high and 4.349 ns low at
func_hi slow on both layouts. Scan shift passed through all 24 chains of
both tops; the top's own chain 18 holds 784 flops in release 1.0 and 792
in release 1.1, where the eight added registers joined it, and the top
holds 4,706 and 4,714 scan flops. The routed clock switch simulation gave
the same figures on both layouts: shortest mux phases 4.352 ns high and
4.344 ns low, grids and sweep results matched, and 70 timing-check
violations after reset, all at synchronizer first stages.

Hand-off
--------

``make handoff`` (release 1.1) and ``make handoff-1.0`` then built both
releases' views from this run (``doc/integration.rst``). Their slack
comparisons gave 0.00 ps between the working and the hand-off constraints
in every mode and corner. Their manifests name the commit as ea1f5d9. The
record left ``runs/signoff.csv`` as committed, because an earlier run of
commit e29fac9, whose layouts had the same SHA-256, had written the same
figures; ea1f5d9 adds to it only the ECO's antenna repair branch, which
this layout does not need, and a stop on router violations.

Not run
-------

The kit's extra DRC rules at the top, as its sign-off configuration states;
flat timing at the typical corner.
