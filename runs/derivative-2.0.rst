The 32-delay derivative (release 2.0)
=====================================

Release 2.0 searches 32 delays in every channel. Its sources are release
1.4's with ``eco/wide/rtl.patch`` (``NUM_DELAYS`` 32, ID 0x5741_0200), and
both levels are laid out anew from the derivative's netlists with the
settings of ``eco/wide/`` and the release's own make run in ``build/wide``.
The trial figures below come from the flow's reports, from sign-off runs
limited to the layout and timing checks, and from flat timing on their
exports (``tools/hooks/flat_timing.sh``). The final figures are those of the
release run (``runs/release-2.0.rst``).

First synthesis
---------------

============================  ===========  ===========  ===================
level                         release 1.4  release 2.0  plan
============================  ===========  ===========  ===================
partition, cells              17,522       19,940       about 20,200
partition, logic cells        16,924       19,179
partition, registers          3,370        4,018
top's own, cells              18,771       18,772       about as in 1.4
top's own, logic cells        17,582       17,505
============================  ===========  ===========  ===================

Logic cells leave out buffers and ties. The partition grows by 2,418 cells,
about 202 for each of the twelve delays against the plan's 221, and by 648
registers, the planned 54 a delay. The top's own logic is the same RTL
but for the ID and the package constant, and comes within one cell of
release 1.4's synthesis. Nothing was padded or cut.

Outlines
--------

The partition's floorplan script sizes the die from the netlist's standard
cell area at 53% of the core outside the SRAMs and their halos, in its
2.75:1 shape. The top takes four partitions, the two 150.24 um vertical
channels and the 536.76 um band of release 1.4.

=========================================  ======================  ======================
figure                                     release 1.4             release 2.0
=========================================  ======================  ======================
partition standard cell area at floorplan  301,221 um2             355,885 um2
core outside SRAMs and halos               575,044 um2             667,006 um2
starting utilization (target 53 +- 1.5%)   52.4%                   53.4%
partition die                              1,704.96 x 619.92 um    1,777.44 x 646.38 um
partition die area (ceiling 1.20e6 um2)    1.057e6 um2             1.149e6 um2
top die                                    3,560.16 x 1,776.60 um  3,705.12 x 1,829.52 um
top aspect ratio (1.9:1 to 2.1:1)          2.004:1                 2.025:1
top die area (ceiling 7.10e6 um2)          6.325e6 um2             6.779e6 um2
=========================================  ======================  ======================

The partition keeps release 1.3's structure: 164 ports on the east half of
its band-facing edge, the two ping-pong SRAMs along the outer edge and the
grid SRAM at the outer end of the band-facing edge. Its widest cell-free
channel is 20 um, and ``replay_sample`` enters through an input buffer
inside the partition. The partition's first layout met every layout and
timing check of sign-off (setup +1.017 ns, hold +0.083 ns, 4 tracks of
global route overflow) and was not changed again.

.. figure:: acq_channel_wide_routed.png

   The routed release 2.0 partition: the grid SRAM at the north-west, the
   two ping-pong SRAMs along the south edge, the ports on the east half of
   the north edge.

.. figure:: wareham_acq_wide_routed.png

   The routed release 2.0 top with its four partitions, the band across the
   middle and the two vertical channels.

Top trials
----------

Each trial kept the changes of the ones above it unless the row says
otherwise. Overflow is the first global route's, before hold repair.

=================================================================  ========  ==================================================
top layout                                                         overflow  what decided
=================================================================  ========  ==================================================
release 1.3's settings, new pins                                   357       sign-off setup -0.102 ns at ``recorder_out``
repairs read the constraints after the parasitics; density 40%     302       sign-off slack passed
both vertical channels capped at 25%                               258       ``clk_fe`` port skew 0.745 ns (limit 0.733)
only the north channel capped                                      259       flat skew 0.933 ns, insertion 5.425 ns
trial: density 40%, only the channel mouths capped at 30%          367       overflow moved 60 um north
trial: density 50%, north channel capped                           239       flat skew 0.741 ns, insertion 5.000 ns
trial: density 45%, north channel capped                           279       flat skew 1.002 ns, insertion 5.196 ns
trial: 50%, three delay cells at every partition pin               188       flat skew 0.504 ns, insertion 5.275 ns
trial: the same with a ``buf_4`` pin leaf                          267       flat scan insertion 5.134 ns
the same with a ``buf_16`` at the scan clock port                  381       flat timing passed
=================================================================  ========  ==================================================

