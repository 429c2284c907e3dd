Integration notes
=================

Wareham-ACQ comes to the chip as one hard block, `wareham_acq`, of
3,560.16 x 1,776.60 um in IHP SG13G2. It holds the top level's logic and
five SRAMs, and the four search-channel partitions (`u_channel0` to
`u_channel3`) with their twelve SRAMs, all placed and merged into its GDS.
You place it as a macro, feed it from its TopMetal2 straps and connect its
501 signal pins on the four die edges.

This guide describes release 1.1, which is the block you integrate. It is
the routed top of release 1.0 with one functional change, the profile
span, put in by a scripted ECO (`doc/release-1.1.rst`). The pins, outline,
clocks, power grid and partitions are those of release 1.0, so a chip
floorplan made for release 1.0 takes release 1.1 as it is.

The block is signed off. The release run of release 1.1
(`runs/release-1.1.rst`) ran `make signoff` from a clean clone of commit
ea1f5d9. It rebuilt release 1.0 and the ECO and gave SIGNOFF PASS for
`acq_channel`, for `wareham_acq` (the release 1.0 top) and for
`wareham_acq_profile_span` (the release 1.1 top). Two items of the plan
stay open. Neither is a sign-off check, and both are described under
"Open items".

The top's figures in this guide come from the release run's sign-off of
the ECO layout, its own checks on that layout, and `make handoff` on its
build. Their files are sign-off's report
`build/signoff/wareham_acq_profile_span/report.json` with its timing
reports, the hand-off folder `build/handoff/wareham_acq/`, and the own
checks' logs in `build/wareham_acq_profile_span/`. The partition's figures
are those of release 1.0, and the release 1.1 hand-off
(`build/handoff/acq_channel/`) gives the same values. Figures of release
1.0 are quoted from its release run (`runs/release-1.rst`) and are marked
as such. Each section names its source.

Release 1.1 against release 1.0
-------------------------------

Only the top's logic changed. In `bias_model` the interpolation fraction
and multiplier grew from 24 to 28 bits, and PROFILE_SHIFT now takes 0 to
28, with 29 to 31 read as 28. At 28 a channel's 16 profile segments span
the whole 2^32-edge wrap of the epoch (104.96 s in func_hi), and there is
no clamp. The interface document gives the behaviour of both releases
(section "Bias search"). The register map, the bias loop and the
hypothesis period are unchanged, and so is everything else that you see
at the pins and registers.

