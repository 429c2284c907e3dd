Profile span ECO
================

Release 1.1 is the routed release 1.0 top with the profile span change put
in by a scripted ECO (``eco/profile_span/``). The patched RTL was
synthesized with the release's synthesis script and constraints, and the
fan-in cones of the registers that the patch changes were copied from that
netlist into a copy of the top's routed database. No release cell moved.
The figures below are from ``make eco-layout`` and ``make signoff-eco`` in
the working tree on commit e29fac9. The release run of commit ea1f5d9
(``runs/release-1.1.rst``) rebuilt the same layout, with the same SHA-256
of its GDS, and the same sign-off figures.

The patch
---------

A proof between the release netlist and the patched one, register by
register from equal states one cycle before, left four registers unproven:
``shift_amount[2:0]``, whose clamp moves from 24 to 28, and
``multiplier[23]``, which now shifts in bit 24 where it shifted in 0. The
other 28,802 compare points were proved equal. The patched netlist also
holds eight registers that the release lacks, ``fraction[27:24]`` and
``multiplier[27:24]``. Their cones, back to registers and ports, hold 134
gates, so the patch is 142 cells. The cones of the changed
``shift_amount`` bits take in the whole request choice of the four
channels, which is why they are the largest.

Placement
---------

Every release cell was locked. Each new cell went to the free site that
minimizes its distance to a target plus 60 um for each unit of routed wire
use in the site's 20 um bin, the use being read from the release DEF on
Metal2 to Metal5. The added registers' targets are beside their
neighbouring bit (``fraction[23]`` and ``multiplier[23]``), and the cone
gates' targets are the mean place of the cells they connect to. Fill counts
as free. The first layouts placed the registers by the cones' mean alone,
which put the multiplier bits 89 um and more from the leaves of the
multiply clock gate, so the stage added three leaf drivers, two of them on
a branch 1.4 mm away. Holding the registers beside their neighbours put
them within 30 um of leaves with room, and no leaf driver was added.

The cones landed within 2 um of their targets on average, in bins with the
same or up to 0.03 less routed use (``reports/eco_edit.rpt``). The band's
most crowded bins, with 0.55 to 0.70 of their tracks in use, lie round the
profile SRAM (x = 1,300 to 1,500 um) and farther east. The new cells sit in
bins at 0.27 to 0.40, and the use term moved them by only a site or two,
since the cones' own neighbourhood is not crowded.

Clock, scan and nets
--------------------

Each added register went on the nearest leaf of its neighbour's branch
that drove fewer than 8 sinks:

==================  ===========================  =====  ========
register            leaf                         sinks  distance
==================  ===========================  =====  ========
``fraction[24]``    ``clknet_leaf_101__00675_``  6      29.9 um
``fraction[25]``    ``clknet_leaf_85__00675_``   6      32.1 um
``fraction[26]``    ``clknet_leaf_101__00675_``  7      11.3 um
``fraction[27]``    ``clknet_leaf_101__00675_``  8      12.1 um
``multiplier[24]``  ``clknet_leaf_4__00678_``    5      17.3 um
``multiplier[25]``  ``clknet_leaf_5__00678_``    5      17.3 um
``multiplier[26]``  ``clknet_leaf_6__00678_``    5      15.5 um
``multiplier[27]``  ``clknet_leaf_6__00678_``    6      29.2 um
==================  ===========================  =====  ========

Below the multiply clock gate the release's leaves drove 4 to 5 sinks each,
so the case that the review feared (eight full leaves) did not arise.

Each added register is a scan flop on the scan enable and reset nets of its
neighbour, stitched in place order right after its nearest chain flop of
``bias_model``. All eight joined chain 18, which grew from 784 to 792
flops, and no chain ends on a new register. 238 nets gained or lost pins.
Repair of slew, load, fanout, setup and hold ran on those nets alone, with
every other net and every release cell held, and 226 nets were rerouted
incrementally. The router ended with no violations, and the later modes
needed no repair. The finish stage checks the antenna rule and would
repair it on the ECO's nets, with the diodes placed by the same query; no
net broke it, so no diode was added.

Results
-------

========================================  ================  ================
figure                                    release 1.0       ECO layout
========================================  ================  ================
setup, func_hi, slow (sign-off)           +0.439 ns         +0.436 ns
setup, func_lo, slow (sign-off)           +1.594 ns         +1.595 ns
hold, every mode, slow / fast (sign-off)  +0.241 / 0.088    +0.241 / 0.088
flat setup, func_hi, slow                 +0.440 ns         +0.437 ns
flat core skew, slow                      0.614 ns          0.615 ns
flat insertion, func_hi / func_lo, slow   4.600 / 4.720     4.601 / 4.721
cells added / removed / resized / moved   n/a               130 / 28 / 0 / 0
fill cells removed / added                n/a               242 / 216
logic cells / placed cells                17,366 / 28,698   17,380 / 28,800
cell area                                 517,050 um2       518,309 um2
nets rerouted (sign-off's count)          n/a               370
========================================  ================  ================

Of the 142 patch cells, repair took out 12 buffers that synthesis had put
in the cones, and added none, so the ECO added 130 cells against a goal of
284. The 28 removed cells are the old cones' gates that drove nothing once
the four registers left them. Sign-off's frozen check passed with these 28
and the eight added registers as its exceptions; it counts no fill.

What failed on the way
----------------------

* The first routed ECO ended with 100 router violations. Repair had resized
  and moved some of the placed cells, and they overlapped their neighbours
  off the site grid. Cells that repair moves or resizes are now placed
  again by the same query.
* Rows end at macros, so one y holds several rows. Fill was looked up by
  row index, which missed it in all but one row segment, and the finished
  layout failed the placement check with new cells over fill.
* The added registers were first created with their names' brackets
  unescaped. Sign-off then found no parasitics for the 33 nets at their
  pins, and its power run stopped on a net it could not find.
* Fill names in the frozen exceptions were refused, because that check
  leaves fill out. The displaced fill is listed in
  ``build/wareham_acq_profile_span/eco_removed_fill.txt`` and counted above.

Antenna deck, stricter form
---------------------------

The kit's antenna deck, in the stricter form that counts no driver joined
only through a higher metal, ran once on the ECO's GDS of the working tree,
whose SHA-256 (3e72909f...) equals that of the release run's. It found no
violation, in 20 minutes. Sign-off's antenna check and the router's passed
as well.
