Snapshot SRAMs off the partition edges: tops of releases 1.5 and 2.1 laid out again
===================================================================================

The tops of releases 1.5 and 2.1 signed off in the clean run of commit
b5b0cc5 (run record "Clean sign-off run of releases 1.5 and 2.1") break
the kit's design rules where their snapshot SRAMs meet the partitions.
Sign-off's drc passed on them. This record gives the fault, why sign-off
did not show it, the change to the floorplan, the check that now stands in
for sign-off there, and the new layouts.

The fault
---------

Release 2.1's top was laid out again from commit bab903f (whose layout
inputs are b5b0cc5's); its GDS came out byte for byte as signed off
(93d486e7...). Strips cut from it along the macro edges and run through
the kit's ``run_drc.py``, with the main rules (``ihp-sg13g2.drc``) and the
extra ones (``sg13g2_maximal.drc``), give markers all along the lines
y = 646.38 um and y = 1,183.14 um, the inner edges of the south and north
partitions, over the width of the four snapshot SRAMs:

* main rules: M1.b, M1.e, M2.b, M4.a, M4.b, V1.b, Act.b and Cnt.c;
* extra rules: NW.a, NW.c, NW.d, NW.f and pSD.c.

49,968 markers of these 13 rules lie within 2 um of a macro edge (the
check below), all of them on those two lines.

The floorplan put the lower SRAM of each pair at the bottom of the band
and the upper one with its top edge at the top of the band, so that each
SRAM's outer edge lay on a partition's outline. The partition's core fills
its die: its edge row reaches the outline, with its Metal1 rail 0.22 um
and its cells' NWell 0.39 um beyond it, and its grid SRAM stands with its
own edge on the outline at the partition's outer end (x 0 to 784.88 um).
The snapshot SRAM has edge taps (Activ, pSD and Metal1) 0.21 to 0.24 um
inside its boundary, and Metal2 and Metal4 at it. Against the partition,
these came within the kit's spacing of the partition's rails, wells,
implants and grid SRAM, and NWell pieces of the two layouts joined into
shapes narrower than NW.a allows. Release 2.0's top and the tops of the
1.x releases use the same floorplan and have the same fault (below).

Why sign-off passed
-------------------

Sign-off's drc reads the merged GDS, but takes the kit's SRAMs as black
boxes, whose pins and metal spacing it compares ('signoff help decks',
"Macros and pads"), and the partitions as macros with their own passing
run; and on a die of over 10,000 cells it leaves the extra rules out, as
the top's configuration states (``[decks] extra_rules = false``, as a
``--release`` would). So none of its checks reads the layout where an SRAM
meets a partition. This stays open as the row ``macro_edge_drc`` in
``signoff/pending``, whose reason starts with 'tool:', and the project's
own check below stands in.

The change
----------

``flow/floorplan_top.tcl`` now takes a gap between each pair's outer edges
and the partitions from the release's settings,
``snapshot_partition_gap``. Releases 1.5 and 2.1 set one row, 3.78 um
(``eco/repair/wareham_acq.tcl``, ``eco/repair/wide/wareham_acq.tcl``);
the base settings keep 0 for the earlier releases, so that their GDS stay
as recorded (``runs/release-gds.sha256``). The placement blockage round
each pair starts at the partition edge, so the gap holds no cells. One
row is more than the widest spacing among the rules seen (1.8 um between
NWells of different nets, NW.b1) plus the partition's overhang of its
outline (0.63 um in its GDS), and keeps the SRAMs on the row grid.

Release 1.5's top, laid out again with the gap and its own settings
otherwise unchanged, ends its first global route 423 tracks over capacity
(1,290 before), setup +0.546 ns and hold +0.106 ns at global route.

Release 2.1's top with the gap and release 2.0's placement density of 50%
ended its first global route 2,845 tracks over capacity, against 255
before. The gap takes 7.56 um of height from the band beside each pair,
and global placement moved cells from there into the middle of the band,
above and below the profile SRAM, where the crowded squares now lay (x
1,500 to 2,250 um, y 950 to 1,100 um). Standard cell area in 250 by 100 um
bins, before and after the gap, in thousands of um2:

=========================  ====================  ======================
band row                   x 1,500 to 2,250 um   x 0 to 750 um
=========================  ====================  ======================
y 800 to 900 um            8.2, 8.2, 7.9 before  7.5, 6.5, 6.4 before
                           10.8, 10.1, 10.0      6.4, 5.9, 5.5
y 1,000 to 1,100 um        11.2, 10.8, 12.6      2.1, 0, 0
                           13.7, 14.4, 16.2      2.2, 0, 0
=========================  ====================  ======================

Release 1.5's top spreads its band at 45% for the same kind of crowding
(``eco/repair/wareham_acq.tcl``). The same netlist and floorplan placed at
45%, in a folder of its own and judged at global route, ended 381 tracks
over capacity with setup +0.740 ns and hold +0.073 ns, and release 2.1's
settings now place its band at 45%. Both new tops route with no violation
left by the router.

Before the clean run, ``signoff run --only
slack,clocks,electrical,macros,placement`` passed on both new tops in the
working build: release 1.5 setup +0.315 ns and hold +0.090 ns, release 2.1
setup +0.438 ns and hold +0.093 ns.

The check
---------

