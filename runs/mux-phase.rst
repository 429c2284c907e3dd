Clock mux low phase
===================

Flat timing of the first full layout (`signoff-1.rst`) read a low phase of
4.297 ns at the clock mux output in func_hi at the slow corner, 3 ps under
the 4.3 ns minimum.

Cause
-----

The mux combines its gated sources with two NOR cells of one size, so that
the rise delay of one cancels the fall delay of the other. Repair during
placement had resized the second cell (`u_clock_mux.u_restore`) from
`sg13g2_nor2_2` to `sg13g2_nor2_1`, and the pair no longer cancelled.

Fix
---

The floorplan stage of the top now sets dont_touch on the mux's two clock
gates and two combining cells. A first try that also held the test muxes
stopped the scan clock stage, which buffers their scan inputs
(RSZ-3006), so those stay free.

Result
------

====================================  ==========  ==========
figure                                before      after
====================================  ==========  ==========
mux high / low phase, func_hi slow    4.397 /     4.349 /
                                      4.297 ns    4.344 ns
core skew, func_hi slow (flat)        0.663 ns    0.360 ns
insertion, func_hi slow (flat)        4.600 ns    4.286 ns
setup, func_hi slow (flat)            -0.013 ns   -0.130 ns
setup, func_hi slow (sign-off)        +0.107 ns   +0.025 ns
hold, fast (sign-off)                 +0.125 ns   +0.098 ns
====================================  ==========  ==========

The phase now meets its limit, with 44 ps of margin. The layout moved
with the change: flat setup got worse, and the hclk scan chain now ends on
a held AHB data register, so sign-off's crossing check adds a failure
(`qualified/u_ahb_regs.request_write`: scan_out[16] takes the held data).
Both are in `signoff/pending`. The sign-off verdict of this run:

::

  SIGNOFF FAIL wareham_acq (not signed off): 28 passed; failed: crossings; open: mutants

It fails only on the new crossing item, which is listed with this commit.
The flat setup path was not traced to its cause in this run.