In the layout the ECO added 130 cells beside `bias_model` in the band,
eight scan flops among them, and removed 28 gates that no longer drove
anything. The new cells took the place of 242 filler cells, 216 filler
cells were added in the gaps left around them, and 370 nets were
rerouted. No release cell moved (sign-off's frozen check), and each new
flop went on an existing clock leaf, so the clock tree gained no buffer
(`runs/profile-span-eco.rst`, which also counts the filler).

The views that change are those of the top: GDS, netlist, parasitics,
Liberty, constraints and reports. The LEF keeps every pin with the same
name, layer, shape and place. Sign-off's frozen check found no change to
the pins, their order or the outline, and the pin section of the ECO's DEF
is identical to that of the release 1.0 DEF. The partition's views are
identical, and its GDS has the same SHA-256 (b05d61cd...) as in the
release 1.0 run.

The table compares the top's main figures. Release 1.0 is from
`runs/release-1.rst` and the figures that run recorded in
`runs/signoff.csv`. Release 1.1 is from sign-off's report of the ECO
layout, its flat timing and its scan shift check.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup slack, func_hi, slow (sign-off)
     - +0.439 ns
     - +0.436 ns
   * - setup slack, func_lo, slow (sign-off)
     - +1.594 ns
     - +1.595 ns
   * - hold slack, fast (sign-off)
     - +0.088 ns
     - +0.088 ns
   * - setup slack, func_hi, slow (flat timing)
     - +0.440 ns
     - +0.437 ns
   * - core skew, slow (flat timing)
     - 0.614 ns
     - 0.615 ns
   * - core insertion, func_hi / func_lo, slow (flat timing)
     - 4.600 / 4.720 ns
     - 4.601 / 4.721 ns
   * - scan flops of the top, in chain 18
     - 4,706, 784
     - 4,714, 792
   * - placed cells, cell area
     - 28,698, 517,050 um2
     - 28,800, 518,309 um2
   * - workload power, typical (sign-off)
     - 90.47 mW
     - 90.45 mW
   * - SHA-256 of the top's GDS
     - f0c9684a...
     - 3e72909f...

Pins
----

Signal pins sit on the die edge, on Metal2 and Metal4 on the north and
south edges and on Metal3 and Metal5 on the west and east edges. Each pin
shape is 0.20 x 0.72 um. The north and south pins lie in the 150.24 um
vertical channel between the partitions (x = 1,704.96 to 1,855.20 um), and
the west and east pins on the band between the partition rows
(y = 619.92 to 1,156.68 um). The LEF gives every position. The table counts
the pins of the release 1.1 LEF (`build/handoff/wareham_acq/wareham_acq.lef`),
which are the pins of release 1.0.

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

The block uses every routing layer. Its LEF obstructs Metal1 to TopMetal1
over the whole outline, apart from a rim at the pins, and TopMetal2 from
7.5 um to 1,767.5 um above the south edge, so route nothing over it.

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
drives the core. Do not gate either of them at chip level. After `rst_n`
the core always starts on `clk_sys`, so `clk_sys` must run whenever `rst_n`
is released. `clk_fe` comes with the samples, and the front-end inputs are
timed against the `clk_fe` pin, so keep the `clk_fe`, `fe_i` and `fe_q`
routes outside the block matched.

The clocks reach the registers after the insertion delays below. The port
budgets of the next sections count from the mean arrival of each clock at
the block's registers of that clock, as sign-off measures it. The means are
from the release 1.1 sign-off (its clock arrival figures, and its register
arrivals for the split of `clk_fe`). The core figures are from flat timing
of the whole hierarchy on the release 1.1 layout, which runs at the slow
and fast corners only.

.. list-table::
   :header-rows: 1
   :widths: 22 30 16 16 16

   * - Clock (mode)
     - Registers
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - `hclk` (func_hi)
     - 128 `hclk` registers, mean
     - 0.613
     - 0.389
     - 0.261
   * - `clk_trk` (func_hi)
     - 353 `clk_trk` registers, mean
     - 1.626
     - 1.044
     - 0.708
   * - `clk_fe` (func_hi)
     - 4 front-end pin registers
     - 0.982
     - 0.595
     - 0.374
   * - `clk_fe` (func_hi)
     - the other 299 `clk_fe` registers, mean
     - 1.407
     - 0.855
     - 0.541
   * - core, `clk_sys` through the mux (func_hi)
     - 17,402 core registers of the top and the partitions, range
     - 3.986 to 4.601
     - not run
     - 1.669 to 2.014
   * - `scan_clk` (scan_shift)
     - the top's 4,714 registers and its lockup latch, mean
     - 3.939
     - 2.480
     - 1.657

The core range meets the specification's 5.1 ns insertion limit in every
mode (func_lo reaches 4.721 ns), and its spread of 0.615 ns at the slow
corner meets the 0.7 ns skew limit. In sign-off's clock check at the slow
corner, the 91 AHB port registers lie within 0.005 ns of the `hclk` mean
and the 335 handoff and recorder port registers within 0.056 ns of the
`clk_trk` mean, against the specification's 300 ps. In scan_shift the 444
scan port registers lie within 0.851 ns of the `scan_clk` mean, inside
sign-off's 1.2 ns.

The four front-end pin registers take `clk_fe` straight from the `clk_fe`
test mux through a buffer of their own. The rest of the `clk_fe` tree
serves the front end in the band and reaches it about 1.4 ns after the
pin. The plan asked for 0.8 ns at the pin registers (see "Open items").
The front-end inputs still meet setup and hold with the margins given
under "Timing at the pins".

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
while the core clock is stopped.

No high or low phase of the core clock is shorter than 4.3 ns, during a
switch or at any other time. Each source has a latch-based gate whose
enable changes only while that source is low, and the two gated sources
are combined by two cells of one size whose rise and fall delays cancel.
Flat timing of the release 1.1 layout in func_hi measured the mux output
as follows, the same phases as on release 1.0.

========  ==========  =========  ========
Corner    High (ns)   Low (ns)   Margin
========  ==========  =========  ========
slow      4.346       4.349      46 ps
fast      4.351       4.344      44 ps
========  ==========  =========  ========

These phases assume an ideal 50% `clk_sys` at the pin (4.348 ns phases).
The layout takes at most 4 ps from a phase, so any duty-cycle error or
jitter of your `clk_sys` comes straight off the margin. Each phase of
`clk_sys` at the pin must be at least 4.304 ns, which is a duty cycle of
49.5% to 50.5%. With `clk_uso` as the source the phases are 8.137 ns or
longer, which leaves ample margin.

The testbench switches the core clock 20 times each way during a search
and matches the grids bit for bit, with an assertion on every phase of the
mux output. It passes on the RTL. The switch was repeated on the routed
netlist of the whole block with slow-corner delays from the extracted
parasitics (described in `tests/clock_switch_routed/README.rst`), and the
release run passed it on both top layouts. On the release 1.1 layout
(`build/wareham_acq_profile_span/clock_switch_routed/`) the shortest of
134,987 phases at the mux output was 4.352 ns high and 4.344 ns low, as on
release 1.0. The four sweep results and the grids of channels 0 and 1
matched the model, and after reset the timing checks fired only at the
first stages of synchronizers.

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
     - The tracking domain. `handoff_valid` goes low and both recorder
       stages hold zero.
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

An access that arrives while the core handshake reopens after a core soft
reset, up to 15 `hclk` cycles after the bit is cleared, waits and then
completes normally. The interface document (section "Resets") gives the
outcome at every port. When `test_mode` is 1 the synchronizers pass the
reset pins straight through and the soft resets have no effect.

The testbench runs each reset alone, in mid-traffic and at the 1.0 us
minimum, and a four-state simulation from an unknown start checks that no
control output is unknown after the three pin resets. Both passed on the
patched RTL of release 1.1, and sign-off ran the testbench on its
synthesized and routed ECO netlists as well.

Timing at the pins
------------------

The port budgets are the delays allowed outside the block. For the AHB,
handoff and recorder ports they count from the mean arrival of the clock at
the block's registers of that clock (table in "Clocks"), not from the clock
pin. If your registers see `clk_trk` at that mean arrival, 1.626 ns after
the pin at the slow corner, you have the whole budget for your logic and
wire. The front-end inputs are source-synchronous and count from the
`clk_fe` pin. Inputs are assumed to be driven by an `sg13g2_buf_2` and
outputs to drive 20 fF.

The slacks are from the timing reports of the release 1.1 top's sign-off,
in func_hi, with setup at the slow corner and hold at the worse of the
slow and fast corners. func_lo gives the same figures apart from
front-end setup, which is 47.966 ns at 16.368 MHz.

.. list-table::
   :header-rows: 1
   :widths: 16 8 26 9 15 13 13

   * - Interface
     - Edge
     - Ports
     - Clock
     - Outside, max / min (ns)
     - Setup slack (ns)
     - Hold slack (ns)
   * - front end
     - south
     - `fe_i`, `fe_q` (in)
     - `clk_fe`
     - 11.0 / 1.0, at the pin
     - 12.409
     - 0.676
   * - AHB-Lite
     - north
     - `hsel` to `hready` (in)
     - `hclk`
     - 9.0 / 0
     - 6.926
     - 0.372
   * - AHB-Lite
     - north
     - `hrdata`, `hreadyout`, `hresp`, `irq` (out)
     - `hclk`
     - 9.0 / 0
     - 8.824
     - 0.415
   * - handoff
     - west
     - `handoff_ready` (in)
     - `clk_trk`
     - 4.0 / 0
     - 2.246
     - 0.285
   * - handoff
     - west
     - `handoff_data`, `handoff_valid` (out)
     - `clk_trk`
     - 4.0 / 0
     - 2.916
     - 0.372
   * - recorder
     - west
     - `recorder_in` (in)
     - `clk_trk`
     - 5.5 / 0
     - 2.497
     - 0.293
   * - recorder
     - east
     - `recorder_out` (out)
     - `clk_trk`
     - 5.5 / 0
     - 1.595
     - 0.345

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
slacks above. The 3,560 um path between the stages has 2.556 ns of setup
slack at the slow corner. Both stages hold zero while the tracking domain
is in reset.

Handoff port
~~~~~~~~~~~~

A word moves at each rising edge of `clk_trk` at which `handoff_valid` and
`handoff_ready` are both high. `handoff_ready` is the tightest input of the
block, with 2.246 ns of setup slack at the slow corner on its path into the
64-bit port register.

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

The figures below come from the partition's sign-off and the release 1.1
top's sign-off, at the workload's power at the typical corner (1.20 V).
The workload draws 90.45 mW in the whole block, of which each partition
takes 13.75 mW. The top's IR drop is the same as in release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 22 10 22 22 24

   * - Level
     - Share
     - VDD drop
     - VSS drop
     - Source
   * - `acq_channel`, each
     - 1.5%
     - 0.0341% (0.409 mV)
     - 0.0189% (0.227 mV)
     - partition sign-off
   * - `wareham_acq`, own grid
     - 1.5%
     - 0.0603% (0.724 mV)
     - 0.0456% (0.547 mV)
     - release 1.1 top sign-off
   * - both levels
     - 3%
     - 0.0944% (1.133 mV) at most
     - 0.0645% (0.774 mV) at most
     - sum of the two rows
   * - chip grid
     - none
     -
     -
     -

Note that sign-off feeds each net over its whole pin shapes, and the pin
shape of each TopMetal2 strap runs the full width of the die. The drop
along the straps themselves is therefore not in the top's figure. As an
estimate, the workload's 75 mA spread evenly over the 35 `VDD` straps, fed
from both ends at the kit's typical TopMetal2 sheet resistance of
11 mOhm/sq (SG13G2 Process Specification, section 2.13), adds about 1.1 mV
(0.09%) at the middle of the die.

TopMetal2 spacing
~~~~~~~~~~~~~~~~~

The kit's rule TM2.bR (SG13G2 Layout Rules, section 5.25 "TopMetal2") asks
for at least 5.00 um between two TopMetal2 lines where one of them is wider
than 5.0 um and they run side by side for more than 50.0 um. The straps
are 10 um wide, with 6.0 um inside a pair and 24 um between pairs, so they
meet the rule with 1.0 um to spare.

On the release 1.1 layout the rule passed in sign-off's DRC, and the
project's own check (`tests/check_tm2_spacing.py`, on the ECO's final DEF)
passed on its 71 TopMetal2 shapes, all of them wider than 5 um, as on
release 1.0. Outside the outline your TopMetal2 is at least 7.5 um from
the lowest strap and 9.1 um from the highest, so it meets the rule against
the block wherever it runs. Strap extensions that keep the block's widths
and centre lines keep the 6.0 um gap.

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

