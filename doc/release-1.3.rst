Release 1.3
===========

Release 1.3 of Wareham-ACQ is a new layout of both levels, `acq_channel`
and `wareham_acq`, from the release 1.2 synthesis netlists. It changes no
RTL, function, cycle timing, register map, pin or outline, so its
abstracts take the place of release 1.2's as they are. It recovers the
routing and area that release 1.2's clock gates cost, and it holds spare
cells at both levels for later fixes in the metal layers alone.

Against release 1.2 the top's global route ends 144 tracks over capacity
instead of 2,576, the top holds 1,214 hold buffers instead of 2,841 (46 on
shift paths instead of 1,000), and its cell area is 528,580 um2 with the
spare cells against 542,682 um2. The front end's pin registers take
`clk_fe` 0.813 ns after the pin instead of 1.405 ns, and the clock mux
keeps a high phase of 4.348 ns instead of 4.306 ns.

What it holds
-------------

* `eco/recovery/acq_channel.tcl` and `wareham_acq.tcl`, the layout
  settings of this release, and `eco/recovery/recovery.mk`, its make run
  in `build/recovery`. It takes release 1.2's synthesis netlists as they
  are, and release 1.2's ports and outlines.
* Scan chains ordered by clock branch, with a lock-up latch at each change
  of branch: 7 in the partition and 43 at the top, besides the `clk_uso`
  latch of every release. Every chain keeps its release 1.2 scan ports.
* Gated branches balanced against the free ones at the tree stage
  (`flow/balance_gates.tcl`), and the partitions' clock pins behind one
  buffer (channels 0 and 1) or two (channels 2 and 3).
* A test mux of their own for the front end's four pin registers, whose
  scan leg takes the scan clock's delay cells, and the front end's shared
  test mux among its registers.
* The clock mux's cells gathered above the profile SRAM and held there, no
  tree buffer between its halves, and its synchronizers on one buffer at
  their test muxes.
* Spare cell groups of 18 cells (`flow/spare_cells.tcl`): 20 in the
  partition and 28 at the top, within 200 um of every register, and their
  table (`flow/spare_table.tcl`), which `make handoff` ships.
* `signoff/acq_channel_recovery.toml` and
  `signoff/wareham_acq_recovery.toml`. They include the locked limits of
  their level unchanged, run every bench run of release 1.2, hold the
  ports, pins, pin order and outline of release 1.2 by sign-off's frozen
  check, allow the partition's lock-up latches, and set power goals of
  6.95 and 47.4 mW.

How it was signed off
---------------------

`make signoff SIGNOFF_FLAGS=--record` ran from a clean clone of commit
deac4b1, with the locked limits beside it and an empty build folder
(`runs/release-1.3.rst`), in 61 min 58 s. It rebuilt releases 1.0, 1.1
and 1.2 from the RTL to GDS, and their GDS came out with the SHA-256 of
their release records (`runs/release-gds.sha256`). It then built both
release 1.3 levels and gave SIGNOFF PASS for `acq_channel_recovery` (30
checks passed) and `wareham_acq_recovery` (31), each with its lock check
judged, and with the power goals met: 6.55 mW for a partition and
43.88 mW for the block, against 6.95 and 47.4 mW. The own checks passed on
the release 1.3 top: the top's wiring against release 1.1, the four-state
reset check, scan shift through all 24 chains and their 51 lock-up
latches, flat timing with skew and insertion in every mode, TopMetal2
spacing, the floorplan check of both levels and the routed clock switch
simulation. The five earlier configurations were not signed off again in
this run; `make signoff-all` runs them with the release 1.3 ones.

What stays open
---------------

* The top's global route ends 144 tracks over capacity (plan 111, goal
  0), the partition's 6 tracks (plan 0). Detailed routing is clean.
* The pin registers take `clk_fe` 0.813 ns after the pin, 13 ps over the
  plan's 0.8 ns, which sign-off's port skew of the front end leaves no room
  for.
* 11 of the 70 gated branches lie more than 0.1 ns from the free mean at
  the slow corner, and 5 at the fast corner, measured flat.
* The partition's setup slack at func_hi slow is +0.740 ns, under the
  release's aim of +0.90 ns.
* The top's snapshot SRAMs stand against the partition edges, and the
  kit's main and extra rules fail along those edges. Sign-off's drc takes
  the partition and the kit's SRAMs as black boxes and does not see it.
  Release 1.5 repairs it (see the release notes "Releases 1.5 and 2.1").

Each stays in `signoff/pending` with its cause; sign-off judges none.

Where to read more
------------------

* `runs/recovery-1.3.rst`: the clock mux's phase loss and its fix, the
  top's equivalence with release 1.1, the chains, trees, pin registers,
  congestion trials and spare cells, with what failed on the way.
* `runs/release-1.3.rst`: the release run.
* `doc/specification.rst`, "Layout of release 1.3" and "Spare cells".
* `doc/integration.rst`: the hand-off, with the spare-cell table.
