Activity clock gating (release 1.2)
===================================

Release 1.2 gates the register groups that release 1.1 clocked in every
cycle while they held their value. The RTL change is
``eco/low_power/rtl.patch`` on the release 1.1 sources, and both levels
were laid out anew by ``make`` in ``build/low_power`` with the release's
scripts and the settings of ``eco/low_power/``. The figures of release
1.2 below are from the sign-off runs ``acq_channel_low_power`` and
``wareham_acq_low_power`` and the own checks in the working tree on
commit 8197e5d, whose release run is recorded in
``runs/release-1.2.rst``. The release 1.1 figures are from its release run
(``runs/release-1.1.rst``). Every power figure rests on the kit's SRAM
Liberty, which gives an SRAM access almost no energy (0.006 mW for a
snapshot SRAM on the workload), so the SRAMs' access power is left out.

Release 1.1 measured
--------------------

``flow/power_table.py`` sorts sign-off's power of each instance
(``power/instances.tsv``) by module and by class, and its sums equal the
report's ``power_mw``. The clock network is every cell other than a
register that drives a net marked as a clock in the layout; repair
buffers go by their names (``rebuffer``, ``hold``, ``load_slew``,
``input``, ``output``, ``fanout``, ``max_length``, ``max_cap``).

=========================  =================  ==========
class (mW, func_hi, typ)   partition, each    top's own
=========================  =================  ==========
clock network              3.400              9.388
registers                  9.065              19.898
combinational              1.052              0.116
repair buffers             0.194              6.033
SRAM macros                0.037              0.025
total                      13.747             35.461
=========================  =================  ==========

The whole block took 90.450 mW, the four partitions 54.989 mW of it. By
module, the partition's largest were ``fft32`` 3.652 mW, its clock tree
3.389, ``correlator_bank`` 3.229, ``channel_ctrl`` 1.216 and
``grid_accum`` 0.882 mW; the top's were its clock tree 9.341 mW,
``bias_ctrl`` 8.925, the repair buffers 6.033 (``rebuffer`` 4.283 of it),
``core_regs`` 4.100, ``recorder_pipe`` 2.150, ``snapshot_ctrl`` 1.798 and
``handoff_if`` 1.781 mW.

The hand-off power report had given 66.19 mW for the block. Its cause was
measured and mended (``runs/handoff-power.rst``): the router's timer reads
about half of the flops' clock-pin internal power that sign-off's engine
reads, since it counts the kit's unconditioned power group only for states
that no conditioned group covers. The report now runs in the engine that
sign-off runs and agrees within 0.08% at both levels.

The func_lo figure of release 1.1, 73.07 mW for the block, is the locked
workload simulated on the release's final netlists with the core at
61.38 MHz and ``clk_fe`` at 16.368 MHz, decimation 8
(``runs/power-func-lo-1.1.rst``). The load activity of each register
group on the same run (``runs/register-activity-1.1.rst``) decided the
gating. In the partition the correlator, FFT and grid gates were open in
99.5% of core cycles. Of the core-clock groups of 8 bits or more, 136
changed in under 10% of the cycles: nearly all of ``core_regs``,
``bias_ctrl`` and its sweep and model registers, the handoff entries and
``snapshot_ctrl``'s holds at the top, and the grid's peak and best
registers in the partition. The FFT's stage registers changed in 10 to 12%
of the cycles, the four passes of 640 points of a hypothesis.

Gates added
-----------

The gates are instances of ``clock_gate`` with their enables computed a
cycle ahead from registers, or from a synchronizer output or the AHB
address phase where the load comes in the same cycle (DR-25). The tables
of ``doc/specification.rst`` give each gate's registers, enable and reset
behaviour. Activity of the partition's gates in a hypothesis of 33,473
cycles of the workload:

=====================  ========================  ===========  ================
gate                   group                     open cycles  share
=====================  ========================  ===========  ================
``u_gate_correlator``  correlator, NCOs, code    33,468       100%
``u_gate_buffer``      ping-pong control, SRAMs  3,910        11.7%
``u_gate_fft``         ``fft32``                 2,700        8.1%
``u_gate_grid``        grid and its SRAM         2,576        7.7%
``u_gate_config``      configuration             7            first hypothesis
``u_gate_frequency``   NCO frequency             1            each hypothesis
``u_gate_read_data``   grid read data            0            no host read
=====================  ========================  ===========  ================

The FFT window is 4 x (640 + 35) cycles and the grid window 4 x (640 + 4),
derived from ``NUM_DELAYS`` (DR-26). The partition holds 7 gates where
release 1.1 held 3. At the top 40 gates went in beside the 2 of release
1.1: 23 in ``core_regs``, 2 in ``ahb_regs``, a sweep gate in each of the
four ``bias_channel`` copies, the model gate and three window gates in
``bias_ctrl``, three in ``handoff_if`` and four in ``snapshot_ctrl``.