``flow/check_macro_edges.py`` reads the merged top GDS, finds every
instance of a partition or SRAM by its PR boundary, and cuts an 8 um strip
along each of its edges that lies inside the die (28 strips a top). It
writes the strips in groups of about equal area, runs the kit's
``run_drc.py`` with the main and the extra rules on each group at once
(``--no_density``: the layouts carry no metal fill), and reads the merged
marker database of each. A deep run reports a marker in the cell where it
is found, in that cell's coordinates, so each marker is moved to the top
through the cell references that the database lists. A marker that lies
wholly within 2 um of a macro edge is judged, and any judged marker fails
the check. Markers nearer a cut line come from shapes that the cut left
behind and are printed by rule, not judged; so are markers of the kit's
grid rules (``*_Offgrid``), which mark a vertex of one shape as drawn,
which no neighbour moves, and which sign-off's drc judges on the top's and
the partitions' own shapes. The check fails when the decks do not run to
their end, when the extra rules' log does not say they completed, or on a
database or marker that it cannot read.

The first version of the check gave strips to groups by area alone, so
that strips that overlap could share a group and the same shapes were
written twice into its GDS. In runs with four groups the extra rule pSD.d
then marked 8 places at a south partition's corner (x 1,777 um, y 643 um)
on release 2.0's top and on release 2.1's signed-off top, which runs of
the same GDS with six or eight groups did not mark. Strips that overlap or
touch now go to different groups (commit 766ba8a), so no shape is written
twice and no cut line lies inside a group.

Runs of the check as committed, four groups, each over the 28 strips:

====================  ======  =======  ===========  ===========  ======
top GDS               result  markers  near a cut   grid rules   judged
====================  ======  =======  ===========  ===========  ======
release 2.1, signed   fails   62,558   12,572       18           49,968
release 1.5, new      passes  14,772   14,754       18           0
release 2.1, new      passes  12,542   12,524       18           0
====================  ======  =======  ===========  ===========  ======

On release 2.1's signed-off top ("signed") the judged markers are those of
the 13 rules above. Runs of the first version, with its grouping:

====================  ======  =======  ===========  ===========  ======
top GDS               result  markers  near a cut   grid rules   judged
====================  ======  =======  ===========  ===========  ======
release 1.3           fails   74,172   19,949       12           54,211
release 2.0           fails   58,530   17,577       12           40,941
release 2.1, signed   fails   58,639   17,686       12           40,941
release 1.5, new      passes  16,440   16,428       12           0
release 2.1, new      passes  16,772   16,760       12           0
====================  ======  =======  ===========  ===========  ======

On release 1.3's top, run in the working build, the judged markers lie
along y = 619.92 and 1,156.68 um, its partitions' inner edges, and include
M2.a and pSD.b. The grid rule markers are the kit's 512x64 SRAM's own:
Metal1 pin shapes 1.47 um inside its west edge and as far inside its east
edge, off the 5 nm grid. The check took 6 minutes with eight groups and
14 to 21 minutes with four, on a machine running other layouts and
sign-off.

Clean run
---------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
c179608, with an empty build folder and the locked limits beside the
clone, from 07:23 to 10:24 on 2026-12-28 (10,845 s), and ended with exit 0.
Before any own check ran, the clone was moved to commit 766ba8a, which
changes only ``flow/check_macro_edges.py`` (the grouping above), which no
layout stage reads. A CI run (``.ci/run`` on a clean clone of 766ba8a,
empty home) ran beside it and passed in 2,428 s.

Excerpt of the run's log::

   SIGNOFF PASS acq_channel_wide_repair: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS acq_channel_repair: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS wareham_acq_wide_repair: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS wareham_acq_repair: 31 passed; not applicable: rebuilt, faults, record
   PASS: no marker of the kit's main and extra rules along 28 macro edges of build/wide_repair/wareham_acq/final.gds
   PASS: no marker of the kit's main and extra rules along 28 macro edges of build/repair/wareham_acq/final.gds
   FAIL: 49968 markers of 13 rules where macros meet (strips build/wide/wareham_acq/final.gds)
   PASS: the macro edge check finds markers on release 2.0's top
   PASS: release 1.5's partition netlist is release 1.3's
   PASS: release 2.1's partition netlist is release 2.0's

The GDS of releases 1.0, 1.2, 1.3 and 2.0 matched their records. The new
tops' GDS are 76f0d79a... (1.5) and 95887c9f... (2.1), as in the working
build. Sign-off's drc notes on each top: the partition and the kit's SRAMs
are black boxes, not checked inside, and the extra rules were not run.
Every other own check passed (flat timing, scan shift, routed clock
switch, reset checks, unit tests, floorplan and TopMetal2 checks, repair
tests, repair tests failing on releases 1.4 and 2.0).

==================================================  ===================  ===================
figure (clean run)                                  release 1.5 top      release 2.1 top
==================================================  ===================  ===================
setup func_hi slow / fast, sign-off                 +0.315 / +3.260 ns   +0.438 / +3.257 ns
hold, every mode, slow / fast, sign-off             +0.289 / +0.090 ns   +0.294 / +0.093 ns
flat setup func_hi slow; flat hold fast, scan       +0.315; +0.086 ns    +0.439; +0.005 ns
flat core skew slow / fast                          0.388 / 0.187 ns     0.455 / 0.254 ns
flat insertion func_hi / func_lo / scan, slow       4.239 / 4.251 /      4.622 / 4.806 /
                                                    4.105 ns             4.545 ns
mux phases high / low, func_hi slow                 4.353 / 4.342 ns     4.344 / 4.352 ns
gated branches over 0.1 ns, slow / fast             11 / 1 of 70         14 / 1 of 70
pin registers' clk_fe insertion, slow               0.873 ns             0.834 ns
power; IR drop                                      43.87 mW; 0.056%     55.01 mW; 0.048%
first global route overflow                         423 tracks           381 tracks
==================================================  ===================  ===================

What was not run
----------------

* The extra rules over the interiors of the partitions and the tops; only
  the strips along the macro edges ran them.
* The func_lo workload power of the new tops.
* The tops of the earlier releases were not laid out again and keep their
  SRAMs against the partition edges; release 2.0's top fails the check as
  above.
