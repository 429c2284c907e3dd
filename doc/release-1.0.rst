Release 1.0
===========

Release 1.0 of Wareham-ACQ is the layout of commit 6116c69: the top
`wareham_acq` with its four `acq_channel` partitions, signed off in IHP
SG13G2 at 115 MHz at the slow corner, in the modes func_hi, func_lo,
scan_shift and scan_capture.

What it holds
-------------

* The RTL of the top and the partition, frozen at commit fc589b0 and
  changed twice after the freeze for review findings: the snapshot epoch
  now counts `clk_fe` edges from the pin reset (review case R2-6), and a
  detection that meets its channel's push into the handoff queue is
  delivered once. Both changes are in `doc/design_review.rst` and
  `doc/interface.rst`.
* The testbench, with nine runs, and the bit-exact reference model.
* Constraints for the four modes at both levels, and the scripts of every
  layout stage from synthesis to GDS.
* The hand-off views, built by `make handoff` from the signed-off layout
  and described in `doc/integration.rst`. No view is committed.

How it was signed off
---------------------

`make signoff SIGNOFF_FLAGS=--record` ran from a clean clone of commit
6116c69 with an empty build folder: both levels were built from the RTL to
GDS, `signoff run` gave SIGNOFF PASS for `acq_channel` and then for
`wareham_acq` (whose levels check took the partition's run on the same
GDS), and `make own-checks` passed. The figures it recorded are in
`runs/signoff.csv`, and the run is described in `runs/release-1.rst`.
The clone had no copy of the locked limits beside it, so sign-off's lock
check had nothing to compare there; it passed in the working tree on the
same commit. The kit's extra DRC rules were left out at the top, as its
sign-off configuration states; the main rules ran in full at both levels.
The kit's antenna deck in its stricter form, which does not count a driver
that only a higher metal joins, ran once on the top's release GDS
(`runs/release-1.rst`).

What is open
------------

* The top's global route ends with 111 tracks over capacity before detailed
  routing, which then ends with no violations (`runs/congestion.rst`).
* The front end's pin registers take `clk_fe` 0.98 ns after the pin at the
  slow corner, against the plan's 0.8 ns (`runs/closure-1.rst`).
* Four mutants survive at the top, two of them equivalent by construction
  (`runs/closure-1.rst`).
* Some cases where two requests meet cannot be set up from the pins and
  are stated but not tested (`doc/interface.rst`, "Requests that meet").

Both first items are in `signoff/pending`. Sign-off judges neither.

Since the epoch counts `clk_fe` cycles, a profile at the largest
PROFILE_SHIFT of 24 spans 6.56 s in func_hi and 16.4 s in func_lo, where it
spanned 13 s and more in decimated samples. The processor reloads
PROFILE_START and the profile within that span (`doc/interface.rst`, "Bias
search"). A wider shift would need a wider fraction in `bias_model` and was
not made.
