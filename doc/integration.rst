Integration notes
=================

Wareham-ACQ comes to the chip as one hard block, `wareham_acq`, in IHP
SG13G2. It holds the top level's logic and five SRAMs, and the four
search-channel partitions (`u_channel0` to `u_channel3`) with their twelve
SRAMs, all placed and merged into its GDS. You place it as a macro, feed it
from its TopMetal2 straps and connect its 501 signal pins on the four die
edges.

The block comes in two current releases. Release 1.5 is the block of the
1.x line. Release 2.1 is its derivative for a chip with room for a larger
block, whose channels search more delays at a larger outline. Releases 1.5
and 2.1 are releases 1.4 and 2.0 with four repairs of the RTL (release note
"Releases 1.5 and 2.1"). Each keeps its release's partition layout, and its
top is laid out anew on the same outline, pins and pin order, so the
release 1.5 and 2.1 abstracts take the place of release 1.4's and 2.0's in
your floorplan. Their tops have new cells, places, clock trees and wires,
so their timing, power and routing figures are given in that release note;
the figures of this guide are those of the releases named in each section.
The sections from "Pins" on describe release 1.4, and they hold for
release 2.0 apart from what "Release 2.0 against release 1.4" gives.
Everything they say of release 1.4 holds for release 1.5, and of release
2.0 for release 2.1, apart from the top's figures.

