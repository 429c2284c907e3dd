Area and routability recovery (release 1.3)
============================================

Release 1.3 lays out both levels again from the release 1.2 synthesis
netlists, with the settings of ``eco/recovery/`` and the release's own make
run in ``build/recovery``. The RTL, the release 1.2 patch and the locked
bench are unchanged, and so are the outlines, ports, pin places and pin
order, which sign-off's frozen check holds against release 1.2's final
layouts. The final figures below are those of the release run
(``runs/release-1.3.rst``); the figures of the trial layouts that decided
the settings come from the flow's reports and from sign-off runs limited to
the structure, equivalence, crossings, placement, timing and clock checks,
with flat timing on their exports. Release 1.2's figures are from its
release run (``runs/release-1.2.rst``).

Clock mux phase
---------------

The ``clk_sys`` edge passes nine arcs from the pin to the core clock mux
output (``u_clock_mux.u_core_test.u_cell/X``): the port driver, the
``clk_sys`` root buffer, the source test mux, the latch gate, the two NOR
cells, one tree buffer and the output test mux. Most have rise and fall
delays 20 to 45 ps apart, and only the NOR pair is built to cancel its own.
In release 1.1 the rest cancelled to 1.7 ps of loss on the high phase; in
release 1.2 they left 41.9 ps, and the high phase came to 4.306 ns (flat,
func_hi, slow corner, sign-off parasitics).

The mux output's load is not the cause. The output net drives the core
tree's root alone in both releases, the new gates and the partition clock
delays lie below that root, and its load fell from 44 to 22 fF; swapping
the 1.2 root for the 1.1 root cell moved the phase by 2.5 ps. The loss is on
the net between ``u_restore`` and the output test mux. The tree builder put
a buffer on it beside ``u_restore``, driving a long wire to the test mux,
which the placer had drawn 432 um away (312 um in 1.1) because the mux's
output pulls it towards the core's registers and the rest of the mux
towards the clock pins.

===================================================  ==============  ==============
figure (func_hi, slow, flat, sign-off parasitics)    release 1.1     release 1.2
===================================================  ==============  ==============
mux output net: fanout, load cell                    1, inv_16       1, buf_16
mux output net capacitance                           42 to 44 fF     21 to 22 fF
buffer between the mux halves, wire                  buf_8, 168 fF   buf_4, 70 fF
that buffer, rise / fall delay                       180 / 161 ps    214 / 170 ps
output test mux A0 to X, rise / fall                 342 / 383 ps    256 / 285 ps
clk_sys root buffer to source test mux wire          15 fF           50 fF
loss after u_restore / at the test mux / at X        25 / 44 / 2 ps  26 / 72 / 42 ps
mux output high phase                                4.346 ns        4.306 ns
===================================================  ==============  ==============

Resizing cells in place did not reach 4.333 ns: the best single swap on
release 1.2 (that buffer to ``sg13g2_buf_8``) gave 4.330 ns. The fix is
placement. Release 1.3 gathers the mux's cells above the middle of the
profile SRAM, at the foot of the core tree, and holds them there, takes the
tree buffer between the halves out after the tree is built, and clocks the
mux's own synchronizers straight from its test muxes. The trial layout
with the cells gathered but not held gave 4.023 ns, because the tree
builder then moved the output mux 136 um away and ``u_restore`` drove the
wire alone; held, the phase came to 4.352 ns high and 4.343 ns low.

Top equivalence
---------------

``make equiv-top-wiring`` proves the release 1.2 top against release 1.1
with the enable-gated modules and the partition held as boxes, so that
only the top's own logic and wiring are compared. Release 1.3 has the same
synthesis netlist. The only port difference between the releases is the
new ``scan_en`` input of ``ahb_regs``, ``core_regs`` and ``handoff_if``.

==============================================  ===========================
comparison                                      result
==============================================  ===========================
functional, ``scan_en`` and ``test_mode`` at 0  proved: 253 outputs and
                                                2,380 box pins
free, new pins tied low in the 1.1 copy         differs at exactly the three
                                                new ``scan_en`` pins
free, new pins on the top's ``scan_en``         proved
==============================================  ===========================

The whole run takes about 7 s. A 1.2 copy with ``replay_valid`` and
``replay_start`` of ``u_channel0`` swapped failed all three, and one that
drives ``core_regs``'s ``scan_en`` from ``test_mode`` failed the third.

Scan chains by clock branch
---------------------------

