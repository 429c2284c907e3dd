Release run of release 1.2
==========================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
8197e5d, with an empty build folder and the locked limits beside the clone,
on 2026-12-25. It built the partition and the release 1.0 top from the RTL
to GDS and signed them off with the own checks on the release 1.0 top, then
the profile span ECO of release 1.1 with its sign-off and own checks, and
then both levels of release 1.2 with their sign-off and the own checks on
the release 1.2 top and copy. It took 108 min 55 s on 15 cores, beside other
jobs for its first hour. Every step passed:

::

   SIGNOFF PASS acq_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS wareham_acq: 30 passed; not applicable: frozen, rebuilt, faults, record
   frozen_except: PASS, the 36 names of signoff/wareham_acq_profile_span.toml are those the ECO changed
   SIGNOFF PASS wareham_acq_profile_span: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS acq_channel_low_power: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS wareham_acq_low_power: 31 passed; not applicable: rebuilt, faults, record
   prove_gated: PASS

The lock check ran and passed at every level. The record check wrote the
figures to ``runs/signoff.csv`` rather than comparing them, as ``--record``
does, and the rows of this run are committed.

Releases 1.0 and 1.1 rebuilt
----------------------------

The merged GDS of the release 1.0 partition and top and of the release 1.1
ECO had the SHA-256 that ``runs/release-1.rst`` and ``runs/release-1.1.rst``
give (partition b05d61cd..., top f0c9684a..., ECO 3e72909f...). The ECO
now finds its changed registers with the equivalence checker in place of
the Yosys proof; its list came out the same, four changed and eight added.
The release 1.2 GDS were those of the working tree on the same commit
(partition 557af41a..., top 14e201fe...).

Sign-off figures
----------------

Worst slack in ns, from each level's ``report.json``:

================  ==========  =========  ==========  =========  ========  =========
level, mode       setup slow  setup typ  setup fast  hold slow  hold typ  hold fast
================  ==========  =========  ==========  =========  ========  =========
1.2 func_hi       0.324       3.077      3.468       0.340      0.207     0.112
1.2 func_lo       1.397       3.077      3.468       0.340      0.207     0.112
1.2 scan          16.390      17.290     17.803      0.340      0.207     0.112
1.1 func_hi       0.436       2.611      3.166       0.241      0.141     0.088
1.1 func_lo       1.595       2.611      3.166       0.241      0.141     0.088
1.1 scan          15.927      17.025     17.664      0.241      0.141     0.088
1.0 func_hi       0.439       2.611      3.166       0.241      0.141     0.088
1.0 func_lo       1.594       2.611      3.166       0.241      0.141     0.088
1.0 scan          15.928      17.025     17.664      0.241      0.141     0.088
part 1.2 func_hi  0.927       2.414      2.840       0.226      0.143     0.094
part 1.2 func_lo  4.850       5.604      6.030       0.226      0.143     0.094
part 1.2 scan     14.808      15.562     15.987      0.226      0.143     0.094
part func_hi      0.707       2.290      2.741       0.292      0.175     0.099
part func_lo      4.679       5.480      5.931       0.292      0.175     0.099
part scan         14.636      15.438     15.889      0.292      0.175     0.099
================  ==========  =========  ==========  =========  ========  =========

"1.2" is ``wareham_acq_low_power``, "1.1" is ``wareham_acq_profile_span``,
"1.0" is ``wareham_acq``; "part" is ``acq_channel`` and "part 1.2"
``acq_channel_low_power``. "scan" is scan_shift and scan_capture, which
gave the same figures.

=========================  =============  =============  =============  =============  =============
figure                     part           part 1.2       1.0            1.1            1.2
=========================  =============  =============  =============  =============  =============
logic cells                16,922         16,921         17,366         17,380         17,514
placed cells               20,924         20,857         28,698         28,800         30,818
cell area (um2)            382,280        381,124        517,050        518,309        542,682
workload power (mW)        13.75          6.80           90.47          90.45          46.50
mutants all / control (%)  86.7 / 90      86.7 / 90      86.7 / 90      86.7 / 90      86.7 / 100
router violations          0              0              0              0              0
DRC / LVS                  clean / clean  clean / clean  clean / clean  clean / clean  clean / clean
=========================  =============  =============  =============  =============  =============

Own checks
----------

Every own check printed PASS: on release 1.0 and on the release 1.1 ECO
as in ``runs/release-1.1.rst``, now with the reset-hold cases on the
release 1.1 copy, and on release 1.2 the equivalence of the enable-gated
modules with release 1.1 (six modules proved), the model and unit tests
with the top smoke test, the reset-hold cases with their two faulty copies
failing, the four-state reset check, scan shift, flat timing, TopMetal2
spacing, the floorplan check of both levels and the routed clock switch.

Flat timing of release 1.2 across the hierarchy, from sign-off's netlists
and parasitics:

=================  ======  =====  =====  =========  =====  =====
mode, corner       setup   hold   skew   insertion  high   low
=================  ======  =====  =====  =========  =====  =====
func_hi slow       0.326   0.226  0.633  5.002      4.306  4.386
func_hi fast       3.470   0.094  0.403  2.181      4.340  4.355
func_lo slow       1.396   0.226  0.633  5.086
scan_shift slow    16.390  0.226  0.633  4.538
scan_capture slow  16.390  0.226  0.633  4.538
=================  ======  =====  =====  =========  =====  =====

"high" and "low" are the clock mux's output phases in ns. Release 1.1's
flat figures are those of ``runs/release-1.1.rst`` (skew 0.615 ns,
insertion at most 4.721 ns). Scan shift passed through all 24 chains of the
release 1.2 top, 4,737 scan flops in the top's own eight chains. The
routed clock switch simulation gave shortest mux phases of 4.308 ns high
and 4.388 ns low, sweep results and grids matched the model, and the 221
timing-check violations after reset were all at synchronizer first
stages.

Hand-off
--------

``make handoff`` then built the release 1.2 views from this run's build
(``doc/integration.rst``). Its slack comparisons gave 0.00 ps between the
working and the hand-off constraints in every mode and corner, and its
power report gave 6.799 mW for the partition and 46.522 mW for the block,
against sign-off's 6.802 and 46.504 mW. Its manifests name commit 8197e5d,
marked as modified because the run's record had written its rows to
``runs/signoff.csv``, which are committed.

The bench's runs took 57 s in the partition's sign-off and 51 s in the
top's on this loaded machine, over sign-off's 40 s note.

Not run
-------

The kit's extra DRC rules at the top, as its sign-off configuration states;
flat timing at the typical corner.