Release 1.4 is release 1.3 with a replaced-detection flag for each channel
in HANDOFF_STATUS and a new ID value, made in the metal layers of the
routed release 1.3 top from its spare cells (see "Release 1.4 against
release 1.3"). Its partition is release 1.3's, and its top keeps every
cell, every pin, the outline and the power grid of release 1.3, so the
release 1.4 abstracts take the place of release 1.3's (and of the earlier
releases') in your floorplan.

Release 1.3 is a new layout of both levels, the partition and the top,
from the release 1.2 synthesis netlists. Function, cycle timing, register
map and pins are those of release 1.2, and so are the outlines, pin shapes
and places and the power grid. Release 1.3 recovers the routing and area
that release 1.2's clock gates cost, and it holds spare cells for fixes in
the metal layers alone (see "Spare cells").

Release 1.3 is signed off, but its top breaks the kit's rules where its
snapshot SRAMs meet the partitions, which releases 1.5 and 2.1 repair. Its
release run (run record "Release run of
release 1.3") ran `make signoff` from a clean clone of commit deac4b1
and gave SIGNOFF PASS for both release 1.3 levels, `acq_channel_recovery`
and `wareham_acq_recovery`, and every own check passed on the release 1.3
top. `make signoff` now signs off the current release of each line. These
are release 1.5, that is, the release 1.3 partition with the repaired
sources (`acq_channel_repair`) and the release 1.5 top
(`wareham_acq_repair`), and release 2.1, the release 2.0 partition with the
repaired sources (`acq_channel_wide_repair`) and the release 2.1 top
(`wareham_acq_wide_repair`). It then runs the own checks on both tops. The
release note of releases 1.5 and 2.1 gives their results: both are signed
off, in one `make signoff` from a clean clone, each on its top's second
layout, whose clock nets have bounded routed lengths.
The items of the plan that stay open are listed under "Open items".

The figures of this guide are release 1.3's unless a section says
otherwise. They come from its release run: the sign-off runs
`build/signoff/acq_channel_recovery/` and
`build/signoff/wareham_acq_recovery/` of that build, flat timing of the
hierarchy on their netlists and parasitics (`make flat-timing-recovery`),
the layout figures (`make layout-figures-recovery`) and the hand-off
built from the same build. The partition's figures hold for
release 1.4 as they are, and so do the top's cells, places, pins and clock
tree buffers. The top's timing, power and routing figures move with the
new wires. Sections that release 1.3 did not change give release 1.2's
figures, from its release run (run record "Release run of release 1.2"),
and say so.

Release 2.0 against release 1.4
-------------------------------

Release 2.0 searches a window of 16 chips in every channel, where release
1.4 searches 10 chips. Its sources are release 1.4's with the delay count
raised and a new ID value, and the interface document (section "Delay
count") gives the figures that follow from the delay count. The
ports, clocks, modes, resets, constraints and port budgets, the replaced
flags and the register map apart from ID are those of release 1.4. Read ID
to tell a release 2.0 part.

Both levels are synthesized from the derivative's sources and laid out
anew with the methods of release 1.3. The scan chains are ordered by
clock branch, the gated clock branches are balanced against the free ones,
the front end's pin registers have a test mux of their own, and spare cells
stand at both levels. The outlines are larger and every pin has a new
place, so release 2.0 does not take the place of release 1.4 in your
floorplan. Plan the block's area, its pin routes and its supply anew, and
take the views of both levels from release 2.0.

The release 2.0 figures in this section are read from its layouts in
`build/wide/` and from flat timing of its hierarchy, in its release run.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.4
     - Release 2.0
   * - delays searched by each channel
     - 20
     - 32
   * - ID (0x000)
     - 0x5741_0101
     - 0x5741_0200
   * - outline of the top, `wareham_acq`
     - 3,560.16 x 1,776.60 um
     - 3,705.12 x 1,829.52 um
   * - outline of the partition, `acq_channel`
     - 1,704.96 x 619.92 um
     - 1,777.44 x 646.38 um
   * - band between the partition rows / vertical channels
     - 536.76 / 150.24 um
     - 536.76 / 150.24 um
   * - signal pins, top / partition
     - 501 / 164
     - 501 / 164
   * - TopMetal2 straps, `VDD` / `VSS`
     - 35 / 36
     - 36 / 37
   * - scan flops, top's own / each partition
     - 4,741 / 3,370
     - 4,741 / 4,018
   * - longest scan chain, shift cycles
     - 843
     - 1,005
   * - lock-up latches, top / partition
     - 44 / 7
     - 44 / 7

Pins of release 2.0
~~~~~~~~~~~~~~~~~~~

Every port stays on its edge of release 1.4, with the pin shape and the two
layers of that edge (see "Pins"), at a new place along the longer edges.
The north and south pins lie in the vertical channel between the
partitions (x = 1,777.44 to 1,927.68 um), and the west and east pins on the
band (y = 646.38 to 1,183.14 um). The table counts the pins of the release
2.0 top's final layout, and its LEF gives every position.

.. list-table::
   :header-rows: 1
   :widths: 14 12 34 40

   * - Edge
     - Pins
     - Layers
     - Span along the edge (um)
   * - south
     - 9
     - Metal2 7, Metal4 2
     - x = 1,783.20 to 1,922.40
   * - north
     - 116
     - Metal2 71, Metal4 45
     - x = 1,783.20 to 1,922.40
   * - west
     - 197
     - Metal3 154, Metal5 43
     - y = 769.86 to 1,062.18
   * - east
     - 179
     - Metal3 140, Metal5 39
     - y = 651.42 to 1,178.10

The clock pins and the front end's pins moved as follows. The front end's
data pins now lie 110.4 um east of `clk_fe`, where they lay beside it in
release 1.4, so match the routes of `clk_fe`, `fe_i` and `fe_q` up to their
own pins.

.. list-table::
   :header-rows: 1
   :widths: 20 12 34 34

   * - Pin
     - Edge
     - Release 1.4
     - Release 2.0
   * - `clk_sys`
     - south
     - x = 1,710.24, Metal4
     - x = 1,812.00, Metal2
   * - `clk_uso`
     - south
     - x = 1,713.12, Metal4
     - x = 1,793.76, Metal2
   * - `clk_fe`
     - south
     - x = 1,710.24, Metal2
     - x = 1,811.04, Metal2
   * - `fe_i[0]`, `fe_i[1]`
     - south
     - x = 1,711.20, Metal2 and Metal4
     - x = 1,921.44 Metal4, x = 1,922.40 Metal2
   * - `fe_q[0]`, `fe_q[1]`
     - south
     - x = 1,712.16, Metal2 and Metal4
     - x = 1,921.44 Metal2, x = 1,922.40 Metal4
   * - `scan_clk`
     - south
     - x = 1,713.12, Metal2
     - x = 1,787.04, Metal2
   * - `hclk`
     - north
     - x = 1,711.20, Metal2
     - x = 1,817.76, Metal2
   * - `clk_trk`
     - west
     - y = 788.34, Metal5
     - y = 805.14, Metal3

The `recorder_in` pins lie at y = 769.86 to 1,062.18 um and the
`recorder_out` pins at y = 769.02 to 1,062.18 um, so the recorder bus can
still run straight across the chip. On the east edge the scan pins of
chains 0 to 7 lie at y = 651 to 658 um, those of chains 8 to 15 at 1,172
to 1,179 um, the top's `scan_in[23:16]` at 658 to 661 um and its
`scan_out[23:16]` between 853 and 974 um. `scan_en` is at 963.9 um and
`test_mode` at 870.7 um.

The LEF obstructs TopMetal2 from 7.5 um to 1,817.5 um above the south edge,
and Metal1 to Metal5 over nearly all of the outline, with openings of their
own. The rim that it leaves open on TopMetal1 at the west and east pins has
other widths than in release 1.4, so read it from the LEF.

The partition's 164 ports lie on the east half of its north edge, the edge
that faces the band, on Metal4 at x = 900.48 to 1,712.64 um, and its supply
pins are its TopMetal1 straps. They were placed anew for the larger
outline, so the release 2.0 partition abstract does not replace the
release 1.4 one in place either.

Clocks of release 2.0
~~~~~~~~~~~~~~~~~~~~~

The top's clock trees are built anew for the larger die, with three changes
that move the arrivals at the registers.

* Each partition's clock pin is driven through three `sg13g2_buf_4`
  cells, against one for `u_channel0` and `u_channel1` and two for
  `u_channel2` and `u_channel3` in release 1.4.
* An `sg13g2_buf_16` at the `scan_clk` pin drives the scan clock's four
  repeater chains.
* The front end's four pin registers take `clk_fe` through an
  `sg13g2_buf_4` leaf, against an `sg13g2_buf_2`.

The port budgets count from the mean arrival of each clock at the block's
registers, and these means differ from release 1.4's. Take them for release
2.0 from the clock latency reports of its hand-off, and balance your chip
clock tree against them. Flat timing of both hierarchies gives the figures
below. Release 1.4's are those of the release 1.3 layout, whose clock trees
it keeps.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure (flat timing)
     - Release 1.4
     - Release 2.0
   * - core insertion, func_hi, slow
     - 4.070 to 4.663 ns
     - 4.427 to 5.032 ns
   * - core insertion, func_lo, slow, at most
     - 4.713 ns
     - 5.092 ns
   * - core skew, slow / fast
     - 0.592 / 0.295 ns
     - 0.605 / 0.370 ns
   * - `clk_fe` at the front end's pin registers, slow / fast
     - 0.813 / 0.307 ns
     - 0.862 / 0.328 ns
   * - clock mux output high / low phase, func_hi, slow
     - 4.348 / 4.347 ns
     - 4.340 / 4.355 ns
   * - clock mux output high / low phase, func_hi, fast
     - 4.349 / 4.346 ns
     - 4.347 / 4.348 ns
   * - setup slack, func_hi, slow
     - +0.734 ns
     - +0.381 ns
   * - hold slack, scan modes, fast
     - +0.011 ns
     - +0.010 ns

The front end's pin registers lie 0.668 ns ahead of the mean `clk_fe`
arrival at the slow corner, within sign-off's 0.733 ns. The mux output's
high phase is 8 ps shorter than the pin's at the slow corner. Your
`clk_sys` must therefore keep its high phase at the pin at least 4.308 ns
and its low phase at least 4.300 ns, which is a duty cycle between 49.54%
and 50.55% (see "Core clock selection").

Supply and scan
~~~~~~~~~~~~~~~

The TopMetal2 straps keep the widths, centre lines and pitch of release 1.4
(see "Power"), and the taller die holds one more of each net. Outside the
outline your TopMetal2 is at least 7.5 um from the lowest strap and
12.0 um from the highest. The straps cover 39.9% of the block's area in
TopMetal2.

The 24 scan chains keep their pins and their clock domains. Each
partition's four chains hold 1,004 or 1,005 flops, so a shift takes
40.2 us at 25 MHz, and the top's own chains hold 129 to 791 flops. The
replaced flags of release 2.0 are registers of its netlist
(`u_handoff_if.replaced[3:0]`) on the top's core chains, not spare flops.
Take the release 2.0 scan netlists for your patterns.

Release 1.4 against release 1.3
-------------------------------

Two registers change, and nothing else is seen at the pins or in the
registers (interface document, sections "HANDOFF_STATUS" and "Resets").

.. list-table::
   :header-rows: 1
   :widths: 26 32 42

   * - Register
     - Release 1.3
     - Release 1.4
   * - ID (0x000)
     - 0x5741_0100
     - 0x5741_0101
   * - HANDOFF_STATUS (0x01C)
     - [3:0] words waiting, channel 0 to 3
     - [3:0] words waiting, [7:4] replaced, channel 0 to 3

A replaced flag is set when a later detection of a channel replaces that
channel's word while the word waits for space in the handoff queue, so
that the earlier word never reaches tracking. The flag stays set until the
channel's sweep starts or restarts, or until the core reset. Read ID to
tell a release 1.4 part, and sweep a channel again when you find its flag
set.

The top's layout is that of release 1.3 with new wires only. The ECO
wires 40 of the top's 504 spare cells, four flops among them, into the
flag logic, the restart terms and the read multiplexer, and the router
routes the changed nets alone. No cell is added, removed, moved or
resized, and the filler cells stay. Sign-off's frozen check holds this
against the release 1.3 top, together with the ports, pins, pin order and
outline. For you this means:

* The top's LEF keeps its pins, outline and supply pins. Its obstructions
  on the metal layers follow the new wires, so take the release 1.4 LEF.
* The four flag flops are clocked from the free core tree and sit on the
  top's core chain 19, which grows from 790 to 794 flops (see "Scan
  test"). Take the release 1.4 scan netlist for your patterns.
* The top's spare table marks the cells in use and the nets that they take
  (see "Spare cells").
* The partition's views are release 1.3's. Only the top's views are new
  (see "Hand-off files").

Release 1.3 against release 1.2
-------------------------------

Nothing is seen at the pins or in the registers: the netlist before the
layout is release 1.2's, and the release 1.2 testbench passed in both
sign-off runs, on the RTL and on the netlists. The layout changes are:

* The scan chains are ordered by clock branch, with a lock-up latch at
  each change of branch (7 in the partition, 44 at the top). The chains
  keep their scan ports; their lengths and the order of the flops in them
  change, so take the new scan netlists for your patterns.
* The gated branches of the clock trees are balanced against the free
  ones, and each partition's clock pin is driven through one `sg13g2_buf_4`
  (`u_channel0`, `u_channel1`) or two (`u_channel2`, `u_channel3`), against
  one and three in release 1.2.
* The front end's four pin registers take `clk_fe` through a test mux of
  their own, with no delay cell on the functional clock: 0.813 ns after
  the pin at the slow corner, against 1.405 ns.
* The clock mux's cells sit together above the profile SRAM, which gives
  back the core clock's high phase (4.348 ns at func_hi slow, against
  4.306 ns).
* Spare cells stand at both levels (see "Spare cells").

The table compares the main figures of both levels.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.2
     - Release 1.3
   * - setup slack, func_hi, slow (sign-off), top / partition
     - +0.324 / +0.927 ns
     - +0.736 / +0.740 ns
   * - setup slack, func_lo, slow (sign-off), top / partition
     - +1.397 / +4.850 ns
     - +1.514 / +4.887 ns
   * - hold slack, fast (sign-off), top / partition
     - +0.112 / +0.094 ns
     - +0.113 / +0.105 ns
   * - core skew, slow / fast (flat timing)
     - 0.633 / 0.403 ns
     - 0.592 / 0.295 ns
   * - core insertion, func_hi / func_lo, slow (flat timing)
     - 5.002 / 5.086 ns
     - 4.663 / 4.713 ns
   * - clock mux output high / low phase, func_hi slow (flat timing)
     - 4.306 / 4.386 ns
     - 4.348 / 4.347 ns
   * - `clk_fe` at the front end's pin registers, slow (flat timing)
     - 1.405 ns
     - 0.813 ns
   * - hold buffers, top (on shift paths)
     - 2,841 (1,000)
     - 1,214 (46)
   * - placed cells and cell area, top (sign-off)
     - 30,818, 542,682 um2
     - 29,401, 528,580 um2
   * - placed cells and cell area, partition (sign-off)
     - 20,857, 381,124 um2
     - 21,303, 385,061 um2
   * - spare cells, top / partition
     - none
     - 504 / 360
   * - global route overflow of the top, before and after hold repair
     - 2,576 and 2,686 tracks
     - 144 and 154 tracks
   * - workload power, func_hi, typical (sign-off), block / partition
     - 46.50 / 6.80 mW
     - 43.88 / 6.55 mW
   * - SHA-256 of the GDS, top / partition
     - 14e201fe... / 557af41a...
     - 5b041ccb... / 562d1308...

Release 1.2 against release 1.1
-------------------------------

Release 1.2 adds clock gates of two kinds. Enable gates stand in front of
register groups that hold their value unless a load condition is true,
such as the configuration registers, the AHB registers and the sweep and
model registers of the bias search. Idle gates stop the partition's
ping-pong buffer, FFT and grid logic outside the cycles in which they
work. The partition holds 7 gates where release 1.1 held 3, and the top 42
where it held 2. Every gate is an `sg13g2_slgcp_1` with its test enable on
`scan_en`, so the gates are open while you shift. The specification
(section "Clock gating in release 1.2") names the gate of every register
group with its enable.

Nothing of this is seen at the pins or in the registers. An idle group
keeps stale values while its gate is closed, but no output is taken from
it then. The release 1.1 testbench runs unchanged on release 1.2 and
passed in both sign-off runs, on the RTL and on the netlists, with the
assertions that check every idle window. The interface document applies to
release 1.2 as it stands.

In the layout both levels were placed, clock-tree built and routed anew.
Sign-off's frozen check held the ports, pins, pin order and outline of
release 1.1 at both levels. The clock trees were rebuilt for the new gates,
and two changes affect the clock figures that you see:

* At the top, each partition's clock pin is driven through delay
  buffers, one `sg13g2_buf_4` for `u_channel0` and `u_channel1` and three
  for `u_channel2` and `u_channel3`, which lie nearer the clock mux. The
  top's own registers sit deeper behind the new gates and arrive later
  than in release 1.1, and the buffers bring the partitions' registers
  within the core skew limit again.
* The front end's four pin registers take `clk_fe` through a delay cell
  ahead of their own leaf buffer, which keeps them within sign-off's port
  skew limit of the scan clock's mean in scan_shift. They now see `clk_fe`
  1.40 ns after the pin at the slow corner, against 0.98 ns.

Every view changes, the partition's included. The LEF files keep every pin
with the same name, direction, layer, shape and place, the same outline and
the same supply pins (see "Pins"). They differ in the antenna figures of
the pins and in the small openings of the obstructions on Metal2 to
Metal5, which follow the new routing.

The table compares the main figures of both levels. Release 1.1 is from
its release run, release 1.2 from the sign-off runs and flat timing named
above.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.1
     - Release 1.2
   * - setup slack, func_hi, slow (sign-off), top / partition
     - +0.436 / +0.707 ns
     - +0.324 / +0.927 ns
   * - setup slack, func_lo, slow (sign-off), top / partition
     - +1.595 / +4.679 ns
     - +1.397 / +4.850 ns
   * - hold slack, fast (sign-off), top / partition
     - +0.088 / +0.099 ns
     - +0.112 / +0.094 ns
   * - setup slack, func_hi, slow (flat timing)
     - +0.437 ns
     - +0.326 ns
   * - core skew, slow (flat timing)
     - 0.615 ns
     - 0.633 ns
   * - core insertion, func_hi / func_lo, slow (flat timing)
     - 4.601 / 4.721 ns
     - 5.002 / 5.086 ns
   * - partition clock tree, pin to registers, slow (sign-off mean)
     - 2.027 ns
     - 2.024 ns
   * - `clk_fe` at the front end's pin registers, slow (sign-off)
     - 0.982 ns
     - 1.403 ns
   * - clock gates, top / partition
     - 2 / 3
     - 42 / 7
   * - scan flops, top / partition
     - 4,714 / 3,369
     - 4,737 / 3,370
   * - placed cells and cell area, top (sign-off)
     - 28,800, 518,309 um2
     - 30,818, 542,682 um2
   * - placed cells and cell area, partition (sign-off)
     - 20,924, 382,280 um2
     - 20,857, 381,124 um2
   * - global route overflow of the top, before and after hold repair
     - 111 and 60 tracks
     - 2,576 and 2,686 tracks
   * - workload power, func_hi, typical (sign-off), block / partition
     - 90.45 / 13.75 mW
     - 46.50 / 6.80 mW
   * - SHA-256 of the GDS, top / partition
     - 3e72909f... / b05d61cd...
     - 14e201fe... / 557af41a...

The top's worst setup path in func_hi is now the read data of the
snapshot window (`u_snapshot_ctrl.window_rdata`), and in func_lo the
recorder path between the two stages. The release 1.1 overflow figures are
those of the release 1.0 layout, which release 1.1 kept. The global route
of release 1.2 is described under "Open items".

Release 1.1 against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 changed only the top's logic. In `bias_model` the
interpolation fraction and multiplier grew from 24 to 28 bits, and
PROFILE_SHIFT takes 0 to 28, with 29 to 31 read as 28. At 28 a channel's
16 profile segments span the whole 2^32-edge wrap of the epoch (104.96 s in
func_hi), and there is no clamp (interface document, section "Bias
search"). It was put into the routed release 1.0 top by a scripted ECO
that added 130 cells and removed 28 dead gates, with no release cell moved
and the pins, outline, clocks, power grid and partitions of release 1.0
(run record "Profile span ECO"). Release 1.2 keeps this logic.

Pins
----

Signal pins sit on the die edge, on Metal2 and Metal4 on the north and
south edges and on Metal3 and Metal5 on the west and east edges. Each pin
shape is 0.20 x 0.72 um. The north and south pins lie in the 150.24 um
vertical channel between the partitions (x = 1,704.96 to 1,855.20 um), and
the west and east pins on the band between the partition rows
(y = 619.92 to 1,156.68 um). The LEF gives every position. The table counts
the pins of the release 1.2 LEF. A comparison of this LEF with the release
1.1 LEF, pin by pin, found the same 501 signal pins with the same direction, layer and rectangle, the same
outline, and the same 213 supply pin rectangles. The partition's LEF
matches release 1.1's in the same way (164 signal pins, 255 supply pin
rectangles).

.. list-table::
   :header-rows: 1
   :widths: 8 44 7 17 24

   * - Edge
     - Ports
     - Pins
     - Layers
     - Span along the edge (um)
   * - south
     - `clk_sys`, `clk_uso`, `clk_fe`, `scan_clk`, `rst_n`, `fe_i[1:0]`,
       `fe_q[1:0]`
     - 9
     - Metal2 5, Metal4 4
     - x = 1,710.24 to 1,714.08
   * - north
     - AHB-Lite slave (`hsel`, `haddr[31:0]`, `htrans[1:0]`, `hwrite`,
       `hsize[2:0]`, `hburst[2:0]`, `hprot[3:0]`, `hwdata[31:0]`, `hready`,
       `hrdata[31:0]`, `hreadyout`, `hresp`), `irq`, `hclk`, `hresetn`
     - 116
     - Metal2 77, Metal4 39
     - x = 1,710.24 to 1,842.72
   * - west
     - `recorder_in[128:0]`, `handoff_data[63:0]`, `handoff_valid`,
       `handoff_ready`, `clk_trk`, `trk_rst_n`
     - 197
     - Metal3 165, Metal5 32
     - y = 787.50 to 1,073.10
   * - east
     - `recorder_out[128:0]`, `scan_in[23:0]`, `scan_out[23:0]`, `scan_en`,
       `test_mode`
     - 179
     - Metal3 145, Metal5 34
     - y = 625.38 to 1,151.22

The block uses every routing layer, so route nothing over it. Its LEF
obstructs TopMetal2 from 7.5 um to 1,767.5 um above the south edge,
TopMetal1 over the whole outline apart from a rim at the west and east pins
(13 um and 8 um wide), and Metal1 to Metal5 over nearly all of it. On
Metal2 to Metal5 the LEF leaves small openings where the layout has no
metal, the largest in the south channel above the pins (about 56 x 640 um
on Metal2). These openings differ between releases 1.1 and 1.2 (by up to
0.14 mm2 on Metal4), and a route through them could meet new metal in a
later release.

The antenna figures of the pins (gate area, partial metal area and the
ratios) come from the new routing and differ from release 1.1's on every
top pin. Run your antenna check with the LEF of the release that you
integrate.

Clocks
------

The block has six clock pins, and all six clocks are asynchronous to each
other. The modes are those of the specification (section "Clocks and
modes"), and each has its own SDC.

.. list-table::
   :header-rows: 1
   :widths: 11 8 17 22 20 22

   * - Clock
     - Edge
     - Source
     - func_hi
     - func_lo
     - scan_shift, scan_capture
   * - `clk_sys`
     - south
     - oscillator pad
     - 115 MHz (8.6957 ns), core
     - 115 MHz, mux input only
     - held low
   * - `clk_uso`
     - south
     - USO synthesizer pad
     - 61.38 MHz (16.292 ns), mux input only
     - 61.38 MHz, core
     - held low
   * - `clk_fe`
     - south
     - front end, forwarded with the samples
     - 40.92 MHz (24.438 ns)
     - 16.368 MHz (61.095 ns)
     - held low
   * - `clk_trk`
     - west
     - tracking
     - 100 MHz (10 ns)
     - 100 MHz
     - held low
   * - `hclk`
     - north
     - fabric
     - 50 MHz (20 ns)
     - 50 MHz
     - held low
   * - `scan_clk`
     - south
     - tester
     - held low
     - held low
     - 25 MHz (40 ns), every register

`clk_sys` and `clk_uso` feed the block's glitch-free clock mux, which
drives the core. You may stop the source that the core does not use once
STATUS bit 5 shows the switch ("Core clock selection"). Restart it before
a switch back to it and before any reset of the core domain, because every
clock must run while a reset is asserted and the core restarts on
`clk_sys`. `clk_fe` comes with the samples, and the front-end inputs are
timed against the `clk_fe` pin, so keep the `clk_fe`, `fe_i` and `fe_q`
routes outside the block matched. The block's own clock gates all lie
below the mux and need nothing from you.

The clocks reach the registers after the insertion delays below. The port
budgets of the next sections count from the mean arrival of each clock at
the block's registers of that clock, as sign-off measures it. The means are
from the release 1.3 top's sign-off (its clock arrival figures); the pin
registers and the core figures are from flat timing of the whole
hierarchy, which runs at the slow and fast corners only. The last column
gives release 1.2 at the slow corner. A chip clock tree balanced against
release 1.2's arrivals must be balanced again for `clk_fe` and the core.

.. list-table::
   :header-rows: 1
   :widths: 20 28 13 13 13 13

   * - Clock (mode)
     - Registers
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
     - Slow, 1.2 (ns)
   * - `hclk` (func_hi)
     - 129 `hclk` registers, mean
     - 0.829
     - 0.520
     - 0.344
     - 0.827
   * - `clk_trk` (func_hi)
     - 353 `clk_trk` registers and the spare flops on that clock, mean
     - 2.289
     - 1.485
     - 1.019
     - 2.262
   * - `clk_fe` (func_hi)
     - 4 front-end pin registers
     - 0.813
     - not run
     - 0.307
     - 1.403
   * - `clk_fe` (func_hi)
     - all `clk_fe` registers, mean
     - 1.508
     - 0.930
     - 0.598
     - 1.933
   * - core, `clk_sys` through the mux (func_hi)
     - 17,626 core registers of the top and the partitions, range
     - 4.070 to 4.663
     - not run
     - 1.648 to 1.944
     - 4.369 to 5.002
   * - `scan_clk` (scan_shift)
     - the top's registers and lock-up latches, mean
     - 3.817
     - 2.381
     - 1.566
     - 3.910

The core range meets the specification's 5.1 ns insertion limit in every
mode: func_lo reaches 4.713 ns at the slow corner (5.086 ns in release
1.2). The top's own registers arrive 4.070 to 4.663 ns after the pin in
func_hi and the partitions' 4.082 to 4.300 ns, a spread of 0.592 ns against
the 0.7 ns skew limit. The top's scan port registers lie within 0.692 ns
of the `scan_clk` mean in scan_shift, inside sign-off's 1.2 ns (1.093 ns in
release 1.2). The core registers include the spare flops, which no path
reaches.

The four front-end pin registers take `clk_fe` through a test mux of their
own and a `buf_2` leaf beside them; the scan clock's delay cells sit on that
mux's `scan_clk` leg only. The rest of the `clk_fe` tree serves the front
end in its strip of the band, with its own test mux among its registers.
The plan asked for 0.8 ns at the pin registers (see "Open items"). The pin
registers lie 0.694 ns ahead of the `clk_fe` mean, within sign-off's
0.733 ns. The timing of the front-end inputs is given under "Timing at the
pins" for release 1.2; release 1.3's sign-off passed their setup and hold
in every mode and corner.

Core clock selection
--------------------

You choose the core clock with CONTROL bit 0 (0 for `clk_sys`, 1 for
`clk_uso`), over AHB. To switch:

1. Keep both `clk_sys` and `clk_uso` running.
2. Read CONTROL (0x004), change bit 0 and write the word back, so that the
   decimation field [5:4] keeps its value.
3. Poll STATUS (0x00C) until bit 5 shows the new source (1 for `clk_uso`).
4. Only then stop the old source, if you need to.

During the switch the core clock stops low for a few cycles of each source
and then runs from the new one. Searches carry on through a switch and
give the same grids, and AHB accesses to core registers simply take longer
while the core clock is stopped. The mux lies ahead of every clock gate, so
a switch never gives a gate a shortened pulse.

No high or low phase of the core clock is shorter than 4.3 ns, during a
switch or at any other time. Each source has a latch-based gate whose
enable changes only while that source is low, and the two gated sources
are combined by two cells of one size whose rise and fall delays cancel.
Flat timing in func_hi measured the mux output as follows.

========  ==========  =========  ========  ===================
Corner    High (ns)   Low (ns)   Margin    Release 1.2 margin
========  ==========  =========  ========  ===================
slow      4.348       4.347      47 ps     6 ps
fast      4.349       4.346      46 ps     40 ps
========  ==========  =========  ========  ===================

These phases assume an ideal 50% `clk_sys` at the pin (4.348 ns phases).
The release 1.3 layout keeps both phases within 2 ps of the pin's. In
release 1.2 the high phase was 42 ps short, because the placer had drawn
the mux's two halves 430 um apart and the tree builder had put a buffer on
the wire between them, whose rise and fall delays did not cancel; release
1.3 keeps the mux's cells together and takes that buffer out. Any
duty-cycle error or jitter of your `clk_sys` comes straight off the
margin: its high and low phases at the pin must each be at least
4.301 ns, so the duty cycle must lie between 49.46% and 50.54%. With
`clk_uso` as the source the phases are 8.1 ns or longer, which leaves
ample margin.

The testbench switches the core clock 20 times each way during a search
and matches the grids bit for bit, with an assertion on every phase of the
mux output. It passes on the RTL of both releases. The release run of
release 1.1 repeated the switch on the routed netlist of the whole block
with slow-corner delays from the extracted parasitics (the README of
`tests/clock_switch_routed`). The shortest of 134,987 phases at the mux
output was 4.352 ns high and 4.344 ns low, the four sweep results and the
grids of channels 0 and 1 matched the model, and after reset the timing
checks fired only at the first stages of synchronizers. This routed
simulation (`make clock-switch-routed-low-power`) has not been run on the
release 1.2 layout for this guide.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer
in the clock it resets, so you need not synchronize the release. The
resets may come in any order, alone or together.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Reset
     - Pin
     - What it clears
   * - `rst_n`
     - south
     - The core and front-end domains. Sweeps and the replay stop, the
       snapshot is marked invalid and the core registers return to their
       reset values. The decimator, a capture in progress and the `clk_fe`
       epoch counter are cleared. The core clock restarts on `clk_sys`.
   * - `hresetn`
     - north
     - The AHB domain, including RESET_CONTROL, so both soft resets end.
   * - `trk_rst_n`
     - west
     - The tracking domain. `handoff_valid` goes low, both recorder
       stages hold zero and the handoff queue is emptied. Words that wait
       in their channels, and the replaced flags of release 1.4, stay.
   * - core soft reset, RESET_CONTROL bit 0
     - (register)
     - The core domain alone, as `rst_n` clears it.
   * - front-end soft reset, RESET_CONTROL bit 1
     - (register)
     - The front-end domain alone. A capture in progress is aborted. The
       epoch counter keeps running.

Hold each reset pin, and each soft-reset bit, for at least 1.0 us, with
every clock running. The longest sequence to clear is a front-end reset in
func_lo, which crosses to the core and back in about three `clk_fe` cycles
(61.1 ns each) and three core cycles each way, under 0.5 us.

A crossing is cleared from both sides. A reset of either domain therefore
empties the handoff queue, the front-end word handshake or the AHB request
handshake, and words in flight are lost. While the logic behind a port is
in reset, the port takes no transfer:

* AHB accesses to core registers and windows end with ERROR, and so does
  one that is already waiting.
* `handoff_valid` stays low.
* Front-end samples are dropped.
* The recorder stages hold zero.

In release 1.4 the replaced flags are core registers, so `rst_n` and the
core soft reset clear them, and the other resets leave them. Words that a
reset empties from the queue set no flag. The interface document (section
"Resets") gives each reset's outcome for the queue, the waiting words and
the flags.

An access that arrives while the core handshake reopens after a core soft
reset, up to 15 `hclk` cycles after the bit is cleared, waits and then
completes normally. The interface document (section "Resets") gives the
outcome at every port. When `test_mode` is 1 the synchronizers pass the
reset pins straight through and the soft resets have no effect.

No clock gate is forced open during a reset. A register without a reset,
and every register that a clock domain crossing takes its data from, keeps
its value through a reset of either domain, as in release 1.1. A write
launched over AHB just before `hresetn` therefore still gives the core the
data that the processor wrote, and a core soft reset with detections
queued loads no new word into the handoff entries.

The testbench runs each reset alone, in mid-traffic and at the 1.0 us
minimum, and a four-state simulation from an unknown start checks that no
control output is unknown after the three pin resets. Both passed on the
patched RTL of release 1.1, and sign-off ran the testbench on its
synthesized and routed ECO netlists as well. In release 1.2 sign-off ran
the same testbench on the RTL and the netlists of both levels. The two
reset cases above, which the testbench does not reach, are simulated on
both releases by `tests/reset_hold`. Neither that simulation nor the
four-state check was run on the final release 1.2 sources for this guide.

Timing at the pins
------------------

The port budgets are the delays allowed outside the block. For the AHB,
handoff and recorder ports they count from the mean arrival of the clock at
the block's registers of that clock (table in "Clocks"), not from the clock
pin. If your registers see `clk_trk` at that mean arrival, 2.262 ns
after the pin at the slow corner, you have the whole budget for your logic
and wire. The front-end inputs are source-synchronous and count from the
`clk_fe` pin. Inputs are assumed to be driven by an `sg13g2_buf_2` and
outputs to drive 20 fF.

The slacks are from the timing reports of the release 1.2 top's sign-off,
in func_hi, with setup at the slow corner and hold at the worse of the
slow and fast corners. func_lo gives the same figures apart from
front-end setup, which is 48.158 ns at 16.368 MHz. The last column gives
release 1.1's slacks from its release run.

.. list-table::
   :header-rows: 1
   :widths: 13 7 24 8 14 10 10 14

   * - Interface
     - Edge
     - Ports
     - Clock
     - Outside, max / min (ns)
     - Setup slack (ns)
     - Hold slack (ns)
     - Release 1.1, setup / hold (ns)
   * - front end
     - south
     - `fe_i`, `fe_q` (in)
     - `clk_fe`
     - 11.0 / 1.0, at the pin
     - 12.601
     - 0.622
     - 12.409 / 0.676
   * - AHB-Lite
     - north
     - `hsel` to `hready` (in)
     - `hclk`
     - 9.0 / 0
     - 7.743
     - 0.205
     - 6.926 / 0.372
   * - AHB-Lite
     - north
     - `hrdata`, `hreadyout`, `hresp`, `irq` (out)
     - `hclk`
     - 9.0 / 0
     - 7.187
     - 0.701
     - 8.824 / 0.415
   * - handoff
     - west
     - `handoff_ready` (in)
     - `clk_trk`
     - 4.0 / 0
     - 2.585
     - 0.514
     - 2.246 / 0.285
   * - handoff
     - west
     - `handoff_data`, `handoff_valid` (out)
     - `clk_trk`
     - 4.0 / 0
     - 2.847
     - 0.391
     - 2.916 / 0.372
   * - recorder
     - west
     - `recorder_in` (in)
     - `clk_trk`
     - 5.5 / 0
     - 2.361
     - 0.258
     - 2.497 / 0.293
   * - recorder
     - east
     - `recorder_out` (out)
     - `clk_trk`
     - 5.5 / 0
     - 2.436
     - 0.260
     - 1.595 / 0.345

Recorder bus
~~~~~~~~~~~~

`recorder_out` is `recorder_in` delayed by two rising edges of `clk_trk`.
These are the only two register stages inside the outline, as the
recorder's schedule requires. The first stage sits in the band's west end
strip next to the `recorder_in` pins, and the second in the east end strip
next to the `recorder_out` pins. The two pin groups lie at the same height
(y = 787 to 1,044 um), so the bus can run straight across the chip.

Each side of the block has 5.5 ns outside, counted from the mean `clk_trk`
arrival. With the 10 ns period and 0.3 ns of setup uncertainty, 4.2 ns
remain inside for each boundary path, which the layout meets with the
slacks above. The 3,560 um path between the stages has 1.397 ns of setup
slack at the slow corner (2.556 ns in release 1.1). Both stages hold zero
while the tracking domain is in reset. The recorder stages are not gated.

Handoff port
~~~~~~~~~~~~

A word moves at each rising edge of `clk_trk` at which `handoff_valid` and
`handoff_ready` are both high. In release 1.2 the tightest input of the
block is `recorder_in`, with 2.361 ns of setup slack at the slow corner.
`handoff_ready` has 2.585 ns on its path into the 64-bit port register,
which now sits behind its own clock gate, opened by the port's `take`.

Power
-----

The block has one supply pair, `VDD` and `VSS`, whose pins are its
TopMetal2 straps. They run east to west over the whole die and end on the
west and east edges, where you feed them.

.. list-table::
   :header-rows: 1
   :widths: 18 22 12 24 24

   * - Layer
     - Where
     - Width (um)
     - Pitch
     - Notes
   * - TopMetal2, horizontal
     - whole die, block pins
     - 10.0
     - 50 um for each net
     - 36 VSS straps with centres at 12.5 + 50 k um, 35 VDD straps at
       28.5 + 50 k um from the south edge, 6.0 um apart within a pair and
       24 um between pairs
   * - TopMetal1, vertical
     - band and vertical channels
     - 4.0
     - 60 um for each net
     - joined to TopMetal2 and to the rails
   * - TopMetal1, vertical
     - partitions, their supply pins
     - 4.0
     - 40 um for each net
     - joined to the TopMetal2 straps above them
   * - Metal5
     - over the SRAMs
     - 2.0
     - 20 um for each net
     - crosses the SRAMs' Metal4 supply pins
   * - Metal1
     - standard-cell rails
     - 0.44
     - 3.78 um rows
     -

Carry each strap across the edge at its own width and centre line, and
join the straps of one net outside the outline on a lower layer. A
TopMetal2 line along the edge that touched the strap ends would short
`VDD` to `VSS`.

IR drop
~~~~~~~

The specification allows 3% of static drop on each rail and divides it
between the levels, because their drops add. Each partition takes 1.5% and
the top's own grid takes 1.5%. Nothing is left for the chip, so your grid
must add no drop of its own within this budget. Sign-off measures each
level with ideal supplies on that level's pins, so the budget assumes the
supply is at its nominal value at the block's TopMetal2 straps. Any drop in
your grid up to the straps comes on top and belongs in the chip's own
supply budget.

The figures below come from the sign-off runs of release 1.2 at both
levels, at the workload's power at the typical corner (1.20 V), with
release 1.1's from its release run. The workload draws 46.50 mW in the
whole block, of which each partition takes 6.80 mW (see "Power budget").

.. list-table::
   :header-rows: 1
   :widths: 22 10 24 24 20

   * - Level
     - Share
     - VDD drop
     - VSS drop
     - Release 1.1, VDD / VSS
   * - `acq_channel`, each
     - 1.5%
     - 0.0218% (0.262 mV)
     - 0.0127% (0.152 mV)
     - 0.0341% / 0.0189%
   * - `wareham_acq`, own grid
     - 1.5%
     - 0.0615% (0.738 mV)
     - 0.0623% (0.747 mV)
     - 0.0603% / 0.0456%
   * - both levels
     - 3%
     - 0.0833% (1.000 mV) at most
     - 0.0750% (0.899 mV) at most
     - 0.0944% / 0.0645%
   * - chip grid
     - none
     -
     -
     -

Note that sign-off feeds each net over its whole pin shapes, and the pin
shape of each TopMetal2 strap runs the full width of the die. The drop
along the straps themselves is therefore not in the top's figure. As an
estimate, the workload's 39 mA spread evenly over the 35 `VDD` straps,
fed from both ends at the kit's typical TopMetal2 sheet resistance
of 11 mOhm/sq (SG13G2 Process Specification, section 2.13), adds about
0.6 mV (0.05%) at the middle of the die.

Power budget
~~~~~~~~~~~~

The power figures come from simulations of the testbench's sustained
workload, which captures a snapshot and runs searches on all four channels,
with each net's activity taken into the timer at the typical corner
(1.20 V, 25 C) on the extracted parasitics. The kit's SRAM Liberty gives almost
no energy to an access (0.006 mW for a snapshot SRAM on the workload), so
every figure leaves the true access power of the 17 SRAMs out, and you must
add your own estimate of it. The simulations have no cell delays, so glitch
power is left out as well.

Sign-off measures the workload in func_hi and averages its power over the
whole run (3.10 ms), about half of which is the capture with the channels
disabled. The release 1.2 sign-off configurations set goals of 10.0 mW for
a partition and 68.0 mW for the block, and release 1.3's goals of 6.95 and
47.4 mW (release 1.2 plus 2%). Release 1.4 keeps the block's goal of
47.4 mW, and its partition is release 1.3's. Release 2.0's sign-off
configurations set the goals below, which are the specification's
estimates for 32 delays plus 5%.

.. list-table:: Workload power of release 2.0 in func_hi, typical corner
   :header-rows: 1
   :widths: 50 50

   * - Part
     - Goal 2.0 (mW)
   * - partition, each
     - 10.2
   * - whole block
     - 59.6

Sign-off measured 9.38 mW for each partition and 55.20 mW for the whole
block in the release run of release 2.0, and the hand-off's power report
9.377 and 55.215 mW.

.. list-table:: Workload power of releases 1.1 to 1.3 in func_hi, typical corner (sign-off)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Part
     - Release 1.1 (mW)
     - Release 1.2 (mW)
     - Release 1.3 (mW)
     - Goal 1.3 (mW)
   * - partition, each
     - 13.747
     - 6.802
     - 6.551
     - 6.95
   * - top's own cells and SRAMs
     - 35.461
     - 19.297
     - 17.681
     -
   * - whole block
     - 90.450
     - 46.504
     - 43.885
     - 47.4

Release 1.3's figures are from `build/signoff/acq_channel_recovery/` and
`build/signoff/wareham_acq_recovery/`. They include the spare cells, whose
flops sit on leaves of their neighbours' clocks. The top's own cells fall
by 1.6 mW, in their repair buffers (6.19 to 4.40 mW), while their clock
network rises from 5.05 to 5.26 mW with the spare flops and the gates' new
taps, and each partition falls by 0.25 mW. The tables below give release
1.2's split.

The release 1.2 figures are from `build/signoff/acq_channel_low_power/`
and `build/signoff/wareham_acq_low_power/`, release 1.1's from the release
run's `acq_channel` and `wareham_acq_profile_span`. The top's sign-off
counts each partition at the power of the partition's own sign-off run.
By group, nearly all of the saving lies in the registers and the clock
trees.

.. list-table:: Power by group, func_hi, typical corner (sign-off)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Group
     - Partition, 1.1 (mW)
     - Partition, 1.2 (mW)
     - Top's own, 1.1 (mW)
     - Top's own, 1.2 (mW)
   * - sequential
     - 9.065
     - 4.282
     - 19.898
     - 7.926
   * - clock network
     - 3.400
     - 1.720
     - 9.387
     - 5.044
   * - combinational
     - 1.245
     - 0.775
     - 6.150
     - 6.302
   * - SRAM macros
     - 0.037
     - 0.026
     - 0.025
     - 0.025

func_lo has no sign-off figure, because sign-off simulates the workload at
the func_hi periods only. The project's own report (`make power-func-lo`)
runs the same workload on each release's final netlists with the core at
61.38 MHz on `clk_sys`'s leg of the mux, `clk_fe` at 16.368 MHz and
decimation 8, and reads the power over the search alone (1,645.084 us to
4,375.104 us) with the func_lo constraints. Its figures are therefore not
comparable with the func_hi figures above. Channel 0 runs a second sweep
after the others end theirs and are disabled, so it reads more than the
other three.

.. list-table:: Workload power in func_lo, typical corner (own report)
   :header-rows: 1
   :widths: 34 33 33

   * - Part
     - Release 1.1 (mW)
     - Release 1.2 (mW)
   * - `u_channel0`
     - 14.076
     - 6.963
   * - `u_channel1` to `u_channel3`
     - 11.761, 11.737, 11.338
     - 5.975, 5.949, 5.570
   * - top's own cells and SRAMs
     - 24.154
     - 15.002
   * - whole block
     - 73.067
     - 39.458

Release 1.2 takes 46.0% less than release 1.1 in func_lo, against the
release's goal of at least 20%. The release 1.1 figures are from the run
record "func_lo workload power of release 1.1". The release 1.2 figures are
from the report in `build/lp_try/power_func_lo/power_func_lo.rst`. That run
read the sign-off run `build/signoff/lp_try/` of the top and
`build/signoff/acq_channel_low_power/`. Its top layout, netlist and
parasitics are identical to those of `wareham_acq_low_power` apart from the
date line of the parasitics, and its sources to those of
`build/low_power/src`. In both releases about 3% of the top's pins and 1%
of the partition's take no activity from the simulation, and the timer
propagates theirs from their inputs.

The hand-off's own power report (`reports/<level>_power.rpt`) computes
the power again on the hand-off parasitics, with sign-off's activity and in
the timer that sign-off's power check uses, and `make handoff` stops when
its total differs from sign-off's by more than 2%. On the release 1.2
build the totals agree within 0.04% at both levels.

.. list-table:: Hand-off power report against sign-off, func_hi, typical corner
   :header-rows: 1
   :widths: 34 22 22 22

   * - Part
     - Sign-off (mW)
     - Hand-off report (mW)
     - Difference
   * - partition, each
     - 6.802
     - 6.799
     - -0.04%
   * - top's own cells and SRAMs
     - 19.297
     - 19.326
     - +0.15%
   * - whole block
     - 46.504
     - 46.522
     - +0.04%

The release 1.1 hand-off of its release run was built before this report
was mended and gives 66.19 mW for the block. Computed again in sign-off's
timer on the same inputs it gives 90.52 mW, within 0.08% of sign-off (run
record "Hand-off power against sign-off"). Budget with sign-off's figures
in every case.

TopMetal2 spacing
~~~~~~~~~~~~~~~~~

The kit's rule TM2.bR (SG13G2 Layout Rules, section 5.25 "TopMetal2") asks
for at least 5.00 um between two TopMetal2 lines where one of them is wider
than 5.0 um and they run side by side for more than 50.0 um. The straps
are 10 um wide, with 6.0 um inside a pair and 24 um between pairs, so they
meet the rule with 1.0 um to spare.

On the release 1.2 layout the rule passed in sign-off's DRC, and the
project's own check (`make tm2-spacing-low-power`, on the top's final DEF)
passed on its 71 TopMetal2 shapes, all of them wider than 5 um, as on
releases 1.0 and 1.1. Outside the outline your TopMetal2 is at least 7.5 um
from the lowest strap and 9.1 um from the highest, so it meets the rule
against the block wherever it runs. Strap extensions that keep the block's
widths and centre lines keep the 6.0 um gap.

The straps cover 40% of the block's area in TopMetal2 (71 x 10 um over
1,776.6 um), inside the kit's global density window of 25% to 70%
(TM2.c and TM2.d). Sign-off did not check density on any layer, and the
GDS has no metal fill.

