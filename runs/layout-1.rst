First layout of both levels
===========================

The partition was placed, then taken through its clock tree, routing and
fill, and its views fed the top. Both levels reached GDS with no router
violations. Figures are from the flow's own reports, with the platform's
extraction rules; hold is at the fast corner.

Partition
---------

The first floorplan (1,777 x 646 um, sized for a 32-delay netlist) was
redrawn at 1,705 x 620 um for 20 delays, keeping the 2.75:1 shape. Standard
cells start at 52.6% of the core outside macros and halos. The ping-pong
SRAMs sit on the south edge facing north, the grid SRAM at the north-west
corner facing south, and the 164 ports on the east half of the north edge.

The first routed build had 18 pin shorts at the die edge: edge pins sat on
the rail-to-strap via stacks. Pins are now placed after the power grid,
clear of those stacks.

Top
---

At the first global route the top overflowed on 14,947 edges and setup was
-4.95 ns. The band's logic had been packed to the placer's default density
and the stock layer adjustments left little room across the band. With the
adjustments eased to 0.3, 0.25 and 0.1 and a placement density of 0.5,
overflow fell to 214 tracks on 213 edges (all with free physical tracks)
and setup at global route to +0.70 ns. Detailed routing was clean.

Other faults found on the way, each fixed in the scripts:

* An odd number of band rows put opposite supplies on the partition's edge
  rails and the top's. The band now has an even row count (536.76 um).
* The first partition abstract blocked the whole outline, so the top could
  not reach the partition pins. It is now written with obstructions bloated
  by 10 um only, and the top's blockages stop 1 um inside the partition.
* Sign-off flagged 69 unbuffered ports. Ports get buffers, and the port nets
  are kept from repair except around antenna repair.
* Sign-off's slow extraction reads about 11% more capacitance than the flow.
  The first ECO left loads up to 356 fF against 300 fF and setup at -2.9 ns.
  Load repair now runs in the func_hi ECO with a 0.25 pF limit.
* Five clock pins were at 187 ps of slew at the typical corner against
  150 ps. The leaf driver that takes an SRAM clock is upsized.

Results
-------

============  ==================  =========  =========  ==========  =========  =====================
level         stage               setup hi   hold fast  overflow    router     cells (area um2)
                                  / lo (ns)  (ns)                   DRC
============  ==================  =========  =========  ==========  =========  =====================
acq_channel   placed, ideal       +0.642 /   n/a        n/a         n/a        20,067 (368,886)
              clocks              +4.571
acq_channel   clock tree          +0.935 /   +0.100     n/a         n/a        20,859 (380,178)
                                  +4.316
acq_channel   global route        +0.880 /   +0.102     2 tracks    n/a        20,908 (380,801)
                                  +4.496
acq_channel   final               +0.766 /   +0.095     n/a         0          20,909 (380,806)
                                  +4.448
wareham_acq   placed, ideal       +0.700 /   n/a        n/a         n/a        27,761 (510,258)
              clocks              +1.525
wareham_acq   clock tree          +0.989 /   +0.100     n/a         n/a        27,228 (497,719)
                                  +2.274
wareham_acq   global route        +0.695 /   -0.399     214 tracks  n/a        28,666 (512,597)
                                  +2.226
wareham_acq   final, after ECO    +0.575 /   +0.105     n/a         0          29,345 (517,935)
                                  +0.575
============  ==================  =========  =========  ==========  =========  =====================

TNS is 0 in every row with positive setup. Hold cells: 290 in the partition
(241 at the tree, 49 at global route), 1,592 in the top (315 at the tree,
219 at the scan clock, 784 at global route, 274 in the scan_shift ECO).

Clock trees
-----------

The partition's tree is built to 2.04 ns of insertion at the slow corner
(skew 0.12 ns, 88 ps of clock slew, at most 8 sinks a leaf). At the top, in
func_hi at the slow corner, the top's core registers see 3.55 to 3.87 ns and
the partition registers land 6 ps from the mean, so the core spread is about
0.32 ns against 0.7 ns and the largest insertion 3.87 ns against 5.1 ns.
`clk_trk` registers arrive within 43 ps.

Still open
----------

* The `clk_fe` tree is 1.29 ns (1.37 ns by sign-off) against the planned
  0.8 ns, even with the front end fenced into the south channel. Hold at the
  front-end pins is met with delay cells, as the plan allows. The cause was
  not found.
* Global route at the top ends with 214 tracks over the adjusted capacity,
  so detailed routing started with overflow, against the team's rule.
* In scan_shift the clock mux synchronizers sit about 0.82 ns from the mean
  of all registers; sign-off's check on scan-port registers passes.
* The tree builder copied the `clk_trk` and `hclk` test muxes (up to ten
  copies).
