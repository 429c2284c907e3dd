Release 1.1
===========

Release 1.1 of Wareham-ACQ is the top `wareham_acq` of release 1.0 with one
functional change, the profile span, put into its routed layout by a
scripted ECO. PROFILE_SHIFT takes 0 to 28 where it took 0 to 24, and
values of 29 to 31 read as 28. At 28 a channel's 16 profile segments span
2^32 `clk_fe` edges, the whole epoch wrap: 104.96 s in func_hi and 262.4 s
in func_lo, against 6.56 s and 16.4 s at 24. A setting occultation then
needs no reload of the profile, and one move of PROFILE_START only when it
runs longer than 104.96 s in func_hi. At 28 there is no clamp, and the
profile repeats every 2^32 edges (`doc/interface.rst`, "Bias search"). The
register map, the interpolation formula, the bias loop and the hypothesis
period are those of release 1.0. The `acq_channel` partitions are the
release 1.0 partitions, unchanged.

What it holds
-------------

* `eco/profile_span/rtl.patch`: `bias_model` with a 28-bit fraction and
  shift-add multiplier and the clamp at 28. The repository's `rtl/` stays
  release 1.0.
* `eco/profile_span/bench.patch`: the model, the case generator and its
  cases, the bench and the top smoke test for the new range, and the bench
  run `test=profile_span`, which tests shifts 24 to 31 bit exact against the
  model, deltas at both ends of segments 0 and 15, deltas past segment 15 at
  25 and 27, and a delta that wraps modulo 2^32 at 28. The `collisions` run
  checks that four sweeps started together at 28 delay the first pass by
  2 x 39 core cycles more than two, and the `workload` run, now at 28, that
  later passes keep the hypothesis period.
* The ECO's scripts in `eco/profile_span/`. `make` applies the patches to a
  copy in `build/wareham_acq_profile_span/src`, synthesizes it with the
  release's script, finds the changed registers by proof against the
  release netlist, and copies their cones into the routed release database
  (`runs/profile-span-eco.rst`).
* `signoff/wareham_acq_profile_span.toml`, the ECO's sign-off
  configuration. It includes the locked top limits unchanged, reads the
  partition's release views, and holds the release layout frozen apart from
  the eight added registers and the 28 removed dead gates.

How it was signed off
---------------------

`make signoff SIGNOFF_FLAGS=--record` ran from a clean clone of commit
ea1f5d9, with the locked limits beside it and an empty build folder
(`runs/release-1.1.rst`). It rebuilt release 1.0 from the RTL to GDS, then
the ECO, and gave SIGNOFF PASS for `acq_channel`, `wareham_acq` and
`wareham_acq_profile_span`, each with its lock check judged. The own checks
passed on both top layouts: scan shift through every chain, the four-state
reset check, flat timing with skew and insertion in every mode, TopMetal2
spacing and the routed clock switch simulation, and on the patched copy the
model's checks and the top smoke test. The ECO layout's setup slack in
func_hi at the slow corner is +0.436 ns, against +0.439 ns in release 1.0.

What is open
------------

* The top's global route ends with 111 tracks over capacity before detailed
  routing (`runs/congestion.rst`). The ECO rerouted its nets incrementally
  and did not change this figure.
* The front end's pin registers take `clk_fe` 0.98 ns after the pin at the
  slow corner, against the plan's 0.8 ns (`runs/closure-1.rst`).
* Four mutants survive at the top, as in release 1.0.
* The bench's ten runs took 41 s in all in the release run, over
  sign-off's 40 s note (39 s for release 1.0's nine), and up to 56 s on a
  machine that ran other jobs.
* The four-start wait at 28 is timed to within 3 cycles, which cannot tell
  s + 10 from s + 11 cycles a computation.

The first two items are in `signoff/pending`. Sign-off judges neither.