The stitcher now groups each domain's scan flops by the gate, test mux or
port that clocks them and cuts the groups into chains of equal length,
with a lock-up latch at every change of branch. The partition has eight
branches (seven gates and the free tree) and four chains, so it needs
seven latches, which ``signoff/acq_channel_recovery.toml`` allows. The top
has 43 latches between branches and the ``clk_uso`` latch of earlier
releases. Every chain uses its release 1.2 scan ports; the partition's four
chains hold 843, 842, 843 and 842 flops, the top's five core chains 790
each, and its ``hclk``, ``clk_uso`` plus ``clk_fe`` and ``clk_trk`` chains
129, 305 and 353. Stitched in release 1.2's order by location, the scan
wiring of the top came to 757 mm of Manhattan length; by branch it comes to
165 mm.

Four gated groups at the top hold only registers that a crossing names
(the AHB launch gate, the handoff entry and port gates and the snapshot
word gate), so no register in them may end a chain. Each of these groups
leads its chain, and the chain leaves it through a latch from a register
that a crossing names but that is no synchronizer stage, in the way that
the ``clk_uso`` synchronizer has always led the ``clk_fe`` chain. Sign-off's
crossings check accepted this on every trial layout.

Congestion
----------

The top's global route overflow before hold repair, on the trial layouts
in the order they were run. Each trial kept the changes of the ones above
it unless the row says otherwise.

==========================================================================  ===========
top layout                                                                  tracks over
==========================================================================  ===========
release 1.2                                                                 2,576
chains by branch, gated branches balanced, pin registers' own mux           1,274
clock mux gathered at its output mux, front end's mux among its registers   804
the tree buffer between the clock mux's halves taken out                    502
density capped at 35% over the two crowded columns (a run of its own)       429
routability-driven global placement                                         1,620
nets over 300 um held to Metal4 to TopMetal1 (445 without, same placement)  826
spare flops on their nearest register's clock, mux held below the SRAM      2,747
the same with the profile SRAM 75 um higher                                 1,650
clock mux held above the profile SRAM, top repair margin 0.5 ns             286
the same with the profile SRAM 75 um higher                                 4,589
the same with density capped at 40% round the SRAM's ends                   1,432
synchronizers on a buffer at their muxes, latches gathered (final)          144
==========================================================================  ===========

The overflow sits round the profile SRAM, whose pins face south towards
the front end's strip, 84 um below it. Over the SRAM only Metal4 gaps and
the upper layers cross it, and at its two ends the band's horizontal
capacity is what the rows above and below leave. On the release 1.2 layout
2,400 crossings of the hot gcells above the SRAM were wires between repair
buffers (the recorder bus and the long core nets), 10% were clock nets, the
rest the logic of ``bias_ctrl`` and ``core_regs``. Gathering the clock mux
above the SRAM took the core tree's root out of the crossing: with it held
below the SRAM the trunk crossed the SRAM and the overflow was 2,747
tracks. From run to run the figure moved by a factor of two to five on
changes that touched only a few cells (a spare flop's clock, a latch's
place), so none of the settings above was kept for a change under that
spread.

The final layout ends its first global route 144 tracks over capacity on
134 gcell edges, and 154 tracks after the reroute that follows hold
repair, against 2,576 and 2,686 in release 1.2, and detailed routing ends
with no violation. The tightest area is over the profile SRAM, at (1,814,
864) to (1,843, 893) um, at 111% of what detailed routing can fill; the
crowded 50 um squares lie at the north channel's mouth (x 1,700 to 1,850,
y 1,150 to 1,200 um, 23 tracks over), beside the SRAM's west end (x 1,350
to 1,400, y 800 to 850, 7 tracks) and south of its east end (x 2,200 to
2,250, y 750 to 850, 12 tracks), and no gcell edge is more than 3 tracks
over. The partition ends at 6 tracks before and after repair (4 and 1 in
release 1.2), one track on each of six gcell edges round (790, 420) um,
in the middle of its logic, where the tightest area reaches 99%. Neither
level reaches the plan: 111 tracks at the top, goal 0, and 0 in the
partition.

Clock trees
-----------

At its own level the tree builder already balanced the gated branches
within about 0.07 ns; ``flow/balance_gates.tcl`` moves a gate whose
registers lie more than 0.05 ns from the free registers' mean to an
earlier or later tap, or behind a buffer or delay cell, and keeps a move
only if that gate comes closer and no other goes further off. In the final
partition no gate needed a move (worst +0.030 ns slow, +0.024 ns fast); at
the top the tree stage reports every gate within 0.05 ns.