The tables give the chains of the release 1.1 layout, from the scan shift
check on its routed netlist (`build/wareham_acq_profile_span/scan_shift/`).
The eight flops that release 1.1 adds (`fraction[27:24]` and
`multiplier[27:24]` of `bias_model`) lie inside chain 18, so only its
length differs from release 1.0. The netlist names each flop by its
register with a suffix for the cell (`$_DFF_P_`, for example), and the
hand-off netlist holds the full order.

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
     - `u_grid_accum.grid_word[1]`
     - `u_pingpong_ctrl.read_word0[47]`
   * - 1
     - core
     - 843
     - `u_grid_accum.pair_addr[41]`
     - `u_pingpong_ctrl.read_word1[20]`
   * - 2
     - core
     - 843
     - `cfg_wdata_q[0]`
     - `u_pingpong_ctrl.read_word1[43]`
   * - 3
     - core
     - 840
     - `bias_freq_q[17]`
     - `u_correlator_bank.g_slot[15].next_i[12]`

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
     - 128
     - `u_ahb_regs.address_hold[10]`
     - `u_access_guard_ahb.closing`
     - 837.06
   * - 17
     - core
     - 784
     - `u_handoff_if.entry[247]`
     - `u_bias_ctrl.g_channel[0].u_port.peak_bin[3]`
     - 834.54
   * - 18
     - core
     - 792
     - `u_bias_ctrl.g_channel[2].u_port.peak_value[11]`
     - `u_bias_ctrl.g_channel[0].u_port.peak_valid`
     - 826.14
   * - 19
     - core
     - 784
     - `u_core_regs.response_error`
     - `u_replay_fanout.channel_valid[1]`
     - 942.90
   * - 20
     - core
     - 784
     - `u_bias_ctrl.g_channel[3].u_port.bias_freq[18]`
     - `u_bias_ctrl.g_channel[1].u_port.peak_value[18]`
     - 828.66
   * - 21
     - core
     - 784
     - `u_bias_ctrl.g_channel[3].u_port.bias_freq[22]`
     - `u_core_regs.cfg_rdata[41]`
     - 934.50
   * - 22
     - `clk_uso` (2 flops), then `clk_fe` (303)
     - 305
     - `u_clock_mux.u_uso_sync.meta`
     - `u_fe_capture.edge_count[6]`
     - 946.26
   * - 23
     - `clk_trk`
     - 353
     - `u_handoff_guard_trk.u_link_reset.meta`
     - `u_recorder_pipe.u_stage_west.q[29]`
     - 821.10

