First full sign-off of both levels
==================================

`make signoff` rebuilt both levels from synthesis to GDS and ran
`signoff run` on the partition and then on the top. The project's own
scripts then ran on sign-off's exported netlists and parasitics.

Partition
---------

Every check passed except four that failed only because `signoff/pending`
still listed them from before the testbench passed, and `record`, which had
no figures yet. The rows were removed and the run repeated with `--record`.

::

  PASS  slack        63 of 63 items passed
  PASS  clocks       15 of 15 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          10 of 10 items passed
  PASS  mutants      (86.7% of all, 90% of control)
  FAIL  coverage     fail pending/*: nothing fails under the pending row acq_channel:coverage
  OPEN  record       0 of 1 items passed

=========================  ==============
figure                     value
=========================  ==============
setup, func_hi, slow       +0.902 ns
setup, func_lo, slow       +4.505 ns
setup, scan_shift, slow    +14.462 ns
hold, fast                 +0.086 ns
clock insertion, slow      2.027 ns
clock skew                 0.116 ns
placed cells               20,909
cell area                  380,806 um2
die                        1,704.96 x 619.92 um
static IR drop             0.016%
power (workload)           13.4 mW
router violations          0
=========================  ==============

Top
---

27 checks passed, DRC and LVS among them (the kit's extra DRC rules were
not run, as the configuration says for a die of this size; the partition
and SRAMs are black boxes there, the partition signed off on its own).

::

  FAIL  crossings    15 of 16 items passed
        fail synchroniser/u_core_regs.clock_select: u_clock_mux.u_uso_sync.q
        reaches scan_out[22], which is no flip-flop
  FAIL  mutants      1 of 2 items passed
        fail all: 80 % (at least 85), 24 of 30 caught
  FAIL  levels       fail acq_channel: build/signoff/acq_channel/report.json says FAIL
  ERROR record       0 of 1 items passed

=========================  ==============
figure                     value
=========================  ==============
setup, func_hi, slow       +0.107 ns
setup, func_lo, slow       +0.714 ns
setup, scan_shift, slow    +17.573 ns
hold, fast                 +0.125 ns
placed cells               29,153
cell area                  518,811 um2
die                        3,560.16 x 1,776.60 um
static IR drop             0.047%
power (workload)           88.4 mW
router violations          0
cells at all levels        84,968
=========================  ==============

The crossings failure comes from the scan chain of the `clk_uso` domain,
which holds only the clock mux's two synchronizer flops, so the
synchronizer's last stage drives `scan_out[22]`. The chain order or a port
register must change; it is listed in `signoff/pending`. The mutant
survivors are analysed there too. `levels` follows from the partition's
verdict of that moment.

Own scripts
-----------

Scan shift (`tools/hooks/scan_shift.sh`) shifted a pattern through every
chain of both routed netlists: 4 partition chains (840 to 843 flops) and 24
top chains (16 through the partitions, 8 of the top's own, 4,672 top scan
flops), with no wrong bit.

Flat timing (`tools/hooks/flat_timing.sh`) read the top's and the four
partitions' netlists and parasitics in one session for each mode and
corner:

=================  =======  =====  =====  =========  ======  ======
mode / corner      setup    hold   skew   insertion  high    low
=================  =======  =====  =====  =========  ======  ======
func_hi / slow     -0.013   0.298  0.663  4.600      4.397   4.297
func_hi / fast     3.385    0.068  0.291  1.920      4.370   4.324
func_lo / slow     0.603    0.298  0.663  4.703      8.184   8.098
func_lo / fast     3.385    0.068  0.291  1.971      8.159   8.125
scan_shift / slow  17.355   0.298  0.663  5.307      20.047  19.951
scan_shift / fast  20.597   0.068  0.291  2.239      20.015  19.983
=================  =======  =====  =====  =========  ======  ======

Times are in ns over 17,394 core registers. The core skew (0.663 ns) and
the functional insertion delays (4.600 ns in func_hi, 4.703 ns in func_lo)
meet their limits of 0.7 ns and 5.1 ns. Two items miss: setup is 13 ps
short in func_hi at the slow corner on paths that the top's own timing takes
from the partition's Liberty view, and the mux output's low phase is
4.297 ns, 3 ps under the 4.3 ns minimum. Both are in `signoff/pending`.

Not run on the final layout: the clock switch simulation on the routed
netlist with slow-corner delays.

Recorded runs
-------------

With the stale rows removed, `signoff run --record` gave these verdicts and
wrote `runs/signoff.csv` (the generator is `signoff run --record`):

::

  SIGNOFF PASS acq_channel: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
  SIGNOFF OPEN wareham_acq (not signed off): 28 passed; open: mutants, crossings; not applicable: frozen, rebuilt, faults, record