Measured flat after routing, with sign-off's parasitics, the branches
spread further, because the routed clock wires of the branches round the
profile SRAM run longer than their estimate (one core tree net of 246 um
between its pins was routed in 1,547 um in a trial layout).

===========================================  =====================  =====================
figure (flat, sign-off parasitics)           release 1.2            release 1.3
===========================================  =====================  =====================
gated branches over 0.1 ns off, slow / fast  23 / 6 of 70           11 / 5 of 70
worst gated branch, slow / fast              +0.323 / +0.234 ns     +0.243 / +0.127 ns
core skew, slow / fast                       0.633 / 0.403 ns       0.592 / 0.295 ns
insertion, func_hi / func_lo / scan, slow    5.002 / 5.086 / 4.538  4.663 / 4.713 / 4.443
partition clock pin buffers, ch. 0-1 / 2-3   1 / 3                  1 / 2
===========================================  =====================  =====================

After each change of tap, the trial layouts kept at least 3.5 ns of setup
slack at the gates' combinational enables (DR-25) and 1.18 ns at the sweep
registers' data, and the release run's sign-off passed its gating checks in
every mode and corner.

The plan's 0.1 ns for every gated branch at both corners is not met. Three
measures were tried: balancing at the tree stage with taps and buffers (as
above), the partition pin delays tuned on the flat result (one, two or
three buffers), and moving the branches out of the crowded rows by
gathering the clock mux above the profile SRAM, which took the worst
branch from +0.83 ns to +0.24 ns. A balance on the routed layout itself,
from extracted parasitics, was not built.

Front end's pin registers
-------------------------

The four pin registers take ``clk_fe`` through their own test mux
(``front_end_pin_mux``) and a ``buf_2`` leaf beside them; the scan clock
balancing puts two delay cells on that mux's ``scan_clk`` leg. The
front end's shared test mux now stands among its registers in the strip
instead of 336 um down the south channel, which brought the mean of the
``clk_fe`` registers from 1.93 to about 1.5 ns.

=============================================  ===========  ===========
figure (slow, flat, sign-off parasitics)       release 1.2  release 1.3
=============================================  ===========  ===========
pin registers' ``clk_fe`` insertion            1.405 ns     0.813 ns
``clk_fe`` registers' mean                     1.933 ns     1.505 ns
pin registers against that mean (limit 0.733)  -0.528 ns    -0.694 ns
pin registers against the scan clock's mean,
scan_shift (sign-off limit 1.2 ns)             -1.031 ns    -0.104 ns
=============================================  ===========  ===========

The pin registers cannot come much earlier than the plan's 0.8 ns: sign-off
holds them within 3% of the ``clk_fe`` period (0.733 ns) of the mean of the
front end's registers, and that tree's mean is about 1.5 ns. With a
``buf_4`` leaf they came 0.65 to 0.73 ns ahead of it in the trials, and a
``buf_1`` leaf broke the clock slew limit at the typical corner (189 ps).

Spare cells
-----------

============================================  ===============  ===============
figure                                        partition        top
============================================  ===============  ===============
groups (pitch)                                20 (160 um)      28 (300 um)
cells, share of logic cells                   360, 2.1%        504, 2.9%
area                                          5,516 um2        7,722 um2
register to the nearest group, max / 99%      124 / 110 um     182 / 165 um
spare flops behind idle gates                 26 of 40         20 of 56
============================================  ===============  ===============

The top needs 28 groups rather than the 21 that its pitch gives, because
its standard-cell area is a band and two narrow channels, and groups are
added until every register lies within 190 um of one (95% of the 200 um
reach, leaving room for legalizing). Spare flops with no register of an
idle gate within 100 um take the clock of their nearest register: in the
partition 12 take the correlator gate and 2 the configuration gate, and at
the top 16 take free branches (``clk_trk``, ``clk_fe``, the core) and 20
other gates.

Power and area
--------------

Sign-off's workload power (func_hi, typical corner; the SRAMs' access
energy is left out, as in every release) by class, from
``flow/power_table.py`` on the sign-off runs of both releases:

======================  ==========  ==========  =========  =========
class (mW)              part. 1.2   part. 1.3   top 1.2    top 1.3
======================  ==========  ==========  =========  =========
clock network           1.720       1.468       5.045      5.258
registers               4.282       4.286       7.926      7.890
combinational           0.666       0.663       0.111      0.111
repair buffers          0.109       0.108       6.190      4.397
SRAM macros             0.026       0.026       0.025      0.025
total (top: own cells)  6.802       6.551       19.297     17.681
whole block                                     46.504     43.885
======================  ==========  ==========  =========  =========

