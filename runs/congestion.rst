Top global route: overflow
==========================

The top's global route ended with 214 tracks over capacity in the first
full layout, and the detailed router cleared them. This record traces where
the overflow sits and what was tried to take it to zero before detailed
routing. It is not at zero: the best layout has 89 to 125 tracks over, and
the item stays open in ``signoff/pending`` (``global_route_overflow``).

Where it sits
-------------

Overflow was binned from the global router's congestion report in 50 um
squares. With the front end fenced into the south channel and a box of the
band 450 x 150 um above it, nearly all of it lay in one column at the box's
east wall (x 1,950 to 2,050 um, y 600 to 850 um), the rest at the west end
and top of the profile SRAM (x 1,300 to 1,400 um, y 800 to 950 um). The
nets in the column were the front end's own: ``u_fe_capture.pack``,
``word``, ``sum_i`` and ``sum_q`` and the clk_fe leaves, all horizontal on
Metal3 and Metal5::

   Metal3   333526   193345   57.97%   3 / 0 / 88
   Metal5   525952   242117   46.03%   2 / 0 / 35

A picture of the box showed why. The front end's 18,570 um2 of cells did
not fill the box but split into two groups packed at about 60% against its
west and east walls, pulled towards the snapshot banks at either end of the
band, with an empty middle where the south channel's wires enter the band.
The band's own logic packed against the outside of the same walls. The
lower partitions' pin rows (x 866 to 1,674 um and 1,887 to 2,695 um) meet
the band on the same rows.

Attempts
--------

Each was judged at global route, from placement on, with everything else
unchanged. Overflow is the router's last count of tracks over capacity.

===  ============================================================  ==========
run  change                                                        overflow
===  ============================================================  ==========
0    box 450 x 150 um over the channel mouth (starting point)      93 to 174
1    front end in the south channel only                           5,676
2    box 300 x 120 um, centred on the channel                      1,282
3    starting box, 80 um strips at 30% density on both walls       284
4    box 210 x 200 um in the gap between the pin rows              573
5    starting box held at 35% density                              2,618
6    starting box reaching 450 um east of the channel              174
7    run 6 with routability-driven placement                       108
8    box reaching 450 um on both sides of the channel              125
9    run 8 with routability-driven placement                       127
===  ============================================================  ==========

Runs 1, 2 and 5 put front-end cells into the south channel or at its mouth.
The channel is 150 um wide between two partitions whose outlines block
every layer, so its edge gcells have half their tracks, and the wires from
the south pins enter the band there: the overflow moved into the channel.
Runs 3 and 4 moved the wall, and the pile-up moved with it. Runs 6 to 9
cover where the front end's cells settle, so that no wall holds them. The
column at the east wall disappeared, and what is left is spread thinly:
the west recorder strip between the two west snapshot SRAMs, the profile
SRAM's ends, and the strip's upper corners.

The layout keeps run 8's strip (``front_end_strip`` in
``flow/wareham_acq.tcl``), which later layouts of the final netlist routed
globally with 89 to 125 tracks over and no edge without tracks. Detailed
routing then ends with no violations. Routability-driven placement gave no
clear gain and is not used.

What limits it
--------------

The rest of the overflow is where the band is narrowest for its wires: the
recorder stage fenced into the 150 um west strip between two snapshot
SRAMs, and the rows round the profile SRAM, whose outline blocks the lower
metals across 790 um of the band's middle. Both are fixed by the
floorplan of the specification; moving the profile SRAM or widening the
end strips would change the outline, and the partitions' pin rows would
need their own layout run.

The nine runs above changed only the front end's region and density and
the placer's mode. Neither floorplan change was tried: the profile SRAM,
the end strips, the outline and the partitions' pin rows stayed as the
specification places them in every run, and the release layout keeps them
so.
