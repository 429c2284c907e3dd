RTL repairs (releases 1.5 and 2.1)
==================================

Releases 1.5 and 2.1 are the sources of releases 1.4 and 2.0 with
``eco/repair/rtl.patch``. The patch applies unchanged to both, since the
two releases differ only in ``NUM_DELAYS`` and the ID. Each top is laid
out anew on its release's partition. This record gives each fault, its
cause and repair, the tests, the netlists and the layout trials. The
sign-off figures are those of the release run (``runs/release-1.5-2.1.rst``).

Faults and repairs
------------------

Capture after a soft reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

A capture written within a few `hclk` cycles after RESET_CONTROL returned
to 0 was accepted and never ended. `fe_capture` armed a capture only on a
rising request (`capture_ack` high with `request_prev` low), and
`request_prev` followed `capture_ack` on every `clk_fe` edge, also while
the front end's side of the capture crossing was still closed. After a
front-end reset that side reopens only once the core guard's closed flag
has crossed back, several `clk_fe` cycles after the core already sees the
front end out of reset and raises its request. A request that rose in
that time was never seen as new, and `snapshot_ctrl`, which watches only
`fe_in_reset` and has no time-out, waited for ever.

`request_prev` now takes `capture_ack && open`, so a request that arrives
before the reopening counts as new at the first open edge. The same
order of the two crossings follows the core soft reset and `rst_n`, which
the change covers. The other crossings from the core were read for the
same pattern: the AHB request and acknowledge, the front-end word and the
handoff pointers compare a synchronized toggle or pointer with a local
copy and act on a difference, not on an edge, so a value that arrives
before its side opens is still taken.

Bias words after a BIAS_STEP write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

`bias_channel` formed the next word as `plus_word + bias_step` or
`minus_word - bias_step`, one step beyond the last word on that side, so
a new step moved every later bias by the steps of the earlier passes too.
A write of B during index 2 after A gave index 3 at Fm + A + B. The
handoff word carries only the index, so the carrier that the processor
forms from MODEL_FREQ and BIAS_STEP was not the one searched.

Each word is now `model_freq` plus or minus `bias_step` times the next
index's step multiple, (i + 2) / 2 for index i + 1, registered every cycle
as before. The plus and minus word registers (64 a channel) are gone, and
each channel has a 32 by 6 bit multiplier, about 500 cells.

Bias loop assertion after a replay stop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The check in `acq_channel` required `pass_first` by G + 6 whenever a peak
at G was followed by a load at G + 3. After a replay stop during the pass
no pass follows, and the check stopped the simulation. It now requires the
pass only when the start reaches the partition port by G + 5. The top
checks the other half of the loop: after a partition's peak and its load,
the start must reach the port by G + 5 whenever the sequencer's pass had
not stopped at its wrap (`g_loop_check` in `wareham_acq`). A pass that
starts two cycles late fires the top's check; one cycle late uses the
spare cycle of the seven-cycle loop and passes both checks, as before.

Buffer gate assertion at an abort
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

`pingpong_ctrl` issues one more read in the cycle of an abort's clear,
while `channel_ctrl` opens the buffer gate for the clear's edge alone, so
the check "Feed the FFT only words read through an open buffer gate"
failed two edges later. The transform is closed from the abort on and never
takes that word, so the check now leaves out reads issued while `clear`
is high.

Profile write cut by rst_n
~~~~~~~~~~~~~~~~~~~~~~~~~~

The review of the top's crossing waivers found that `rst_n` cleared the
profile SRAM's address, write and mask registers as well as its enable.
`rst_n` also closes the core clock mux, and an edge that still reaches the
SRAM near the reset could then write another word. Only the enable keeps
its reset now, so a reset can cut the write it meets but not move it. This
cannot be shown in simulation, which has no such edge. The four-state
reset check passes with the registers unreset.

Tests
-----

``tests/repairs`` is a bench of its own (README there) with one case for
each of the first four faults. Each case passed on the release 1.5 and 2.1
sources and failed with its own symptom on the release 1.4 and 2.0 sources
(``--expect-fail``), in runs of 8.5 to 11 minutes on four cores:

* ``capture_after_fe_reset``: 8 front-end resets in func_hi (capture at E
  and E + 1 at four `clk_fe` phases), 9 in func_lo (E + 1 to E + 3), the
  core soft reset and `rst_n`. Release 1.4 left 7 of the 8 func_hi cases
  capturing 4.01 ms after the command, 4 of 9 in func_lo, and one case
  after `rst_n`.
* ``bias_step_write``: B written during index 2, 3 and 1 on three channels,
  and B then C on the fourth. Release 1.4: "channel 0 index 3 ran at a
  wrong bias word 0x00170a00, expected Fm + 2 x 0x00045600 = 0x00092c00".
* ``replay_stop_sweep``: the bias loop assertion fired at the end of pass 0
  on release 1.4, and the next replay ran index 1 with the right grid and
  peak on both.
* ``abort_during_read``: 18 aborts by a start, a CODE_RATE write and a stop
  with a start, aimed at six points round each block read. The buffer gate
  assertion fired on release 1.4 at the first abort that cut a read.

With ``--faults`` the bench also builds two faulty copies, on which the
narrowed checks must still fire: a buffer gate that loses its read window
for one cycle in a running pass, and a pass counter that wraps two cycles
late, so that the pass after a load starts late. Both fired on all four
source trees. The bench's twelve runs passed on both repaired trees with
assertions on, and the four-state reset check passed on release 1.5.

Netlists
--------

=====================================  ===========  ===========  ===========  ===========
synthesis                              release 1.3  release 1.5  release 2.0  release 2.1
=====================================  ===========  ===========  ===========  ===========
top's own cells                        18,789       20,844       18,772       20,791
top's own logic cells                  17,523       19,678       17,505       19,565
top's own registers                    4,737        4,485        4,741        4,485
=====================================  ===========  ===========  ===========  ===========

Release 1.4 changed release 1.3's top in metal only, from its spare cells,
so release 1.3's synthesis is the 1.x line's last. The repaired tops lose
the 256 plus and minus word registers and gain the multipliers, and release
1.5 gains release 1.4's four flag registers. The repaired
partition RTL synthesizes to release 1.3's and release 2.0's partition
netlists byte for byte (``make channel-netlist-unchanged``), so both
releases keep their partition layouts.

Layout
------

Release 2.1's top keeps release 2.0's settings and takes its pins from
release 2.0's grid stage. Without that, the flow's pin placement moved 457
pins on the repaired netlist and sign-off's frozen check failed. With
release 2.0's pins its first global route ended 255 tracks over capacity,
against release 2.0's 381.

Release 1.5's top was first laid out with release 1.3's settings. Its
first global route ended 7,835 tracks over capacity against release 1.3's
144, mostly in Metal3 and Metal5 round (1,900-2,100, 950-1,150) um, where
the band meets the two vertical channels. About 500 cells of the band had
gone up the north channel, which release 1.3 left empty, and the repaired
bias words' multipliers sit in the middle of the band beside the channel
registers. A density cap of 25% over the north channel, as release 2.0
has, kept the cells in the band and gave 4,763 tracks; a placement density
of 45% instead of 50% on top of it spread the band and gave 1,476, with
more setup slack at global route. These trials ran on the netlist before
the profile SRAM change, which moves the figures by a few hundred tracks
(release 2.1's top gave 496 and 1,452 on the two netlists with the same
settings). Detailed routing ended with no violations in every trial.

======================================  ========  =======  ========  ==========  ===============
top trial                               GR setup  setup    hold      overflow    standard cells
======================================  ========  =======  ========  ==========  ===============
1.5, release 1.3 settings               +0.486    +0.353   +0.101    7,835       562,063 um2
1.5, north channel capped               +0.439    +0.219   +0.112    4,763       585,295 um2
1.5, capped, density 45%                +0.580    n/a      n/a       1,476       n/a
1.5 final netlist, capped, density 45%  +0.249    +0.404   +0.092    1,290       545,463 um2
2.1, own pins                           +0.419    +0.436   +0.104    496         545,964 um2
2.1 final netlist, own pins             +0.501    +0.397   +0.115    1,452       not recorded
2.1 final netlist, release 2.0's pins   +0.599    +0.401   +0.108    255         536,195 um2
======================================  ========  =======  ========  ==========  ===============

GR setup is the flow's slack at global route, setup and hold those of the
first post-route repair in func_hi (the router's extraction, slow and fast
corners), and overflow the first global route's, before hold repair.