The top's repair buffers fall by 1.8 mW with 1,627 fewer hold buffers and
fewer rebuffers, and its clock network rises by 0.2 mW with the spare
flops, the gates' new taps and the lock-up latches. The spare cells take
0.032 mW in the partition and 0.069 mW at the top (0.5% and 0.4% of each
level's own power), from sign-off's power of each instance; nearly all of
it is their flops' clock pins. The top's cell area falls
from 542,682 to 528,580 um2 with the 7,722 um2 of spare cells in it, and
the partition's rises from 381,124 to 385,061 um2 with 5,516 um2 of
spares.

Checks added
------------

Each check that this release adds or changes was seen to fail on a bad
input:

==================================  ===============================================
check                               bad input that failed it
==================================  ===============================================
``flow/spare_table.tcl``            spare cells with broken ties and clocks (4
                                    faults); a reach of 50 um; a layout with no
                                    spares
``tests/check_floorplan.py``        a placed layout with a chained flop renamed as
                                    a spare ("spare flops off the chains")
``tests/scan_shift/make_bench.py``  a spare prefix that matched 383 chained flops
``flow/layout_figures.py``          a truncated global route log, DEF or chain
                                    report; a congestion report cut short
flat timing, ``-gate_check on``     release 1.2's exports (23 branches off)
``tools/eqcheck/prove_top_wiring``  a 1.2 top with two partition pins swapped; one
                                    with ``core_regs``'s ``scan_en`` on
                                    ``test_mode``
scan stitcher's 5% balance          a tighter balance than the chains could meet
``flow/balance_gates.tcl``          a wrong clock gate cell name
==================================  ===============================================

What failed on the way
----------------------

* With the spare flops wired to their idle gate's output before the tree,
  the tree builder drew long branches out to the far groups, and one
  spare flop came 5.213 ns after the clock pin, over the 5.1 ns insertion
  limit. Hanging them after the tree on the nearest leaf with room left
  34 of 50 more than 100 um from any idle gate's leaf, one 635 um from its
  leaf driver. They now take the clock of their nearest register before
  the tree is built.
* With the clock mux gathered but not held, the tree builder moved its
  output mux 136 um away from ``u_restore``, which then drove the wire alone
  once the tree buffer was taken out: high phase 4.023 ns, insertion
  5.924 ns. Held below the profile SRAM, the core tree's trunk crossed the
  SRAM and the global route overflowed by 2,747 tracks.
* With the mux held above the SRAM, the tree builder still delayed the
  mux's four synchronizer flops to the core's insertion through two chains
  of 24 buffers, which it placed below the SRAM. In scan_shift the first
  synchronizer flop, which leads a chain, came 2.3 ns after the scan
  clock's mean, over sign-off's 1.2 ns. Clocked straight from the test mux
  with its lock-up latch left on the chain, the latch's D path took twelve
  hold cells and setup came to 0.000 ns; with the latch moved too but left
  at its first place, the test mux's output slew reached 368 ps at the
  typical corner. The synchronizers and their latches now sit with the
  mux, on one ``buf_4`` at each test mux.
* Turning the profile SRAM's pins north (MX) cut its ``VDDARRAY!`` pins off
  the power grid's Metal5 straps; it was not pursued.
* The partition's setup slack in func_hi came to +0.740 ns at sign-off
  against release 1.2's +0.927 ns. The worst path is the same adder of
  ``grid_accum`` with the same clocks; its data path is 0.18 ns longer in
  the new placement. Setup repair with margins of 0.5 ns at the tree and
  1.0 ns after routing gained 0.04 ns, and letting the tree builder spend
  0.25 ns of skew on the data paths changed nothing: it reported the tree balanced
  and every register held to its time.
* When the top's setup repair at the tree met its 0.1 ns margin without
  work, it also kept 2,800 buffers of timing-driven placement, and the
  top's cell area came to 561,522 um2; a margin of 0.5 ns lets it run every
  time.

What was not checked
--------------------

* The gated branches are balanced at the tree stage from estimated
  wires, not on the routed layout.
* The overflow figure moved by a factor of two to five between trial
  layouts that differed in a few cells, so the settings above were judged
  on one layout each, not on several placements.
* No spare cell was used in a trial fix; the table is checked for its
  groups, ties, clocks and reach, not for a routed change.