Results
-------

Sign-off's workload power, func_hi at the typical corner:

===============  =============  =============  =======  =======
class (mW)       partition 1.1  partition 1.2  top 1.1  top 1.2
===============  =============  =============  =======  =======
clock network    3.400          1.720          9.388    5.045
registers        9.065          4.282          19.898   7.926
combinational    1.052          0.666          0.116    0.111
repair buffers   0.194          0.109          6.033    6.190
SRAM macros      0.037          0.026          0.025    0.025
own cells        13.747         6.802          35.461   19.297
four partitions                                54.989   27.207
whole block                                    90.450   46.504
===============  =============  =============  =======  =======

The partition came down by 50.5% and the whole block by 48.6%, within the
goals of 10.0 and 68.0 mW. By module:

==============================  =====  =====
module (mW)                     1.1    1.2
==============================  =====  =====
partition: ``fft32``            3.652  0.468
partition: clock tree           3.389  1.705
partition: ``correlator_bank``  3.229  3.210
partition: ``channel_ctrl``     1.216  0.429
partition: ``grid_accum``       0.882  0.077
partition: ``carrier_nco``      0.483  0.346
top: clock tree                 9.341  4.936
top: ``bias_ctrl``              8.925  2.759
top: repair buffers             6.033  6.190
top: ``core_regs``              4.100  1.051
top: ``recorder_pipe``          2.150  2.055
top: ``snapshot_ctrl``          1.798  0.945
top: ``handoff_if``             1.781  0.176
top: ``fe_capture``             0.599  0.625
top: ``ahb_regs``               0.239  0.073
==============================  =====  =====

The FFT and grid now run only in their windows, and the clock tree of the
partition lost half its power with them. ``correlator_bank`` works in every
replay cycle and keeps its power. At the top ``bias_ctrl``, ``core_regs``
and ``handoff_if`` hold their registers between loads, and the top's clock
tree lost half its power; ``recorder_pipe`` and the repair buffers, which
move in every cycle, keep theirs.

func_lo, from ``make power-func-lo`` on the release 1.2 layout (the top of
the working-tree sign-off run, whose GDS is the release run's) against
``runs/power-func-lo-1.1.rst``:

==============  ======  ======
func_lo (mW)    1.1     1.2
==============  ======  ======
top, own cells  24.154  15.002
``u_channel0``  14.076  6.963
``u_channel1``  11.761  5.975
``u_channel2``  11.737  5.949
``u_channel3``  11.338  5.570
whole block     73.067  39.458
==============  ======  ======

The block's func_lo power fell by 46.0%, against the 20% asked. Channel 0
runs a second sweep after channels 1 to 3 have finished theirs, which is
why it reads more.

Cells, timing and clocks, the release 1.2 figures from its sign-off runs
and flat timing (``make flat-timing-low-power``):

=====================================  =============  =============  ========  ==========
figure                                 partition 1.1  partition 1.2  top 1.1   top 1.2
=====================================  =============  =============  ========  ==========
logic cells (sign-off)                 16,922         16,921         17,380    17,514
cell area (um2)                        382,280        381,124        518,309   542,682
clock gates                            3              7              2         42
hold buffers                           not counted    not counted    1,720     2,841
starting utilization                   52.6%          52.4%
setup, func_hi slow (ns)               +0.707         +0.927         +0.436    +0.324
hold, fast (ns)                        +0.099         +0.094         +0.088    +0.112
flat core skew, slow (ns)                                            0.615     0.633
flat insertion, slow, worst mode (ns)  2.03 (tree)    2.02 (tree)    4.721     5.086
global route overflow (tracks)         0              4              111       2,576
router violations, DRC, LVS            0, clean       0, clean       0, clean  0, clean
=====================================  =============  =============  ========  ==========

The flat insertion in func_lo, 5.086 ns, is 14 ps inside the 5.1 ns budget.
Flat timing gave, at the slow corner, skew 0.633 ns and insertion 5.002,
5.086 and 4.538 ns in func_hi, func_lo and the scan modes; at the fast
corner skew 0.403 ns. The clock mux's output phases were 4.306 ns high and
4.386 ns low at func_hi slow.

What failed on the way
----------------------

* The first partition layout sized its outline from its cell area, as the
  floorplan script does, and came out 1,694.40 x 616.14 um against release
  1.1's 1,704.96 x 619.92 um, with 164 ports moved; sign-off's frozen
  check failed on pins, pin order and outline. Release 1.2's settings now
  fix the outline at release 1.1's and place every port from release 1.1's
  layout, and the partition's starting utilization is 52.4%.
* Two gates on ``clk_fe`` in ``fe_capture`` failed sign-off's port skew:
  the front end's pin registers came 1.317 ns ahead of the ``clk_fe``
  mean (limit 0.733 ns) and 1.440 ns ahead of the scan clock's (limit
  1.2 ns). ``fe_capture`` took 0.60 mW in release 1.1, and both gates were
  taken out.
