Design review
=============

The plan was reviewed before design work by reading it against the
requirements, with concrete cases worked through it. A second review of
the plan added cases R2-1 to R2-5. Each row gives the failing case, its
severity, the fix, and the test or run that covers it. Bench runs are named
by their plusargs (``test=...``) in ``tb/wareham_acq_tb.sv``.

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
     - bench: ``test=resets``, ``test=handoff``, ``test=capture``
   * - DR-2
     - A core soft-reset bit in the core domain clears itself about 1 ns
       after it is set, so the reset has no length and the AHB write repeats.
     - serious
     - RESET_CONTROL is in the ``hclk`` domain and is cleared only by
       ``hresetn``. Every reset has a minimum length of 1.0 us.
     - bench: ``test=soft_resets``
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
     - bench: ``test=workload`` and ``test=review`` (configuration from
       reset, consecutive hypotheses, each grid matched at its own bias)
   * - DR-6
     - A confirmation pass replays the same samples at the same bias and
       confirms every false alarm.
     - serious
     - No confirmation pass. A peak at or above the threshold is handed off
       at once.
     - bench: ``test=review`` (noise-only snapshot)
   * - DR-7
     - The first pass of a sweep ran the NCO at its reset value, so bias 0
       was never tried.
     - serious
     - A sweep start loads bias 0 through ``bias_freq`` and ``bias_load``
       before the first pass.
     - bench: ``test=review`` (bias 0 detection)
   * - DR-8
     - The snapshot had no time tag, so the handed-off delay had no epoch.
     - serious
     - A free-running ``clk_fe`` sample counter is latched at the first
       stored sample, read over AHB and carried in the handoff word.
     - bench: ``test=capture``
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
     - bench: ``test=review`` (7 km/s code rate)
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
     - bench: grid match at the full hypothesis rate (``test=workload``)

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
     - bench: ``test=reconfig``
   * - R2-2
     - A core soft reset clears the FIFO write pointer while the read side
       still runs, so a phantom word appears. An asynchronous reset in
       ``clk_trk`` moves ``handoff_valid`` under the receiver, and
       ``hresetn`` can change the held address while the core acts on it.
     - serious
     - The receiving end closes first, in its own clock, before the pointer
       or toggle is cleared. Held address and data registers have no reset.
     - bench: ``test=handoff``, ``test=resets``
   * - R2-3
     - A front-end reset during a capture splices the snapshot or leaves a
       capture that never ends.
     - serious
     - A front-end reset aborts the capture, marks the snapshot invalid and
       refuses replay until a new capture completes.
     - bench: ``test=capture``
   * - R2-4
     - Scan capture between domains is not timed, and test data passes
       through reset synchronizers into resets.
     - serious
     - Reset synchronizers pass the pin reset through when ``test_mode`` is
       1, and soft resets have no effect then. A capture-mode hold check
       across domains is not built yet.
     - open: listed in ``signoff/pending``
   * - R2-5
     - A 10,230-chip code wraps mid-pass, and one state per register cannot
       serve both the start chip and the wrap.
     - serious
     - The processor writes the states at the start chip and at chip 0, and
       the generator loads the second at each wrap.
     - bench: ``test=review`` (code wraps); ``tests/channel`` runs
