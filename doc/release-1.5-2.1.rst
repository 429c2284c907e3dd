Releases 1.5 and 2.1
====================

Releases 1.5 and 2.1 are releases 1.4 and 2.0 with four repairs of the
RTL that both lines share. Function, clocks, modes, ports, pins, outlines,
the register map and the ID values are those of releases 1.4 and 2.0, so
software cannot tell a repaired part from its release by a register. Each
top is laid out anew on its release's partition, whose netlist the repairs
leave unchanged, and each abstract takes the place of its release's.

What changes at the ports
-------------------------

Two faults of releases 1.0 to 1.4 and 2.0 lose or corrupt data, and both
are repaired so that the block behaves as the interface document states.

* A capture commanded within a few `hclk` cycles after the front-end soft
  reset ends (one to three in func_lo) was accepted and never ended, and
  every later capture and replay start was refused until the next reset.
  The front end now takes a request that reaches it before its side of the
  capture crossing has reopened, so the capture completes, or is aborted
  where the front end is still in reset when the request reaches the core.
  The same request after the core soft reset and after `rst_n` is covered
  by the same change.
* A BIAS_STEP written during a sweep left part of the old step in every
  bias not yet tried, since each word was formed one step beyond the last
  word on its side. Each word is now the model word plus the index's step
  multiple of the BIAS_STEP in force at its decision, as section "Bias
  search" of the interface document gives it, so a detection's carrier can
  be formed from MODEL_FREQ, BIAS_STEP and the handoff word's index.

Two simulation checks of the partition stopped legal runs. They are
narrowed to the cases they were written for, and the partition's netlist is
unchanged.

* The bias loop check expected a pass start after every load that follows
  a peak, also when a replay stop left a sweep with passes to run. It now
  checks the loop whenever the pass start reaches the partition, and a new
  check at the top requires that start whenever the replay keeps running.
* The ping-pong buffer gate check counted the one block read that an
  abort's clear cuts off, whose word the closed transform never takes.

The four faults were in every earlier release. The interface document
lists the two that are seen at the ports as the differences of releases
1.0 to 1.4 and 2.0. A fifth change makes what a reset leaves in the
profile memory definite: `rst_n` now clears only the profile SRAM's
enable, and the address, write and mask of the access hold, so a reset
that meets a profile write can cut that write but not move it to another
word.

What it holds
-------------

* `eco/repair/rtl.patch`, applied to release 1.4's sources for release
  1.5 and to release 2.0's for release 2.1 (`fe_capture`, `bias_channel`,
  `bias_ctrl`, `wareham_acq` and the two checks in `acq_channel`).
* `eco/repair/wareham_acq.tcl`, release 1.5's top settings on top of
  release 1.3's: a density cap of 25% over the channel north of the band
  and a placement density of 45%, since the repaired bias words add about
  2,000 cells to the middle of the band, and the bound on the routed
  length of its clock nets (see "Layout"). `eco/repair/wide/wareham_acq.tcl`
  gives release 2.1's top release 2.0's pins and the same bound.
* `eco/repair/repair.mk`, the releases' make runs in `build/repair` and
  `build/wide_repair`.
* `signoff/acq_channel_repair.toml`, `signoff/wareham_acq_repair.toml`,
  `signoff/acq_channel_wide_repair.toml` and
  `signoff/wareham_acq_wide_repair.toml`. They include the locked limits of
  each line unchanged and keep the power goals of releases 1.3 and 2.0. The
  tops freeze their ports, pins, pin order and outline against release 1.3's
  and 2.0's tops.
* `tests/repairs`, a bench with one case for each fault, run on the
  repaired sources with faulty copies of the narrowed checks, and on the
  release 1.4 and 2.0 sources, where every case must fail.

Layout
------

Release 1.5's top is laid out with release 1.3's settings and
`eco/repair/wareham_acq.tcl` on release 1.3's outline and pins, beside
release 1.3's partition. The multipliers of the repaired bias words sit in
the middle of the band beside the channel registers, and with release
1.3's settings alone the first global route ended 7,835 tracks over
capacity. The density cap over the north channel and the lower placement density
bring it to 423 tracks, against release 1.3's 144. Release 2.1's top is
laid out with release 2.0's settings on release 2.0's pins beside release
2.0's partition, and at a placement density of 45%, as release 1.5's top
is; its first global route ends 381 tracks over capacity, as release
2.0's did. Detailed routing of both ends with no violations. The trials
and their figures are in the run records "RTL repairs (releases 1.5 and
2.1)" and "Snapshot SRAMs off the partition edges: tops of releases 1.5
and 2.1 laid out again".

