Design review
=============

The plan was reviewed before design work by reading it against the
requirements, with concrete cases worked through it. A second review of the
plan added cases R2-1 to R2-6, the review of the profile span change
after release 1.0 added DR-17 to DR-22, and the review of the activity
clock gating of release 1.2 added DR-23 to DR-27, the review of the
area and routability recovery of release 1.3 added DR-28 to DR-32, and the
review of the replaced-detection flags of release 1.4 added DR-33 to DR-39,
and the review of the 32-delay derivative of release 2.0 added DR-40 to
DR-44.
Each row gives the failing case,
its severity, the fix, and the test or run that covers it. Bench runs are
named by their plusargs (``test=...``) in ``tb/wareham_acq_tb.sv`` and
``tb/wareham_acq_cases.svh``, and the check that shows a case is named by
its task or by the text of its failure message.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A handoff word waits while ``trk_rst_n`` pulses alone: the read side
       restarts at 0 and sees delivered entries again, and the write side
       overwrites an unread slot. The core reset and a front-end soft reset
       give the mirror cases.
     - serious
     - Every crossing is reset from both sides. The receiving end closes in
       its own clock before the shared pointer or toggle is cleared, and
       words in flight are lost.
     - bench: ``test=resets`` and ``test=capture``, at the 1.0 us minimum.
       In ``test=resets``, ``check_handoffs`` takes only the words that
       waited in the channels after ``trk_rst_n`` alone with the queue full,
       and none after the core soft reset, and ``match_capture`` finds no
       stray word after a front-end soft reset at each ``clk_fe`` cycle of
       a word transfer. In ``test=capture``, ``rst_n`` and the front-end
       soft reset cut a capture, and "read across rst_n" checks a core read.
   * - DR-2
     - A core soft-reset bit in the core domain clears itself about 1 ns
       after it is set, so the reset has no length and the AHB write repeats.
     - serious
     - RESET_CONTROL is in the ``hclk`` domain and is cleared only by
       ``hresetn``. Every reset has a minimum length of 1.0 us.
     - bench: ``test=resets`` (RESET_CONTROL set and cleared during a
       search, each write followed by a core read in the next beat, "access
       right after the core soft reset")
   * - DR-3
     - An enable flop on the rising edge drops the gate while ``clk_sys`` is
       high, which gives a 0.35 ns pulse. An AND-OR mux also loses about
       50 ps of a 4.348 ns phase.
     - serious
     - Each source is gated by a latch-based gate (``sg13g2_lgcp_1``) and
       the gated sources are combined by cells with matched rise and fall
       delays.
     - ``tests/clock_mux`` unit test and the clock mux's phase assertion
       in ``test=clock_switch`` pass; flat timing at the slow corner reads
       phases of 4.349 and 4.344 ns (``runs/mux-phase.rst``)
   * - DR-4
     - The mux's synchronizer flops are clocked from sources that
       ``scan_shift`` does not define, so they are unconstrained and cannot
       shift.
     - serious
     - Each source passes a test mux ahead of its synchronizer and gate.
     - ``signoff run --early`` in ``scan_shift``; the scan shift simulation
   * - DR-5
     - Gating a whole channel between hypotheses swallows the first
       configuration write, ``replay_start`` and the bias loop's registers.
     - serious
     - Port registers, ``channel_ctrl``, configuration and the NCO frequency
       register stay on the free clock. A channel's datapath is gated only
       while it is idle.
     - bench: ``test=workload`` and ``test=clock_switch`` (channels
       configured from reset run consecutive hypotheses, ``poll_sweeps``
       checks BEST_PEAK and BEST_INFO against the model after every pass,
       and ``read_grid`` checks the last grid of each sweep)
   * - DR-6
     - A confirmation pass replays the same samples at the same bias and
       confirms every false alarm.
     - serious
     - No confirmation pass. A peak at or above the threshold is handed off
       at once.
     - bench: ``test=noise`` (noise-only snapshot with thresholds at, above
       and below the noise peaks, where ``finish_sweep`` checks
       SWEEP_STATUS, BEST_PEAK and the handoff words)
   * - DR-7
     - The first pass of a sweep ran the NCO at its reset value, so bias 0
       was never tried.
     - serious
     - A sweep start loads bias 0 through ``bias_freq`` and ``bias_load``
       before the first pass.
     - bench: ``test=clock_switch`` (record ``review_ca`` detects at bias 0
       on its first pass, and ``read_grid`` matches its grid) and
       ``test=collisions`` (four sweeps and the replay start in one burst
       each detect on the first pass)
   * - DR-8
     - The snapshot had no time tag, so the handed-off delay had no epoch.
     - serious
     - A free-running ``clk_fe`` sample counter is latched at the first
       stored sample, read over AHB and carried in the handoff word.
     - bench: ``test=capture`` (``check_epoch``)
   * - DR-9
     - 116 AHB pins do not fit a 60 um channel.
     - serious
     - Both vertical channels are 150 um wide and hold cells.
     - ``tests/check_floorplan.py``; overflow at global route
   * - DR-10
     - In ``scan_shift`` the core chain ends see ``scan_clk`` about 2.4 ns
       later than the ``clk_fe`` chain ends, against 0.8 ns allowed at
       scan ports.
     - serious
     - The ``scan_clk`` branches into the non-core test muxes carry delay.
     - sign-off timing in ``scan_shift`` (clocks check)
   * - DR-11
     - The bias loop had no spare cycle.
     - minor
     - ``peak_*`` come straight from the peak tracker and the next pass
       starts on the loop's last edge, so the loop takes 6 edges.
     - the bias loop assertion in ``acq_channel``, in every bench run
   * - DR-12
     - At 7 km/s the code slips about 0.4 chip over a snapshot.
     - minor
     - ``code_nco`` takes a rate word from the processor, also in the model.
     - bench: ``test=clock_switch`` (record ``review_l5`` runs at the
       7 km/s code rate, and ``read_grid`` matches its grid)
   * - DR-13
     - A long ``clk_fe`` tree leaves hold at the capture registers 0.07 ns
       short against the 1.0 ns minimum input delay.
     - minor
     - ``fe_capture`` and its test mux sit at the south pins, and delay on
       ``fe_i`` and ``fe_q`` is allowed.
     - sign-off hold on ``fe_i`` and ``fe_q`` at both corners
   * - DR-14
     - SRAM inputs need up to 1.05 ns of hold at the slow corner, so about
       2,600 delay cells go in.
     - minor
     - They are counted in the budgets, and room is left along each pin row.
     - hold repair cell count in ``runs/``; sign-off hold
   * - DR-15
     - The mux cannot be within 100 um of every partition clock pin.
     - minor
     - Corrected geometry, with 3.5 to 4.2 ns of estimated insertion delay
       against 5.1 ns.
     - the flat timing script's insertion delay and skew
   * - DR-16
     - A decimation-in-time transform puts bins k and k + 16 far apart.
     - minor
     - The transform is decimation in frequency.
     - bench: ``test=workload`` (``read_grid`` of record ``workload_e5a``
       after four passes at the full hypothesis rate)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A channel reconfigured mid-pass reports a peak from a grid built
       with the old PRN, credited to the new one.
     - serious
     - A configuration write or a ``bias_load`` while the channel is busy
       aborts the pass with no peak. A sweep start loads bias 0, and the new
       configuration runs from the next ``replay_start``.
     - bench: ``test=noise`` (``disturb_sweeps`` reconfigures channel 0,
       restarts channel 1 and stops channel 2 mid-pass, and
       ``finish_sweep`` matches each new sweep to the model with no word of
       the old one)
   * - R2-2
     - A core soft reset clears the FIFO write pointer while the read side
       still runs, so a phantom word appears. An asynchronous reset in
       ``clk_trk`` moves ``handoff_valid`` under the receiver, and
       ``hresetn`` can change the held address while the core acts on it.
     - serious
     - The receiving end closes first, in its own clock, before the pointer
       or toggle is cleared. Held address and data registers have no reset.
     - bench: ``test=resets`` (the core soft reset with the queue full, and
       ``trk_rst_n`` in steps across the arrival of the words, "unexpected
       handoff word") and ``test=capture`` (``hresetn`` in steps across a
       core write, "after a write cut by hresetn")
   * - R2-3
     - A front-end reset during a capture splices the snapshot or leaves a
       capture that never ends.
     - serious
     - A front-end reset aborts the capture, marks the snapshot invalid and
       refuses replay until a new capture completes.
     - bench: ``test=capture`` ("STATUS after the abort" and "replay start
       after the abort")
   * - R2-4
     - Scan capture between domains is not timed, and test data passes
       through reset synchronizers into resets.
     - serious
     - Reset synchronizers pass the pin reset through when ``test_mode`` is
       1, and soft resets have no effect then. The scan_capture mode times
       setup and hold between domains at both levels, with scan_clk on every
       domain through the test muxes.
     - sign-off: slack in scan_capture at both corners (``runs/closure-1.rst``);
       bench: ``test=test_mode`` (soft resets with no effect in test mode)
   * - R2-5
     - A 10,230-chip code wraps mid-pass, and one state per register cannot
       serve both the start chip and the wrap.
     - serious
     - The processor writes the states at the start chip and at chip 0, and
       the generator loads the second at each wrap.
     - bench: ``test=clock_switch`` (records ``review_l5`` and
       ``review_e5a`` wrap their 10,230-chip codes mid-pass) and
       ``test=noise`` (record ``wrap_l2c``), each grid matched by
       ``read_grid``, and the ``tests/channel`` runs
   * - R2-6
     - A front-end soft reset at an epoch of 400,000,000 restarts the
       decimated-sample count while the tracking time base runs on. At
       decimation by 20 one count is also 20 ``clk_fe`` cycles, so tracking
       cannot keep a matching count.
     - serious
     - The epoch counter counts every rising edge of ``clk_fe`` and is
       cleared only by ``rst_n``, through a reset synchronizer of its own.
       EPOCH is the count at the edge that takes the snapshot's first input
       sample at the pins. The RTL was changed for this after the freeze.
     - bench: ``test=capture``

Profile span change
-------------------

Release 1.1 widens the range of PROFILE_SHIFT from 0 to 24 into 0 to 28,
as an ECO on the routed release 1.0 top (specification, "Profile
interpolation"). Its plan was reviewed against the requirements and the
release design in the same way. The rows below name the
checks that cover each case. They run on the ECO's patched copy and
layout, and all passed in the release run of release 1.1
(``runs/release-1.1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-17
     - The patch moves the shift limit from 24 to 28, so the release's
       gates that compare the shift with 24 and force it to 24 are
       replaced, and the old gates of the fraction and multiplier cones are
       left driving only replaced registers. The ECO takes them out as dead
       gates, which removes release cells, and the frozen placement check
       fails on every removed cell while the except list holds only the
       new flops.
     - serious
     - The ECO configuration's except list also names the removed dead
       gates and the fill cells that new cells displace, each with its
       reason. The ECO's goal is that no release cell moves and none is
       removed beyond those.
     - the frozen check of ``signoff/wareham_acq_profile_span.toml``, its
       except list and its cells_removed figure
   * - DR-18
     - Clock leaves were built to 8 sinks, which is the kit's fanout limit.
       Below the multiply clock gate the 61 sinks (product 32, multiplier
       24, steps 5) become 65, more than eight leaves can take, so a new
       flop hung on its neighbour's leaf breaks the limit on a clock net
       that repair does not buffer. The reset and ``scan_en`` nets gain
       pins as well.
     - serious
     - The ECO stage finds, by query, a nearby leaf of the flop's branch
       that drives fewer than 8 sinks. Where no leaf has room it adds one
       leaf buffer on the branch's parent net, listed in the except list.
       The reset and ``scan_en`` nets get fanout, slew and load repair like
       any changed net.
     - sign-off's electrical check on the ECO layout; flat timing's skew
       and insertion in every mode
   * - DR-19
     - A model word takes s + 11 cycles, so 39 at shift 28, where the
       change's plan counted 35. Four sweeps started together wait longer
       than the plan stated.
     - minor
     - The documents give s + 11 core cycles and 4 x 39 cycles for four
       sweeps started together at shift 28. Only the first pass of a sweep
       waits.
     - the ECO bench run ``test=collisions``, which starts four sweeps and
       the replay together at shift 28 and finds the first pass 2 x 39 core
       cycles later than with two, within 3 cycles; the ECO's
       ``test=workload``, whose later passes keep the hypothesis period
   * - DR-20
     - At shift 28 no clamp can act, because j never exceeds 15. With
       PROFILE_START 40,920,000 edges (one second in func_hi) ahead of the
       epoch, delta is 4,254,047,296 and E comes from segment 15 at 0.848
       of its length, not the end value that the interface gave for an
       epoch before PROFILE_START. The profile repeats after 104.96 s in
       func_hi.
     - minor
     - The interface states that at shift 28 there is no clamp and the
       profile repeats every 2^32 edges, and what an epoch before
       PROFILE_START gives.
     - the ECO bench run ``test=profile_span``: the case at shift 28 whose
       delta wraps modulo 2^32
   * - DR-21
     - Bench cases at shifts 24, 25, 27, 28 and 31 pass an RTL whose limit
       compare is off by one, which uses shift 29 as it stands and takes
       only 30 and 31 as 28. Cases in segments 0 and 15 pass a clamp
       branch whose multiplier stays 24 bits wide, yet at shift 25 with
       slope 2^20 and delta 2^32 - 1 it gives 524,287 in place of
       1,048,575.
     - minor
     - Cases at every shift from 24 to 31, and a delta past segment 15 at
       shifts 25 and 27.
     - the ECO bench run ``test=profile_span``: shifts 24 to 31, and the
       deltas past segment 15 at 25 and 27
   * - DR-22
     - The top smoke test writes shift 30 and predicts the model word with
       a clamp of its own at 24, so against the patched RTL it expects
       about 16 times the excess that the RTL forms.
     - minor
     - A test that predicts with its own clamp at 24 is changed in the
       patch or marked as a release 1.0 test.
     - the patched top smoke test (``make unit-tests-eco``) and the
       patched release bench runs, on the patched copy, in the release run
       of release 1.1 (``runs/release-1.1.rst``)

Activity clock gating
---------------------

Release 1.2 gates register groups to the cycles in which they load or work,
at both levels, with no change of function, cycle timing, register map or
pins (specification, "Clock gating in release 1.2"). Its plan and the RTL
of the change were reviewed against the requirements and release 1.1 in
the same way. The locked bench is the release 1.1 bench with the profile
span bench patch, unchanged. The checks below run on the release 1.2
patched copy and layouts, and on release 1.1 where a row says so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-23
     - The FFT gate of release 1.1 also clocks ``pingpong_ctrl`` and both
       ping-pong SRAMs. If it opens only from a block hand-over until the
       FFT has drained (about 680 cycles a pass at 20 delays), the end of
       segment 0 in block 0 comes at count 256 with the gate closed.
       ``write_active`` never rises, all 32 dumps of block 0 are lost (30 of
       32 in blocks 1 to 3), the FFT reads the data of the previous
       hypothesis, and the grid no longer matches the model.
     - serious
     - ``pingpong_ctrl`` and the two ping-pong SRAMs move to a buffer gate of
       their own, which is open for every dump write, block read and
       clear. Only ``fft32`` stays behind the FFT gate and follows its
       activity. The specification's gate table names the gate of every
       instance.
     - the locked bench, whose grids are bit exact in every run, in
       sign-off's bench and gate-level simulation of
       ``acq_channel_low_power`` and ``wareham_acq_low_power``; the
       idle-gate assertions in ``rtl/channel/acq_channel.sv`` of the
       patched copy
   * - DR-24
     - A gate forced open during reset clocks registers that have no reset
       and feed a crossing. ``request_wdata`` then loads ``hwdata`` on every
       ``hclk`` edge of ``hresetn``, while the core still takes a write
       launched just before the reset about 17 ns later, so it writes data
       that the processor never wrote. In the same way a core soft reset
       with a detection queued loads ``detection_word[0]`` into every
       handoff entry, and a ``take`` on one of the three ``clk_trk`` edges
       before ``trk_open`` falls sends tracking the result of another
       channel.
     - serious
     - Only a group with a synchronous reset would have its gate forced
       open in reset, and release 1.2 has none. Registers without reset
       and every crossing source keep their value through a reset of
       either domain.
     - ``tests/reset_hold`` on both releases (``make unit-tests-eco`` for
       1.1, ``make unit-tests-low-power`` for 1.2), cases ``write_hold``
       and ``handoff_hold``, with two faulty copies that must fail
   * - DR-25
     - ``address_hold``, ``write_hold`` and ``hrdata`` load on ``transfer``, which
       is decoded from ``hsel``, ``htrans`` and ``hready`` in the address phase
       itself, and ``core_regs`` loads on the synchronized request. A
       registered enable would need these a cycle early, so the gate
       would stay open or the AHB access would gain a cycle. The kit also
       marks ``sg13g2_slgcp_1`` as not to be used.
     - minor
     - These gates take a combinational enable, timed at the gate's clock
       pin, and a register whose condition cannot be timed that way stays
       ungated. Every gate is an instance of the ``clock_gate`` wrapper,
       and synthesis infers none.
     - sign-off timing, with its gating checks at the clock gates; the
       locked bench's register tests; ``make equiv-gated-low-power``,
       where the equivalence checker proves the enable-gated modules equal
       to release 1.1
   * - DR-26
     - The plan counted 1,024 FFT points and 1,024 grid updates a
       hypothesis, as for 32 delays. With ``NUM_DELAYS`` at 20 a hypothesis
       has four passes of 640 points and 320 word updates, so a window
       closed at the plan's count keeps the FFT gate open 384 cycles too
       long in every block.
     - minor
     - The windows in ``channel_ctrl`` are derived from ``NUM_DELAYS`` and the
       pipeline latencies, and so are the activity figures.
     - the windows in ``channel_ctrl`` and the idle-gate assertions in
       ``rtl/channel/acq_channel.sv`` of the patched copy; the activity
       table of ``runs/low-power-1.2.rst``
   * - DR-27
     - The hand-off power script reads sign-off's toggle rates, and
       sign-off simulates the workload at the func_hi periods only. A
       func_lo figure taken that way repeats the func_hi activity, and
       release 1.1 has no func_lo figure to compare with.
     - minor
     - The locked workload is simulated with the core at 61.38 MHz and
       ``clk_fe`` at 16.368 MHz (decimation 8) on the final netlists of both
       releases, and both func_lo figures come from that activity.
     - ``make power-func-lo`` (``tests/power_func_lo``);
       ``runs/power-func-lo-1.1.rst`` and ``runs/low-power-1.2.rst``

Area and routability recovery
-----------------------------

Release 1.3 is a new layout of both levels from the release 1.2 synthesis
netlists, with scan chains ordered by clock branch, gated branches
balanced in the clock trees, a test mux of its own for the front end's pin
registers, and spare cells for metal-only changes (specification, "Layout
of release 1.3"). Its plan was reviewed against the requirements and the
release 1.2 layout in the same way. The checks below run on the release 1.3
layouts.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-28
     - With the spare flops left out of the clock tree their clock pins
       are tied, and the timer reports each as an unclocked register pin.
       At about 22 groups of two flops, some 44 unclocked flops a level
       fail sign-off's constrained check in all four modes.
     - serious
     - Every spare flop takes, before the tree is built, the clock net of
       the nearest register behind an idle gate (the grid, FFT or buffer
       gate in the partition, a configuration or control gate at the top),
       or of the nearest register of any clock where none lies within
       100 um, so that the tree builder hangs it on a leaf among its
       neighbours within the fanout limit of 8. Data, scan data and scan
       enable are tied low and the reset high.
     - sign-off's constrained, clocks and electrical checks and the power
       goals of ``acq_channel_recovery`` and ``wareham_acq_recovery``;
       ``flow/spare_table.tcl``, which fails on an unclocked or untied
       spare flop
   * - DR-29
     - A delay on the shared ``clk_fe`` test mux's scan leg does not hold
       the scan port skew. The scan clock balancing already brings the
       whole ``clk_fe`` group to within 0.05 ns of the core's mean on that
       leg, so a moved delay cell replaces one of its own, and lengthening
       the leg makes the other ``clk_fe`` registers late in scan_capture.
     - serious
     - The four pin registers get a test mux of their own beside them, fed
       by ``clk_fe`` and ``scan_clk``. The scan clock balancing treats it as
       a group of its own and puts its delay cells on its ``scan_clk`` leg;
       functional ``clk_fe`` passes no delay cell. The front end's shared
       test mux moves among its registers, so that their mean comes within
       the port skew limit of the early pin registers.
     - sign-off's clocks check in scan_shift and func_hi on
       ``wareham_acq_recovery``; the pin register figures of
       ``make flat-timing-recovery``
   * - DR-30
     - The partition has eight clock branches, so four branch-ordered
       chains need at least seven lockup latches, and only the top's
       configuration allowed ``scan_lockup_*``. A branch group that ends on
       a synchronizer's first stage would put a latch on that stage's
       output, which the crossings check refuses.
     - serious
     - The stitcher keeps a synchronizer's stages together in data order
       and ends each group on a register that may end a chain, and
       ``signoff/acq_channel_recovery.toml`` allows the partition's lockup
       latches with a reason.
     - sign-off's structure and crossings checks on both release 1.3
       levels; ``make scan-shift-recovery`` through every chain; the chain
       ends of ``make floorplan-recovery``
   * - DR-31
     - The top's own chains are 129 flops (``hclk``), 305, 353 and five of
       790 (core), one domain each, so a balance of 5% over all chains
       would move core flops onto the ``hclk`` chain across an
       asynchronous boundary.
     - minor
     - The 5% applies among the chains of one domain, the partition's four
       and the top's five core chains. The stitcher stops with an error
       where a domain's chains differ by more.
     - the stitcher's own check and the chain lengths of
       ``make layout-figures-recovery`` and ``make scan-shift-recovery``
   * - DR-32
     - The partition's standard-cell area is about 0.61 mm2, where a pitch
       of 300 um gives about 7 groups, 110 cells or 0.6% of its logic
       cells, against the 2% asked.
     - minor
     - The partition takes a pitch of 160 um over the rows outside the
       SRAMs' hold strips, the top 300 um; the groups are added until
       every register lies within 95% of 200 um of one.
     - the spare-cell tables and their coverage figures
       (``flow/spare_table.tcl``, which fails on a register farther than
       200 um from a group), in ``runs/recovery-1.3.rst``

Replaced-detection flags
------------------------

Release 1.4 adds a sticky replaced-detection flag for each channel in
HANDOFF_STATUS[7:4] and the ID 0x5741_0101, as a metal-only ECO on the
routed release 1.3 top built from its spare cells (specification, "Release
1.4: replaced-detection flags"). Its plan was reviewed against the
requirements and the landed release 1.3 project in the same way, which
found two serious and five minor faults. The checks below run on the
release 1.4 patched copy and ECO layout. The rows name the checks and not
their results, since none of them had run when the rows were written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-33
     - ``test=collisions`` fills the queue and has channel 0 detect again
       while its word waits. With the flags, HANDOFF_STATUS then reads
       0x1F where the bench expects 0xF, and 0x10 after the queue drains
       where it expects 0x0, and ``reg_expect`` compares all 32 bits.
       Every ID read of the bench and of the routed clock switch bench
       expects 0x5741_0100 and gets 0x5741_0101.
     - serious
     - A bench patch of release 1.4 expects the new ID and the two values
       of the replaced-word case. The routed clock switch bench takes its
       expected ID from its make target. The unpatched bench keeps running
       on release 1.3.
     - sign-off's bench on ``wareham_acq_replaced_flags``; the routed clock
       switch simulation of the release 1.4 top with the 1.4 ID
       (``make clock-switch-routed-replaced-flags``)
   * - DR-34
     - A used spare flop keeps its ``spare_`` name, because no cell may be
       renamed. Once a flag is stitched, the scan shift bench and the
       floorplan check fail it as a spare flop on a chain. Both also leave
       ``spare_*`` out of the count of flops that no chain reaches, so a
       flag left off its chain would pass. The spare table fails on every
       used spare, whose inputs are no longer tied and whose output is
       used.
     - serious
     - The ECO script writes the list of the spare cells that it uses
       (``used_spare_cells.csv`` beside the layout). The three scripts read
       it: a used flop counts with the chained flops and must sit on a
       chain of its own clock branch, every unused flop stays off the
       chains, and ties are checked on the unused cells only. Without the
       list they work as in release 1.3.
     - the scan shift check and the floorplan check on the release 1.4 top
       with ``build/replaced_flags/wareham_acq/used_spare_cells.csv``, each
       to be seen failing once on a layout with a used flop left off its
       chain; the release 1.4 spare table (``flow/spare_table.tcl`` with
       the list)
   * - DR-35
     - Only a start in the one cycle in which the registered detection is
       high tells ``set | (flag & !restart)`` from the mutant
       ``(set | flag) & !restart``. A start one cycle earlier discards the
       peak, and one cycle later clears the flag after the set, and the
       interface already lists the neighbouring cycles as not testable
       from the pins.
     - minor
     - The bench moves the start write across the detection cycle in steps
       of a fraction of a core cycle and classes each trial by whether the
       word reached tracking and by the flag. At least one trial must
       leave the word replaced and the flag set. A unit test drives the
       same cycle directly.
     - bench run ``test=replaced_flags`` (the start sweep); the unit test ``tests/replaced_flags``
       (``make unit-tests-replaced-flags``), which fails on the copy that
       takes ``(set | flag) & !restart``; the flag logic's mutants, run on
       copies of the patched RTL and each caught by the bench (the run
       record of the replaced-flags ECO, "Tests"). Sign-off's mutant draw
       put none on the flag logic.
   * - DR-36
     - Release 1.3's flat hold slack in the scan modes at the fast corner
       is +0.011 ns, so an allowance of 50 ps on hold would let a
       violation through. Flat timing also has no typical-corner figure to
       compare with.
     - minor
     - Hold stays at or above 0 everywhere, flat and at sign-off. The 50 ps
       allowance applies to setup only, at the slow and the fast corner.
     - sign-off timing of ``wareham_acq_replaced_flags`` and flat timing of
       the release 1.4 top (``make flat-timing-replaced-flags``): hold at or
       above 0, setup within 50 ps of release 1.3
   * - DR-37
     - SWEEP_STATUS[2:1] clears on the channel's restart, a start or a
       configuration write to a running sweep. A flag cleared by
       ``sweep_start`` alone stays set after a configuration write
       restarts the sweep, while SWEEP_STATUS clears.
     - minor
     - The flag clears on the channel's restart,
       ``sweep_start | (reconfig & running)``, the term that clears
       SWEEP_STATUS[2:1].
     - the case of ``test=replaced_flags`` that clears a flag by a configuration write to a
       running sweep
   * - DR-38
     - ID bit 0 and HANDOFF_STATUS[7:4] are constant 0 in the release 1.3
       RTL, so the read multiplexer holds no term for offsets 0x000 and
       0x01C. A group holds one AND2, one OR2, one AOI21 and one OAI21, so
       the change spans several groups up to about 300 um apart in the
       band's busiest gcells, and a spare ``buf_1`` cannot drive a clock
       leaf.
     - minor
     - ``eco/replaced_flags/find_nets.py`` first finds the nets, with the
       decodes proved over the registers that feed them, and lists the
       spare cells of each group within reach. The change is planned
       again before any base layer moves if the spares cannot build it.
       The plan builds it from 40 cells in seven groups, and the flags
       hang on existing leaves of the free core tree.
     - the count per group of ``eco/replaced_flags/find_nets.py`` in the
       run record; sign-off's frozen check (``base_layers``) on
       ``wareham_acq_replaced_flags``
   * - DR-39
     - ``trk_rst_n`` alone empties the queue and sets no flag, while the
       waiting words and the flags stay. The reset cases of the plan left
       this out, and did not name the front-end soft reset alone.
     - minor
     - The bench runs every reset alone in mid-traffic, with a
       HANDOFF_STATUS read in the first cycle after it ends, and the
       interface gives each reset's outcome for the queue, the waiting
       words and the flags.
     - bench runs ``test=flag_resets`` and ``test=replaced_flags`` of release 1.4: the core soft reset and
       ``rst_n`` (flags cleared), ``hresetn`` and the front-end soft reset
       (flags kept), ``trk_rst_n`` (queue emptied, no flag, waiting words
       and flags kept)

32-delay derivative
-------------------

Release 2.0 searches 32 delays in every channel instead of 20, with the ID
0x5741_0200, and lays out both levels anew at a larger outline
(specification, "Release 2.0: 32 delays"). Its plan was reviewed against
the requirements, the derivative's locked limits and the landed release
1.4 project in the same way, which found two serious and three minor
faults. Worked through by hand at 32 delays, the RTL's schedule held. The
last dump write of a block lands one cycle before the block's read starts,
the grid's read-modify-write takes 1,024 cycles, the tail is 1,085 cycles,
and address 511, the 10-bit read count and the 5-bit delay fit. The rows
name the checks and not their results.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-40
     - ``tests/reset_hold`` takes a handoff word only if
       ``word[55:51] < 5'(acq_pkg::NUM_DELAYS)``. At 32 delays the cast
       gives 0, so no correct word passes the compare, and all eight
       trials report that tracking did not take the word.
     - serious
     - The delay field is compared with ``NUM_DELAYS`` as an integer. No
       other bench or test casts a package constant to a sized type.
     - ``tests/reset_hold`` on the derivative
       (``make reset-hold-wide``) and on release 1.4
       (``make reset-hold-replaced-flags``)
   * - DR-41
     - The routed clock switch hook compiles the checkout's ``acq_pkg``
       (20 delays) and reads the release cases by fixed name. On the
       32-delay netlists it compares grid entries 0 to 639 and never reads
       grid words 320 to 511, so a netlist that loses every grid write
       above word 319 passes the exit criterion. The case generator also
       reads the checkout's package and writes fixed names, so it cannot
       write the derivative's cases without overwriting the locked ones.
     - serious
     - The hook and the case generator take the source tree and the case
       folder as arguments, and the derivative's cases are kept in
       ``tests/cases/wide``. ``tests/num_delays.py`` makes each bench fail
       when the ``NUM_DELAYS`` that it compiles differs from the
       netlist's or the cases'.
     - the routed clock switch simulation of the release 2.0 top
       (``make clock-switch-routed-wide``); the same run with the release
       cases, which must fail
       (``make clock-switch-routed-wide-release-cases``); every bench's
       guard on inputs of the other delay count, each of which must fail
       (``make wide-guards-bad``)
   * - DR-42
     - Release 1.3's modules (release 1.2's figures, since release 1.3
       changed only the layout) scaled by 32/20 give 9.685 mW for the
       partition and 56.42 mW for the block, not the plan's 9.4 and
       55.3 mW. Its goals of 9.9 and 58.0 mW were then only 2 to 3% over
       the estimate, and the recorder's repair buffers, which grow with
       the die width (about 0.35 mW), were left out.
     - minor
     - Goals of 10.2 mW for the partition and 59.6 mW for the block, each
       the estimate with the repair buffers plus 5%, derived in the
       specification.
     - sign-off's power goals in ``signoff/acq_channel_wide.toml`` and
       ``signoff/wareham_acq_wide.toml``
   * - DR-43
     - The partition's floorplan script keeps its 2.75:1 shape, which
       gives about 1,777 x 646 um and a top of about 3,705 x 1,830 um
       (2.03:1). The plan's example kept the release height instead
       (3,860 x 1,777 um, 2.17:1). A partition at the 1.2e6 um2 ceiling
       at that height would make the top 2.26:1, and no check measured
       the ratio.
     - minor
     - The plan states the script's shape and derives the top's die-area
       ceiling (7.10e6 um2) from it. The floorplan check holds the top's
       aspect ratio between 1.9:1 and 2.1:1.
     - ``tests/check_floorplan.py``, which reports the top's ratio, on the
       release 2.0 layouts (``make floorplan-wide``) and on the top's
       placement with the die stretched east-west by 10%, which must fail
       on the ratio (``make floorplan-wide-stretched``)
   * - DR-44
     - The requirements' estimate of 16,000 cells was made for the planned
       32 delays, and the derivative's partition comes to about 20,200
       cells after synthesis, under the release ceiling of 32,000. The
       raised ceiling of 38,800 would pass a partition grown by mistake to
       35,000.
     - minor
     - The derivative keeps the ceiling of 32,000 cells.
     - sign-off's size check on ``acq_channel_wide``
