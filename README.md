# Wareham-ACQ

Wareham-ACQ is the acquisition engine of a radio-occultation GNSS receiver.
It captures a 32,768-sample snapshot of decimated 2-bit I/Q, replays it to
four search channels at one sample per core cycle, and searches a
delay-Doppler grid around a model Doppler plus a search bias. A detection is
handed to open-loop tracking with its PRN, delay, Doppler bin, bias and
snapshot epoch. The block is built in IHP SG13G2 for a 115 MHz core at the
slow corner (1.08 V, 125 C), as four hardened `acq_channel` partitions and
the top `wareham_acq`.

![Routed top level of release 1.1 with its four partitions (wareham_acq, profile span ECO)](runs/wareham_acq_profile_span_routed.png)

## Status: release 1.1, signed off

Release 1.1 (`doc/release-1.1.rst`) widens PROFILE_SHIFT from 0 to 24 into
0 to 28, so that one profile spans the whole epoch wrap (104.96 s in
func_hi). It is a functional ECO on the routed release 1.0 top: the RTL and
test changes are patches in `eco/profile_span/`, and `make` still rebuilds
release 1.0 bit for bit. The release run (`runs/release-1.1.rst`) ran
`make signoff` from a clean clone of commit ea1f5d9 with the locked limits
beside it. It gave **SIGNOFF PASS** for `acq_channel`, `wareham_acq`
(release 1.0) and `wareham_acq_profile_span` (release 1.1), and every own
check passed on both top layouts.

Two plan figures are missed and stay open in `signoff/pending`, at both
releases; sign-off judges neither:

* The top's global route ends with 111 tracks over capacity before
  detailed routing, against none planned. Detailed routing ends with no
  violations. Nine placement and fence changes were tried
  (`runs/congestion.rst`).
* The front end's pin registers take `clk_fe` 0.98 ns after the pin at the
  slow corner, against the plan's 0.8 ns (`runs/closure-1.rst`).

## Targets and results

Every figure is from the release run of commit ea1f5d9
(`runs/release-1.1.rst`) unless the row names another run. The 1.1 column is
the ECO layout; a 1.0 figure is given where it differs, from the same run.
Slack is the worst over all endpoints; the slow corner is 1.08 V and 125 C
with maximum RC, the fast corner 1.32 V and -40 C with minimum RC.

| Target | Limit | `acq_channel` | `wareham_acq`, release 1.1 (1.0 where it differs) |
|---|---|---|---|
| setup, func_hi, slow / fast | >= 0 | +0.707 / +2.741 ns | +0.436 / +3.166 ns (1.0: +0.439) |
| setup, func_lo, slow / fast | >= 0 | +4.679 / +5.931 ns | +1.595 / +3.166 ns (1.0: +1.594) |
| setup, scan_shift, slow / fast | >= 0 | +14.636 / +15.889 ns | +15.927 / +17.664 ns (1.0: +15.928) |
| setup, scan_capture, slow / fast | >= 0 | +14.636 / +15.889 ns | +15.927 / +17.664 ns (1.0: +15.928) |
| hold, every mode, slow / fast | >= 0 | +0.292 / +0.099 ns | +0.241 / +0.088 ns |
| flat timing across the hierarchy, func_hi slow setup / fast hold | >= 0 | | +0.437 / +0.089 ns (1.0: +0.440) |
| core skew, partitions and top, flat, every mode | 0.7 ns | | 0.615 ns slow, 0.345 ns fast (1.0: 0.614, 0.344) |
| core insertion, pin through the mux, slow | 5.1 ns | 2.03 ns (partition tree) | func_hi 4.601, func_lo 4.721, scan_shift and scan_capture 4.364 ns (1.0: 4.600, 4.720, 4.363) |
| clock mux output phases, slow (flat) | >= 4.3 ns | | high 4.346, low 4.349 ns |
| clock mux phases, routed netlist, slow-corner delays (simulation) | >= 4.3 ns | | high 4.352, low 4.344 ns |
| clock switch, 20 each way mid-pass, grids bit exact | pass | | pass on RTL and on the routed netlist |
| profile interpolation, PROFILE_SHIFT 24 to 31, bit exact | pass | | pass (bench run `test=profile_span`; 1.0: shifts to 24) |
| partition starting utilization | 53% | 52.6% | |
| cell-free channels | 60 um | widest 20 um | |
| static IR drop per rail | 1.5% per level | VDD 0.034%, VSS 0.019% | VDD 0.060%, VSS 0.046% |
| hypothesis period | 34,000 cycles | 33,474 cycles | 33,473 cycles (1.0: 33,474) |
| bias loop | 7 cycles | 6 edges, by assertion in every bench run | |
| carrier phase accumulator | one cycle | by assertion in every bench run | |
| scan shift through every chain | pass | 4 chains | 24 chains, 4,714 flops (1.0: 4,706) |
| DRC (main rules) and LVS | clean | clean | clean |
| outline | 1,060,000 / 6,400,000 um2 | 1,056,939 um2 | 6,324,980 um2 |
| size, logic cells | planned 16,000 / 13,000 (sign-off ceilings 48,000 / 39,000) | 16,922 | 17,380 (1.0: 17,366) |
| ECO: release cells moved / removed / cells added | 0 / the old cones' dead gates / at most 284 | | 0 / 28 / 130 |
| mutants caught (all / control) | 85% / 70% | 86.7% / 90% | 86.7% / 90% |
| RTL coverage (lines / branches) | 90% | 100% / 100% | 99.6% / 99.2% |

