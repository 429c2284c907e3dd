Sizing: first synthesis of the partition
========================================

The first synthesis of `acq_channel` at the planned 32 delays came out
above the planned 16,000 cells, so `NUM_DELAYS` was set from the counts
below (slow corner, SRAMs as macros, the synthesis tool's own estimate
before the project's synthesis script existed).

=========== ======= =====================
delays      cells   note
=========== ======= =====================
32          19,398  4,003 registers
26          18,253
20          16,743  chosen: nearest 16,000
=========== ======= =====================

Each delay adds about 221 cells. The FFT is a fixed cost of about 8,500
cells, so no value in the accepted range of 20 to 32 reaches 16,000.
`NUM_DELAYS` is 20, and the channel tail shrinks with it to 701 cycles,
which gives a hypothesis period of 33,473 core cycles.

With the project's synthesis script (`make synth-channel`, registers kept
and array bits named flat) the partition at 20 delays is 17,546 cells,
16,925 without buffers and ties, and the top's own logic is 18,489 cells,
17,256 without buffers and ties. The top is 33% over its planned 13,000
cells and under its ceiling of 26,000. Its largest units are the core
register file (about 2,700 cells), the shared profile interpolator (about
1,900) and the handoff queue (about 1,300). No function was padded or cut.

Two exact reductions of the FFT were found and not tried: rotation by
8 + t is a quarter turn followed by rotation by t, which halves the stage 1
and stage 2 twiddle tables, and the multipliers can be bypassed for the
exact twiddles 0 and 8.
