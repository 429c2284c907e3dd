Interface
=========

This document gives what is seen at the ports and the registers of
Wareham-ACQ (`wareham_acq`) and of its search-channel partition
(`acq_channel`). You can build a testbench or a reference model from it
alone. All numbers are exact unless they are marked as typical.

It covers releases 1.0 to 1.4 and release 2.0. Releases 1.0 and 1.1
differ only in the range of PROFILE_SHIFT that the profile interpolation
uses, and in what follows from it (Bias search). Release 1.2 adds clock gating and release
1.3 is a new layout. Neither changes what is seen at the ports or
registers, so every statement about release 1.1 also holds for releases 1.2
and 1.3. Release 1.4 adds a replaced-detection flag for each channel to
HANDOFF_STATUS and changes the ID value (Core registers). Everything else
holds for release 1.4 as for release 1.3.

Release 2.0 is a derivative of release 1.4 in which every channel searches
32 delays instead of 20. It changes the delay count and the figures that
follow from it (Delay count), and the ID value. Every statement about
release 1.4 also holds for release 2.0.

Releases 1.5 and 2.1 are releases 1.4 and 2.0 with four repairs, and
keep their ID values. Every statement about release 1.4 holds for release
1.5, and about release 2.0 for release 2.1. Releases 1.0 to 1.4 and 2.0
differ from this document in two places. A capture commanded within a few
`hclk` cycles after the front-end soft reset ends can be accepted and never
end, so that later captures and replay starts are refused until the next
core or front-end reset. After a BIAS_STEP write during a sweep, the biases
not yet tried keep part of the old step (Bias search).

Conventions
-----------

* A core cycle is one period of the selected core clock (`clk_sys` in
  func_hi, `clk_uso` in func_lo).
