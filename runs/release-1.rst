Release run
===========

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
6116c69, with an empty build folder, on 2026-12-25. It built both levels
from the RTL to GDS, ran ``signoff run`` on the partition and then on the
top, and then ``make own-checks``. It took 36 min 34 s on 15 cores. Every
step passed:

::

   SIGNOFF PASS acq_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS wareham_acq: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   scan_shift: PASS, wareham_acq
   flat_timing: PASS
   PASS: every wide TopMetal2 line keeps 5.0 um
   clock_switch_routed: PASS

The clone had no copy of the locked limits beside it, so the lock check had
nothing to compare and reported N/A; it passed in the working tree on the
same commit. The record check wrote the figures to
``runs/signoff.csv`` rather than comparing them, as ``--record`` does. The
layouts are the same files as those of the last working runs: the merged
GDS of both levels had the same SHA-256 in the clone and in the working
tree (top f0c9684a..., partition b05d61cd...).

Sign-off figures
----------------

Worst slack in ns, from each level's ``report.json``:

=============  ======  =======  =======  =======  =======  =======
level, mode    setup   setup    setup    hold     hold     hold
               slow    typ      fast     slow     typ      fast
=============  ======  =======  =======  =======  =======  =======
top func_hi    0.439   2.611    3.166    0.241    0.141    0.088
top func_lo    1.594   2.611    3.166    0.241    0.141    0.088
top scan       15.928  17.025   17.664   0.241    0.141    0.088
part func_hi   0.707   2.290    2.741    0.292    0.175    0.099
part func_lo   4.679   5.480    5.931    0.292    0.175    0.099
part scan      14.636  15.438   15.889   0.292    0.175    0.099
=============  ======  =======  =======  =======  =======  =======

"scan" is scan_shift and scan_capture, which gave the same figures.

======================  ===============  ================
figure                  acq_channel      wareham_acq
======================  ===============  ================
die                     1,704.96 x       3,560.16 x
                        619.92 um        1,776.60 um
logic cells             16,922           17,366
placed cells            20,924           28,698
cell area               382,280 um2      517,050 um2
IR drop VDD / VSS       0.034 / 0.019%   0.060 / 0.046%
workload power (typ)    13.7 mW          90.5 mW
mutants all / control   86.7 / 90%       86.7 / 90%
coverage lines / br.    100 / 100%       99.6 / 99.2%
router violations       0                0
DRC / LVS               clean / clean    clean / clean
======================  ===============  ================

The top's power counts each partition at the 13.75 mW of the partition's
own sign-off run, 55.0 mW for the four.

Own checks
----------

Flat timing across the hierarchy, from sign-off's netlists and parasitics:

=================  ======  =====  =====  =========  =====  =====
mode, corner       setup   hold   skew   insertion  high   low
=================  ======  =====  =====  =========  =====  =====
func_hi slow       0.440   0.241  0.614  4.600      4.346  4.349
func_hi fast       3.147   0.089  0.344  2.014      4.351  4.344
func_lo slow       1.527   0.241  0.614  4.720      8.137  8.154
scan_shift slow    15.928  0.241  0.614  4.363
scan_capture slow  15.928  0.241  0.614  4.363
=================  ======  =====  =====  =========  =====  =====

"high" and "low" are the clock mux's output phases; insertion runs from the
clock pin through the mux to the latest core register.

Scan shift passed through all 24 chains of the top (16 through the
partitions, 843 or 840 flops each, and 128, 5 x 784, 305 and 353 of the
top's own; the 305-flop chain passes the lockup latch). The routed clock
switch simulation made 40 switches during one search pass with slow-corner
delays, measured 134,987 mux output phases with the shortest at 4.352 ns
high and 4.344 ns low, matched the sweep results of all four channels and
the grids of channels 0 and 1 with the model, and counted 70 timing-check
violations after reset, all at synchronizer first stages. The reset
four-state check, the model checks and the unit tests passed.

Antenna deck, stricter form
---------------------------

The kit's antenna deck was run once on the top's release GDS in the
stricter form that counts no driver joined only through a higher metal, as
the sign-off notes give it, because the partition abstract carries no
antenna figures. It found no violation. Run again with the cumulative-metal
limit lowered to 150 and to 100 to see how close the nets come, it reported
638 and 1,896 gate areas; the largest cumulative ratio was 199.4 (no diode),
on a gate at (172.1, 921.3) um in the west recorder strip, and 204 gates lie
between 180 and 200. None is over 200, so none was over the 220 that the
notes allow, and nothing was repaired. Each run took 13 minutes.

Global route
------------

The top's global route ended with 111 tracks over capacity on 111 edges
(``runs/congestion.rst``); detailed routing ended with no violations.

Hand-off
--------

``make handoff`` then built both levels' views from this run in 1 min 57 s
(``doc/integration.rst``). Its slack comparison gave 0.00 ps between the
working and the hand-off constraints in every mode and corner at both
levels. Its manifest names the commit as 6116c69 with "-dirty", because the
record had changed ``runs/signoff.csv`` in the clone.
