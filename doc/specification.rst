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
     - pin registers, decimator, word packing, sample counter and epoch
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

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - func_hi
     - func_lo
     - scan_shift
   * - `clk_sys`
     - oscillator pad
     - 115 MHz (8.6957 ns), core
     - 115 MHz, mux input only
     - not used
   * - `clk_uso`
     - USO synthesizer pad
     - 61.38 MHz (16.292 ns), mux input only
     - 61.38 MHz, core
     - not used
   * - `clk_fe`
     - front end
     - 40.92 MHz (24.438 ns)
     - 16.368 MHz (61.095 ns)
     - replaced by `scan_clk`
   * - `clk_trk`
     - tracking
     - 100 MHz (10 ns)
     - 100 MHz
     - replaced by `scan_clk`
   * - `hclk`
     - fabric
     - 50 MHz (20 ns)
     - 50 MHz
     - replaced by `scan_clk`
   * - `scan_clk`
     - tester
     - not used
     - not used
     - 25 MHz (40 ns), every register

All clocks are mutually asynchronous. Setup uncertainty is 3% of each
clock's period and hold uncertainty 50 ps, with 5% OCV derates at every
corner.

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
register in the `hclk` domain. Every crossing is closed on the receiving
side before its pointer or toggle is cleared, so a reset of one domain
loses the transfers in flight and never makes a false one. The interface
document gives the outcome at each port.

The minimum length of 1.0 us covers the slowest handshake. A reset in the
front-end domain must cross to the core and back, about three cycles of
`clk_fe` (61.1 ns in func_lo) and three of the core clock each way, which
is under 0.5 us.

Scan and clock gating
---------------------

Every register is a scan flop. Chains never mix clock domains, so no
lock-up latch is needed, and no chain ends on a synchronizer's first stage.
Each partition has four chains (`scan_in[3:0]`, `scan_out[3:0]`) and the top
has eight of its own. The scan ports are declared in the RTL, with the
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

The die is about 3,890 x 1,900 um, with its long side east-west along the
recorder bus.

.. list-table::
   :header-rows: 1

   * - Region
     - Place
   * - partitions, 1,870 x 680 um
     - the four corners: `u_channel0` south-west (R0), `u_channel1`
       south-east (MY), `u_channel2` north-west (MX), `u_channel3`
       north-east (R180)
   * - band, full width, 540 um high
     - between the partition rows: all top logic and top SRAMs
   * - south and north channels, 150 um wide
     - between the partitions. The south one carries the front-end and
       clock pins and holds `fe_capture`. The north one carries the AHB pins
       and their port registers.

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
handoff registers arrive within 300 ps of their mean. The `clk_fe` tree is
kept under 0.8 ns, because the front-end input has only 1.0 ns of minimum
delay at the pin.

Power
-----

Partitions have Metal1 rails, Metal5 straps over the SRAMs (whose supply
pins are on Metal4) and TopMetal1 vertical straps that are the partition's
supply pins. The top has TopMetal2 horizontal straps over the whole die,
joined to the partitions' TopMetal1, and TopMetal1 straps over the band and
channels. TopMetal2 straps wider than 5 um keep 5 um between them (the
kit's TM2.bR rule). The static IR drop limit of 3% per rail is shared as
1.5% in each partition and 1.5% in the top, because the drops add.
