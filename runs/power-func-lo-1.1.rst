func_lo workload power of release 1.1
=====================================

Sign-off measures the workload power at the func_hi periods only, so no
func_lo figure of release 1.1 existed. This run takes it from the locked
workload simulated on the release's final netlists (the top of the profile
span ECO and the partition, as sign-off exported them) with the core at
61.38 MHz, ``clk_fe`` at 16.368 MHz and decimation 8, and from the typical
parasitics of the same sign-off runs. The method and the wrapper's changes
are in the README of ``tests/power_func_lo``. Release 1.2 must come in at
least 20% under the block figure below, measured the same way.

Run
---

``tests/power_func_lo/run.sh`` on the release 1.1 patched copy, the
sign-off runs ``wareham_acq_profile_span`` and ``acq_channel``, and the
partition views of the release build. The workload passed on the netlists
(``BENCH PASS``, hypothesis period 33,473 core cycles at the handoff port).
The activity window ran from 1,645.084 us to 4,375.104 us, the whole search
at func_lo rates, 167,569 core cycles. The build took about 6 minutes and
the run 13.5 minutes (5.4 us of simulated time a second, SAIF written); the
power of both levels took half a minute.

::

  Power of wareham_acq under power_func_lo_tb/wareham_acq_tb/dut in func_lo at typ: 24.154 mW, 94711 of 97508 pins annotated
  Power of acq_channel under power_func_lo_tb/wareham_acq_tb/dut/u_channel0 in func_lo at typ: 14.076 mW, 73787 of 74638 pins annotated

Results
-------

Power in mW at the typical corner (1.20 V, 25 C), func_lo constraints:

=========  ====================  ==========  =============  ======  =====  ======
level      instance              sequential  combinational  clock   macro  total
=========  ====================  ==========  =============  ======  =====  ======
top        own cells and SRAMs   12.474      6.111          5.560   0.008  24.154
partition  u_channel0            9.178       1.421          3.409   0.068  14.076
partition  u_channel1            7.676       1.204          2.821   0.060  11.761
partition  u_channel2            7.672       1.179          2.825   0.062  11.737
partition  u_channel3            7.436       1.021          2.821   0.060  11.338
block      top and 4 partitions  44.436      10.936         17.436  0.259  73.067
=========  ====================  ==========  =============  ======  =====  ======

Channels 1 to 3 end their sweeps between 3,828 us and 4,011 us and are then
disabled, with the whole channel gated, while channel 0 runs a second sweep
to 4,373 us. That is why channel 0 reads about 2.3 mW more.

These figures are not comparable with sign-off's func_hi figures (90.45 mW
for the block, 13.75 mW a partition). Sign-off averages over the whole run,
about half of which is the capture with the channels disabled, while this
window holds only the search.

What is weak or unchecked
-------------------------

- SRAM access power rests on the kit's Liberty, which gives almost none, so
  every figure is an estimate without it.
- The core runs through the ``clk_sys`` leg of the clock mux at 61.38 MHz,
  because the workload checks STATUS with the clock select clear. The mux
  cells and the two source nets ahead of it therefore toggle as they would
  not in real func_lo. The capture and set-up before the window ran at
  func_hi rates.
- The cells have no delay, so glitch power is left out.
- 2.9% of the top's pins and 1.1% of the partition's take no activity from
  the SAIF, and the timer propagates theirs from their inputs.
- The four-state simulator was not used: the locked bench fails its capture
  check in it already on the release 1.1 RTL.