Both tops keep their snapshot SRAMs one row (3.78 um) off the partition
edges, in a strip that holds no cells. The partitions' edge rows and grid
SRAMs reach their outline, and an SRAM against it breaks the kit's well,
implant, active and metal spacing rules, as the tops of the earlier
releases do. Sign-off's drc does not read the layout where two macros
meet, so the macro edge check (`flow/check_macro_edges.py`) runs the kit's
main and extra rules on strips along every partition and SRAM edge of
each top. The gap narrows the band beside each SRAM pair by 7.56 um, which
is why release 2.1's band is placed at 45% rather than release 2.0's 50%.

On its first layout the router took the first clock net of the snapshot
data gate, whose registers sit at both ends of the band, round the band's
congestion at twice its pins' span, and that branch came 0.541 ns late, so
that flat core skew and insertion failed. Release 2.1's top is therefore
laid out with every clock net whose pins span 100 um or more bounded to
1.2 times that span plus 30 um of routed wire, which the router keeps to
by routing those nets first. Release 1.5's top takes the same bound,
which keeps its core clock mux's high phase above the plan's 4.333 ns. The run record
"Release 2.1 top laid out again: bounded clock routes" gives the cause,
the three layouts tried and both tops' second layouts.

How it was signed off
---------------------

`make signoff` from a clean clone of commit c179608, moved to commit
766ba8a before any own check ran (run record "Snapshot SRAMs off the
partition edges: tops of releases 1.5 and 2.1 laid out again", "Clean
run"), built releases 1.0, 1.2, 1.3 and 2.0, whose GDS matched their
records, laid out both current tops and gave SIGNOFF PASS for all four
levels, `acq_channel_repair`, `wareham_acq_repair`,
`acq_channel_wide_repair` and `wareham_acq_wide_repair`, each with its
lock check judged. Every own check passed on both tops: flat timing across
the hierarchy, scan shift, the routed clock switch, the reset checks, the
unit tests, the floorplan, TopMetal2 and macro edge checks, and the repair
tests, with the faulty copies of the narrowed checks failing and every
case failing on the release 1.4 and 2.0 sources; the macro edge check
failed on release 2.0's top, as it must. The repaired partitions'
synthesis gave their releases' netlists byte for byte. Releases 1.5 and
2.1 are signed off.

Release 2.1's flat timing passes with a core skew of 0.455 ns, an
insertion of at most 4.806 ns at the slow corner and a flat hold of
+0.005 ns in the scan modes at the fast corner. Release 1.5's passes with
a skew of 0.388 ns, an insertion of at most 4.251 ns and a mux high phase
of 4.353 ns. Both miss the plan's pin register insertion (1.5: 0.873 ns,
2.1: 0.834 ns, against 0.8 ns) and gated branch balance (11 and 14 of 70
branches more than 0.1 ns off at the slow corner). These misses and both
tops' global route overflow (Layout) stay in `signoff/pending` with their
cause.

After sign-off
--------------

These ran on the clean run's layouts after it (run record "Hand-off,
func_lo power and the kit's full DRC of the 1.5 and 2.1 tops"):

* `make handoff` wrote both releases' folders. The hand-off constraints
  equal the working ones within 1 ps in every mode and corner at both
  levels, and the hand-off power is within 0.05% of sign-off's: 43.885 mW
  for release 1.5's block and 55.015 mW for release 2.1's.
* The func_lo workload power is 36.825 mW for release 1.5's block, 49.6%
  under release 1.1's 73.07 mW against the required 20%, and 47.734 mW
  for release 2.1's.
* The kit's main and extra DRC rules over each whole merged top
  (`make kit-drc-r15`, `make kit-drc-r21`) find no marker but the kit
  SRAMs' own off-grid Metal1 pins, 1,024 in each of the 17 SRAMs.
