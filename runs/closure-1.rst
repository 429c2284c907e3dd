Closure to sign-off
===================

The layout that the first full sign-off left open was taken to SIGNOFF PASS
at both levels. This record gives each class of violation, its cause, the
fix and the figures before and after. "Before" figures are from the runs of
``signoff-1.rst`` and ``mux-phase.rst``; "after" figures are from the
release run (``release-1.rst``), whose layout is the one that the last
working runs of this record reached.

Crossings at the top
--------------------

Sign-off failed two crossings. The hclk chain ended on a held AHB data
register (``u_ahb_regs.request_write``) and the 2-flop clk_uso chain on the
clock mux's synchronizer (``u_clock_mux.u_uso_sync.q``), so both drove
``scan_out`` in the functional modes.

The stitcher (``flow/scan_stitch.tcl``) now finds by query the registers
that must not end a chain: a D input whose fan-in comes from another
domain's register or from a constant alone (a synchronizer's first stage or
a reset synchronizer, behind repair buffers too), a D fed straight from
such a stage, and a Q whose fan-out reaches another domain's register or a
reset pin (held data, toggles, pointers and closed flags). Each chain ends
on the nearest other register. A domain with no such register, the clock
mux's two clk_uso flops, leads the chain that starts nearest to it through
a lockup latch (``scan_lockup_clk_uso``, ``sg13g2_dllrq_1``, open while
clk_uso is low, reset tied off), in data order so that the first stage
feeds only the second. The first attempt put the pair in placement order,
and crossings failed on the first stage feeding the latch.

The one-cell clock delay that the top's tree stage had put on the clk_uso
synchronizers, to pass the port register check in func_lo, is gone: with
the pair no longer at a chain end, sign-off's clocks check passes without
it.

===========================  =======================  ===================
item                         before                   after
===========================  =======================  ===================
crossings (top)              2 of 20 items fail       18 of 18 pass
chains ending on a crossing  2 (scan_out[16], [22])   0
clock delay on clk_uso sync  1 cell                   none
===========================  =======================  ===================

Flat timing
-----------

The project's flat check read -0.130 ns of setup in func_hi at the slow
corner where sign-off, against the partition's Liberty view, read
+0.025 ns. The 20 worst flat paths were all inside the top (from
``u_bias_ctrl.g_channel[1].u_port.peak_value[10]`` into the sweep
registers, about 2 mm there and back across the band), and timed against
the view they read the same within 0.1 ps. The difference was not the view:

* The flat check, the layout stages and the views read the kit's own
  Liberty release, and sign-off reads the platform's copy of the previous
  release, whose pin capacitances are 10 to 17% lower. On the worst path
  that was 168 ps.