The top's DRC ran with the kit's extra rules off, as its configuration
states for a die of this size; the main rules ran in full. The planned sizes
and why the counts differ from them are in `doc/specification.rst`
("Sizes"). The ECO's figures are explained in `runs/profile-span-eco.rst`.

## What is open

* Global route overflow before detailed routing (above, and
  `runs/congestion.rst`).
* The pin registers' `clk_fe` insertion, 0.98 ns against the plan's 0.8 ns.
* Four mutant survivors at the top, in both releases: two equivalent by
  construction, and two registers without reset that differ only in the
  first cycles after power-up, which no project check sees
  (`runs/closure-1.rst`).
* Cases of the interface's "Requests that meet" table whose exact cycle
  cannot be chosen from the pins are stated but not tested
  (`doc/interface.rst`).
* The bench's runs took 41 s in all for release 1.1 in the release run
  (39 s for release 1.0), over the 40 s that sign-off's note asks for; on a
  machine that ran other jobs they took up to 56 s.
* The bench times the four-start wait at shift 28 to within 3 cycles, so it
  cannot tell s + 10 from s + 11 cycles a computation.

## Using the repository

You need the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD with its flow scripts
in `$FLOW_HOME`, Yosys, Verilator, KLayout, Python 3 with NumPy, and the
installed `signoff` command, which is the project's sign-off. The synthesis,
layout, simulation and equivalence tools, their versions and the step each
one runs are in `tools/README.rst`.

| Command | What it does |
|---|---|
| `make ci` | the test command: a check that the ECO's patches apply cleanly, sign-off's lock, design, bench, mutants and coverage checks of both levels and of the patched copy, the partition's flow through global placement with its constraint, macro and supply checks, equivalence of that netlist with the RTL, the early sign-off checks of both levels, and the floorplan check |
| `make bench` | the top-level testbench, every run |
| `make signoff` | every level from a clean checkout to GDS, ECO included: `signoff run` on the partition, the release 1.0 top and the ECO layout, with the own checks on both top layouts |
| `make own-checks` | the model and unit tests, the four-state reset check, scan shift through every chain, flat timing across the hierarchy, the TopMetal2 spacing check and the clock switch on the routed netlist, on release 1.0 |
| `make eco-layout`, `make signoff-eco`, `make own-checks-eco` | the profile span ECO on the routed release 1.0 top, its sign-off and the own checks on the patched copy and the ECO layout |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty, netlists, SPEF, stand-alone SDC, timing, power and IR reports and a manifest of each level of release 1.1 in `build/handoff`; `make handoff-1.0` does the same for release 1.0 in `build/handoff-1.0` |
| `make synth-channel`, `make synth-top` | synthesis of one level |
| `make place-channel`, `make place-top` | layout through placement |

`build/` may be a link to a cache disk. Make creates a plain folder when it
is missing.

## Documents

* `doc/specification.rst`: the design, its clocks, floorplan, budgets and sizes
* `doc/interface.rst`: ports, registers, resets, requests that meet and the bit-exact computation
* `doc/design_review.rst`: review findings and the test or run for each
* `doc/integration.rst`: the chip team's guide to the hand-off
* `doc/release-1.1.rst`: what release 1.1 holds and how it was signed off
* `doc/release-1.0.rst`: release 1.0
* `eco/profile_span/`: the patches and scripts of the release 1.1 ECO
* `runs/`: the runs table and a record of each run that decided something