Scan test
---------

Every register of the block is a scan flop on one of 24 chains, which
start at `scan_in[k]` and end at `scan_out[k]` on the east edge. Chains 0
to 15 run through the partitions, where chain 4 c + k is chain k of
`u_channel<c>`. Chains 16 to 23 are the top's own. Every chain but one
holds the registers of a single clock domain. No chain ends on a
synchronizer stage or on a register that a clock domain crossing names,
because the last flop of a chain also drives its scan output in the
functional modes.

The clock mux's two `clk_uso` synchronizer flops are the only `clk_uso`
registers, so they lead the `clk_fe` chain (chain 22), which is the
exception. A lockup latch (`scan_lockup_clk_uso`, an `sg13g2_dllrq_1` that
is open while `clk_uso` is low) sits between the second of them and the
first `clk_fe` flop, so the chain shifts correctly although the two
branches of `scan_clk` arrive at different times. The latch adds no shift
cycle.

The tables give the chains of the release 1.3 layout, from the stitcher's
reports (`build/recovery/<level>/reports/scan_chains.rpt`). Release 1.4
keeps them and adds its four flag flops to chain 19 (see below). Release
1.3 orders each chain by clock branch, with a lock-up latch (`scan_lockup_*`,
`sg13g2_dllrq_1`, open while its launching branch's clock is low) at each
change of branch: 7 in the partition, 44 at the top. Each chain keeps its
pins, and the order of the flops differs from release 1.2's. The
netlist names each flop by its register with a suffix for the cell
(`$_DFF_P_`, for example), and the hand-off netlist holds the full order.

.. list-table:: Chains of each partition (chain 4 c + k of the block)
   :header-rows: 1
   :widths: 8 10 10 36 36

   * - k
     - Domain
     - Flops
     - First flop
     - Last flop
   * - 0
     - core
     - 843
     - `u_ctrl.cfg_rdata[31]`
     - `u_fft32.g_stage[1].g_line.line_real[128]`
   * - 1
     - core
     - 842
     - `u_fft32.g_stage[3].g_eighth.v2[11]`
     - `u_grid_accum.grid_word[0]`
   * - 2
     - core
     - 843
     - `u_grid_accum.peak_delay[2]`
     - `u_correlator_bank.dump_i1[2]`
   * - 3
     - core
     - 842
     - `u_correlator_bank.accumulator_q[36]`
     - `u_carrier_nco.frequency[22]`

.. list-table:: Chains of the top
   :header-rows: 1
   :widths: 7 13 8 31 31 10

   * - Chain
     - Domain
     - Flops
     - First flop
     - Last flop
     - `scan_out` y (um)
   * - 16
     - `hclk`
     - 129
     - `u_ahb_regs.request_wdata[24]`
     - `u_ahb_regs.address_hold[13]`
     - 837.06
   * - 17
     - core
     - 790
     - `u_clock_mux.u_sys_sync.meta`
     - `u_bias_ctrl.g_channel[0].u_sweep.detection_word[56]`
     - 834.54
   * - 18
     - core
     - 790
     - `u_bias_ctrl.g_channel[0].u_sweep.model_freq[25]`
     - `u_bias_ctrl.u_model.multiplier[22]`
     - 826.14
   * - 19
     - core
     - 790, 794 in release 1.4
     - `u_bias_ctrl.u_model.product[18]`
     - `u_bias_ctrl.g_channel[0].u_port.peak_value[25]`
     - 942.90
   * - 20
     - core
     - 790
     - `u_core_regs.cfg_rdata[42]`
     - `u_access_guard_core.open`
     - 828.66
   * - 21
     - core
     - 790
     - `u_snapshot_ctrl.shift[55]`
     - `u_snapshot_ctrl.word_buffer[42]`
     - 934.50
   * - 22
     - `clk_uso` (2 flops), then `clk_fe` (303)
     - 305
     - `u_clock_mux.u_uso_sync.meta`
     - `u_capture_guard_fe.closing`
     - 946.26
   * - 23
     - `clk_trk`
     - 353
     - `u_handoff_if.handoff_data[47]`
     - `u_recorder_pipe.u_stage_east.q[23]`
     - 821.10

The core domain runs on `clk_sys` or `clk_uso` through the mux in the
functional modes. The block holds 4,737 scan flops of the top's own and
3,370 in each partition. The longest chain sets the shift length, 843
cycles or 33.72 us at 25 MHz, as in release 1.2; the lock-up latches add no
cycle. The scan shift simulation shifted a pattern through all 24 chains of
the release 1.3 block, and through the partition's four on their own, with
no wrong bit. The spare flops are on no chain.

In release 1.4 the four flag flops are scan flops of the free core branch
on chain 19, each between two flops of the same branch, so no lock-up
latch is added. Counted from `scan_in[19]` they stand at positions 658 and
659 (flags of channels 2 and 0, after
`u_bias_ctrl.g_channel[2].u_sweep.detection`), 683 (channel 3) and 693
(channel 1), and the chain holds 794 flops. The shift length stays 843
cycles. The flops keep their spare names (`spare_07_flop_0`,
`spare_08_flop_0`, `spare_07_flop_1` and `spare_08_flop_1` for channels 0
to 3), because no cell may be renamed in a metal-only change. The unused
spare flops stay off the chains. On release 1.4 the scan shift simulation
reads the list of used spare cells (`make scan-shift-replaced-flags`).

On the east edge the pins of chains 0 to 7 lie at y = 625 to 632 um, those
of chains 8 to 15 at 1,145 to 1,151 um, and the top's `scan_in[23:16]` at
632 to 635 um. The top's `scan_out` pins lie between 821 and 947 um, at the
heights in the table. The scan inputs and the partitions' scan outputs come
in pairs, one on Metal3 and one on Metal5 at the same height, 0.84 um from
the next pair. `scan_en` is at 964.7 um, `test_mode` at 895.0 um, and
`scan_clk` is on the south edge. The LEF gives the exact places.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 22 18 20

   * - Mode
     - `test_mode`
     - `scan_en`
     - `scan_clk`
     - functional clocks
     - reset pins
   * - scan_shift
     - 1
     - 1
     - 25 MHz (40 ns)
     - held low
     - held high
   * - scan_capture
     - 1
     - 0
     - pulses 40 ns or more apart
     - held low
     - held high
   * - func_hi, func_lo
     - 0
     - 0
     - held low
     - running
     - as needed

With `test_mode` at 1 a test mux before each clock tree takes `scan_clk`,
so every register, the clock mux's own flops included, runs on `scan_clk`.
The clock gates, the 40 that release 1.2 adds at the top and the 4 in
each partition included, take `scan_en` as their test enable, so they are
all open while you shift and follow their functional enables in the
capture cycle. Keep the reset pins high in both test modes, because
`test_mode` takes them past their synchronizers straight to the flops.

Both test modes are signed off at both levels with the 40 ns period. In
scan_capture every domain runs on `scan_clk`, so the paths between the
core, front-end, AHB and tracking domains are timed for setup and hold as
paths of one clock. The release 1.2 top has 16.390 ns of setup slack at
the slow corner and 0.112 ns of hold slack at the fast corner in this
mode, and the partition 14.808 ns and 0.094 ns (sign-off of each level;
release 1.1: 15.927 and 0.088 ns at the top, 14.636 and 0.099 ns in the
partition).

In both test modes the scan inputs and the functional inputs may settle up
to 16 ns (40% of the period) after the clock edge, counted from the mean
`scan_clk` arrival at the top's registers (3.910 ns after the pin at the
slow corner). The outputs leave the same 16 ns outside for the tester. In
the release 1.2 top's sign-off the scan inputs meet this with 17.855 ns of
setup and 0.187 ns of hold slack, and the scan outputs with 17.351 ns and
0.439 ns (release 1.1: 17.826 and 0.118 ns, 16.539 and 0.446 ns). In the
functional modes hold `test_mode`, `scan_en` and `scan_clk` low.

