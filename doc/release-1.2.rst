Release 1.2
===========

Release 1.2 of Wareham-ACQ cuts the workload power of release 1.1 by
clock gating, with no change of function, cycle timing, register map or
pins. It is a new layout of both levels, `acq_channel` and `wareham_acq`,
from the release 1.1 sources with one RTL patch. Its outlines, pin shapes
and places, macro placements and power grids are those of release 1.1, so
its abstracts take the place of release 1.1's in a chip floorplan as they
are.

On sign-off's workload (func_hi, typical corner) a partition takes
6.80 mW against 13.75 mW, and the whole block 46.50 mW against
90.45 mW, within the release's goals of 10.0 and 68.0 mW. In func_lo, on
the project's own simulation of the same workload, the block takes
39.46 mW against 73.07 mW, 46.0% less. Every figure rests on the kit's
SRAM Liberty, which gives almost no energy to an SRAM access, so the
SRAMs' access power is left out of all of them.

What it holds
-------------

* `eco/low_power/rtl.patch`: the clock gates, applied by `make` to a copy
  of the release 1.1 sources in `build/low_power/src`. The repository's
  `rtl/` stays release 1.0, and the profile span patches of release 1.1
  are applied first. The gates are instances of `clock_gate`
  (`sg13g2_slgcp_1`) with their test enable on `scan_en`. Synthesis
  infers none, so its script and settings are unchanged. The gate tables
  of both levels are in `doc/specification.rst` ("Clock gating in release
  1.2").
* Idle gates in the partition: `pingpong_ctrl` and the ping-pong SRAMs on
  a buffer gate open for dump writes, block reads and clears, `fft32` on a
  gate open from a block read's first sample until its pass has left the
  pipeline, and the grid on a gate open for a pass's read-modify-writes, a
  host read and a clear, each window derived from `NUM_DELAYS`. Seven
  assertions in `acq_channel` check in every bench run that no output of
  an idle group is taken while its gate has been closed within the group's
  latency.
* Enable gates on register groups that hold unless a load is true: the
  partition's configuration, grid read data and NCO frequency registers,
  and at the top `core_regs`, the AHB registers, `bias_ctrl` with its
  sweep and model registers, `handoff_if` and `snapshot_ctrl`. These are
  proved equal to release 1.1 module by module by the equivalence checker
  (`make equiv-gated-low-power`).
* `eco/low_power/acq_channel.tcl` and `wareham_acq.tcl`, the layout
  settings of this release alone: release 1.1's partition outline and both
  levels' pin places, scan clock groups balanced to within 0.05 ns, a
  delay cell ahead of the front end's pin leaf, and one or three buffers
  ahead of each partition's clock pin at the top. The scripts of `flow/`
  are shared with release 1.0, which still builds bit for bit.
* `signoff/acq_channel_low_power.toml` and
  `signoff/wareham_acq_low_power.toml`. They include the locked limits of
  their level unchanged, run every bench run of release 1.1, hold the
  ports, pins, pin order and outline of release 1.1 by sign-off's frozen
  check, and add the power goals.
* `tests/reset_hold`, the simulations of the two reset cases that the
  locked bench does not reach (DR-24), run on release 1.1 and on release
  1.2: an AHB write cut by `hresetn` delivers the processor's data, and a
  core soft reset with detections queued leaves the handoff entries alone.

How it was signed off
---------------------

`make signoff SIGNOFF_FLAGS=--record` ran from a clean clone of commit
8197e5d, with the locked limits beside it and an empty build folder
(`runs/release-1.2.rst`). It rebuilt release 1.0 from the RTL to GDS, then
the release 1.1 ECO and both release 1.2 levels, and gave SIGNOFF PASS for all five configurations, `acq_channel`, `wareham_acq`,
`wareham_acq_profile_span`, `acq_channel_low_power` and
`wareham_acq_low_power`, each with its lock check judged. The own
checks passed on the three top layouts: scan shift through every chain,
the four-state reset check, flat timing with skew and insertion in every
mode, TopMetal2 spacing and the routed clock switch simulation, and on the
release 1.2 copy also the floorplan check of both levels, the reset-hold
simulations and the equivalence of the enable-gated modules with release
1.1. The GDS of releases 1.0 and 1.1 came out with the SHA-256 of their
release records. The release 1.2 top's setup slack in func_hi at the slow
corner is +0.324 ns, against +0.436 ns in release 1.1; its flat core skew
is 0.633 ns and its insertion at most 5.086 ns (func_lo), within 0.7 and
5.1 ns.

What is open
------------

* The top's global route ends with 2,576 tracks over capacity before
  detailed routing, against 111 in release 1.1: the gates add 615 clock
  nets in the band and the gated branches 1,119 hold buffers. Detailed
  routing ends with no violations.
* The front end's pin registers take `clk_fe` 1.40 ns after the pin at the
  slow corner, against the plan's 0.8 ns and release 1.1's 0.98 ns, behind
  the delay cell that keeps them within the scan clock's port skew.
* The flat insertion delay in func_lo, 5.086 ns, is 14 ps inside its
  5.1 ns budget.
* 1,000 of the top's hold cells sit on shift paths that cross between gated
  and free branches; chains ordered by gate were not tried.
* The mutant survivors are those of release 1.1: four at the top and four
  in the partition, among them the grid gate's enable stuck open, which
  changes power and not function.
* The bench's runs take about 40 s, around sign-off's note, and more on a
  loaded machine.

The first two items are in `signoff/pending`. Sign-off judges neither.