The core domain runs on `clk_sys` or `clk_uso` through the mux in the
functional modes. The block holds 4,714 scan flops of the top's own and
3,369 in each partition. The longest chain sets the shift length, 843
cycles or 33.72 us at 25 MHz. The scan shift simulation shifted a pattern
through all 24 chains of the release 1.1 block, and through the
partition's four on their own, with no wrong bit.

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
The clock gates take `scan_en` as their test enable, so they are all open
while you shift and follow their functional enables in the capture cycle.
Keep the reset pins high in both test modes, because `test_mode` takes
them past their synchronizers straight to the flops.

Both test modes are signed off at both levels with the 40 ns period. In
scan_capture every domain runs on `scan_clk`, so the paths between the
core, front-end, AHB and tracking domains are timed for setup and hold as
paths of one clock. The release 1.1 top has 15.927 ns of setup slack at the
slow corner and 0.088 ns of hold slack at the fast corner in this mode,
and the partition 14.636 ns and 0.099 ns (sign-off of each level).

In both test modes the scan inputs and the functional inputs may settle up
to 16 ns (40% of the period) after the clock edge, counted from the mean
`scan_clk` arrival at the top's registers (3.939 ns after the pin at the
slow corner). The outputs leave the same 16 ns outside for the tester. In
the release 1.1 top's sign-off the scan inputs meet this with 17.826 ns of
setup and 0.118 ns of hold slack, and the scan outputs with 16.539 ns and
0.446 ns. In the functional modes hold `test_mode`, `scan_en` and
`scan_clk` low.

