Release run of release 1.4
==========================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
78f503f, with an empty build folder and the locked limits beside the clone,
on 2026-12-26. It built releases 1.0 to 1.3 from the RTL to GDS and checked
their GDS against the SHA-256 of their release records, built the release
1.4 ECO on the release 1.3 top, signed off the two levels of release 1.4
(the release 1.3 partition and the 1.4 top), and ran the own checks on the
release 1.4 top. It took 66 min 29 s on 15 cores, beside a CI run of the
same commit for its first 18 minutes. Every step passed:

::

   build/acq_channel/final.gds: OK
   build/wareham_acq/final.gds: OK
   build/wareham_acq_profile_span/final.gds: OK
   build/low_power/acq_channel/final.gds: OK
   build/low_power/wareham_acq/final.gds: OK
   build/recovery/acq_channel/final.gds: OK
   build/recovery/wareham_acq/final.gds: OK
   SIGNOFF PASS acq_channel_recovery: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS wareham_acq_replaced_flags: 31 passed; not applicable: rebuilt, faults, record

The lock check ran and passed at both levels. The record check wrote the
figures to ``runs/signoff.csv`` rather than comparing them, as ``--record``
does, and the rows of this run are committed. The configurations of
releases 1.0 to 1.3 were not signed off again in this run; ``make
signoff-all`` runs all eight. The release 1.4 top's GDS has the SHA-256
b816635b..., the same as the ECO of the same plan in the working tree. The
CI run (``.ci/run`` on a clean clone of 78f503f) passed in 1,063 s.

Sign-off figures
----------------

Worst slack in ns, from each level's ``report.json``:

================  ==========  =========  ==========  =========  ========  =========
level, mode       setup slow  setup typ  setup fast  hold slow  hold typ  hold fast
================  ==========  =========  ==========  =========  ========  =========
1.4 func_hi       0.735       2.912      3.329       0.346      0.197     0.113
1.4 func_lo       1.514       3.061      3.472       0.346      0.197     0.113
1.4 scan          16.188      17.251     17.841      0.346      0.197     0.113
1.3 func_hi       0.736       2.914      3.331       0.346      0.197     0.113
part 1.3 func_hi  0.740       2.419      2.830       0.273      0.165     0.105
part 1.3 func_lo  4.887       5.609      6.021       0.273      0.165     0.105
part 1.3 scan     14.845      15.567     15.978      0.273      0.165     0.105
================  ==========  =========  ==========  =========  ========  =========

"1.4" is ``wareham_acq_replaced_flags``, "1.3" the release 1.3 run of
``wareham_acq_recovery`` and "part 1.3" ``acq_channel_recovery`` of this
run; "scan" is scan_shift and scan_capture, which gave the same figures.
No setup figure of the top moved by more than 2 ps from release 1.3's.

=============================  =============  =============  =============
figure                         part 1.3       1.3            1.4
=============================  =============  =============  =============
logic cells                    16,921         17,514         17,573
placed cells                   21,303         29,401         29,401
cell area (um2)                385,061        528,580        528,580
cells added / moved            n/a            n/a            0 / 0
nets rerouted                  n/a            n/a            137
workload power (mW)            6.55           43.88          43.91
static IR drop VDD / VSS (%)   0.017 / 0.013  0.048 / 0.046  0.048 / 0.046
mutants all / control (%)      86.7 / 90      86.7 / 100     86.7 / 100
RTL coverage lines / br. (%)   100 / 100      99.6 / 99.1    99.6 / 99.1
DRC / LVS                      clean / clean  clean / clean  clean / clean
=============================  =============  =============  =============

Logic cells are the count of sign-off's size check, and placed cells and
cell area come from the layout. The power goal was 47.4 mW; the block's
figure counts its four partitions.

Cell count
----------

The size check counts 59 more logic cells at the 1.4 top than at 1.3,
while the ECO uses 40 spare cells and adds none. The two figures count
different netlists. The size check counts the synthesis netlist of each
configuration's RTL, and for release 1.4 that is the patched RTL,
synthesized anew as the reference for the equivalence check. It does not
count the ECO layout. The two synthesis reports of this run differ as
follows, buffers and tie cells left out as the size check leaves them out:

==================================  ==========  ==========  ======
cell (``sg13g2_``)                  1.3         1.4         change
==================================  ==========  ==========  ======
``dfrbpq_1`` and ``dfrbpq_2``       4,737       4,741       +4
``inv_1``                           3,032       3,134       +102
``a22oi_1``                         3,543       3,590       +47
``xor2_1``                          210         239         +29
``nor2b_1``                         240         264         +24
``nand3_1``                         194         213         +19
``a21o_1``                          278         296         +18
``nand3b_1``                        7           21          +14
``nand2_1``                         1,512       1,445       -67
``o21ai_1``                         1,253       1,209       -44
``xnor2_1``                         327         296         -31
``or2_1``                           182         155         -27
``a221oi_1``                        183         157         -26
``nand4_1``                         143         121         -22
``and2_1``                          216         196         -20
other logic cells                   1,457       1,496       +39
logic cells                         17,514      17,573      +59
==================================  ==========  ==========  ======

The four flops are the four flags. The other 55 cells are the net change
of a different mapping of the whole top by the new synthesis run
(``buf_2``, which is not counted, fell by 94). The 59 are therefore not
cells of the layout. In the layout the flag logic is the 40 spare cells,
and synthesis maps the same function, with the rest of the top, into more
and different cells.

Own checks
----------

Every own check printed PASS: the flag unit test, the four-state reset
check (HANDOFF_STATUS read 0x00 after the resets), scan shift through the
top's 24 chains with the list of used spares (4,741 flops, the four flags
on chain 19 between flops of the free core tree, no unused spare flop on a
chain), flat timing, TopMetal2 spacing, the floorplan check of the top, the
routed clock switch expecting ID 0x5741_0101 (mux phases 4.349 and
4.347 ns), and the DR-24 reset-hold cases with their faulty copies failing.
The bad inputs failed as they must: the scan shift check, the floorplan
check and the spare table on the ECO with ``spare_08_flop_1`` left off its
chain, and the reset check with the flags' reset taken out (HANDOFF_STATUS
read xxxx0000).

Flat timing of release 1.4 across the hierarchy, from sign-off's netlists
and parasitics:

============  ======  =====  =====  =========  ======  ======
mode, corner  setup   hold   skew   insertion  high    low
============  ======  =====  =====  =========  ======  ======
func_hi slow  0.734   0.273  0.593  4.663      4.348   4.347
func_hi fast  3.328   0.105  0.295  1.944      4.349   4.346
func_lo slow  1.520   0.273  0.593  4.715      8.145   8.147
func_lo fast  3.474   0.105  0.295  1.995      8.149   8.143
scan slow     16.191  0.195  0.593  4.444      19.989  20.010
scan fast     17.842  0.011  0.295  1.858      19.995  20.005
============  ======  =====  =====  =========  ======  ======

Times are in ns; high and low are the clock mux output's phases. Against
release 1.3, setup and hold are unchanged, skew rose by 1 ps at the slow
corner and insertion by at most 2 ps (func_lo).

Hand-off
--------

``make handoff`` ran on the release build after the release run. Its power
report, in sign-off's power engine, gave 6.548 mW for the partition and
43.930 mW for the block, against sign-off's 6.551 and 43.911 mW (-0.04% and
+0.04%, within the 2% asked). The top's hand-off spare table marks the 40
used cells and lists the nets that their pins take; the partition's table
is release 1.3's, with no cell used. The manifests name commit 78f503f with
a changed working tree, which is the ``runs/signoff.csv`` that ``--record``
had rewritten.
