Release 1.4
===========

Release 1.4 of Wareham-ACQ adds a replaced-detection flag for each channel.
When a later detection of channel c replaces the channel's word while that
word waits for space in the handoff queue, HANDOFF_STATUS bit 4 + c is set,
so that software learns that a detection never reached tracking and can
sweep the channel again. The flag clears when the channel's sweep starts or
restarts and on the core reset. ID reads 0x5741_0101. Nothing else changes
at the pins or in the registers.

The change is a metal-only ECO on the routed release 1.3 top. It is built
from 40 of the top's spare cells in seven groups, four flops among them,
and no cell is added, removed, moved or resized. The partition is release
1.3's, and so are the pins, the outline and the power grid, so the release
1.4 abstracts take the place of release 1.3's.

What it holds
-------------

* `eco/replaced_flags/rtl.patch`, the RTL change on a copy of the release
  1.3 sources, which is synthesized only as the reference for
  equivalence, and `eco/replaced_flags/bench.patch`, the change of the
  locked bench: the new ID, the replaced-word values of
  ``test=collisions``, and new cases for the flags, their clears, the
  resets and a start timed against a detection.
* `eco/replaced_flags/find_nets.py`, which finds the nets of the change in
  the release 1.3 netlist and lists the spare groups within reach,
  `plan.tcl`, which names the spare cells and their connections, and
  `eco_layout.tcl`, which wires them on the release 1.3 database, hangs the
  flag flops on leaves of the free core tree, puts them on scan chain 19,
  routes the changed nets and writes the list of the spares that it uses.
  `eco/replaced_flags/replaced_flags.mk` is its make run in
  `build/replaced_flags`.
* The scan shift check, the floorplan check and the spare table, which
  read that list, and the routed clock switch check, which takes its
  expected ID from its make target.
* `tests/replaced_flags`, a unit test of the flag logic that drives a set
  and a clear in the same cycle.
* `signoff/wareham_acq_replaced_flags.toml`. It includes the locked top
  limits unchanged, reads the ECO layout with the release 1.3 partition's
  views, holds the base layers, ports, pins, pin order and outline of the
  release 1.3 top by sign-off's frozen check, and keeps the block's power
  goal of 47.4 mW.

How it was signed off
---------------------

`make signoff SIGNOFF_FLAGS=--record` ran from a clean clone of commit
78f503f, with the locked limits beside it and an empty build folder. It
rebuilt releases 1.0 to 1.3 and checked their GDS against the SHA-256 of
their release records, built the ECO layout, signed off
`acq_channel_recovery` and `wareham_acq_replaced_flags`, and ran the own
checks on the release 1.4 top. It gave SIGNOFF PASS for both levels,
every own check passed, and the GDS of releases 1.0 to 1.3 matched their
records (`runs/release-1.4.rst`). `make handoff` on the same build gave
power within 0.04% of sign-off's at both levels and ships the top's spare
table with the used cells marked.

The change's budgets are held against release 1.3 at the top:

.. list-table::
   :header-rows: 1
   :widths: 40 22 22 16

   * - Figure
     - Release 1.3
     - Release 1.4
     - Budget
   * - setup, func_hi slow, sign-off / flat
     - +0.736 / +0.734 ns
     - +0.735 / +0.734 ns
     - at most 50 ps less, in every mode and corner
   * - hold, fast, sign-off / flat (scan modes)
     - +0.113 / +0.011 ns
     - +0.113 / +0.011 ns
     - at or above 0
   * - core skew / insertion, flat, slow
     - 0.592 / 4.713 ns
     - 0.593 / 4.715 ns (func_lo)
     - at most 20 ps more
   * - workload power, func_hi typical, whole block
     - 43.885 mW
     - 43.911 mW
     - 47.4 mW

Sign-off's size check counts 17,573 logic cells at the release 1.4 top
against 17,514 at release 1.3, 59 more, although the ECO uses only 40
spare cells. The size check counts the synthesis netlist of the patched
RTL, which is synthesized anew as the reference for equivalence, and not
the ECO layout, which adds no cell. Between the two syntheses the flops
rose by 4, the four flags. The other 55 are a different mapping of the
whole top by the new synthesis run, for example 102 more `inv_1` and 67
fewer `nand2_1`. So the 59 are not cells of the layout. In the layout the
flag logic is the 40 spare cells, while synthesis maps the same function
into more, and different, cells. The run record "Release run of release
1.4" lists the cell types (section "Cell count").

What stays open
---------------

The open items of release 1.3 stay, because release 1.4 keeps its layout
cell for cell: the top's global route overflow, the front end's pin
registers at 0.813 ns against the plan's 0.8 ns, the gated branches that
lie more than 0.1 ns from the free mean, and the partition's setup slack
in func_hi. Each stays in `signoff/pending` with its cause.

Its top, like release 1.3's, has its snapshot SRAMs against the partition
edges, and the kit's main and extra rules fail along those edges, which
sign-off's drc, taking the partition and the kit's SRAMs as black boxes,
does not see. Release 1.5 repairs it (see the release notes "Releases 1.5 and 2.1").

Where to read more
------------------

* The specification, section "Release 1.4: replaced-detection flags": the
  logic, the spare cells used by group, the read data bits, the clock
  leaves, reset nets and chain positions of the flags.
* The interface document, sections "HANDOFF_STATUS", "Resets" and
  "Requests that meet".
* The design review, section "Replaced-detection flags" (DR-33 to DR-39).
* The integration notes, section "Release 1.4 against release 1.3".