* The ECO repaired against the router's own extraction, which read long
  wires at about half the resistance that sign-off's extraction gives
  (513 ohm against 1,338 ohm on the path's worst net), so its setup margin
  of 0.6 ns was spent blind.

Every stage, the views and the flat check now read the Liberty release that
sign-off reads (``flow/common.tcl``), and the ECO and the timing views time
the routed DEF extracted as sign-off extracts it, in the open extractor
(``flow/extract.tcl``). The views then matched flat timing within 2 ps at
every functional port; before, the fast view was 13 to 24 ps optimistic on
input hold.

Fixing the extraction showed that the ECO itself did not converge. Its
design-wide load limit of 0.25 pF, tighter than the library's 0.3 pF and
meant to cover the lighter extraction, now flagged 622 nets, and repair
strung up to 35 buffers of size 1 onto long nets; setup then swung between
+0.37 and -0.57 ns from round to round. The limit is gone: repair keeps 20%
of each slew limit and 8% of each load limit in hand, runs in every mode
(each mode's reroute can lengthen a wire), and setup repair runs in the
main mode's first round and where a round misses. The top's ECO closes in
one round per mode with 20 cells in func_hi, where it added 670 before.

The SRAM views state their output load limit in farads, which reads as
almost nothing in the library's picofarads, so repair gave up on every SRAM
output; the partition then failed sign-off on one SRAM output at 66.6 fF
against 64 fF. The stages read a copy with the limit in picofarads, and the
partition gained the same load ECO.

==================================  ================  =================
figure (func_hi, slow corner)       before            after
==================================  ================  =================
flat setup WNS                      -0.130 ns         +0.440 ns
top sign-off setup WNS              +0.025 ns         +0.439 ns
top sign-off hold WNS (fast)        +0.098 ns         +0.088 ns
partition sign-off setup WNS        +0.902 ns         +0.707 ns
ECO rounds, cells added (func_hi)   2, 670            1, 20
==================================  ================  =================

Core clock: skew, insertion and the test muxes
----------------------------------------------

The tree builder had copied the clk_trk and hclk test muxes next to their
sinks (17 copies, "Made 17 copies of gates in the clock network"), against
one test mux per source as the specification draws it. The tree options in
``tools/hooks/clock_tree_options.tcl`` now forbid copies of gates.

The scan clock balancing aimed every test mux's group at the latest one,
which with the copies was a synchronizer group, and delayed the core branch
by two cells; scan_shift insertion read up to 5.307 ns. It now aims at the
core's group and never delays it. The flat check holds insertion to 5.1 ns
in every mode, scan_shift and scan_capture included.

With the new extraction and Liberty, one branch of the core tree, built on
placement estimates across the profile SRAM, routed round it and reached
75 registers 0.5 ns after the rest: flat core skew read 0.905 ns. The
func_hi ECO now gives each clock tree buffer whose routed net is over
0.15 pF the strongest buffer, except at the clock and test mux outputs,
whose load sets the mux phases. An attempt that also took the buffer at the
clock mux's output brought the high phase down to 4.307 ns, so that one is
left.

=================================  ===============  =================
figure (flat, slow corner)         before           after
=================================  ===============  =================
core skew, every mode              0.360 ns         0.614 ns
insertion func_hi / func_lo        4.286 / 4.329    4.600 / 4.720 ns
insertion scan_shift               5.307 ns         4.363 ns
mux output phase high / low        4.349 / 4.344    4.346 / 4.349 ns
test mux copies                    17               0
=================================  ===============  =================

The skew is larger than before, and within the 0.7 ns target.

clk_fe
------

The front end's sinks sit in a strip of the band above the south channel.
In the first layouts the four pin registers stood beside the south pins but
hung on a leaf of the tree in the band, so their clock came back down the
channel 1.46 ns after the pin, and fe_i and fe_q took two delay cells each
for hold. They now take a buffer of their own at the clk_fe test mux
(``flow/cts_top.tcl``), and reach 0.98 ns at the slow corner; the rest of
the tree reaches its registers at 1.40 ns on average. In the release layout
the placer put the pin registers in the band with the rest of the front end
(x 1,657 um, y 750 um, about 750 um from the pins), with the test mux 514 um
up the channel. The plan's 0.8 ns assumed the front end in the south
channel, which ``congestion.rst`` shows the channel cannot hold; a fence of
their own at the pins for the four registers was not tried.

Scan capture
------------

A fourth mode, scan_capture, times the paths between domains with scan_clk
on every domain through the test muxes (``constraints/*_scan_capture.sdc``,
at the 40 ns scan period with 1.2 ns setup and 50 ps hold uncertainty). No
path missed hold before its ECO stage, and none misses after:

=================  =========  =========  =========  =========
level              setup      setup      hold       hold
                   slow       fast       slow       fast
=================  =========  =========  =========  =========
wareham_acq        15.928     17.664     0.241      0.088
acq_channel        14.636     15.889     0.292      0.099
=================  =========  =========  =========  =========

A timer session on sign-off's parasitics, grouping registers by test mux,
found paths in 11 pairs of domains on a working layout of this record, all
timed; the worst hold between
domains is 0.185 ns (core to clk_fe, fast corner).

Mutants at the top
------------------

Three runs were added to the bench (``reset_release``, ``test_mode``,
``collisions``) and the power-up checks cover the outputs from the first
edge. Sign-off now catches 26 of 30 at the top (85% needed) and 18 of 20 in
control logic. The four survivors:

* ``fe_capture`` ``word_count[10]`` inverted in the branch that arms a
  capture, and ``grid_accum`` ``delay[3]`` stuck at 0 in the branch that
  ends a pass. Both registers are loaded again (word_count to 0 when the
  first word starts, delay from the pass start) before any use, so no
  output can differ: equivalent by construction.
* ``channel_ctrl`` ``correlator_enable`` and the peer-reset synchronizer's
  first stage in ``u_capture_guard_core`` without their reset. Each differs
  only in the first cycles after power-up, before the first reset release
  sets them; the bench cannot see them, because the mutant and gate-level
  builds flatten the design and leave no internal name to check. The
  project's four-state reset check (``make reset-xcheck``) does not cover
  them either. They are listed as a weakness.

What was not done
-----------------

The top's global route still overflows before detailed routing
(``congestion.rst``), and the pin registers' clk_fe insertion is over the
plan's 0.8 ns. Both are in ``signoff/pending``.
