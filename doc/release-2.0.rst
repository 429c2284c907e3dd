Release 2.0
===========

Release 2.0 of Wareham-ACQ is the 32-delay derivative for a chip with room
for a larger block. Every channel searches 32 delays, a 16-chip window,
where the 1.x line searches 20. ID reads 0x5741_0200. Function, clocks,
modes, ports and the register map apart from ID are release 1.4's, the
replaced-detection flags among them. The tail of a channel pass grows to
1,085 cycles and the hypothesis period to 33,857 cycles, within the limit
of 34,000. Both levels are laid out anew at a larger outline, so the
release 2.0 abstracts do not take the place of release 1.4's.

The 1.x line stays the 20-delay part. `make` still builds releases 1.0 to
1.4 with the SHA-256 of their release records.

What it holds
-------------

* `eco/wide/rtl.patch`, which sets `NUM_DELAYS` to 32 in `acq_pkg` and the
  ID to 0x5741_0200 on release 1.4's sources (release 1.1's RTL with the
  profile span, clock gating and replaced-flag patches), and
  `eco/wide/bench.patch`, the change of the locked bench after the profile
  span and replaced-flag patches. The bench reads the 32-delay cases,
  expects the new ID and adds cases for the paths that only 32 delays
  reach: a detection at delay 31 in the last Doppler bin, grid and
  ping-pong address 511 written and read back, the tail count on which the
  next pass starts at the bias loop's edge 6, and a receding signal whose
  first code step of a pass comes late.
* `tests/cases/wide`, the derivative's cases, written by the patched case
  generator from the patched model. `make wide-cases-check` writes them
  again and compares. The locked release cases are unchanged.
* `eco/wide/acq_channel.tcl` and `eco/wide/wareham_acq.tcl`, the layout
  settings, and `eco/wide/wide.mk`, the release's make run in
  `build/wide`.
* `signoff/acq_channel_wide.toml` and `signoff/wareham_acq_wide.toml`. They
  include the locked limits of the derivative unchanged and set the power
  goals of 10.2 mW for the partition and 59.6 mW for the block.
* The project's own benches and hooks at any delay count. Each one that
  compiles the package or reads cases takes the source tree and the case
  folder, and fails when the package's delay count differs from the
  netlist's or the cases' (`tests/num_delays.py`).

Layout
------

The partition's outline comes from 53.4% starting utilization at the
derivative's netlist, 1,777.44 x 646.38 um, and the top is
3,705.12 x 1,829.52 um (2.025:1). Both keep release 1.3's structure and
methods: scan chains ordered by clock branch with lockup latches, gated
branches balanced at the tree stage, the front end's pin registers on their
own test mux, and spare cells at release 1.3's pitch with their tables
(24 groups of 432 cells in the partition, 28 groups of 504 at the top).
Release 2.0's own settings at the top are a density cap of 25% over the
channel north of the band, three delay cells ahead of each partition clock
pin, a `buf_16` at the scan clock port and post-route repairs that read the
constraints after the routed parasitics. Why each was needed is in the run
record "The 32-delay derivative (release 2.0)".

How it was signed off
---------------------

`make signoff SIGNOFF_FLAGS=--record` ran from a clean clone of commit
0ef5ef0 with the locked limits beside it and an empty build folder, in
99 min 40 s. It rebuilt releases 1.0
to 1.4 and checked their GDS against their records, built both levels of
release 2.0, signed off `acq_channel_recovery`, `wareham_acq_replaced_flags`,
`acq_channel_wide` and `wareham_acq_wide`, and ran the own checks on both
current tops. It gave SIGNOFF PASS for all four configurations, every own
check passed, and the GDS of releases 1.0 to 1.4 matched their records
(run record "Release run of release 2.0"). `make handoff` on the same build
gave power within 0.05% of sign-off's at both levels of both releases.

========================================  ===============  ===============
figure                                    target           release 2.0
========================================  ===============  ===============
setup func_hi slow, sign-off, top         >= 0             +0.384 ns
setup func_hi slow, sign-off, partition   >= 0             +1.017 ns
hold, every mode, sign-off, fast          >= 0             +0.093 / +0.083 ns
flat core skew slow / fast                <= 0.7 ns        0.605 / 0.370 ns
flat core insertion, worst mode, slow     <= 5.1 ns        5.092 ns (func_lo)
clock mux phases, flat                    >= 4.333 ns      4.340 / 4.355 ns
hypothesis period                         <= 34,000        33,857 cycles
workload power, partition / block         10.2 / 59.6 mW   9.38 / 55.20 mW
========================================  ===============  ===============

What stays open
---------------

* The top's snapshot SRAMs stand against the partition edges, and the
  kit's main and extra rules fail along those edges (the macro edge check,
  `make macro-edges-before`, fails on this top as it must). Sign-off's drc
  takes the partitions and the kit's SRAMs as black boxes and does not see
  it. Release 2.1 repairs it (see the release notes "Releases 1.5 and 2.1").
* The top's global route overflow before hold repair is 381 tracks
  against at most 144 (188 at best on a trial layout); detailed routing
  ends clean.
* 7 of 70 gated branches of the top lie more than 0.1 ns from the free
  mean at the slow corner, and 1 at the fast corner, measured flat.
* The front end's pin registers take `clk_fe` 0.862 ns after the pin, over
  the target of 0.813 ns.