No test patterns were generated for the block, so its fault coverage is
not known. The scan shift simulation shows only that every chain shifts.

Spare cells
-----------

Release 1.3 holds spare cells at both levels, so that a later logic fix
can be made in the metal layers alone. Each group has 18 cells: two
2-input NANDs, a NOR, an AND, an OR, two inverters, a buffer, a 2-input
mux, an XOR, an AOI21, an OAI21, two scan flops with asynchronous reset
(`sg13g2_sdfrbp_1`) and two tie cells of each polarity. Every input is tied
(the flops' D, SCD and SCE low, RESET_B high) and every output is open.
The gates are held from repair; the flops are clocked like the registers
beside them and stay off the scan chains.

To use spares for a fix, you:

1. find the registers and gates that the fix touches in the routed
   netlist, and their places in the final DEF;
2. pick from the spare table the group nearest them, or nearest their
   middle where the fix spans several places; every register lies within
   200 um of a group;
3. take a spare flop whose clock source in the table is the clock, or the
   gate of the branch, that the new register needs; its leaf already
   clocks it, so the fix wires only its D, SCD, SCE and RESET_B and its Q;
4. disconnect the spare's inputs from their tie cells and wire the fix in
   metal, keeping the tie cells for the inputs that stay unused;
5. put the new flop on a scan chain of its own clock branch, between two
   flops near it, so that every register stays a scan flop. This changes
   the chain's length and the tester's pattern, and the scan shift and
   floorplan checks then need the list of the spares in use.

A spare flop can take another clock by a metal change too, from a leaf
of that clock nearby with fewer than eight loads. Time and check the
changed layout with the block's sign-off configuration before release.

Release 1.4 uses 40 of the top's 504 spare cells, in groups 07, 08, 20,
21, 25, 26 and 27 (specification, section "Release 1.4: replaced-detection
flags"). Its four flags are the flops of groups 07 and 08, moved to leaves
of the free core tree and put on chain 19, as step 5 asks. The top's spare
table of release 1.4 marks each used cell and lists the nets that its pins
take, so pick a later fix's spares among the cells that it does not mark.
The partition's 360 spares are all unused.

Release 2.0 holds the same groups at the pitches of release 1.3, and every
register lies within 200 um of a group centre at both levels. None of its
spare cells is in use. The table gives each level's spare cells from its
spare table.

.. list-table::
   :header-rows: 1
   :widths: 16 16 12 12 12 12 20

   * - Level
     - Release
     - Pitch (um)
     - Groups
     - Cells
     - Flops
     - Farthest register (um)
   * - partition
     - 1.3 and 1.4
     - 160
     - 20
     - 360
     - 40
     - 123.9
   * - partition
     - 2.0
     - 160
     - 24
     - 432
     - 48
     - 130.6
   * - top
     - 1.3 and 1.4
     - 300
     - 28
     - 504
     - 56
     - 181.5
   * - top
     - 2.0
     - 300
     - 28
     - 504
     - 56
     - 191.2

Design rules
------------

Sign-off's drc runs the kit's main rules over the top's own layout. It
takes the partitions, which pass their own sign-off, and the kit's SRAMs
as black boxes, and on a block of this size it leaves the kit's extra
rules out. Two checks of the project read the merged layout that you
receive:

* The macro edge check (`make macro-edges-r15`, `make macro-edges-r21`,
  in `make signoff`) runs the kit's main and extra rules on 8 um strips
  along every edge of every partition and SRAM inside the die, and passes
  on both current tops.
* The kit DRC check (`make kit-drc-r15`, `make kit-drc-r21`, about 100
  minutes a top, not in `make signoff`) runs both decks, density aside,
  over the whole merged top GDS. On the signed-off layouts of releases 1.5
  and 2.1 it finds 17,408 markers of one rule, `metal1_pin_Offgrid`, all
  inside the 17 SRAMs: the kit draws 256 Metal1 pin shapes of each 512x64
  and 64x64 SRAM off the 5 nm grid, in one row across the macro. Your
  chip-level DRC will show the same markers in the block.

The tops of releases 1.0 to 2.0 put each snapshot SRAM's outer edge on a
partition's edge, and break the kit's rules there (M1.b, M1.e, M2.b,
M4.a, M4.b, V1.b, Act.b, Cnt.c, NW.a, NW.c, NW.d, NW.f and pSD.c). Use releases 1.5
and 2.1, which keep the SRAMs one row off the partitions.

Density was not checked on any layer, and the GDS has no fill.

Hand-off files
--------------

`make signoff` builds every laid-out release and signs off releases 1.5
and 2.1. After it, `make handoff` writes the views of both releases,
release 1.5's into `build/handoff/release-1.5/` and release 2.1's into
`build/handoff/release-2.1/`. Each of the two holds one folder for each
level, `wareham_acq/` and `acq_channel/`. `make handoff-1.5` and
`make handoff-2.1` write one release alone.

Release 1.5's top views come from its layout in `build/repair/wareham_acq/`
and its sign-off run `build/signoff/wareham_acq_repair/`. Its partition's
views are release 1.3's, from `build/recovery/acq_channel/`, with the
sign-off run of the repaired sources, `build/signoff/acq_channel_repair/`.
Release 2.1's top views come from `build/wide_repair/wareham_acq/` and
`build/signoff/wareham_acq_wide_repair/`, and its partition's from
release 2.0's layout in `build/wide/acq_channel/` with
`build/signoff/acq_channel_wide_repair/`.

If you need an earlier release, `make handoff-2.0` writes release 2.0's
views in the same way into `build/handoff/release-2.0/`, `make handoff-1.3`
release 1.3's into `build/handoff-1.3/`, `make handoff-1.2` release 1.2's
into `build/handoff-1.2/` and `make handoff-1.0` release 1.0's into
`build/handoff-1.0/`, each after `make signoff-all`, which signs off the
earlier releases again. Releases 1.1 and 1.4 are metal-only ECOs, which
`make` no longer runs; their hand-off is built at commit 0ef5ef0 with
`make handoff-1.1` and `make handoff-1.4`. Each target first empties its
own folder. In every release the files are named after the level
(`wareham_acq`, `acq_channel`). Releases 1.2, 1.3 and 2.0 have partitions
of their own, releases 1.4 and 1.5 share release 1.3's, and release 2.1
shares release 2.0's, so take both folders from the same release.

You need the top's folder to integrate. The partition's folder serves flat
timing of the hierarchy and checks of your own, since the top's GDS
already contains the partitions. None of these files are committed.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Contents
   * - layout
     - GDS with the partitions and the SRAM macros merged, filler cells in
       the rows, no metal fill
   * - abstract
     - LEF with the signal pins, the supply pins and the obstructions
       described under "Pins". The supply pins are the TopMetal2 straps of
       the top and the TopMetal1 straps of the partition.
   * - timing
     - Liberty at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
       (1.32 V, -40 C) corners, each written in a session of its own from
       the cell Liberty that sign-off reads and from parasitics extracted
       as sign-off extracts them
   * - netlist
     - the routed Verilog netlist, with and without power pins
   * - parasitics
     - SPEF at each extraction corner of sign-off (slow with maximum RC,
       typical, fast with minimum RC), extracted as sign-off extracts
       them. Read the partition's SPEF for each instance with
       `-path u_channel<c>`.
   * - constraints
     - one SDC for each mode and corner, `<level>_<mode>_<corner>.sdc`
       (for example `wareham_acq_func_hi_slow.sdc`), which stands alone
       and sources no other file
   * - reports
     - timing of each mode at each corner (worst setup and hold paths,
       clock latency and skew, unconstrained endpoints), the slack check
       of the constraints, power from the workload, and sign-off's IR
       drop, power and slack figures quoted from its report
   * - spare cells
     - `<level>_spare_cells.csv` (release 1.3 and later): every spare cell
       with its group, master, place and orientation, and for each spare
       flop its clock leaf net, leaf driver and clock source, written from
       the final layout by `flow/spare_table.tcl` (see "Spare cells"). The
       top's table of release 1.4 also marks each used cell and lists the
       nets that its pins take.
   * - manifest
     - every file with its checksum, the commit and the sign-off run that
       built it

The working SDCs of the project count each port delay from the mean
arrival of its clock at the registers, and that arrival differs at each
corner (`hclk` at 0.827 ns slow and 0.338 ns fast, for example). A
stand-alone file must therefore give each port delay against a fixed
register, the one nearest the mean arrival at its corner
(`-reference_pin`), so each corner has a file of its own. Time each corner
with its own file. `make handoff` reads the working and the hand-off
constraints of every mode and corner on the routed layout, and it fails if
their worst setup or hold slack differs by more than 1 ps. On the release
1.2 build all 24 comparisons of each level matched exactly
(`reports/<level>_slack.txt`).

The release 1.3 hand-off that this guide quotes was built from the
release run's build. Both manifests name commit 8197e5d, marked `-dirty`
because the run's `--record` had written its figures to
`runs/signoff.csv`.
Both manifests quote their sign-off runs as SIGNOFF PASS. Check the
verdict in the manifest of any hand-off that you build.

Estimates
~~~~~~~~~

These figures of the hand-off rest on a model rather than on a measurement
of the full layout. Treat them as estimates. Each folder's
`ESTIMATES.txt` lists them for its level.

* The top's Liberty and the top's timing reports take each partition from
  its Liberty abstract. This covers the arcs of the 38 ports whose paths
  enter or leave a partition (`clk_sys`, `clk_uso`, `rst_n`, `scan_clk`,
  `scan_en`, `test_mode`, `scan_in[15:0]` and `scan_out[15:0]`) and every
  path that starts or ends inside a partition. In func_hi at the slow
  corner the release 1.2 top has +0.324 ns of setup this way in
  sign-off, and flat timing of the whole hierarchy gives +0.326 ns.
* The SRAMs' fast Liberty view is characterized at -55 C, while the cells'
  fast corner is at -40 C.
* Every power figure leaves out the SRAMs' access power and glitch power
  (see "Power budget"). The top's power report counts each partition at
  the power that the partition's own report gives.
* The IR-drop figures leave out the drop along the TopMetal2 straps (see
  "IR drop").

Every SRAM in use has its own slow, typical and fast view, so no figure
rests on a typical-only model.

What was run
------------

On release 2.0 the release run of commit 0ef5ef0 built both levels from a
clean clone, signed off `acq_channel_wide` and `wareham_acq_wide` (SIGNOFF
PASS), and ran the own checks on the top, flat timing of the whole
hierarchy in all four modes at the slow and fast corners among them, and
every one passed. `make handoff` on that build wrote the views of
`build/handoff/release-2.0/`. The release 2.0 figures of this guide come
from these runs; its layouts are byte for byte those of the working tree
that the figures were first read from.

On release 1.4 the ECO stage ran on the release 1.3 database. Its edit
report (`build/replaced_flags/wareham_acq/reports/eco_edit.rpt`) gives 40
spare cells used, 6 pins of 5 release cells moved, 105 nets rerouted with
no router violation and no antenna fault, and no cell added, removed, moved
or resized. The release run of commit 78f503f signed off
`acq_channel_recovery` and `wareham_acq_replaced_flags` and passed every
own check on the release 1.4 top. `make handoff` then ran on that build:
its power report gave 6.548 mW for the partition and 43.930 mW for the
block, against sign-off's 6.551 and 43.911 mW (-0.04% and +0.04%), and
the top's spare table marks the 40 used cells with their nets. The
manifest names the commit as 78f503f with a changed working tree, because
the release run's `--record` had rewritten `runs/signoff.csv`.

These runs of release 1.3 are those of its release run, on the layouts in
its `build/recovery/`, with `make handoff` after it. The release 1.2
figures in this guide are from its release run (run record "Release run of
release 1.2"), in which every check below passed on release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - sign-off of `acq_channel_recovery`, the release 1.3 partition
     - SIGNOFF PASS, 30 checks passed. Setup +0.740 ns (func_hi, slow),
       hold +0.105 ns (fast), IR drop 0.017%, workload power 6.551 mW
       against the goal of 6.95 mW. The ports, pins, pin order and outline
       are those of release 1.2 (frozen check), and its seven lock-up
       latches are allowed with a reason.
   * - sign-off of `wareham_acq_recovery`, the release 1.3 top
     - SIGNOFF PASS, 31 checks passed. Setup +0.736 ns (func_hi, slow),
       hold +0.113 ns (fast), IR drop 0.048%, workload power 43.885 mW
       against the goal of 47.4 mW. The netlist is equivalent to the
       synthesized one and to the RTL, and the ports, pins, pin order and
       outline are those of release 1.2 (frozen check).
   * - flat timing of the release 1.3 hierarchy, four modes, slow and
       fast corners (`make flat-timing-recovery`)
     - pass. Setup +0.734 ns (func_hi, slow), hold +0.011 ns (scan modes,
       fast), core skew 0.592 ns, core insertion 4.713 ns at most
       (func_lo, slow), mux phases as above.
   * - scan shift, partition and top (`make scan-shift-recovery`)
     - pass, every chain of both levels shifts with no wrong bit, through
       51 lock-up latches
   * - the top's wiring against release 1.1, with the gated modules and
       the partitions as boxes (`make equiv-top-wiring`)
     - pass
   * - the other own checks of the release run on release 1.3
       (`make own-checks-recovery`): the four-state reset check, TopMetal2
       spacing, the floorplan check of both levels and the clock switch on
       the routed netlist with slow-corner delays
     - pass, each
   * - `make handoff`, both levels
     - pass. The hand-off constraints equal the working ones within 1 ps
       in all 24 comparisons of each level, the power report gives
       6.548 mW for the partition and 43.903 mW for the block, within
       0.04% of sign-off's, and each folder holds its spare-cell table.

Not run on release 1.3: flat timing at the typical corner, the kit's extra
DRC rules on the top, density checks on either level, the func_lo power
simulation (whose sources are release 1.2's), and any generation of test
patterns. The reset-hold cases ran on release 1.2's copy, whose sources
release 1.3 shares, in `make signoff-all` after the release run, which also
signed off the five earlier configurations again. The SRAMs are black boxes in DRC and LVS,
and each partition is a black box in the top's DRC and LVS, having passed
its own.

Open items
----------

These items of the plan stay on the project's pending list. None is a
sign-off check, and sign-off passed with all of them. They are figures of
the release 1.3 layout, which release 1.4 keeps cell for cell.

* The top's global route does not end at zero overflow. On the release
  1.3 layout it ends 144 tracks over capacity on 134 gcell edges, and
  154 tracks after the reroute that follows hold repair, against 2,576 and
  2,686 in release 1.2 and the plan's 111 (release 1.0's figure); the
  partition ends at 6 tracks, against 0. The tightest area lies over the
  profile SRAM. Detailed routing of both levels ends with no violations,
  and the routed layouts pass sign-off's DRC and LVS, but the top breaks
  the kit's rules where its snapshot SRAMs meet the partitions.
* The front end's four pin registers take `clk_fe` 0.813 ns after the pin
  at the slow corner, against the plan's 0.8 ns (1.405 ns in release 1.2,
  0.98 ns in 1.0 and 1.1). Sign-off holds them within 0.733 ns of the mean
  arrival of the front end's registers, 1.505 ns, so they cannot come much
  earlier.
* Of the 70 gated branches of the core clock, partitions included, 11 lie
  more than 0.1 ns from the mean of the free registers at the slow corner
  and 5 at the fast corner, measured flat (worst +0.243 and +0.127 ns).
  The core skew, 0.592 ns slow and 0.295 ns fast, is within its 0.7 ns
  limit.
* The partition's setup slack in func_hi at the slow corner is +0.740 ns,
  against release 1.2's +0.927 ns; the worst path is the grid
  accumulator's adder.

The top's flat hold slack in the scan modes at the fast corner is
0.011 ns, measured with both levels flat; sign-off, which times the top
with the partition's views, gives +0.113 ns.

The same items stay open on the release 2.0 layouts. The table gives them
from the first global route of each top layout and from flat timing.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Target
     - Release 2.0
   * - the top's global route overflow before hold repair
     - at most 144 tracks
     - 381 tracks on the layout that this guide describes, 188 at best on
       the layouts tried. Detailed routing ended with no violations on every layout.
   * - gated branches more than 0.1 ns from the free registers' mean,
       slow / fast corner
     - none
     - 7 / 1 of 70, all of them top branches whose registers spread along
       the band (worst +0.380 ns)
   * - `clk_fe` at the front end's pin registers, slow corner
     - 0.813 ns
     - 0.858 to 0.865 ns on every layout of the larger die, with a
       `buf_2` or a `buf_4` leaf alike
   * - core insertion, func_lo, slow corner
     - at most 5.1 ns
     - 8 ps inside the limit