The first layout's post-route repairs read the constraints before the
routed parasitics. The port budgets take their reference register from the
clock arrivals when the constraints are read, so the reference came 0.41 ns
after the scan clock's routed mean at the fast corner, and hold repair in
scan_shift put 1,255 cells on output paths. Four delay cells on
``recorder_out[123]`` then cost it 0.102 ns of func_hi and func_lo setup at
sign-off. With the constraints read after the parasitics
(``eco_constraints_after_parasitics``), scan_shift took 283 to 433 cells and
every sign-off slack passed.

In the first layouts the channel north of the band took the register read
multiplexer beside the bus logic, so every register bit crossed the
channel's mouth, where 99 of 302 tracks of overflow lay. A cap of 25% over
the whole north channel moved that logic into the band and left the mouth.
The same cap over the south channel pushed the front end out of its fence's
channel part, and its registers' mean ``clk_fe`` arrival moved so far from
the pin registers that the port skew check failed, so only the north
channel is capped.

Spreading the band at 40% placement density shortened nothing that
mattered for routing and lengthened the core tree. The flat core insertion
reached 5.425 ns against 5.1 ns, mostly on the gated branches whose
registers lie at both ends of the band (``u_snapshot_ctrl.u_data_gate``
0.71 ns later than its estimate at the tree stage). Release 1.3's 50% gave
4.916 ns. With release 1.3's partition clock delays the partitions' registers
came 0.17 to 0.27 ns ahead of the top's free mean and the flat skew was
0.741 ns; three ``buf_4`` cells at each partition clock pin brought it to
0.504 to 0.605 ns.

In the scan modes the four repeater chains of ``scan_clk`` hung straight on
the port, 0.216 pF with a 0.69 ns slew, and the core's scan leg came
0.15 ns behind its functional leg: 5.134 ns of flat insertion. A
``buf_16`` at the port (``scan_clock_port_buffer``) drives the chains, and
the scan insertion came to 4.832 ns.

The scan stitcher stopped on one of these layouts, because the western part
of a split branch (``u_core_regs.u_request_gate``) held only registers that
feed a crossing and may not end a chain. The stitcher now adds the next
unit to the east that can end the chain. Only that case changes, so the
earlier releases' chains are as before.

Congestion
----------

The overflow moved between 188 and 381 tracks on layouts that differed in a
cell type or one buffer, as in release 1.3, so no setting was kept for a
change of the figure alone. Three changes aimed at its causes were tried:
a lower placement density (302 against 357), a cap over the channel mouths
(367) and a cap over the north channel (258, and kept). The target of at
most 144 tracks was missed on every top layout; the best figure was 188, on
a trial layout, and the release layout's is 381.
Once the mouth was cleared, the crowded squares were those at the profile
SRAM's two ends (x 1,350 to 1,500 um and 2,200 to 2,300 um, y 750 to
1,050 um), as in release 1.3. Detailed routing ended clean on every layout.

What stays open
---------------

* Global route overflow before hold repair, at most 144 tracks: missed, as
  above.
* Gated branches within 0.1 ns of the free mean, flat: 7 of 70 outside at
  the slow corner and 1 at the fast corner on the release layout, all
  of them top branches: five late, four of ``bias_ctrl`` and
  ``u_snapshot_ctrl.u_data_gate`` (+0.380 ns), whose registers spread along
  the band, and two small ones 0.105 to 0.113 ns early. The branches are
  balanced on the tree stage's estimates.
* Front-end pin registers' ``clk_fe`` insertion, at most 0.813 ns: 0.858 to
  0.865 ns on every layout of the larger die, whose front end mean lies
  at 1.53 ns; a ``buf_2`` or ``buf_4`` leaf gave the same figure.
* The flat core insertion in func_lo is 5.092 ns on the release layout,
  8 ps inside its budget, and the flat hold in the scan modes at the fast
  corner is +0.010 ns.
* The mutants that survive the bench: at the top the four of release 1.4
  (two registers that differ only before the first clock edge after power
  up, two registers loaded again before any use); in the partition the
  grid gate's enable stuck open (power only), an idle ping-pong read that
  nothing uses, the grid pipeline's clear after an abort (the grid content
  of a read between an abort and the next full pass is not specified), and
  one control mutant, a bias load in the cycle of a pass start, which the
  next pass start loads again. A first draw also left a stuck bit of the
  code NCO's phase alive, because at 7 km/s above the nominal rate no carry
  reaches it within a pass; a receding case at 7 km/s below it now catches
  it.
* The four-state simulator stops the bench's ``registers`` run at the
  profile window with unknown AHB outputs, on releases 1.4 and 2.0 alike.
  Sign-off's two-state runs of the same bench pass.