No test patterns were generated for the block, so its fault coverage is
not known. The scan shift simulation shows only that every chain shifts.

Hand-off files
--------------

`make signoff` builds and signs off both releases. After it,
`make handoff` writes the views of release 1.1 into one folder for each
level, `build/handoff/wareham_acq/` and `build/handoff/acq_channel/`. The
top's views come from the ECO layout in `build/wareham_acq_profile_span/`
and its sign-off in `build/signoff/wareham_acq_profile_span/`. If you need
release 1.0, `make handoff-1.0` writes its views in the same way into
`build/handoff-1.0/`, with the top from `build/wareham_acq/` and its
sign-off in `build/signoff/wareham_acq/`. Each target first empties its
own folder. The partition's views are the same in both, and in both the
top's files are named `wareham_acq`.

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
     - LEF with the signal pins, the TopMetal2 straps as supply pins and
       the obstructions described under "Pins"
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
   * - manifest
     - every file with its checksum, the commit and the sign-off run that
       built it

The working SDCs of the project count each port delay from the mean
arrival of its clock at the registers, and that arrival differs at each
corner (`hclk` at 0.613 ns slow and 0.261 ns fast, for example). A
stand-alone file must therefore give each port delay against a fixed
register, the one nearest the mean arrival at its corner
(`-reference_pin`), so each corner has a file of its own. Time each corner
with its own file. `make handoff` reads the working and the hand-off
constraints of every mode and corner on the routed layout, and it fails if
their worst setup or hold slack differs by more than 1 ps. On the release
1.1 build all 24 comparisons of each level matched exactly
(`reports/<level>_slack.txt`).