* Sign-off's gate-level simulation of the top failed every run at seed 1
  on the first idle-gate assertion, 1.039 us in. The partition's reset is
  held from time 0 there with the buffer gate closed, so the buffer group
  saw no reset event in the simulation and kept its power-up state, whereas
  the cells would reset it. The checks now start once the groups they read
  have been seen idle after a reset; all seven were seen to fail again on
  their bad inputs afterwards.
* With the epoch of ``snapshot_ctrl`` behind its own gate, setup failed by
  0.681 ns in func_hi at the slow corner: the gated branch arrived 0.45 ns
  before the launching registers, and the hold repair of the scan modes had
  put three delay cells on its inputs. The epoch was left ungated.
* The scan clock port skew failed at 1.350 ns (limit 1.2 ns) on the front
  end's pin registers, whose scan clock group the balancing had left
  0.195 ns early within its 0.2 ns tolerance. A tolerance of 0.05 ns with
  a delay cell as the pin leaf broke the clock slew limit at the registers
  (186 ps against 150 ps); the delay cell now sits ahead of a ``buf_4``
  leaf, and the port skew is 1.093 ns.
* Flat timing gave a core skew of 0.869 ns against 0.7 ns: the top's own
  registers, deeper with the gated branches, arrived 4.31 to 4.89 ns after
  the pin, the partitions' 4.02 to 4.43 ns. One buffer ahead of the clock
  pins of channels 0 and 1, and three ahead of those of channels 2 and 3,
  nearer the mux, brought it to 0.633 ns.
* The floorplan check had only run on the partition, and failed on both
  top layouts (release 1.0 too) because the top's routing blockages over
  the partitions leave a 1 um rim for the pins. It now accepts that rim.

Repair buffers
--------------

Repair buffers take 6.19 mW at the release 1.2 top (6.03 mW in release
1.1), by name and purpose:

==============  ===========================  ============  ============
cells           added for                    1.1 (mW)      1.2 (mW)
==============  ===========================  ============  ============
``rebuffer``    setup and slew of long nets  5,723: 4.283  5,961: 4.373
``load_slew``   slew and load limits         467: 0.839    472: 0.943
``output``      output ports                 253: 0.417    253: 0.314
``input``       input ports                  183: 0.220    183: 0.198
``hold``        hold                         1,720: 0.179  2,841: 0.292
``max_length``  wire length limit            80: 0.082     100: 0.060
``fanout``      fanout limit                 201: 0.013    212: 0.009
==============  ===========================  ============  ============

Tracing each ``rebuffer`` cell back through the repair buffers to its
driver puts 4.13 mW of the 4.37 mW on 675 cells behind ``recorder_pipe``:
its two stages hand 129 bits across the die width in every ``clk_trk``
cycle, and the buffers carry those wires within the slew limit and the
10 ns period. They cannot go without moving the recorder's stages, which
the floorplan fixes beside the west and east pins. The hold cells are
cheap in power but not in area and routing: release 1.2 has 2,841 against
1,722, 1,000 of them on shift paths into a scan input (212 in release
1.0) and 1,841 on functional paths (1,510). The shift-path share comes
from chains that the stitcher orders by location, so that they cross
between gated and free branches, whose clocks the tree builder does not
balance; chains ordered by gate would remove most of it. That was not
tried, and the cells stay.

What was not checked
--------------------

* The FFT, buffer and grid groups are not register-equivalent to release
  1.1, by design. Their windows rest on the seven assertions and the locked
  bench, which passed every run of release 1.1 on the RTL and on the gate
  netlist at sign-off's seeds. Only 20 delays were simulated.
* The equivalence proof covers each enable-gated module with its outputs
  compared from reset and its registers free, not register by register;
  the wiring of the new ``scan_en`` inputs in ``wareham_acq`` is not
  proved, and a proof of the whole top was inconclusive.
* The func_lo workload keeps the capture, profile load and channel set-up
  at func_hi rates, since the locked bench checks the snapshot against a
  stream started a fixed number of ``clk_fe`` edges after reset; the core
  runs at 61.38 MHz on the ``clk_sys`` leg of the mux
  (``tests/power_func_lo/README.rst``).
* Glitch power is not counted in any figure.
