Wareham-ACQ specification
=========================

Wareham-ACQ is the acquisition engine of a radio-occultation GNSS receiver.
It captures a 32,768-sample snapshot of decimated 2-bit I/Q, replays it to
four search channels at one sample per core cycle, and searches a
delay-Doppler grid around a model Doppler plus a search bias. When a
channel finds the signal, the engine hands PRN, delay, Doppler bin, bias
and snapshot epoch to open-loop tracking.

The design is built in IHP SG13G2 for 115 MHz at the slow corner (1.08 V,
125 C). It has four search-channel partitions (`acq_channel`, instances
`u_channel0` to `u_channel3`) and a top level (`wareham_acq`) with logic and
memories of its own.

The RTL is frozen at commit fc589b0. A later RTL change needs a reason from
a report, a review or a failing test, named in its commit.

Release 1.1 widens the profile shift in `bias_model` (see "Profile
interpolation") as an ECO on the routed release 1.0 top. Its RTL and test
changes are patches in `eco/profile_span/` that make applies to a copy, so
the RTL in `rtl/` stays that of release 1.0 and make still rebuilds the
release 1.0 layout. The ECO places its new cells in free sites and moves
no release cell, and it has its own sign-off configuration,
`signoff/wareham_acq_profile_span.toml`.

Release 1.2 adds clock gating by activity to both levels to cut the
workload power ("Workload power"). Function, cycle timing, register map
and pins are those of release 1.1. The RTL change is the patch
`eco/low_power/rtl.patch`, which make applies to a copy of the release 1.1
sources in `build/low_power/src`, and both levels are laid out anew from
that copy in build folders of their own. The layout settings of release
1.2 are `eco/low_power/acq_channel.tcl` and `eco/low_power/wareham_acq.tcl`.
They keep the release 1.1 outlines, pin positions, macro placements and
power grid, so the release 1.2 abstracts can replace those of release 1.1.
The sign-off configurations `signoff/acq_channel_low_power.toml` and
`signoff/wareham_acq_low_power.toml` include the locked limits of each
level unchanged and add a power goal. Make still rebuilds releases 1.0 and
1.1 as they were.

Release 1.3 is a new layout of both levels from the release 1.2 synthesis
netlists, with no change of RTL, function, cycle timing, register map,
pins or outline ("Layout of release 1.3"). It orders the scan chains by
clock branch, balances the gated clock branches, gives the front end's pin
registers a test mux of their own and holds spare cells for metal-only
changes. Its settings are `eco/recovery/acq_channel.tcl` and
`eco/recovery/wareham_acq.tcl`, and its sign-off configurations
`signoff/acq_channel_recovery.toml` and `signoff/wareham_acq_recovery.toml`.

Release 1.4 adds a replaced-detection flag for each channel and a new ID
value, as a metal-only ECO on the routed release 1.3 top that is built
from its spare cells ("Release 1.4: replaced-detection flags"). The
partition is release 1.3's. The RTL change is the patch
`eco/replaced_flags/rtl.patch`, which make applies to a copy of the release
1.3 sources in `build/replaced_flags/src`, and the sign-off configuration
is `signoff/wareham_acq_replaced_flags.toml`. Make still rebuilds releases
1.0 to 1.3 as they were.

Release 2.0 is a derivative of release 1.4 for a chip with room for a
larger block. Every channel searches 32 delays, a window of 16 chips, and
both levels are laid out anew at a larger outline ("Release 2.0: 32
delays"). The 1.x line stays the 20-delay part.

Releases 1.5 and 2.1 are releases 1.4 and 2.0 with four repairs of the RTL
that both lines share, in `eco/repair/rtl.patch`, which make applies to a
copy of each release's sources. Each partition keeps its release's layout,
since the repairs change only simulation checks there, and each top is
laid out anew on its release's outline and pins. Make rebuilds releases
1.0, 1.2, 1.3 and 2.0 as they were. The metal-only ECOs of releases 1.1
and 1.4 run at commit 0ef5ef0 (README, "Metal-only ECOs").

What you see at the ports and registers, and the exact computation of the
grid, are in the interface document (`doc/interface.rst`). This document
gives the structure, clocking, floorplan and budgets.

Data flow
---------

1. `fe_capture` registers `fe_i` and `fe_q` at the pins on `clk_fe`,
   decimates by 2, 8 or 20 to two samples per chip, and packs 16 samples
   into a 64-bit word.
2. `snapshot_ctrl` takes each word across to the core clock by a held word
   and a synchronized toggle, and writes it into one of four 512x64
   snapshot SRAMs.
3. On a processor command, `snapshot_ctrl` replays the snapshot one sample
   per core cycle. `replay_fanout` registers the stream twice on its way to
   each partition.
4. Each channel wipes off the carrier, correlates at `NUM_DELAYS`
   half-chip delays over 256-sample segments, transforms each block of 32
   segments per delay with a 32-point FFT, and adds the magnitudes into its
   grid SRAM. The peak tracker reports the largest entry.
5. `bias_ctrl` compares the peak with the threshold and the sweep's best,
   then loads the next bias or ends the sweep. A detection goes through the
   `handoff_if` queue to `clk_trk`.

The decimated rate is two samples per chip. Factor 2 gives 20.46 Msps for
L5 and E5a from 40.92 MHz. Factor 8 gives 2.046 Msps for L1 C/A and L2C
from 16.368 MHz, and factor 20 gives the same from 40.92 MHz.

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Clock
     - Function
   * - top
     - `fe_capture`
     - clk_fe
     - pin registers, decimator, word packing, `clk_fe` edge counter and epoch
   * - top
     - `snapshot_ctrl`
     - core
     - word crossing, snapshot writes, replay sequencer, memory window
   * - top
     - `replay_fanout`
     - core
     - two register stages to each partition
   * - top
     - `bias_ctrl`
     - core
     - profile interpolation, bias sweep, peak compare, handoff request
   * - top
     - `ahb_regs`
     - hclk
     - AHB-Lite slave, core handshake, reset control, interrupt
   * - top
     - `handoff_if`
     - core to clk_trk
     - four-entry asynchronous queue and the valid/ready port
   * - top
     - `recorder_pipe`
     - clk_trk
     - the recorder bus's two register stages
   * - channel
     - `carrier_nco`
     - core
     - 32-bit phase accumulator, sin/cos table, wipe-off
   * - channel
     - `code_gen`, `code_nco`, `code_delay`
     - core
     - code generator with two states per register, code phase, delay taps
   * - channel
     - `correlator_bank`
     - core (gated)
     - `NUM_DELAYS` complex accumulators and dump registers
   * - channel
     - `pingpong_ctrl`
     - core (gated)
     - dump writes into the two buffers, block hand-over to the FFT
   * - channel
     - `fft32`
     - core (gated)
     - radix-2 single-delay-feedback FFT, decimation in frequency
   * - channel
     - `grid_accum`
     - core (gated)
     - magnitude, grid read-modify-write, peak tracker
   * - channel
     - `channel_ctrl`
     - core
     - counters, arming and abort, configuration, clock gate enables

Wrappers stand between the RTL and the kit's cells: `clock_mux`,
`test_clock_mux`, `reset_sync`, `sync_2ff`, `clock_gate`, `sram_512x64` and
`sram_64x64`.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Count
     - Use
   * - `u_snapshot[0:3]`
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 4
     - snapshot, 16 samples a word
   * - `u_profile`
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 1
     - excess-Doppler profile, 16 knots a channel
   * - `u_pingpong[0:1]`, each channel
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 8
     - correlator dumps of one block
   * - `u_grid`, each channel
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 4
     - 32 x 32 grid of 32-bit sums

The wrappers tie `A_BIST_EN` low, the BIST inputs to 0 and `A_DLY` to 1.

Read timing sets the pipeline around every SRAM. Clock to data out is
6.48 ns at the slow corner (5.22 ns for the 64x64), which is 6.80 ns with
the 5% derate. With 0.26 ns of setup uncertainty and about 0.1 ns of flop
setup, 1.5 ns of the 8.70 ns period remain for clock skew and wire, so
every SRAM output goes straight into a register placed at the macro's pin
edge. The inputs need up to 1.05 ns of hold at the slow corner against
about 0.35 ns from a flop on the same leaf, so about 76 inputs a macro
take hold delay.

Sizes
-----

The plan sized the partition at 16,000 cells and the top's own logic at
13,000, before the RTL was written. The first synthesis of the frozen RTL
gave the counts below, and they are now the planned sizes. Cells are
counted after synthesis at the slow corner, without buffers and tie cells,
and the top's count leaves out the partitions. The counts are those of
sign-off's size check in the last sign-off of each level in releases 1.0
and 1.1. Clock tree, hold
and repair cells come on top of them in the layout.

.. list-table::
   :header-rows: 1

   * - Level
     - First plan
     - Planned now (first synthesis)
     - Registers
   * - `acq_channel`, `NUM_DELAYS` = 20
     - 16,000
     - 16,922
     - 3,369
   * - `wareham_acq`, own logic
     - 13,000
     - 17,280
     - 4,672
   * - whole block, four partitions and the top
     - 77,000
     - 84,968
     - 18,148

No function was padded or cut to move a count. The locked sign-off limits
keep their own planned sizes, 32,000 cells for the partition and 26,000
for the top's own logic, which are twice the first plan. Sign-off's size
check passes both counts.

Partition
~~~~~~~~~

The partition is 922 cells (5.8%) over the first plan. `NUM_DELAYS` moves
its size most, but the FFT is a fixed cost, so no value in the accepted
range of 20 to 32 reaches 16,000. The first synthesis estimates were 19,398
cells at 32 delays, 18,253 at 26 and 16,743 at 20. `NUM_DELAYS` is
therefore 20, the value nearest the plan, which gives a delay window of 10
chips. The rest of the difference comes from the project's synthesis
settings, which the first estimates did not use. They keep every register
by name and polarity for the equivalence and RTL checks and name array bits
flat. The parts below are approximate and come from the first estimates.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
   * - `fft32`, independent of `NUM_DELAYS`
     - about 8,500
   * - parts that grow with `NUM_DELAYS`, at about 221 cells a delay
     - about 4,400
   * - carrier and code NCOs, code generator, grid accumulator, ping-pong
       and channel control (the remainder)
     - about 4,000
   * - total
     - 16,922

Two exact reductions of the FFT are known and were not tried. Rotation by
8 + t is a quarter turn followed by rotation by t, which halves the stage 1
and stage 2 twiddle tables, and the multipliers can be bypassed for the
exact twiddles 0 and 8.

Top
~~~

The top's own logic is 4,280 cells (33%) over the first plan, which was an
estimate made before the interface document fixed the register map, the
sweep state of each channel and the handoff queue. `core_regs`,
`bias_ctrl` and `handoff_if` hold 3,319 of the top's 4,672 registers. The
sizing run puts the core register file at about 2,700 cells, the profile
interpolator that serves all four channels at about 1,900 and the handoff
queue at about 1,300. The registers of each unit, counted in the routed
netlist of the release 1.1 top layout, are these.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Main contents
   * - `bias_ctrl`
     - 2,036
     - for each channel the sweep's frequency words, best peak and index,
       the waiting handoff word and the port registers to the partition,
       and the profile interpolator of all four channels
   * - `core_regs`
     - 912
     - the channel bias registers of the four channels, CONTROL, and the
       window and configuration data
   * - `snapshot_ctrl`
     - 620
     - word crossing, snapshot writes and replay
   * - `handoff_if`
     - 371
     - the queue of four words, the port register counted among them, and
       its pointers
   * - `recorder_pipe`
     - 258
     - two stages of 129 bits, fixed by the interface
   * - `fe_capture`
     - 257
     - pin registers, decimator, word packing and epoch
   * - `ahb_regs`
     - 116
     - AHB-Lite slave, held request and reset control
   * - `replay_fanout`
     - 30
     - replay stages to the partitions
   * - crossing guards, `clock_mux`, `reset_sync`
     - 72
     -
   * - total
     - 4,672
     -

Schedule
--------

All four channels run in lock step on one replay stream. One hypothesis is
one pass of 32,768 samples at one PRN and one bias.

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles
   * - replay of 32,768 samples
     - 32,768
   * - tail: last dump, last block's FFT, magnitude and grid writes
     - CHANNEL_TAIL_CYCLES (`acq_pkg`)
   * - bias loop, from the last grid write to the next pass's first sample
     - 5
   * - hypothesis period
     - 32,772 + CHANNEL_TAIL_CYCLES

The bias loop is registered at each boundary (interface document, "Pass
timing") and takes 6 edges from the last grid write to the first
accumulate with the new word, against 7 allowed. The model Doppler and the
next bias word are formed during the pass, so the loop holds only a
compare and a mux. Release 1.2 keeps this schedule, and no clock gate lies
on the bias loop.

Profile interpolation
~~~~~~~~~~~~~~~~~~~~~

The model word of a sweep is formed once, when the sweep starts, by one
interpolator in `bias_ctrl` (`bias_model`) that serves the four channels
in turn. It splits the epoch's distance from PROFILE_START into a segment
and a fraction, reads the segment's profile entry, and multiplies the
slope by the fraction in a shift-add multiplier that takes one cycle a
bit. A word takes s + 11 core cycles at shift s. Only the first
pass of a sweep waits for it, and the bias loop does not include it.

.. list-table::
   :header-rows: 1

   * - Release
     - Shift s
     - Segment clamp
     - Fraction and multiplier
     - Cycles a word, at the largest s
     - Four sweeps started together, at the largest s
   * - 1.0
     - 0 to 24 (PROFILE_SHIFT above 24 taken as 24)
     - at every s
     - 24 bits
     - 35
     - 4 x 35 = 140
   * - 1.1
     - 0 to 28 (PROFILE_SHIFT above 28 taken as 28)
     - at s up to 27, none at 28
     - 28 bits
     - 39
     - 4 x 39 = 156

The product stays 32 bits in both releases, because (slope x f) >> s is
no larger in magnitude than the slope for f < 2^s. At the largest shift of
release 1.0 a channel's 16 segments span 2^28 `clk_fe` cycles (6.56 s in
func_hi, 16.4 s in func_lo), and the clamp holds the end value of segment
15 outside that span. At 28 they span 2^32 cycles, the whole wrap of the
epoch counter (104.96 s in func_hi, 262.40 s in func_lo), so no clamp is
in effect there and the profile repeats every 2^32 edges. The interface
document ("Bias search") gives what this means for an epoch before
PROFILE_START. The register map, the interpolation formula, the bias loop
and the hypothesis period are the same in both releases.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - func_hi
     - func_lo
     - scan_shift
     - scan_capture
   * - `clk_sys`
     - oscillator pad
     - 115 MHz (8.6957 ns), core
     - 115 MHz, mux input only
     - not used
     - not used
   * - `clk_uso`
     - USO synthesizer pad
     - 61.38 MHz (16.292 ns), mux input only
     - 61.38 MHz, core
     - not used
     - not used
   * - `clk_fe`
     - front end
     - 40.92 MHz (24.438 ns)
     - 16.368 MHz (61.095 ns)
     - replaced by `scan_clk`
     - replaced by `scan_clk`
   * - `clk_trk`
     - tracking
     - 100 MHz (10 ns)
     - 100 MHz
     - replaced by `scan_clk`
     - replaced by `scan_clk`
   * - `hclk`
     - fabric
     - 50 MHz (20 ns)
     - 50 MHz
     - replaced by `scan_clk`
     - replaced by `scan_clk`
   * - `scan_clk`
     - tester
     - not used
     - not used
     - 25 MHz (40 ns), every register
     - 25 MHz (40 ns), every register

All clocks are mutually asynchronous. Setup uncertainty is 3% of each
clock's period and hold uncertainty 50 ps, with 5% OCV derates at every
corner.

Both test modes hold `test_mode` at 1. scan_shift holds `scan_en` at 1, so
the chains shift and the clock gates are open. scan_capture holds `scan_en`
at 0, so every register takes its functional data on the capture edge and
the clock gates follow their functional enables. In scan_capture all
domains run on `scan_clk`, so the paths between the core, front-end, AHB
and tracking domains, which the functional modes only bound by a maximum
delay, are timed for setup and hold as paths of one clock. The resets are
held inactive in both test modes, because `test_mode` takes each pin reset
past its synchronizer. The partition sees `scan_clk` at `clk_core` in both
test modes.

The core clock is the output of `clock_mux`. CONTROL bit 0, a core-domain
register, selects `clk_sys` or `clk_uso`. Each source passes a test mux,
then its own two-flop enable synchronizer and a latch-based clock gate
(`sg13g2_lgcp_1`), whose enable changes only while that source is low. The
enables interlock, so one gate is off before the other opens. The gated
sources are combined by cells with matched rise and fall delays, because
`clk_sys` has 4.348 ns phases and the output may lose at most 48 ps. When
`test_mode` is 1 the output is `scan_clk`.

No generated clock is made at the mux. Each mode's SDC fixes the mux by
case analysis, so `clk_sys`, `clk_uso` or `scan_clk` keeps its name down to
the registers. The partition's clock port is `clk_core`, and its SDC
defines `clk_core` with the mode's core period.

Resets
------

`rst_n` resets the core and front-end domains, `hresetn` the AHB domain and
`trk_rst_n` the tracking domain. Each is asserted asynchronously and
released by a `reset_sync` in its own clock. The soft resets come from a
register in the `hclk` domain. The epoch counter in `fe_capture` has a
`reset_sync` of its own on `rst_n` alone, so that no soft reset moves the
epoch away from the count that tracking keeps. Every crossing is closed on
the receiving side before its pointer or toggle is cleared, so a reset of
one domain loses the transfers in flight and never makes a false one. The
interface document gives the outcome at each port.

The minimum length of 1.0 us covers the slowest handshake. A reset in the
front-end domain must cross to the core and back, about three cycles of
`clk_fe` (61.1 ns in func_lo) and three of the core clock each way, which
is under 0.5 us.

Scan and clock gating
---------------------

Every register is a scan flop. A chain holds the flops of one clock domain,
and it never ends on a synchronizer stage or on a register that a clock
domain crossing names, because the last flop of a chain also drives a scan
output in the functional modes. The stitcher finds those registers from the
netlist: a D input fed from another domain or from a constant, or a Q
output that reaches another domain or a reset pin. The clock mux's two
`clk_uso` synchronizer flops hold no other register, so they lead the
`clk_fe` chain through a lock-up latch (`sg13g2_dllrq_1`, open while
`clk_uso` is low). Each partition has four chains (`scan_in[3:0]`,
`scan_out[3:0]`) and the top has eight of its own. The scan ports are declared in the RTL, with the
outputs tied low, and the layout swaps the flops and stitches the chains by
location.

Clock gates are `sg13g2_slgcp_1` behind `clock_gate`, with the test enable
on `scan_en`. Every gate is an instance of that wrapper in the RTL. In
releases 1.0 and 1.1 each channel gates the correlator bank, the FFT and
the grid logic, so its datapath stops while the channel is idle. The FFT
gate also clocks `pingpong_ctrl` and both ping-pong SRAMs. The port
registers, `channel_ctrl`, the configuration registers and the NCO
frequency register stay on the free `clk_core`, and every gate enable
comes from a free register. Release 1.2 narrows the channel's gates to the
cycles in which their groups work and adds gates at both levels ("Clock
gating in release 1.2").

Floorplan
---------

The die is 3,560.16 x 1,776.60 um, with its long side east-west along the
recorder bus.

.. list-table::
   :header-rows: 1

   * - Region
     - Place
   * - partitions, 1,704.96 x 619.92 um
     - the four corners: `u_channel0` south-west (R0), `u_channel1`
       south-east (MY), `u_channel2` north-west (MX), `u_channel3`
       north-east (R180)
   * - band, full width, 536.76 um high (an even number of rows)
     - between the partition rows: all top logic and top SRAMs
   * - south and north channels, 150 um wide
     - between the partitions. The south one carries the front-end and
       clock pins and the `clk_fe` test mux, with `fe_capture`, its pin
       registers included, in a strip of the band 1,050 um wide and 150 um
       high above it. The north one carries the AHB pins and their port
       registers.

Release 1.2 keeps this floorplan at both levels. One partition LEF serves
all four orientations. Its ports sit on the
band-facing edge, on the half nearest the die's vertical centre line, so
all partition ports and clock pins meet in the middle of the band next to
`bias_ctrl`, `replay_fanout` and `clock_mux`. Inside the partition the two
ping-pong SRAMs lie along the outer edge and the grid SRAM along the
band-facing edge at the outer end, all with their pins facing inward.

In the band, the snapshot SRAMs stand in two face-to-face pairs, west and
east of the centre, with a 150 um strip at each end for the recorder
stages and the handoff queue (west) and the test pins (east). The recorder
bus runs east-west on Metal5 over the snapshot SRAMs, which block only
Metal1 to Metal4. The bias loop runs north-south in the centre, so the two
never share tracks. In releases 1.5 and 2.1 each pair's outer edges stand
one row (3.78 um) off the partition edges, a strip kept free of cells: the
partitions' edge rows and grid SRAMs reach their outline, and an SRAM
against it breaks the kit's well, implant, active and metal spacing rules.
The tops of the earlier releases have their snapshot SRAMs against the
partition edges.

Partitions route Metal1 to Metal5 and carry their power on TopMetal1. Top
signals route up to TopMetal1 and never over a partition. TopMetal2 carries
power only.

Clock trees
-----------

`clock_mux` sits at the band centre, about 300 um from each partition clock
pin and about 950 um from the clock pins at the south edge. The budget from
a block pin through the mux to any core register is 5.1 ns at the slow
corner, and core skew across the four partitions and the top is 0.7 ns in
each mode. Each partition's tree is built to a fixed insertion delay, and
the top tree delivers the partition pins and its own registers so that
every core register lands within the skew budget. The `clk_trk` tree is
balanced over the die width so that the recorder's two stages and the
handoff registers arrive within 300 ps of their mean. The front end's four
pin registers take `clk_fe` from a leaf of their own at the `clk_fe` test
mux, because the front-end input has only 1.0 ns of minimum delay at the
pin. The plan gives them 0.8 ns; the release layout reaches 0.98 ns, with
the registers in the band. The rest of the `clk_fe` tree reaches
`fe_capture` in the band, about 1.4 ns from the pin. The south channel
cannot hold `fe_capture`: its edges lie along two partition outlines that
block every layer, and its mouth carries the wires of the lower partitions'
pin rows, so front-end cells placed there overflowed the global route
(`runs/congestion.rst`).

Release 1.2 rebuilds both trees for its added gates, with each gate placed
beside its sinks, to the same skew and insertion budgets. It brings every
scan clock group to within 0.05 ns of the core group's mean (0.2 ns in the
earlier releases) and puts a delay cell ahead of the front end's pin leaf,
because the pin registers otherwise came out 1.35 ns ahead of the scan
clock's mean at the ports, over sign-off's 1.2 ns. The pin registers then
take `clk_fe` 1.39 ns after the pin at the slow corner.

Layout of release 1.3
---------------------

Release 1.3 lays out the release 1.2 netlists again to recover the routing
and area that the clock gates cost, with the same outlines, pins, pin order
and power grids, so its abstracts replace those of release 1.2.

The scan stitcher groups the flops of each clock domain by the gate, test
mux or port that clocks them, keeps a synchronizer's stages together in
data order, orders each group by location and cuts the groups into chains
of equal length, splitting a group only at a chain's end. Where a chain
passes from one branch to another, a lock-up latch (`sg13g2_dllrq_1`, open
while the launching branch's clock is low) holds the data for half a
cycle, so that the skew between the branches costs no hold buffers on the
shift paths. Each group ends on a register that may end a chain. The
chains of one domain differ by at most 5% in length, and every chain keeps
its release 1.2 scan ports.

The tree builder balances the gated branches against the free ones at its
own level. A gate whose registers still come out more than 0.05 ns from
the free registers' mean, at the slow or the fast corner, is moved to an
earlier or later tap of its clock's tree, or behind a buffer or a delay
cell, where that brings it closer without moving another gate further off.
The partitions' clock pins at the top are delayed by one buffer (channels 0
and 1) or two (channels 2 and 3), against release 1.2's one and three.

The front end's pin registers take `clk_fe` through a test mux of their own
beside them. The scan clock balancing puts its delay cells on that mux's
`scan_clk` leg, so functional `clk_fe` passes no delay cell on its way to
them. The front end's shared test mux moves among its registers, so that
their `clk_fe` tree comes within the port skew limit of the pin registers.

The clock mux's cells sit together above the middle of the profile SRAM,
at the foot of the core tree, and no tree buffer stands between its two
halves. In release 1.2 the placer had drawn them 430 um apart, and the rise
and fall delays of the buffer that the tree builder put on that wire took
42 ps from the core clock's high phase. The mux's four synchronizer flops
and the lock-up latches behind them take their clocks from one buffer at
each source's test mux, since they feed only the mux's own gates and need
no balance with the core's registers.

Spare cells
~~~~~~~~~~~

Every cell of the design serves the function, except the spare cells. They
are there so that a later logic fix can be made in the metal layers alone,
without new masks for the base layers, by wiring spares that already stand
near the logic to be changed. Each level holds groups of 18 cells: two
2-input NANDs, a NOR, an AND, an OR, two inverters, a buffer, a 2-input
mux, an XOR, an AOI21, an OAI21, two scan flops with asynchronous reset
(`sg13g2_sdfrbp_1`), and two tie cells of each polarity, since a tie cell
may hold at most eight inputs. Every spare input is tied, the flops' data,
scan data and scan enable low and their reset high, and every output is
open. The groups are spread over the standard-cell area, skipping macros,
halos, blockages and the hold strips, at a pitch of about 300 um at the top
and 160 um in the partition, until every register lies within 200 um of
one. The gates and ties are held (dont_touch); the flops are left to the
tree builder, which hangs each on a leaf beside the register whose clock
it takes: the nearest register behind an idle gate (the grid, FFT or
buffer gate in the partition, a configuration or the control gate at the
top), or, where none lies within 100 um, the nearest register. They stay
off the scan chains. `flow/spare_table.tcl` writes the table of every
spare (group, instance, master, place, and each flop's leaf and clock
source) from the final layout, and `make handoff` ships it. Release 1.4
uses 40 of the top's spares, and its table marks them with the nets that
they take ("Release 1.4: replaced-detection flags").

Release 1.4: replaced-detection flags
-------------------------------------

The handoff queue holds four words. A detection that finds it full waits in
its channel, and a later detection of the same channel replaces the
waiting word, which then never reaches tracking. The processor plans an
occultation's sweeps from the detections that tracking receives, so it
must learn of such a loss and sweep the channel again. Release 1.4 keeps a
sticky flag for each channel in HANDOFF_STATUS[7:4] and reads
0x5741_0101 from ID, so that software can tell a release 1.4 part. The
interface document gives the register bits, their clear and reset rules
and the requests that meet on them (sections "HANDOFF_STATUS" and
"Resets"). Nothing else changes: the partition, the pins, the outline, the
cycle timing and the rest of the register map are those of release 1.3.

Logic
~~~~~

Each flag is a register in the core domain beside the queue's `waiting`
registers, and the core reset of `waiting` clears it. For channel c:

  set = detection & waiting

  restart = sweep_start | (reconfig & running)

  flag <= set | (flag & !restart)

`detection` is the registered detection pulse of the channel's sweep unit
(`u_bias_ctrl.g_channel[c].u_sweep.detection`), and `waiting` is the
queue's `u_handoff_if.waiting[c]`. `restart` is the term with which the
sweep unit clears SWEEP_STATUS[2:1], formed from the `sweep_start` and
`reconfig` registers of `core_regs` and the sweep's `running` register.
Every input of the flag logic is a register output, so the new logic lies
on no existing path and only loads the nets of those registers. The read
multiplexer of `core_regs` returns the flags in bits [7:4] of
HANDOFF_STATUS and sets bit 0 of ID.

In the patched RTL the flags are `replaced` in `handoff_if`, and the
restart is `sweep_restart` in `wareham_acq`. The patched copy is
synthesized only as the reference for the equivalence check of the ECO
layout.

Form
~~~~

The change is made in the metal layers of the routed release 1.3 top.
`eco/replaced_flags/eco_layout.tcl` opens the release 1.3 final database
and builds the logic from spare cells. Each used cell has its tie inputs
disconnected and its pins connected to the nets of the change, and the
router then routes the changed nets alone. No cell is added, removed,
moved or resized, and the filler cells stay. The script compares every
cell's master, place and orientation with the release at the end and stops
on any difference.

Before the layout is touched, `eco/replaced_flags/find_nets.py` finds the
nets of the change in the release 1.3 netlist. Register outputs are found
by name. The release read multiplexer has no term for bits that were
constant 0, so the decodes are found among its gates: each net of the read
data cones is simulated on random words, the nets whose signature matches
a decode are proved over every value of the `state` and `offset`
registers that feed them, and one proved net is taken for each term. The
script also lists the spare groups within 400 um of the drivers of the
change, with their cells. `eco/replaced_flags/plan.tcl` then names the
spare cells and the pin connections.

The HANDOFF_STATUS select is built from three decode terms of the release
multiplexer: `not_decode` (the access engine is not in state DECODE),
`not_low_offset4` (the offset is not below 0x20 with bit 4 set) and
`offset3_offset2`. A NOR of the first two and an AND with the third give
`select_status`. ID bit 0 uses the multiplexer's own `not_select_id`.

.. list-table:: Spare cells used, by group
   :header-rows: 1
   :widths: 10 18 40 32

   * - Group
     - Place (um)
     - Cells
     - Builds
   * - 07
     - (958, 754)
     - `nand2_0`, `or2`, `o21ai`, `flop_0`, `nor2`, `a21oi`, `inv_0`,
       `flop_1`
     - flags of channels 0 and 2 with their set and hold logic, beside the
       queue
   * - 08
     - (1213, 756)
     - as group 07
     - flags of channels 1 and 3, between the queue and the core registers
   * - 20
     - (1213, 1009)
     - `a21oi`, `inv_0`, `nand2_0`, `inv_1`, `nand2_1`, `nor2`, `and2`
     - restarts of channels 0 and 2 beside their core registers, and
       `select_status`
   * - 21
     - (1454, 1023)
     - `a21oi`, `inv_0`, `nand2_0`, `inv_1`, `nand2_1`, `buf`, `and2`,
       `or2`, `mux2`
     - restarts of channels 1 and 3, a repeater for the flag of channel 0,
       and the term of read bit 6
   * - 25
     - (1709, 1055)
     - `and2`, `buf`, `nand2_0`, `mux2`
     - the term of ID bit 0, a repeater for the flag of channel 1, and the
       term of read bit 7
   * - 26
     - (1768, 1341)
     - `a21oi`, `inv_0`
     - the term of read bit 5
   * - 27
     - (1769, 1625)
     - `nand2_0`, `and2`
     - the term of read bit 4

That is 40 of the top's 504 spare cells, four of them flops. The places are
the group centres of the release 1.3 layout. Each flag takes both outputs
of its flop, Q for the read and the scan path and Q_N for the hold term.
Inputs that a cell leaves unused keep their ties, so the OAI21 of channels
0 and 1 keeps A2 at 0 and the mux of bit 7 keeps A0 at 0.

Each read data bit takes its new term at an input of its last gate that is
not on the bit's critical path, so the bit's slowest path keeps its release
delay. In every bit the release term is 0 whenever the new term selects
the bit, so the change alters no other read value.

.. list-table:: Read data bits
   :header-rows: 1
   :widths: 10 30 22 38

   * - Bit
     - Last gate in release 1.3
     - Input taken
     - New input
   * - ID [0]
     - NAND2 `_15783_`
     - B (0 sets the bit)
     - B & !select_id
   * - HANDOFF_STATUS [4]
     - OAI21 `_16144_`
     - B1 (0 sets the bit)
     - B1 & !(select_status & flag 0)
   * - HANDOFF_STATUS [5]
     - A21O `_16189_`
     - B1 (1 sets the bit)
     - B1 | (select_status & flag 1)
   * - HANDOFF_STATUS [6]
     - AOI22 `_16220_` ahead of OAI21 `_16221_`
     - A1 and A2 (both at 1 set the bit)
     - each ORed with select_status & flag 2, by an OR2 and by a mux whose
       select and data 1 are that term
   * - HANDOFF_STATUS [7]
     - NAND2B `_16361_`
     - B (0 sets the bit)
     - B & !(select_status & flag 3), by a mux with data 0 tied low

Clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~

A flag can be set or cleared in any core cycle that holds a detection or a
restart, so each flag flop is clocked from the free core tree, the branch
that also clocks `waiting`. No gated branch then needs a proof that its
enable covers every set and clear. The script hangs each flop on the
nearest leaf of that tree with fewer than eight sinks, so the tree gains no
buffer and no spare buffer drives a clock. Each flop's reset pin moves to
the net that resets a `waiting` register, two flops on each net within the
fanout limit of eight. In release 1.3 the flops of group 07 hung on a leaf
behind the model gate of `bias_model`, and those of group 08 on a leaf
behind the control gate of `core_regs`. Those leaves lose these four
sinks.

Each flag flop joins a scan chain of the free core branch between two
chained flops near it, so no lock-up latch is needed, and it takes its scan
enable from one of those neighbours. The table gives what the ECO stage
chose on the release 1.3 database (its edit report), with the chain as
traced in the ECO layout.

.. list-table::
   :header-rows: 1
   :widths: 8 16 24 16 36

   * - Flag
     - Flop
     - Clock leaf (sinks after)
     - Reset net
     - Chain 19, between
   * - 0
     - `spare_07_flop_0`
     - `clknet_leaf_85__00678_` (5)
     - `net8848`
     - `spare_07_flop_1` and `u_handoff_if.waiting[0]`
   * - 1
     - `spare_08_flop_0`
     - `clknet_leaf_81__00678_` (5)
     - `net13349`
     - `u_snapshot_ctrl.epoch[5]` and `u_snapshot_ctrl.epoch[17]`
   * - 2
     - `spare_07_flop_1`
     - `clknet_leaf_85__00678_` (5)
     - `net8848`
     - `u_bias_ctrl.g_channel[2].u_sweep.detection` and `spare_07_flop_0`
   * - 3
     - `spare_08_flop_1`
     - `clknet_leaf_81__00678_` (5)
     - `net13349`
     - `u_snapshot_ctrl.epoch[8]` and `u_snapshot_ctrl.epoch[14]`

`_00678_` is the output of the clock mux's test mux, the root of the free
core tree, and `clknet_leaf_85__00678_` also clocks `waiting[0]` and
`waiting[2]`. `net8848` resets `waiting[0]`, `waiting[2]` and `waiting[3]`,
and `net13349` resets `waiting[1]`. All four flags lie on the top's core
chain 19, which grows from 790 to 794 flops, counted from `scan_in[19]` at
positions 658 (flag 2), 659 (flag 0), 683 (flag 3) and 693 (flag 1). The
five core chains stay within 5% of each other, and the partitions' chains
of 843 flops still set the shift length.

The ECO script writes the list of the spare cells that it uses beside the
layout (`used_spare_cells.csv`: instance, master, group, use). The scan
shift check, the floorplan check and the spare table read it. A used flop
must be on a chain of its own clock branch and is counted with the chained
flops, an unused flop must be off every chain, and ties are checked on the
unused cells only. Without the list the three scripts work as in release
1.3.

Repairs and checks
~~~~~~~~~~~~~~~~~~

Setup, hold, slew, capacitance and antenna faults on the changed nets may
be fixed only with spare cells or routing, since any other fix moves a base
layer. A diode is a base-layer cell, so an antenna is fixed by a jump to an
upper layer near the gate, and hold by a spare buffer or by the choice of
leaf and group. The ECO script times the routed change and stops on an
antenna fault.

`make rf-layout` builds the ECO layout from the release 1.3 top,
`make signoff-replaced-flags` signs it off and
`make own-checks-replaced-flags` runs the project's checks on it.
`signoff/wareham_acq_replaced_flags.toml` includes the locked top limits
unchanged. Its design is the patched copy, and it reads the ECO layout
with the release 1.3 partition's views. Its bench is the locked bench with
the profile span and release 1.4 bench patches, which runs every earlier
bench run and the new cases. Its frozen check holds `base_layers`, ports,
pins, pin order and outline against the release 1.3 final top, and its
power goal is release 1.3's. The own checks on the release 1.4 top are
the unit test of the flag logic (`tests/replaced_flags`), scan shift
through every chain with the flags among them, the four-state reset check
(in which the flags must be known after reset), flat timing with skew,
insertion and mux phases in every mode, TopMetal2 spacing, the floorplan
check, the clock switch on the routed netlist with the release 1.4 ID, and
the reset hold cases. The timing budgets of the change are in "Targets".

Release 2.0: 32 delays
----------------------

Rising occultations start in the lower troposphere with no earlier lock,
and there the open-loop model's delay is least certain. Releases 1.0 to 1.4
search 20 delays, the accepted value nearest the planned 16,000 cells
("Partition"). Release 2.0 searches 32, the 16-chip window of the first
plan, for a chip with room for a larger block. Function, clocks,
modes, pins, the register map apart from ID and every target of the
requirements are those of release 1.4.

Logic
~~~~~

The sources are release 1.4's with one more change, which sets
`NUM_DELAYS` to 32 in `acq_pkg` and the ID to 0x5741_0200. Every unit is
written for any delay count from 20 to 32, but some paths are reached only
at 32: the last address (511) of the ping-pong and grid SRAMs, delay 31 on
`peak_delay` and in the handoff word, a block's FFT stream of 1,024 points
that fills the whole grid pass, and the tail count with which
`snapshot_ctrl` starts the next pass in step with the bias loop. The bench
of release 2.0 reads cases that the model writes at 32 delays, expects the
new ID and adds a detection at delay 31 and at the last Doppler bin. The
interface document ("Delay count") gives the tail and the hypothesis
period, which stays 143 core cycles under the limit of 34,000.

The gate windows of "Partition gates" follow from READS = 1,024 and
PAIRS = 16. The buffer gate opens for 17 edges at each segment end and for
1,026 at each block read, the FFT gate for 1,059 edges a block and the grid
gate for 1,028.

Size and outline
~~~~~~~~~~~~~~~~

Each added delay costs about 221 cells (54 registers and 167 other cells),
so twelve more bring the partition to about 19,600 cells counted as in
"Sizes" (about 20,200 with buffers and tie cells). The requirements' estimate
of 16,000 cells was made for the planned 32 delays, so the partition keeps
its ceiling of 32,000. The top's own logic is release 1.4's apart from the
ID.

The first synthesis of the derivative's partition gave 19,940 cells, 19,179
without buffers and ties, and 4,018 registers; sign-off's size check counts
19,176 logic cells. The top's own logic gave 18,772 cells, within one cell of
release 1.4's synthesis.

Both outlines follow from the partition's standard-cell area at the 53%
starting utilization.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Level
     - Outline, planned
     - Derivation
   * - `acq_channel`
     - about 1,777 x 646 um, 1.15e6 um2
     - about 302,000 um2 of standard cells at 20 delays and 50,000 for the
       twelve added delays, at 53% starting utilization (standard cells
       over the core area outside the SRAMs and their halos), in the
       floorplan script's 2.75:1 shape
   * - `wareham_acq`
     - about 3,705 x 1,830 um, 6.78e6 um2, 2.03:1
     - two partitions and the 150 um channel wide, two partitions and the
       537 um band high

At the derivative's netlist the partition's floorplan gives 355,885 um2 of
standard cells, 53.4% of the 667,006 um2 outside the SRAMs and halos, and a
die of 1,777.44 x 646.38 um (1.149e6 um2). The top is 3,705.12 x
1,829.52 um (6.779e6 um2, 2.025:1).

The floorplan check holds the top between 1.9:1 and 2.1:1, with the long
side east-west. The partition keeps the structure of "Floorplan". Its
ports stay on the band-facing edge near the die's centre line, the
ping-pong SRAMs along the outer edge and the grid SRAM at the outer end of
the band-facing edge. The correlator bank grows by 60% and stays at the
replay corner, so `replay_sample` fans out to 32 correlators and is
buffered inside the partition. The band grows east-west with the
partitions and keeps its logic, so it is less dense than in release 1.4,
and the recorder bus, the handoff queue and the `clk_trk` tree run across
the wider die.

The die-area ceilings of the release 2.0 sign-off configurations come from
these estimates. The partition's, 1.20e6 um2, is about 4% over its
estimate. The top's, 7.10e6 um2, is what four partitions at that ceiling in
the 2.75:1 shape give with the channels and the band, plus 1%. The outline
itself is set by the starting utilization.

Clock trees and loops
~~~~~~~~~~~~~~~~~~~~~

The main risks are the clock trees and the loops that cross the larger
block. Flat core insertion in release 1.4 is 4.715 ns (func_lo) against
5.1 ns, so the partition's tree is built to the release partition's
insertion delay and the top trunk takes up the longer distance. Skew stays
within 0.7 ns, the bias loop within 7 core cycles, and the recorder bus
keeps its two stages at 100 MHz across the wider die.

Power goals
~~~~~~~~~~~

The workload power goals are 10.2 mW for the partition and 59.6 mW for the
block, each the estimate below plus 5%. Release 1.3's partition takes
6.551 mW, and its modules keep release 1.2's figures, since release 1.3
changed only the layout. The correlator bank (3.210 mW), `fft32` (0.468 mW),
`grid_accum` (0.077 mW) and the partition's clock network (1.468 mW) work
on every delay, so they are scaled by 32/20. That adds 3.134 mW and gives
9.685 mW for the partition. The block is release 1.3's 43.885 mW plus four
times 3.134 mW and about 0.35 mW for the recorder's repair buffers, which
grow with the die width, so 56.8 mW.

Sign-off measured 9.38 mW for the partition and 55.20 mW for the block in
the release run of release 2.0.

Checks
~~~~~~

Both levels are laid out with the methods of release 1.3: chains ordered
by clock branch with lockup latches, gated branches balanced against the
free ones, the front end's pin registers on their own test mux, and spare
cells at the release 1.3 pitch. `make signoff` signs off release 1.4 and
release 2.0, each at both levels, and runs the project's own checks on both
tops. On release 2.0 these are the unit tests with the bias loop and phase
accumulator assertions, scan shift through every chain, the four-state
reset check, flat timing with skew, insertion and mux phases,
TopMetal2 spacing, the floorplan check of both levels, the routed clock
switch with the 2.0 ID and the 32-delay grids, and the reset hold cases.
Every check that compiles `acq_pkg` or reads the cases takes the source
tree and the case folder, and fails when its delay count differs from the
netlist's or the cases' (design review, "32-delay derivative").

Power
-----

Supply grid
~~~~~~~~~~~

Partitions have Metal1 rails, Metal5 straps over the SRAMs (whose supply
pins are on Metal4) and TopMetal1 vertical straps that are the partition's
supply pins. The top has TopMetal2 horizontal straps over the whole die,
joined to the partitions' TopMetal1, and TopMetal1 straps over the band and
channels. TopMetal2 straps wider than 5 um keep 5 um between them (the
kit's TM2.bR rule). The static IR drop limit of 3% per rail is shared as
1.5% in each partition and 1.5% in the top, because the drops add.

Workload power
~~~~~~~~~~~~~~

In release 1.1 most register groups are clocked in every cycle of a search
while they hold their value, so the registers and the clock trees take most
of the workload power. Release 1.2 gates each such group to the cycles in
which it loads or works. Its power goals are given in "Targets". Sign-off
measures the workload power from the locked workload run at the func_hi
periods. Because sign-off's activity is that of func_hi, the func_lo power
of both releases is taken from the same workload simulated on each
release's final netlists with the core at 61.38 MHz and `clk_fe` at
16.368 MHz (decimation 8), by `make power-func-lo` (`tests/power_func_lo`).
The figures of both releases, and the gate activity measured on the
workload, are in the README and in `runs/low-power-1.2.rst`.

The kit's SRAM Liberty gives almost no energy per access. Every power
figure of the project therefore leaves the true access power of the 17
SRAMs out and rests on that model, and you must read it as an estimate of
the logic and clock tree power.

Clock gating in release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 has gates of two kinds. An enable gate stands in front of a
group whose next state equals its present state unless a load condition is
true, and it opens on that condition. The group then holds the values of
release 1.1 in every cycle, and `make equiv-gated-low-power` proves every
module that holds enable gates equal to its release 1.1 RTL. An idle gate
stands in front of a datapath group and opens only while the group works.
While it is closed, the group keeps stale values that release 1.1 would
have shifted on, so this kind is not equivalent to release 1.1 register by
register. Each idle gate has a condition under which the group's outputs
are unused while it is closed, and assertions that check it (table below).

A gate enable is a flop wherever the load condition is known a cycle
ahead, computed from the `_next` form of the condition, so no path gains a
cycle. Some load conditions come from pins or from a synchronizer output
in the same cycle: the AHB address phase (`transfer`), and the outputs of
the request, queue pointer and word toggle synchronizers. A registered enable would need them
a cycle early, so it would either keep the gate open or add a cycle at an
interface. These gates take a combinational enable, and sign-off's timing
checks it at the gate's clock pin. They are `u_transfer_gate`,
`u_request_gate`, `u_entry_gate`, `u_port_gate` and the `u_word_gate` of
`snapshot_ctrl`.

No register behind a gate has a synchronous reset, so no gate is forced
open in reset at either level. Every enable flop resets to 0, which closes
its gate while its domain is in reset, and the gated registers have an
asynchronous reset or none. A register without a reset, and every register
that a clock domain crossing names as its source, keeps its value through
a reset of either domain, as in release 1.1. Two cases depend on this. The
AHB launch gate stays closed during `hresetn`, so a write launched just
before the reset still gives the core the data that the processor wrote.
The handoff entry gate opens only on a push, and a core reset clears the
waiting words, so a core soft reset with words queued loads no entry.

The bias loop never waits for a gate. In `bias_ctrl` the `load`,
`sweep_done` and `detection` registers stay on the free core clock, as do
`bias_port` and `replay_fanout`. In the partition the port registers and
the counters of `channel_ctrl` stay on the free `clk_core`. The
configuration and NCO frequency registers are gated on their own write
strobe, so a configuration write, a `bias_load` or a `replay_start` reaches
a channel whatever its idle gates do. The clock mux lies upstream of every
gate, so a clock switch never gives a gate a shortened pulse.

Registers that load in every cycle have no load condition to gate on and
stay on their free clock: `cfg_rdata` and `irq_status` in `core_regs`,
`profile_data`, `sram_wdata`, `next_word` and `more` in `bias_ctrl`, the
`bias_freq` words and the peak capture of `bias_port`, `sum_epoch`, the
recorder stages and the partition's input registers. `fe_capture`
also stays ungated. Gates on its packing and word registers were tried and
taken out again, because they failed sign-off's port skew check on
`clk_fe` and on `scan_clk`. The snapshot epoch in `snapshot_ctrl` stays
ungated too: behind its own gate its branch came out 0.45 ns earlier than
the registers that feed it, and the hold repair of the scan modes left
delay cells on its inputs that failed setup in func_hi.

Partition gates
^^^^^^^^^^^^^^^

Flop counts are those of the routed release 1.2 partition netlist. The free
`clk_core` keeps 127 flops (port registers, counters and events, and the
enable flops). In release 1.1 `u_gate_fft` clocked `pingpong_ctrl`,
`fft32` and both ping-pong SRAMs (1,438 flops and 2 SRAMs) and was open
while the channel was busy or clearing, and the grid gate was open while
the channel was busy, clearing or reading.

.. list-table::
   :header-rows: 1
   :widths: 18 30 10 30 12

   * - Gate (clock)
     - Behind it
     - Flops
     - Enable
     - Kind
   * - `u_gate_correlator` (`clk_correlator`)
     - carrier NCO phase and wipe-off, code NCO, code generator, code
       delay, `correlator_bank`
     - 1,218
     - `correlator_enable`, registered from `busy_next`, as in release 1.1
     - idle
   * - `u_gate_buffer` (`clk_buffer`)
     - `pingpong_ctrl`, `u_pingpong0`, `u_pingpong1`
     - 133 and 2 SRAMs
     - `buffer_enable`, registered: dump window or block read window while
       running, or `clear_next`
     - idle, new
   * - `u_gate_fft` (`clk_fft`)
     - `fft32`
     - 1,305
     - `fft_enable`, registered: FFT window while running
     - idle
   * - `u_gate_grid` (`clk_grid`)
     - `grid_accum` with its peak and best registers, `u_grid`
     - 383 and 1 SRAM
     - `grid_enable`, registered: grid window while running,
       `clear_next`, `read_now` or `host_read`
     - idle
   * - `u_gate_config` (`clk_config`)
     - CODE_MODE, CODE_RATE, START_CHIP, the start and zero states,
       `host_word`
     - 140
     - `cfg_write_q`, the partition's input register, which is the write
       strobe registered a cycle ahead
     - enable, new
   * - `u_gate_read_data` (`clk_read_data`)
     - `cfg_rdata`
     - 32
     - `read_pipe[2]`, the flop that is the load condition
     - enable, new
   * - `u_gate_frequency` (`clk_frequency`)
     - NCO frequency register
     - 32
     - `bias_load_q`, the partition's input register
     - enable, new

The idle windows are counted in `channel_ctrl` from the edge on which
`fft_start` or `grid_start` acts, and they are derived from `NUM_DELAYS`.
A block holds READS = 32 x `NUM_DELAYS` FFT points, and a segment's dumps
are written as PAIRS = (`NUM_DELAYS` + 1) / 2 pairs. The latencies are
READ_LATENCY = 3 edges from `fft_start` to the FFT's first input sample,
FFT_LATENCY = 36 edges through the five stages, each of which holds its
span and an output register (17 + 9 + 5 + 3 + 2), and WRITE_LATENCY = 5
edges from a grid point to its grid write. The values below are those of
`NUM_DELAYS` = 20.

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - Gate
     - Open
     - Outputs unused while closed, because
     - Assertions
   * - `u_gate_buffer`
     - on each `segment_end` edge and the PAIRS write edges after it (11
       edges), for each block read from `fft_start` for READS + 2 edges
       (642), and on every clear
     - `write_active`, `read_active` and `first_pipe` are 0, so no SRAM
       access is pending. The FFT input words are stale, but the grid
       never takes an FFT output made from them.
     - A `segment_end`, a clear or a buffer SRAM access finds the gate
       open. A buffer word reaches the FFT only if the gate was open on
       the 2 edges after its read.
   * - `u_gate_fft`
     - from the block's first input sample (`since_fft` = READ_LATENCY)
       to the edge that makes its last output (`since_fft` = READ_LATENCY
       + FFT_LATENCY + READS - 2 = 677), 675 edges a block
     - The grid takes no FFT output. `in_first` restarts the position
       count at each block's first sample, and a frame's outputs depend
       only on its own samples.
     - The grid takes an FFT output only if the gate was open on the 36
       edges before.
   * - `u_gate_grid`
     - from `grid_start` to the block's last grid write (READS +
       WRITE_LATENCY - 1 = 644 edges), on the two edges of a host read,
       and on every clear
     - No grid SRAM access is pending. `peak_*` hold the last pass's
       result, `best_*` change only on the writes of block 3, and
       `grid_word` is taken only two edges after a host read.
     - A grid point, a grid SRAM access or a clear finds the gate open. A
       grid write needs the gate open on the 5 edges before, `peak_valid`
       on the 644 edges before, and a host read word on the 2 edges
       before.

A hypothesis therefore opens the FFT gate for 4 x 675 = 2,700 edges and
the grid gate for 4 x 644 = 2,576 edges plus host reads and clears. The
buffer gate opens for at most 128 x 11 + 4 x 642 = 3,976 edges, fewer
where dump and read windows overlap. In release 1.1 both the FFT and grid
gates were open for nearly the whole hypothesis.

The assertions are in `rtl/channel/acq_channel.sv` of the patched copy,
outside synthesis, so every bench run on the RTL evaluates them. Each was
seen to fail in the channel unit bench (`tests/channel`) when its gate
window was moved by one cycle. A check starts after a reset only once the
groups that it reads have been seen idle. This is needed because a gate
that is closed while the reset is held from time 0 gives its group no
reset event in simulation, so the group keeps its power-up state until it
runs, while the cells reset it at once.

Top gates
^^^^^^^^^

Every gate at the top is an enable gate, with its test enable on
`scan_en`. The register counts are bits of the RTL. `u_multiply_gate` in
`bias_model` and `u_data_gate` in `snapshot_ctrl` are the gates of release
1.1 and are unchanged. Assertions check the enables of the configuration
gates in `core_regs`, the sweep gate in `bias_channel` and the launch gate
in `ahb_regs` against the load conditions that they stand for. Each was
seen to fail when its gate was narrowed.

.. list-table::
   :header-rows: 1
   :widths: 13 17 24 26 20

   * - Module
     - Gate (clock)
     - Behind it (bits)
     - Enable
     - Reset
   * - `core_regs`
     - `u_request_gate` (`clk_request`)
     - `offset`, `write`, `wdata` (49)
     - `request_seen`: state IDLE, open, and `request_sync` differs from
       `ack_toggle`. Combinational, from the synchronizer output.
     - core. `offset` and `write` reset asynchronously, `wdata` has no
       reset and keeps its value.
   * - `core_regs`
     - `u_access_gate` (`clk_access`)
     - `response_rdata`, `response_error`, snapshot and profile window
       address and write, `cfg_addr`, `cfg_wdata`, `grid_timer` (96)
     - flop `access_active`, set a cycle ahead while a request is seen or
       served
     - core. The response registers are crossing sources without reset
       and keep their value. The enable flop is 0 in reset.
   * - `core_regs`
     - `g_config[0..3].g_group[0..3].u_config_gate` (`clk_config`)
     - BASE_FREQ, BIAS_STEP, THRESHOLD or PROFILE_START of one channel, 16
       gates of 32
     - flops `config_enable`, decoded a cycle ahead
     - core, asynchronous
   * - `core_regs`
     - `g_config[0..3].g_group[4].u_config_gate` (`clk_config`)
     - BIAS_COUNT, PRN and PROFILE_SHIFT of one channel, 4 gates of 17
     - as above
     - core, asynchronous
   * - `core_regs`
     - `u_control_gate` (`clk_control`)
     - clock select, decimation, IRQ_ENABLE (11)
     - flop `control_enable`
     - core, asynchronous
   * - `ahb_regs`
     - `u_transfer_gate` (`clk_transfer`)
     - `hrdata`, `address_hold`, `write_hold` (47)
     - `transfer`, or state WAIT with `ack_sync` equal to
       `request_toggle`. Combinational, from the address-phase pins and
       the synchronizer.
     - `hclk`. `hrdata` resets asynchronously, the holds have no reset.
   * - `ahb_regs`
     - `u_launch_gate` (`clk_launch`)
     - `request_addr`, `request_write`, `request_wdata` (47)
     - flop `launching`, state LAUNCH, a cycle ahead
     - `hclk`. Crossing sources without reset. The enable is 0 during
       `hresetn`, so a launched write keeps its data.
   * - `handoff_if`
     - `u_order_gate` (`clk_order`)
     - `older` (16)
     - any `detection` bit, an OR of 4 flops
     - core, asynchronous
   * - `handoff_if`
     - `u_entry_gate` (`clk_entry`)
     - `entry`, 4 x 64 (256)
     - `push`. Combinational, from the full flag of the read pointer
       synchronizer.
     - core. Crossing source without reset. `push` is false in reset,
       because reset clears the waiting words.
   * - `handoff_if`
     - `u_port_gate` (`clk_port`, on `clk_trk`)
     - `handoff_data` (64)
     - `take`. Combinational, from the write pointer synchronizer.
     - `clk_trk`, asynchronous
   * - `snapshot_ctrl`
     - `u_word_gate` (`clk_word`)
     - `word_hold` (64)
     - `word_arrived`. Combinational, from the toggle synchronizer.
     - core, no reset
   * - `snapshot_ctrl`
     - `u_buffer_gate` (`clk_buffer`)
     - `word_buffer` (64)
     - flop `replay_read_delay[1]`
     - core, no reset
   * - `snapshot_ctrl`
     - `u_window_gate` (`clk_window`)
     - window address, data and write holds (45)
     - flop `window_request` of `core_regs`
     - core, no reset
   * - `snapshot_ctrl`
     - `u_answer_gate` (`clk_answer`)
     - `window_rdata` (32)
     - flop `window_read_delay[1]`
     - core, no reset
   * - `bias_channel`, each of 4
     - `u_sweep_gate` (`clk_sweep`)
     - frequency and model words, index, running, detected and
       no-detection flags, best peak and info, `detection_word` (185; 249
       with the plus and minus words before releases 1.5 and 2.1)
     - OR of the flops `start`, `reconfig`, `stop`, `model_done` and
       `peak_valid`, none of them from the peak compare
     - core, asynchronous. `detection_word` has no reset.
   * - `bias_model`
     - `u_model_gate` (`clk_model`)
     - channel, delta, shift, segment, fraction, profile address, value,
       slope, estimate, `model_freq` (233)
     - state not IDLE or a request pending, decoded from flops
     - core, asynchronous
   * - `bias_ctrl`
     - `u_window_gate` (`clk_window`)
     - window holds (40)
     - flop `window_request`
     - core, no reset
   * - `bias_ctrl`
     - `u_mask_gate` (`clk_mask`)
     - `sram_wmask` (64)
     - flop `window_pending`
     - core, asynchronous before releases 1.5 and 2.1, no reset in them
   * - `bias_ctrl`
     - `u_answer_gate` (`clk_answer`)
     - `window_rdata` (32)
     - flop `read_d2`
     - core, no reset

Targets
-------

The targets come from the requirements, and the power goals from the
release 1.2 change. Sign-off holds most of them in its locked limits, and
the project's own checks measure the rest.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Checked by
   * - core clock
     - 115 MHz (8.6957 ns) at the slow corner (1.08 V, 125 C)
     - sign-off timing
   * - setup and hold
     - no negative slack in func_hi, func_lo, scan_shift and scan_capture
       with 5% OCV, setup at the slow corner and hold at the slow and fast
       corners
     - sign-off timing, flat timing of the hierarchy
   * - clock uncertainty
     - setup 3% of each clock's period, hold 50 ps
     - sign-off constraint check
   * - core skew across the partitions and the top
     - 0.7 ns in each mode
     - flat timing
   * - core insertion delay, from the block pin through the mux
     - 5.1 ns
     - flat timing
   * - phase of the clock mux output
     - 4.3 ns at least
     - clock switch simulation, flat timing
   * - partition starting utilization
     - 53%
     - floorplan check
   * - channel that holds no cells
     - 60 um wide at most
     - floorplan check
   * - static IR drop
     - 3% per rail, 1.5% in each level
     - sign-off IR check
   * - TopMetal2 spacing (TM2.bR)
     - 5 um between lines where one is wider than 5 um and they run side
       by side for over 50 um
     - sign-off DRC, TopMetal2 spacing check
   * - carrier phase accumulator
     - one cycle
     - testbench assertion
   * - bias loop
     - 7 core cycles
     - testbench assertion
   * - hypothesis period
     - 34,000 core cycles
     - testbench workload run, sign-off goal
   * - size
     - as in "Sizes"
     - sign-off size check
   * - workload power at func_hi, typical corner, release 1.2
     - 10.0 mW for one partition, 68.0 mW for the whole block with its
       four partitions
     - sign-off goal of the release 1.2 configurations
   * - workload power at func_lo, release 1.2
     - at least 20% below release 1.1, both taken the same way
     - `make power-func-lo` on each release
   * - workload power at func_hi, typical corner, release 1.3
     - 6.95 mW for one partition, 47.4 mW for the whole block (release 1.2
       plus 2%, spare cells included)
     - sign-off goal of the release 1.3 configurations
   * - spare cells, release 1.3
     - about 2% of each level's logic cells, every register within 200 um
       of a group
     - `flow/spare_table.tcl` on the final layouts
   * - workload power at func_hi, typical corner, release 1.4
     - 47.4 mW for the whole block, release 1.3's goal
     - sign-off goal of `wareham_acq_replaced_flags`
   * - setup, release 1.4 top
     - at most 50 ps below release 1.3's slack in every mode, at the slow
       and the fast corner
     - sign-off timing, flat timing
   * - hold, release 1.4 top
     - at or above 0 everywhere. Release 1.3's flat hold in the scan modes
       at the fast corner leaves only +0.011 ns, so no allowance is given.
     - sign-off timing, flat timing
   * - core skew and insertion, release 1.4
     - at most 20 ps above release 1.3's flat figures, and within the
       limits above
     - flat timing
   * - release 1.4 base layers
     - no cell added, removed, moved or resized against release 1.3,
       filler included
     - sign-off's frozen check (`base_layers`), the ECO script
   * - outline of `acq_channel`
     - die area at most 1,060,000 um2. The die is now 1,704.96 x 619.92 um
       (1,056,939 um2).
     - sign-off goal
   * - outline of `wareham_acq`
     - die area at most 6,400,000 um2. The die is now 3,560.16 x 1,776.60
       um (6,324,980 um2).
     - sign-off goal
   * - outline of `acq_channel`, release 2.0
     - die area at most 1,200,000 um2 ("Release 2.0: 32 delays")
     - sign-off goal
   * - outline of `wareham_acq`, release 2.0
     - die area at most 7,100,000 um2, aspect ratio 1.9:1 to 2.1:1 with the
       long side east-west ("Release 2.0: 32 delays")
     - sign-off goal, floorplan check
   * - workload power at func_hi, typical corner, release 2.0
     - 10.2 mW for one partition, 59.6 mW for the whole block ("Release
       2.0: 32 delays")
     - sign-off goal of the release 2.0 configurations

The outlines joined the limits at RTL freeze (run record "RTL freeze"). The
partition's die is the one that the 53% starting utilization gives for the
frozen netlist, and its goal leaves 3,061 um2, about half a row (1.8 um) of
height. The top's die is two partitions and one 150.24 um vertical channel
wide (3,560.16 um), and two partitions and the 536.76 um band high
(1,776.60 um). Its goal leaves 75,020 um2, room for four more band rows
(15.12 um), since the band keeps an even row count.