The hand-off that this guide quotes was built from the release run's
build, and both manifests name commit ea1f5d9 and quote the sign-off runs
as SIGNOFF PASS. Check the verdict in the manifest of any hand-off that
you build.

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
  corner the release 1.1 top signs off with +0.436 ns of setup this way,
  and flat timing of the whole hierarchy gives +0.437 ns.
* The SRAMs' fast Liberty view is characterized at -55 C, while the cells'
  fast corner is at -40 C.
* Sign-off's power of the top counts each partition at the 13.75 mW of
  the partition's own sign-off. The hand-off's power report
  (`reports/wareham_acq_power.rpt`), computed again in the router's timer
  on the hand-off parasitics with the same activity, gives less: 27.05 mW
  for the top's own cells and 9.79 mW for each partition, 66.19 mW in all.
  The cause of the difference has not been traced, so budget with
  sign-off's 90.45 mW. The activity comes from a simulation without cell
  delays, so glitch power is left out of both.
* The IR-drop figures leave out the drop along the TopMetal2 straps (see
  "IR drop").

Every SRAM in use has its own slow, typical and fast view, so no figure
rests on a typical-only model.

What was run
------------

The release run of release 1.1 gave the verdicts below. The figures of the
release 1.1 top are those of the working-tree build on the same commit,
and those of the release 1.0 top are from its row in the table of runs
(`runs/runs.rst`).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - sign-off of `acq_channel`
     - SIGNOFF PASS. Setup +0.707 ns (func_hi, slow), hold +0.099 ns
       (fast), IR drop 0.034%.
   * - sign-off of `wareham_acq`, the release 1.0 top
     - SIGNOFF PASS. Setup +0.439 ns (func_hi, slow), hold +0.088 ns
       (fast).
   * - sign-off of `wareham_acq_profile_span`, the release 1.1 top
     - SIGNOFF PASS. Setup +0.436 ns (func_hi, slow), hold +0.088 ns
       (fast), IR drop 0.060%. The ECO netlist is equivalent to the
       patched RTL. No release cell moved, 130 cells were added and 28
       removed, against goals of at most 284 and 28.
   * - flat timing of the release 1.1 hierarchy, four modes, slow and
       fast corners
     - pass. Setup +0.437 ns (func_hi, slow), hold +0.084 ns (scan modes,
       fast), core skew 0.615 ns, core insertion 4.721 ns at most
       (func_lo, slow), mux phases as above.
   * - clock switch on the routed netlist, slow-corner delays, both top
       layouts
     - pass, 40 switches, shortest mux output phase 4.344 ns on release
       1.1
   * - scan shift, partition and both top layouts
     - pass, every chain shifts with no wrong bit
   * - TopMetal2 spacing, both top layouts
     - pass
   * - four-state reset check, reference model checks, clock mux and
       channel unit tests, and the top smoke test of the patched RTL
     - pass
   * - hand-off constraints against the working constraints, both levels
     - pass, equal worst slack in every mode and corner

Not run: flat timing at the typical corner, the kit's extra DRC rules on
the top, density checks on either level, and any generation of test
patterns. The kit's antenna deck in its stricter form ran on the GDS of
both releases and found no violation (`runs/release-1.rst`,
`runs/profile-span-eco.rst`). The SRAMs are black
boxes in DRC and LVS, and each partition is a black box in the top's DRC
and LVS, having passed its own.

Open items
----------

Two items of the plan stay on the project's pending list. Neither is a
sign-off check, and sign-off passes with both.

* The top's global route does not end at zero overflow. On the release
  1.0 layout it ends 111 tracks over capacity on 111 gcell edges
  (`runs/release-1.rst`), and 60 after the reroute that follows hold
  repair. Most of it sits at the two ends of the profile SRAM in the
  middle of the band, and the rest in the end strips. The ECO of release
  1.1 rerouted only its own nets, incrementally, and did not change this
  figure. Detailed routing ends with no violations, and the routed layout
  passes DRC and LVS.
* The front end's four pin registers take `clk_fe` 0.98 ns after the pin
  at the slow corner in both releases, against the plan's 0.8 ns. They sit
  in the band about 750 um above the south pins, and the `clk_fe` test mux
  stands in the south channel 514 um above the pin, because the front end
  cannot be placed in the channel. The inputs meet hold with 0.676 ns to
  spare.
