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
sign-off's size check in the last sign-off of each level. Clock tree, hold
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
netlist of the last top layout, are these.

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
compare and a mux.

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
on `scan_en`. In each channel the correlator bank, the FFT and the grid
logic are gated, so a channel's datapath stops while it is idle. The port
registers, `channel_ctrl`, the configuration registers and the NCO
frequency register stay on the free `clk_core`, and every gate enable comes
from a free register.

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

One partition LEF serves all four orientations. Its ports sit on the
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
never share tracks.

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

Power
-----

Partitions have Metal1 rails, Metal5 straps over the SRAMs (whose supply
pins are on Metal4) and TopMetal1 vertical straps that are the partition's
supply pins. The top has TopMetal2 horizontal straps over the whole die,
joined to the partitions' TopMetal1, and TopMetal1 straps over the band and
channels. TopMetal2 straps wider than 5 um keep 5 um between them (the
kit's TM2.bR rule). The static IR drop limit of 3% per rail is shared as
1.5% in each partition and 1.5% in the top, because the drops add.

Targets
-------

The targets come from the requirements. Sign-off holds most of them in
its locked limits, and the project's own checks measure the rest.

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
   * - outline of `acq_channel`
     - die area at most 1,060,000 um2. The die is now 1,704.96 x 619.92 um
       (1,056,939 um2).
     - sign-off goal
   * - outline of `wareham_acq`
     - die area at most 6,400,000 um2. The die is now 3,560.16 x 1,776.60
       um (6,324,980 um2).
     - sign-off goal

The outlines joined the limits at RTL freeze (run record "RTL freeze"). The
partition's die is the one that the 53% starting utilization gives for the
frozen netlist, and its goal leaves 3,061 um2, about half a row (1.8 um) of
height. The top's die is two partitions and one 150.24 um vertical channel
wide (3,560.16 um), and two partitions and the 536.76 um band high
(1,776.60 um). Its goal leaves 75,020 um2, room for four more band rows
(15.12 um), since the band keeps an even row count.