* Values are unsigned unless they are marked signed (two's complement).
  Sums of frequency words wrap modulo 2^32.
* `>>` on a signed value is an arithmetic shift (a floor division by a
  power of two).
* Register offsets are byte addresses on the AHB-Lite port. Every access
  is a 32-bit word access.

Samples
-------

The front end delivers one 2-bit I and one 2-bit Q sample per rising edge
of `clk_fe`. Bit 1 is the sign (1 is negative) and bit 0 the magnitude
(1 is 3, 0 is 1), so a component takes the values -3, -1, +1 and +3.

A decimated sample is a nibble {I sign, I magnitude, Q sign, Q magnitude}
(bit 3 down to bit 0), with the same coding. The replay port
`replay_sample[3:0]` and the snapshot memory use this nibble.

Decimation
~~~~~~~~~~

`fe_capture` sums D consecutive input values of each component (D is 2,
8 or 20, from `CONTROL.decimation`). The sum S becomes one decimated
component: sign = (S < 0), magnitude = (abs(S) >= 2 D). The decimator runs
without a break from the release of the front-end reset. It is held for
three `clk_fe` edges after the release, so that its first sum already uses
the synchronized decimation factor. A change of `CONTROL.decimation` takes
effect at the next sum boundary.

Snapshot epoch
~~~~~~~~~~~~~~

The epoch counter is a free-running 32-bit count of the rising edges of
`clk_fe`. It counts every edge, whatever the decimation factor, and it is
cleared only by `rst_n`, through a reset synchronizer of its own in
`clk_fe`. The core and front-end soft resets leave it running.

Number the rising edges of `clk_fe` from 1, starting with the first edge
after `rst_n` rises. The synchronizer releases the counter at edge 2, so
the counter holds 0 up to edge 2 and n - 2 after edge n. It wraps modulo
2^32, which takes 104.96 s at 40.92 MHz (func_hi) and 262.40 s at
16.368 MHz (func_lo).

The snapshot epoch (`EPOCH`) is the count after the edge at which the pin
register takes the first input sample of the snapshot, that is, the first
of the D input samples that are summed into the snapshot's sample 0.
While D stays the same, decimated sample k gets the count E0 + D k
(modulo 2^32), where E0 is the count after the edge that takes the
decimator's first input sample. After `rst_n` alone the front-end synchronizer also releases at
edge 2, the decimator takes its first input at edge 5, and E0 is 3.

Tracking keeps a matching count if it counts the rising edges of `clk_fe`
from 0 at the second edge after `rst_n` rises, modulo 2^32. Its count at
the edge that takes a sample at the pins then equals that sample's count
here. Note that `rst_n` is asynchronous to `clk_fe`. If it rises within
the setup and hold window of the synchronizer's first flop, the release
can come one edge later and the two counts differ by one. To avoid this,
release `rst_n` away from the rising edge of `clk_fe`, for example from a
register on the falling edge.

When `test_mode` is 1 the synchronizer passes `rst_n` straight through, as
every reset synchronizer does, and the counter adds one from the first
rising clock edge after `rst_n` rises.

Snapshot
~~~~~~~~

A capture stores 32,768 consecutive decimated samples. Sample n sits in
word w = n / 16 at bits [4 (n mod 16) + 3 : 4 (n mod 16)], so the first
sample of a word is in its least significant nibble. Word w is held in
snapshot bank w[10:9] at address w[8:0].

A replay pass sends samples 0 to 32,767 of the snapshot in order, one per
core cycle, to all four channels at once.

Channel computation
-------------------

A pass of channel c runs with one carrier frequency word F (the last
value loaded by `bias_load` before the pass starts) and the channel's code
configuration. The computation below defines the grid and the peak bit for
bit. `model/acq_model.py` implements it.

Carrier wipe-off
~~~~~~~~~~~~~~~~

The phase of sample n is P(n) = (n F) mod 2^32, so it is 0 for sample 0.
The phase index is p = P(n)[31:29], and the table gives the local carrier.

=====  ==  ==  ==  ==  ==  ==  ==  ==
p      0   1   2   3   4   5   6   7
=====  ==  ==  ==  ==  ==  ==  ==  ==
cos    2   1   -1  -2  -2  -1  1   2
sin    1   2   2   1   -1  -2  -2  -1
=====  ==  ==  ==  ==  ==  ==  ==  ==

For sample components I and Q, the wiped sample is

  WI = I cos + Q sin,    WQ = Q cos - I sin

which lies in -9 to +9.

Code generator
~~~~~~~~~~~~~~

Each channel holds two linear shift registers, A (27 bits) and B (14 bits).
Register r of n bits holds stage 1 in bit 0 and stage n in bit n-1. A step
computes the feedback fb as the exclusive OR of bits k-1 over the taps k of
the polynomial, then r becomes {r[n-2:0], fb}. The output of a register is
bit n-1. Bits of A and B above n are ignored and read as zero.

=====  ==========================  ==========================================  ==========
code   register A (n, taps)        register B (n, taps)                        length L
=====  ==========================  ==========================================  ==========
0      C/A G1: 10, {3, 10}         C/A G2: 10, {2, 3, 6, 8, 9, 10}             1,023
1      L2C CM: 27, {3, 4, 5, 6,    not used                                    20,460
       9, 11, 13, 16, 19, 21,
       24, 27}
2      L5 XA: 13, {9, 10, 12, 13}  L5 XB: 13, {1, 3, 4, 6, 7, 8, 12, 13}       10,230
3      E5a: 14, {1, 6, 8, 14}      E5a: 14, {4, 5, 7, 8, 12, 14}               10,230
=====  ==========================  ==========================================  ==========

A chip counter c runs from 0 to L-1. The code bit is outA XOR outB for
codes 0, 2 and 3. For code 1 (L2C), counter c counts slots: an even slot
carries the code bit outA, an odd slot carries a zero symbol.

The code symbol is +1 for bit 0, -1 for bit 1, and 0 in an L2C odd slot.

At the start of a pass, c = START_CHIP, A = START_STATE_A and
B = START_STATE_B. A generator step does the following.

* If c = L-1: c = 0, A = ZERO_STATE_A, B = ZERO_STATE_B.
* Otherwise c = c + 1 and the registers step, with two exceptions. For code
  1 only A steps, and only when the new c is even. For code 2, when the new
  c is 8,190, A is set to all ones (8191) in place of its step.

START_STATE_A and START_STATE_B are the register contents at START_CHIP,
and ZERO_STATE_A and ZERO_STATE_B those at chip 0, so the processor never
steps the code itself. START_CHIP must be below L. Note that the published
L2C CM initial states are given for another register form, so they must be
converted: the register holds the first 27 chips of the code, chip 0 in bit
26.

Code phase
~~~~~~~~~~

A 32-bit code phase accumulator R is 0 at the start of a pass. Sample n
uses the code symbol of the generator as it stands. After sample n the
accumulator adds CODE_RATE; a carry out of bit 31 steps the generator once.
The nominal CODE_RATE is 2^31 (half a chip a sample).

Delays and correlation
~~~~~~~~~~~~~~~~~~~~~~

Delay d (0 to NUM_DELAYS-1) uses the symbol of sample n-d, and the symbol 0
for n < d. Segment g (0 to 127) holds samples 256 g to 256 g + 255. The
correlator sums are

  SI(d, g) = sum over the segment of WI(n) x symbol(n-d)
  SQ(d, g) = sum over the segment of WQ(n) x symbol(n-d)

Each lies in -2,304 to +2,304 and needs 13 bits.

Delay count
~~~~~~~~~~~

NUM_DELAYS is a constant of `acq_pkg`, and the figures below depend on
it.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Releases 1.0 to 1.5
     - Releases 2.0 and 2.1
   * - NUM_DELAYS, delays d
     - 20, d = 0 to 19
     - 32, d = 0 to 31
   * - delay window, half a chip a delay
     - 10 chips
     - 16 chips
   * - CHANNEL_TAIL_CYCLES = 61 + 32 NUM_DELAYS (Pass timing)
     - 701
     - 1,085
   * - hypothesis period in core cycles (Pass timing)
     - 33,473
     - 33,857
   * - grid words written by a pass (Magnitude and grid)
     - 320, addresses 0 to 319
     - 512, every address from 0 to 511
   * - ping-pong words written per block, two delays a word
     - 320, address 16 s + p for segment s (0 to 31) and pair p (0 to 9)
     - 512, every address
   * - ping-pong writes at each segment end
     - 10
     - 16

The last two rows are accesses to the partition's own SRAMs and are not
seen at its ports.

The delay fields are 5 bits wide in every release: `peak_delay`, bits
[55:51] of the handoff word, BEST_INFO[12:8] and GRID_READ[9:5]. A peak, a
handoff word and BEST_INFO carry a delay from 0 to NUM_DELAYS - 1. In
releases 1.0 to 1.5 no pass writes the grid entries of delays 20 to 31, so
a read of them, through GRID_READ or the grid window, returns a value that
is not defined, and a read through the window ends with OKAY.

Doppler transform
~~~~~~~~~~~~~~~~~

Block b (0 to 3) holds segments 32 b to 32 b + 31. For each block and
delay, x[s] = (SI(d, 32 b + s), SQ(d, 32 b + s)) for s = 0 to 31, and a
radix-2 decimation-in-frequency transform runs in five stages with no
scaling. Stage m (1 to 5) has span h = 32 / 2^m. For each group start
g0 = 0, 2h, 4h and so on below 32, and each i from 0 to h-1:

  a = x[g0 + i],  b = x[g0 + i + h]
  x'[g0 + i]     = a + b
  x'[g0 + i + h] = rot(a - b, i 2^(m-1))

rot((r, j), k) = ((r C(k) + j S(k) + 512) >> 10, (j C(k) - r S(k) + 512) >> 10)

C(k) = floor(1024 cos(2 pi k / 32) + 0.5) and
S(k) = floor(1024 sin(2 pi k / 32) + 0.5), for k = 0 to 15.

After stage 5, bin k is X[k] = x[bitrev5(k)]. A component of X fits in
18 bits signed. Rotation by k = 0 and k = 8 is exact, so hardware may skip
those multiplies.

Magnitude and grid
~~~~~~~~~~~~~~~~~~

M = max(abs(Xr), abs(Xi)) + (min(abs(Xr), abs(Xi)) >> 1).

The grid entry of delay d and Doppler bin k (0 to 31) is the sum of M over
the four blocks. Grid word d 16 + (k mod 16) holds the entry of bin k in
bits [31:0] for k < 16 and in bits [63:32] for k >= 16. Bin k stands for a
Doppler offset of k for k < 16 and k - 32 for k >= 16, in units of the
reciprocal of the block length (8,192 samples).

Peak
~~~~

The grid is written in this order: delay d ascending, and for each delay
m = 0 to 15 with k = bitrev4(m), bin k then bin k + 16. The peak starts at
value 0, delay 0 and bin 0 and takes each entry, in that order, whose value
is greater than the peak's. The peak is reported after the last write.

Channel partition ports
-----------------------

All ports are timed on `clk_core`. Every input is registered at the
partition edge and every output comes from a register.

=====================  ===  ===================================================
port                   dir  function
=====================  ===  ===================================================
clk_core               in   core clock
rst_core_n             in   core reset, active low, asserted asynchronously,
                            released on a rising edge of `clk_core`
replay_sample[3:0]     in   sample nibble
replay_valid           in   a sample is present
replay_start           in   with replay_valid, marks sample 0 of a pass
cfg_write              in   configuration write strobe, one cycle
cfg_addr[3:0]          in   configuration register
cfg_wdata[31:0]        in   configuration data
cfg_rdata[31:0]        out  grid read data
cfg_rvalid             out  one cycle, cfg_rdata is valid
bias_freq[31:0]        in   carrier frequency word for the next pass
bias_load              in   one cycle, load bias_freq and arm the channel
peak_valid             out  one cycle, at the last grid write of a pass
peak_value[31:0]       out  peak value of the last completed pass
peak_delay[4:0]        out  its delay
peak_bin[4:0]          out  its Doppler bin
channel_busy           out  armed or running a pass
scan_in[3:0]           in   scan chain inputs (stitched in the layout)
scan_out[3:0]          out  scan chain outputs (low in the RTL)
scan_en                in   scan shift enable, also the clock gates' test enable
=====================  ===  ===================================================

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

========  =============  ======================================================
cfg_addr  name           bits
========  =============  ======================================================
0         CODE_MODE      [1:0] code (table above)
1         CODE_RATE      [31:0]
2         START_CHIP     [14:0]
3         START_STATE_A  [26:0]
4         START_STATE_B  [13:0]
5         ZERO_STATE_A   [26:0]
6         ZERO_STATE_B   [13:0]
7         GRID_READ      [9:5] delay, [4:0] bin; a write reads that entry
========  =============  ======================================================

Addresses 8 to 15 are ignored. A write to registers 0 to 6 while the
channel is busy aborts the armed or running pass: no peak is reported for
it and the channel is idle afterwards. Registers 0 to 6 reset to 0.

A GRID_READ write returns the entry on cfg_rdata. cfg_rvalid rises at the
GRID_READ_LATENCY-th rising edge after the edge at which the partition's
input register captures the write, and stays high for one cycle. While the
channel is busy the result is 0. cfg_rdata holds the last value read.

A pass takes 32,768 consecutive samples: `replay_valid` must stay high from
`replay_start` to the end of the pass. A `bias_load` and an aborting
configuration write in the same cycle leave the channel armed.

Pass timing
~~~~~~~~~~~

Take edge 0 as the rising edge at which the partition's input register
captures `replay_start` = 1.

* A `bias_load` captured at the partition's input register at or before
  edge -1 arms the channel for that pass, and its `bias_freq` is the pass's
  word F. A `bias_load` captured at edge 0 or later, while the pass runs,
  aborts the pass and arms the channel for the next one.
* If the channel is not armed at edge 0, it ignores that pass.
* The phase accumulator adds F for the first time at edge 1.
* `peak_valid` rises at edge 32,767 + CHANNEL_TAIL_CYCLES, the same edge at
  which the last grid word is written. `peak_value`, `peak_delay` and
  `peak_bin` change on that edge only and hold until the next
  `peak_valid`.
* `channel_busy` is high from the edge after an arming `bias_load` is
  captured to the edge of `peak_valid`, or of an abort.

The top starts the next pass so that its `replay_start` is captured at
edge G + 5, where G is the edge of `peak_valid`. The bias loop then takes 6
edges, from the last grid write (edge G) to the first accumulate with the
new word (edge G + 6):

====  =========================================================
edge  register
====  =========================================================
G     last grid write, peak registers, peak_valid
G+1   top capture register next to the partition
G+2   bias_ctrl decision and next bias word
G+3   top output registers: bias_freq, bias_load
G+4   partition input registers
G+5   NCO frequency register; replay_start at the input register
G+6   first phase accumulate with the new word
====  =========================================================

The hypothesis period, from one `replay_start` to the next, is
32,772 + CHANNEL_TAIL_CYCLES core cycles. CHANNEL_TAIL_CYCLES and
GRID_READ_LATENCY are constants of `acq_pkg`. GRID_READ_LATENCY is 4 in
every release, and CHANNEL_TAIL_CYCLES and the period of each release are
given in Delay count.

Top-level ports
---------------

====================  ===  =====  ==================================================
port                  dir  clock  function
====================  ===  =====  ==================================================
clk_sys               in          115 MHz core clock source
clk_uso               in          61.38 MHz core clock source
clk_fe                in          front-end sample clock
clk_trk               in          tracking clock, 100 MHz
hclk                  in          AHB clock, 50 MHz
scan_clk              in          scan clock, 25 MHz
rst_n                 in          core and front-end reset, active low
hresetn               in          AHB reset, active low
trk_rst_n             in          tracking reset, active low
fe_i[1:0], fe_q[1:0]  in   fe     samples, on the rising edge of clk_fe
hsel ... hready       in   hclk   AHB-Lite slave inputs
hrdata[31:0]          out  hclk   AHB-Lite read data
hreadyout, hresp      out  hclk   AHB-Lite response
irq                   out  hclk   interrupt, active high, level
handoff_data[63:0]    out  trk    detection word
handoff_valid         out  trk    word valid
handoff_ready         in   trk    tracking takes the word
recorder_in[128:0]    in   trk    recorder bus from tracking
recorder_out[128:0]   out  trk    recorder bus, two clk_trk cycles later
scan_in[23:0]         in   scan   scan chain inputs
scan_out[23:0]        out  scan   scan chain outputs
scan_en               in          scan shift enable
test_mode             in          test mode: scan_clk clocks every register
====================  ===  =====  ==================================================

Scan chains 0 to 15 run through the partitions (chain 4 c + k is chain k of
`u_channel<c>`), and chains 16 to 23 are the top's own. In the RTL the
scan outputs of the top's own chains are tied low.

Recorder bus
~~~~~~~~~~~~

`recorder_out` equals `recorder_in` delayed by exactly two rising edges of
`clk_trk`. Both stages hold zero while the tracking domain is in reset.

Handoff port
~~~~~~~~~~~~

A word is transferred at each rising edge of `clk_trk` at which
`handoff_valid` and `handoff_ready` are both high. `handoff_valid` and
`handoff_data` change only after a rising edge of `clk_trk`, and a valid
word stays until it is taken. Words leave in the order in which detections
are made, apart from a detection in the cycle in which its channel's
waiting word enters the queue (Requests that meet). Detections of several
channels on the same cycle enter in channel order, channel 0 first.

=======  ===============================================
bits     field
=======  ===============================================
[63:58]  PRN (the channel's PRN register)
[57:56]  channel
[55:51]  delay of the peak
[50:46]  Doppler bin of the peak
[45:40]  bias index of the pass
[39:32]  zero
[31:0]   snapshot epoch
=======  ===============================================

The queue holds four words. A detection that finds it full waits in its
channel (one word a channel) and enters when space is free. The time from
a transfer to a waiting word entering the queue is free. A later
detection of the same channel replaces its waiting word, and the earlier
word never reaches tracking. HANDOFF_STATUS shows the waiting words, and in
release 1.4 also which channels lost a word this way.

A core reset closes the port only once it has crossed into `clk_trk`. After
the core soft reset is set, words that were already queued can still be
transferred on up to four rising edges of `clk_trk`. The last such transfer
came 37.2 ns after the `hclk` edge that set RESET_CONTROL bit 0 in the
``handoff_hold`` case of the reset hold test (`tests/reset_hold`), on
releases 1.1 and 1.2. Every word transferred then is a queued word, in
queue order, and each is transferred once. After that `handoff_valid` stays
low until the core domain has left reset, and the words still queued are
lost. `rst_n` reaches the tracking side through the same synchronizer, but
that case was not measured. This holds for every release.

Bias search
-----------

A sweep of channel c is started by `SWEEP_CMD.start`. The top first forms
the model frequency word

  Fm = BASE_FREQ + E

where E interpolates the channel's profile at the snapshot epoch. With
delta = EPOCH - PROFILE_START (modulo 2^32), s = PROFILE_SHIFT limited to
the release's largest shift (table below), j = delta >> s and
f = delta - (j << s). If j > 15, the clamp sets j = 15 and f = 2^s - 1.
Profile entry 16 c + j holds V (bits [31:0], signed) and slope (bits
[63:32], signed), and

  E = V + ((slope x f) >> s)   (signed, taken modulo 2^32)

PROFILE_START is an epoch count, so a segment is 2^s cycles of `clk_fe`
and the slope is the change of E over one segment. The largest shift and
the span of a channel's 16 segments at that shift depend on the release.

.. list-table::
   :header-rows: 1
   :widths: 16 22 26 36

   * - Release
     - s
     - Clamp
     - Span at the largest s
   * - 1.0
     - 0 to 24, PROFILE_SHIFT above 24 is taken as 24
     - at every s, when j > 15
     - 2^28 cycles: 6.56 s at 40.92 MHz (func_hi), 16.4 s at 16.368 MHz
       (func_lo)
   * - 1.1
     - 0 to 28, PROFILE_SHIFT above 28 is taken as 28
     - at s = 0 to 27, when j > 15. None at s = 28, where j never
       exceeds 15.
     - 2^32 cycles, the whole wrap of the epoch counter: 104.96 s in
       func_hi, 262.40 s in func_lo

Where the clamp acts, E holds the end value of segment 15 past the end of
segment 15, and also before PROFILE_START, where delta wraps to a count
near 2^32. You must move PROFILE_START and reload the profile before the
epoch leaves the span, which in release 1.0 means at least once every
6.56 s in func_hi and every 16.4 s in func_lo.

At s = 28 in release 1.1 there is no clamp, and the profile repeats every
2^32 edges of `clk_fe`. An epoch before PROFILE_START falls in a late
segment and does not hold the end value. For example, with PROFILE_START
40,920,000 edges (one second in func_hi) ahead of the epoch, delta is
4,254,047,296, so j = 15 and f = 227,515,456 (0.848 of the segment). Set
PROFILE_START at or before the first epoch that the profile must serve. An
occultation that lasts longer than 104.96 s in func_hi still needs one
move of PROFILE_START and a reload of the profile.

The interpolator in `bias_ctrl` forms the model word of one sweep at a
time and takes s + 11 core cycles for it: at most 35 in release 1.0 and
39 in release 1.1. Sweeps started together are served in turn, so four
sweeps started together at s = 28 take 4 x 39 = 156 cycles in all. The
word is formed once, at the start, so only the first pass of a sweep waits
for it.

The bias of index i is o(i) = 0, +1, -1, +2, -2 and so on (i odd gives
+(i+1)/2, i even gives -(i/2)), and the pass of index i runs at
F = Fm + o(i) BIAS_STEP.

The start loads index 0 through `bias_freq` and `bias_load`, aborting any
pass of that channel, and the channel waits for the next `replay_start`.
At each `peak_valid`:

* if peak_value >= THRESHOLD, the sweep ends as detected and a handoff word
  is queued;
* otherwise the best peak is kept (a later peak replaces it only if it is
  greater; a detecting pass does not change it); if i + 1 < BIAS_COUNT, index i + 1 is loaded at once (edge G+3);
  otherwise the sweep ends with no detection and the best peak stays in
  BEST_PEAK and BEST_INFO.

The end of a sweep sets IRQ_STATUS.sweep_done[c], and a restart does not
set it. `SWEEP_CMD.stop` ends a sweep at once with no result, and also sets
sweep_done. The channel's armed or running pass still runs to its end and
writes the grid. Until then a grid read ends with ERROR, and the peak of
that pass is discarded. Where start and stop are written together, start
wins. A write to a channel's configuration registers 0 to 6 during a sweep
restarts the sweep as a start does. A peak of a pass that started before
the latest start or stop is discarded. BIAS_COUNT = 0 is taken as 1.
When a replay starts, its first pass waits for the bias 0 load of every
sweep already started, and later passes keep their period.

Registers
---------

Every register resets to 0 unless stated. Writes to read-only registers
and to the reserved bits are ignored. A read of a write-only register
returns 0 with OKAY.

Core registers
~~~~~~~~~~~~~~

These are reached through the AHB-to-core handshake. While the core domain
is in reset, an access to them, or one already waiting, ends with an
ERROR response.

======  ===============  ====  ==============================================
offset  name             type  bits
======  ===============  ====  ==============================================
0x000   ID               RO    0x5741_0200 in releases 2.0 and 2.1,
                               0x5741_0101 in releases 1.4 and 1.5,
                               0x5741_0100 in releases 1.0 to 1.3
0x004   CONTROL          RW    [0] clock select (0 clk_sys, 1 clk_uso);
                               [5:4] decimation (0: 2, 1: 8, 2: 20, 3: 2),
                               read back as written
0x008   COMMAND          WO    [0] capture, [1] replay start, [2] replay stop
0x00C   STATUS           RO    [0] capturing, [1] snapshot valid,
                               [2] replaying, [3] capture aborted,
                               [4] command refused, [5] core clock is clk_uso
0x010   EPOCH            RO    snapshot epoch
0x014   IRQ_STATUS       RW1C  [0] capture done, [1] capture aborted,
                               [7:4] sweep done, channel 0 to 3
0x018   IRQ_ENABLE       RW    as IRQ_STATUS
0x01C   HANDOFF_STATUS   RO    [3:0] words waiting, channel 0 to 3;
                               [7:4] replaced, channel 0 to 3 (release 1.4)
0x100   channel 0 bias   RW    see below, channel c at 0x100 + 0x40 c
0x400   channel 0 cfg    WO    cfg_addr a at 0x400 + 0x40 c + 4 a
======  ===============  ====  ==============================================

Channel bias registers, at 0x100 + 0x40 c:

======  =============  ====  ==================================================
offset  name           type  bits
======  =============  ====  ==================================================
0x00    BASE_FREQ      RW    [31:0]
0x04    BIAS_STEP      RW    [31:0]
0x08    BIAS_COUNT     RW    [5:0]
0x0C    THRESHOLD      RW    [31:0]
0x10    PRN            RW    [5:0]
0x14    PROFILE_START  RW    [31:0]
0x18    PROFILE_SHIFT  RW    [4:0]; the interpolator takes values above 24
                             as 24 in release 1.0, and above 28 as 28 in
                             release 1.1
0x1C    SWEEP_CMD      WO    [0] start, [1] stop
0x20    SWEEP_STATUS   RO    [0] running, [1] detected, [2] no detection,
                             [13:8] index of the current or last pass
0x24    BEST_PEAK      RO    best peak value of the sweep
0x28    BEST_INFO      RO    [21:16] index, [12:8] delay, [4:0] bin
0x2C    MODEL_FREQ     RO    Fm, left unchanged by a stop before the word
                             is formed
======  =============  ====  ==================================================

A start clears SWEEP_STATUS[2:1], BEST_PEAK and BEST_INFO. A stop leaves
them.

`irq` is high while any bit of IRQ_STATUS AND IRQ_ENABLE is 1. It is
synchronized into `hclk`, so it follows the register within one core
cycle and three `hclk` cycles.

HANDOFF_STATUS
~~~~~~~~~~~~~~

Bit c is 1 while a word of channel c waits in its channel for space in the
queue (Handoff port).

In release 1.4 bit 4 + c is the replaced flag of channel c. It is set in
the core cycle in which a detection of channel c finds the earlier word of
channel c still waiting. The new word takes the waiting word's place, and
the earlier word is lost whether or not the queue takes a word in that
cycle, so the flag is set in both cases. The flag stays set until one of
these clears it:

* a restart of channel c, which is a sweep start of channel c or a write to
  its configuration registers 0 to 6 while its sweep runs. This is the
  condition that clears SWEEP_STATUS[2:1], and the flag clears on the same
  edge.
* the core reset, from `rst_n` or the core soft reset (Resets).

A SWEEP_CMD stop leaves the flag as it is, as it leaves SWEEP_STATUS[2:1].
A set and a clear in the same core cycle leave the flag set. A read has no
side effect, and no interrupt is raised. Words lost to a reset are not
flagged. In releases 1.0 to 1.3 bits [7:4] read 0.

When you find a flag set, a detection of that channel did not reach
tracking, so sweep the channel again. The start clears the flag.

Commands
~~~~~~~~

Where a write sets several command bits, only one acts: stop first, then
capture, then replay start.

* capture: refused while a capture or a replay runs (STATUS.command
  refused is set, and cleared by the next accepted command). An accepted
  capture clears STATUS.capture aborted. Otherwise
  STATUS.snapshot valid clears, the capture starts at a decimated sample
  after the command (the delay is free, and EPOCH gives its first input
  sample) and ends after 32,768 samples with snapshot valid set and
  IRQ_STATUS.capture done. STATUS.capturing reads 1 once the write of an
  accepted capture has completed.
* replay start: refused while a capture runs, without a valid snapshot, or
  while a replay runs. Otherwise passes follow one another with the
  hypothesis period until a replay stop.
* replay stop: no pass starts after it. A running pass completes, and
  STATUS.replaying stays set until the end of its hypothesis period.

Memory windows
~~~~~~~~~~~~~~

================================  ===============================================
offset                            contents
================================  ===============================================
0x4000 + 0x1000 c + 4 (32 d + k)  grid entry (d, k) of channel c, RO
0x8000 + 8 w (+4)                 snapshot word w, bits [31:0] (+4: [63:32]), RW
0xC000 + 8 j (+4)                 profile entry j, bits [31:0] (+4: [63:32]), RW
================================  ===============================================

A grid read while the channel is busy, and a snapshot access while a
capture or a replay runs, end with ERROR. A profile access waits while
`bias_ctrl` reads the profile for a sweep start. A write to one half of a
64-bit word leaves the other half unchanged. A snapshot write while no
capture or replay runs leaves STATUS.snapshot valid set.

AHB-domain registers
~~~~~~~~~~~~~~~~~~~~

These are in the `hclk` domain, cleared only by `hresetn`, and never pass
the core handshake.

======  ==============  ====  ================================================
offset  name            type  bits
======  ==============  ====  ================================================
0x800   RESET_CONTROL   RW    [0] core soft reset, [1] front-end soft reset
0x804   RESET_STATUS    RO    [0] core domain in reset, [1] front-end domain
                              in reset, [2] tracking domain in reset
======  ==============  ====  ================================================

A soft reset is held for as long as its bit is 1.

AHB-Lite
~~~~~~~~

The slave takes single transfers and bursts (each beat is a single
access), 32-bit only. A transfer with hsize other than 2, or to an address
outside the map above, ends with ERROR (two cycles, as AHB-Lite defines).
An access to a core register or window holds `hreadyout` low until the
core answers. haddr[31:16] is ignored.

Resets
------

`rst_n` resets the core and front-end domains, `hresetn` the AHB domain
and `trk_rst_n` the tracking domain. Each is asserted asynchronously and
released through a synchronizer in its own clock. The tracking domain
leaves reset at the second rising edge of `clk_trk` after `trk_rst_n`
rises, or the third where the pin rises close to an edge. The core soft
reset acts as `rst_n` on the core domain alone, the front-end soft reset on
the front-end domain alone. The epoch counter is the exception, because only
`rst_n` clears it.

Every reset and soft reset must stay asserted for at least 1.0 us, and
every clock must run while it is asserted.

Each crossing (front-end words, AHB requests, handoff queue) is reset from
both sides. When one side enters reset, the other side first closes in its
own clock (it stops presenting or taking transfers), and only then is the
shared pointer or toggle cleared. Transfers in flight are lost. While the
logic behind a port is in reset, that port takes no transfer, with one
exception at the handoff port:

* AHB accesses to core registers and windows end with ERROR, a waiting one
  too;
* `handoff_valid` stays low while the tracking domain is in reset. After
  the core domain enters reset, queued words can still be taken until the
  reset has crossed into `clk_trk` (Handoff port);
* front-end samples are dropped;
* the recorder stages hold zero.

A core reset stops every sweep and the replay, and clears the snapshot's
valid flag. It leaves the snapshot memory's content undefined. A channel's
grid keeps its last pass if the channel was idle, and is undefined after a
reset that stops a pass until the next pass ends. The profile keeps its
content through every reset, apart from the word of a profile write that
`rst_n` ends with ERROR, which is undefined. In releases 1.0 to 1.4 and
2.0 such a write may change another word of the profile instead. A front-end reset during a capture aborts it: the core returns
to idle, STATUS.capture aborted and IRQ_STATUS.capture aborted are set,
and replay is refused until a new capture completes.

When `test_mode` is 1, every reset synchronizer passes its pin reset
straight through, and the soft resets have no effect.

A grid read that the channel does not answer within 64 core cycles ends
with ERROR.

Handoff queue and replaced flags
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives what each reset, asserted alone, does to the words in the
queue, the words waiting in their channels and the replaced flags of
release 1.4. Resets asserted together clear what each of them clears. A
HANDOFF_STATUS read in the first core access accepted after the reset ends
(First core access after a reset) shows the flags and the waiting words as
the table gives them, with one exception. After `trk_rst_n` the queue
reopens in the core domain a few cycles after the tracking domain leaves
reset. The kept words then enter it one per core cycle, earliest detection
first, so a read at that time may find any of the later ones still
waiting.

.. list-table::
   :header-rows: 1
   :widths: 22 30 24 24

   * - Reset
     - Words in the queue
     - Waiting words
     - Replaced flags (release 1.4)
   * - `rst_n`, core soft reset
     - Lost, apart from those that leave while the reset crosses into
       `clk_trk` (Handoff port)
     - Cleared
     - Cleared
   * - `hresetn`
     - Kept
     - Kept
     - Kept
   * - front-end soft reset
     - Kept
     - Kept
     - Kept
   * - `trk_rst_n`
     - Lost
     - Kept, and they enter the queue after the tracking domain leaves
       reset
     - Kept. The lost words set no flag.

In release 1.3 and earlier the queue and the waiting words behave as the
table says, and there are no flags.

First core access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AHB slave learns that the core domain is out of reset through a
synchronizer in `hclk`, so a core access is accepted from a fixed `hclk`
edge after each release. An accepted access holds `hreadyout` low until
the core answers and then completes with OKAY and its data. An access that
finds the core domain in reset ends with ERROR after one wait cycle:
`hreadyout` is low for two cycles and `hresp` is high in the second.

In the table, edge n is the n-th rising edge of `hclk` after the event,
and an access is placed by the edge that samples its address phase.

.. list-table::
   :header-rows: 1
   :widths: 18 30 20 32

   * - Reset
     - Event
     - First accepted access
     - Earlier accesses
   * - `hresetn`
     - `hresetn` rises
     - edge 4
     - Edges 1 and 2 are not seen by the slave. They complete with OKAY and
       no wait cycle, a read returns 0 and a write has no effect. Edge 3
       ends with ERROR after one wait cycle.
   * - `rst_n`
     - the fourth rising edge of `clk_sys` after `rst_n` rises, at which
       the core domain leaves reset
     - edge 2
     - ERROR
   * - core soft reset
     - the edge that ends the data phase of the write that clears
       RESET_CONTROL bit 0
     - the same edge, that is, an access right behind the write
     - ERROR while bit 0 is set
   * - front-end soft reset, `trk_rst_n`
     - none
     - every edge, because these resets do not stop core accesses
     - none

When `hresetn` and `rst_n` are released together, the later of their two
edges applies.

After the write that clears the core soft reset, the slave waits up to 15
`hclk` cycles for the core domain. Count the edges from the edge that ends
the clearing write. The waiting access is accepted if the slave sees the
core out of reset (edge 2 of the `rst_n` row) no later than edge 15.
Otherwise, for example while `rst_n` is still low, it ends with ERROR:
`hresp` rises after edge 16 and the transfer ends at edge 18. A write that
leaves bit 0 set does not open this wait, and an access right behind it
ends with ERROR after one wait cycle. An access right behind the write
that sets bit 0 also ends with ERROR, after at most four wait cycles.

Clock switch
------------

A write of CONTROL.clock select moves the core clock to the other source.
The output of the clock mux stops low for a few cycles of each source and
never has a high or low phase shorter than 4.3 ns. STATUS bit 5 follows
once the switch is complete. Searches continue through a switch and give
the same grids.

Requests that meet
------------------

Two requests meet when they reach one register, memory, queue or clock in
the same core cycle, or while the first of them is still being served. The
table gives the outcome of each such case. Where the order is free, either
request can act first, so you must not rely on one outcome. The AHB slave
holds `hreadyout` low until the core answers, so it passes one access at a
time to the core and two AHB accesses never meet there. The last column
names the bench run that shows the case.

.. list-table::
   :header-rows: 1
   :widths: 17 29 38 16

   * - Resource
     - Requests
     - Outcome
     - Tested by
   * - COMMAND
     - Several command bits in one write
     - Only one acts, in the order stop, capture, replay start. The others
       are ignored and are not refused.
     - ``test=collisions``
   * - COMMAND
     - Capture or replay start while a capture runs, while a replay runs or
       in the last pass after a replay stop, and replay start without a
       valid snapshot
     - Refused. STATUS.command refused is set and nothing else changes.
     - ``test=capture``, ``test=workload``, ``test=registers``,
       ``test=collisions``
   * - COMMAND
     - Replay stop while no replay runs, or during a capture
     - Accepted. It only clears STATUS.command refused, and a capture goes
       on.
     - ``test=collisions``
   * - COMMAND, front-end reset
     - Capture while the front-end domain is in reset
     - Accepted and aborted in the next core cycle. STATUS shows capture
       aborted, snapshot valid is clear and IRQ_STATUS.capture aborted is
       set.
     - ``test=collisions``
   * - Snapshot memory, front-end reset
     - The front-end reset is seen in the core cycle that stores the last
       word of a capture
     - The capture completes and is also marked aborted. Snapshot valid,
       STATUS.capture aborted and both capture bits of IRQ_STATUS are set.
     - Not tested, because this one cycle cannot be chosen from the pins.
   * - Snapshot window
     - Access while a capture or a replay runs
     - ERROR, and the memory is not accessed.
     - ``test=capture``, ``test=workload``
   * - Profile window
     - Access while the interpolator reads the profile for a sweep start
     - The access waits for the read and then completes.
     - ``test=registers``
   * - Profile window
     - Write to the entry that a starting sweep is about to read
     - The order is free. MODEL_FREQ is formed from the old or the new
       entry, so write the profile before the start.
     - Not tested (order free)
   * - Grid window
     - Read while the channel is armed or running a pass
     - ERROR.
     - ``test=registers``
   * - Grid window, `bias_load`
     - Read that meets the bias 0 load of a sweep start on that channel
     - ERROR, or OKAY with the entry as it stood before the load. The read
       never returns a value of the new pass.
     - ``test=collisions``
   * - IRQ_STATUS
     - Write-one-to-clear in the core cycle in which an event sets the
       same bit
     - The event wins and the bit stays set. A bit written with 0 does not
       change.
     - Not tested, because the write cannot be placed on a chosen core
       cycle from the pins.
   * - CONTROL clock select
     - Write while a clock switch is still in progress
     - Cannot happen. The core takes the next access only on an edge of the
       new source, after the switch. Writes in quick succession switch in
       turn, and the core clock ends on the source written last. An access
       during a switch waits while the core clock is stopped.
     - ``test=collisions``
   * - CONTROL decimation
     - Write during a capture
     - The order is free. The new factor acts from the next sum boundary,
       so the snapshot can hold samples of both factors. Write it before
       the capture command.
     - Not tested (order free)
   * - BIAS_STEP, BIAS_COUNT, THRESHOLD
     - Write during a sweep
     - The value is used from the decision at the end of the running pass.
       A new BIAS_STEP moves only the biases that are not yet tried.
     - ``test=collisions`` (THRESHOLD)
   * - BASE_FREQ, PROFILE_START, PROFILE_SHIFT
     - Write during a sweep
     - These are read only while the model word of a start is formed. A
       write in that time may or may not act (order free), and a later one
       acts at the next start. Read MODEL_FREQ to see the word in use.
     - Not tested (order free)
   * - PRN
     - Write while a handoff word of the channel waits, or during a sweep
     - A handoff word carries the PRN of the moment of its detection, and a
       waiting word keeps it.
     - ``test=collisions``
   * - SWEEP_CMD
     - Start and stop in one write
     - Start wins.
     - ``test=collisions``
   * - SWEEP_CMD
     - Stop of a channel that runs no sweep
     - No effect. sweep_done is not set, and SWEEP_STATUS keeps the result
       of the last sweep.
     - ``test=collisions``
   * - SWEEP_CMD, peak
     - Start or stop in the core cycle of the channel's decision on a peak
     - The start or stop wins. The peak is discarded and no handoff word
       is made.
     - Not tested at that cycle, which cannot be chosen from the pins.
       ``test=noise`` restarts and stops sweeps mid-pass.
   * - Channel configuration
     - Write to registers 0 to 6 while the channel is armed or running
     - The pass is aborted with no peak, and a running sweep restarts from
       bias 0.
     - ``test=noise``
   * - Channel configuration, `bias_load`
     - Aborting configuration write and `bias_load` captured at the
       partition on the same edge
     - The channel stays armed (see Pass timing).
     - Not tested at that edge, which cannot be chosen from the pins.
   * - Replay, interpolator
     - Replay start while started sweeps still wait for their bias 0 words
     - The first pass waits until every started sweep has loaded bias 0.
       The interpolator serves the sweeps in turn, s + 11 core cycles
       each (Bias search).
     - ``test=collisions``; in release 1.1 the ECO's ``test=collisions``
       times four starts at s = 28 against two (2 x 39 core cycles
       later), and its ``test=workload`` starts four sweeps at s = 28
       with the replay and checks the period of the later passes
   * - Replay, `bias_load`
     - Sweep start while a replay runs
     - The passes keep their period and do not wait. The channel runs the
       first pass whose `replay_start` reaches its input register after the
       `bias_load` of bias 0. A `bias_load` captured on the same edge as
       `replay_start` arms the channel for the pass after (see Pass
       timing).
     - ``test=collisions`` (loads 4 core cycles before and 7 after a pass
       start)
   * - Handoff queue
     - Detection while the queue holds four words
     - The word waits in its channel (HANDOFF_STATUS) and enters when
       tracking takes a word.
     - ``test=resets``, ``test=collisions``
   * - Handoff queue
     - Detection of a channel whose word still waits
     - The new word replaces the waiting one and leaves after every word
       that was detected before it. In release 1.4 the channel's replaced
       flag is set (HANDOFF_STATUS).
     - ``test=collisions``, and in release 1.4 ``test=replaced_flags`` for
       every channel
   * - Handoff queue
     - Detection in the cycle in which the channel's waiting word enters
       the queue
     - The new word enters the queue in place of the waiting one, which is
       lost, so it leaves ahead of any word of another channel that was
       detected before it and still waits. The channel has no word left
       waiting. Tracking receives the new word once. In release 1.4 the channel's replaced flag is set.
     - Not tested from the pins, where this cycle cannot be chosen. The
       unit test ``tests/replaced_flags`` drives it for the flag.
   * - HANDOFF_STATUS replaced flag, sweep restart (release 1.4)
     - A detection of channel c that replaces its waiting word, and a
       restart of channel c (a start, or a configuration write to its
       running sweep), in the same core cycle
     - The flag is set, because a set wins over a clear. The restart still
       clears SWEEP_STATUS[2:1] on the same edge and begins the sweep at
       bias 0, and the new word takes the replaced word's place in its
       channel and leaves after every word detected before it. From the
       pins this cycle can only be chosen by timing a SWEEP_CMD start
       against the detection. A start one core cycle earlier discards the
       peak (row "SWEEP_CMD, peak"), and one cycle later it clears the flag
       after the set.
     - ``test=replaced_flags``, which moves the start write across
       the detection cycle in steps of a fraction of a core cycle and
       needs at least one trial with the word replaced and the flag set.
       ``tests/replaced_flags`` drives the same cycle directly.
   * - HANDOFF_STATUS (release 1.4)
     - Read in the core cycle in which a detection sets a replaced flag
     - The read returns the flag as it stood before the set, and the next
       read returns 1.
     - Not tested at that cycle, which cannot be chosen from the pins.
   * - Handoff queue and replaced flags, resets
     - A reset of one domain while words are queued or waiting and flags
       are set
     - As in the table of Resets, "Handoff queue and replaced flags".
     - ``test=flag_resets`` and the end of ``test=replaced_flags``
       (release 1.4), each reset alone in mid-traffic, with a
       HANDOFF_STATUS read in the first access after the reset ends
   * - Handoff queue
     - Detections of several channels in one cycle
     - They enter in channel order, channel 0 first.
     - ``test=workload``, ``test=resets``
   * - RESET_CONTROL
     - Write while a core access waits
     - Cannot happen, because the waiting access holds the bus. After the
       core soft reset is set, a core access ends with ERROR, and an access
       in the first cycle after the clearing write waits and completes (see
       Resets).
     - ``test=resets``
   * - Handoff port, core soft reset
     - `handoff_ready` high, with words queued, around the edge that sets
       the core soft reset
     - The queued words can still leave while the reset crosses into
       `clk_trk`, in queue order and once each (Handoff port). No other
       word is sent.
     - ``tests/reset_hold`` (``handoff_hold``)
   * - AHB port, `rst_n`
     - `rst_n` asserted while a core access waits
     - ERROR, or OKAY with the value from before the reset if the core had
       answered.
     - ``test=capture``, ``test=noise``
   * - AHB port, `hresetn`
     - `hresetn` asserted during a core write
     - The write lands whole or not at all, and the core does not run it
       twice.
     - ``test=capture``
