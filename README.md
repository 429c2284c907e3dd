# Wareham-ACQ

Wareham-ACQ is the acquisition engine of a radio-occultation GNSS receiver.
It captures a 32,768-sample snapshot of decimated 2-bit I/Q, replays it to
four search channels at one sample per core cycle, and searches a
delay-Doppler grid around a model Doppler plus a search bias. A detection is
handed to open-loop tracking with its PRN, delay, Doppler bin, bias and
snapshot epoch. The block is built in IHP SG13G2 for a 115 MHz core at the
slow corner (1.08 V, 125 C), as four hardened `acq_channel` partitions and
the top `wareham_acq`.

![Routed top level of release 1.2 with its four partitions (wareham_acq_low_power)](runs/wareham_acq_low_power_routed.png)

## Status: release 1.2, signed off

Release 1.2 (`doc/release-1.2.rst`) cuts the workload power of release 1.1
by clock gating, with no change of function, cycle timing, register map or
pins. It is a new layout of both levels from the release 1.1 sources with
one RTL patch (`eco/low_power/`); outlines, pins, macro placements and
power grids are those of release 1.1, so its abstracts take release 1.1's
place. `make` still rebuilds release 1.0 and the release 1.1 ECO bit for
bit. The release run (`runs/release-1.2.rst`)
ran `make signoff` from a clean clone of commit 8197e5d with the locked
limits beside it. It gave **SIGNOFF PASS** for all five configurations,
`acq_channel` and `wareham_acq` (release 1.0), `wareham_acq_profile_span`
(release 1.1), and `acq_channel_low_power` and `wareham_acq_low_power`
(release 1.2), each with its lock check judged, and every own check passed
on the three top layouts. The GDS of releases 1.0 and 1.1 came out with
the SHA-256 of their release records.

| Power (mW, typical corner; SRAM access energy left out) | Goal | Release 1.2 | Release 1.1 |
|---|---|---|---|
| partition, sign-off workload (func_hi) | at most 10.0 | 6.80 | 13.75 |
| whole block, sign-off workload (func_hi) | at most 68.0 | 46.50 | 90.45 |
| whole block, func_lo, own simulation of the same workload | 20% below 1.1 | 39.46 (46.0% below) | 73.07 |

The kit's SRAM Liberty gives almost no energy to an SRAM access, so every
power figure leaves the 17 SRAMs' access power out. The func_lo figures
come from `make power-func-lo` (`runs/power-func-lo-1.1.rst`,
`runs/low-power-1.2.rst`), since sign-off runs its workload at func_hi's
periods only.

Two plan figures are missed and stay open in `signoff/pending`; sign-off
judges neither:

* The top's global route ends with 2,576 tracks over capacity before
  detailed routing in release 1.2 (111 in releases 1.0 and 1.1). Detailed
  routing ends with no violations.
* The front end's pin registers take `clk_fe` 1.40 ns after the pin at the
  slow corner in release 1.2 (0.98 ns in 1.0 and 1.1), against the plan's
  0.8 ns.

## Targets and results

Every release 1.2 figure is from the release run of commit 8197e5d
(`runs/release-1.2.rst`) unless the row names another run; the 1.1 figure
follows in brackets where it differs, from the release 1.1 run
(`runs/release-1.1.rst`). Slack is the worst over all endpoints; the slow
corner is 1.08 V and 125 C with maximum RC, the fast corner 1.32 V and
-40 C with minimum RC.

| Target | Limit | `acq_channel` | `wareham_acq` |
|---|---|---|---|
| setup, func_hi, slow / fast | >= 0 | +0.927 / +2.840 ns (1.1: +0.707 / +2.741) | +0.324 / +3.468 ns (1.1: +0.436 / +3.166) |
| setup, func_lo, slow / fast | >= 0 | +4.850 / +6.030 ns (1.1: +4.679 / +5.931) | +1.397 / +3.468 ns (1.1: +1.595 / +3.166) |
| setup, scan_shift and scan_capture, slow / fast | >= 0 | +14.808 / +15.987 ns (1.1: +14.636 / +15.889) | +16.390 / +17.803 ns (1.1: +15.927 / +17.664) |
| hold, every mode, slow / fast | >= 0 | +0.226 / +0.094 ns (1.1: +0.292 / +0.099) | +0.340 / +0.112 ns (1.1: +0.241 / +0.088) |
| flat timing across the hierarchy, func_hi slow setup / fast hold | >= 0 | | +0.326 / +0.094 ns (1.1: +0.437 / +0.089) |
| core skew, partitions and top, flat, every mode | 0.7 ns | | 0.633 ns slow, 0.403 ns fast (1.1: 0.615, 0.345) |
| core insertion, pin through the mux, slow | 5.1 ns | 2.02 ns (partition tree) | func_hi 5.002, func_lo 5.086, scan_shift and scan_capture 4.538 ns (1.1: 4.601, 4.721, 4.364) |
| clock mux output phases, slow (flat) | >= 4.3 ns | | high 4.306, low 4.386 ns (1.1: 4.346, 4.349) |
| clock mux phases, routed netlist, slow-corner delays (simulation) | >= 4.3 ns | | high 4.308, low 4.388 ns (1.1: 4.352, 4.344) |
| clock switch, 20 each way mid-pass, grids bit exact | pass | | pass on the RTL and on the routed netlist |
| workload power, func_hi, typical (sign-off) | goals 10.0 / 68.0 mW | 6.80 mW (1.1: 13.75) | 46.50 mW for the block (1.1: 90.45) |
| workload power, func_lo, typical (`make power-func-lo`) | 20% below 1.1 | 5.57 to 6.96 mW (1.1: 11.34 to 14.08) | 39.46 mW for the block, 46.0% below 1.1's 73.07 |
| profile interpolation, PROFILE_SHIFT 24 to 31, bit exact | pass | | pass (bench run `test=profile_span`) |
| partition starting utilization | 53% +- 1.5 | 52.4% (1.1: 52.6%) | |
| cell-free channels | 60 um | widest 20 um | |
| static IR drop per rail | 1.5% per level | VDD 0.022%, VSS 0.013% (1.1: 0.034%, 0.019%) | VDD 0.062%, VSS 0.062% (1.1: 0.060%, 0.046%) |
| hypothesis period | 34,000 cycles | 33,473 cycles | 33,473 cycles |
| bias loop | 7 cycles | 6 edges, by assertion in every bench run | |
| carrier phase accumulator | one cycle | by assertion in every bench run | |
| idle gates: no output taken within a closed gate's latency | pass | seven assertions in every bench run | |
| enable-gated modules equal to release 1.1 | proved | `acq_channel` with its idle gates held open | `core_regs`, `ahb_regs`, `bias_ctrl`, `snapshot_ctrl`, `handoff_if` (`make equiv-gated-low-power`) |
| reset hold (DR-24): AHB write cut by `hresetn`, soft reset with detections queued | pass | | pass on 1.1 and 1.2, with two faulty copies failing (`tests/reset_hold`) |
| scan shift through every chain | pass | 4 chains | 24 chains, 4,737 flops in the top (1.1: 4,714) |
| DRC (main rules) and LVS | clean | clean | clean |
| outline, pins and pin order as release 1.1 | frozen | same (sign-off's frozen check) | same (sign-off's frozen check) |
| size, logic cells | planned 16,000 / 13,000 (sign-off ceilings 48,000 / 39,000) | 16,921 (1.1: 16,922) | 17,514 (1.1: 17,380) |
| mutants caught (all / control) | 85% / 70% | 86.7% / 90% (1.1: the same) | 86.7% / 100% (1.1: 86.7% / 90%) |
| RTL coverage (lines / branches) | 90% | 100% / 100% | 99.6% / 99.1% (1.1: 99.6% / 99.2%) |

The top's DRC ran with the kit's extra rules off, as its configuration
states for a die of this size; the main rules ran in full. The planned sizes
and why the counts differ from them are in `doc/specification.rst`
("Sizes"). Release 1.2's changes, gates and figures are explained in
`runs/low-power-1.2.rst`, the ECO of release 1.1 in
`runs/profile-span-eco.rst`.

## What is open

* Global route overflow before detailed routing: 2,576 tracks in release
  1.2, 111 in releases 1.0 and 1.1 (above, `runs/congestion.rst` and
  `runs/low-power-1.2.rst`).
* The pin registers' `clk_fe` insertion: 1.40 ns in release 1.2, 0.98 ns in
  1.0 and 1.1, against the plan's 0.8 ns.
* In release 1.2, 1,119 more hold buffers than in release 1.0 (2,841), on
  shift paths between gated and free branches that the location-ordered
  chains cross and on functional paths into gated branches that the tree
  builder does not balance. Chains ordered by gate and a balanced tree were
  not tried (`runs/low-power-1.2.rst`, "Repair buffers").
* Two release 1.2 figures pass with little margin: the flat insertion in
  func_lo, 5.086 ns against 5.1 ns, and the clock mux's high phase in flat
  timing at func_hi slow, 4.306 ns against 4.3 ns (4.346 ns in release 1.1;
  cause not traced).
* Mutant survivors, the same in every release: at the top two equivalent by
  construction and two registers without reset that differ only in the
  first cycles after power-up (`runs/closure-1.rst`); in the partition four,
  one of them the grid gate's enable stuck open, which changes power and
  not function, so no functional test can catch it.
* Cases of the interface's "Requests that meet" table whose exact cycle
  cannot be chosen from the pins are stated but not tested
  (`doc/interface.rst`).
* The bench's ten runs take about 40 s and up to 56 s on a loaded machine,
  around sign-off's 40 s note.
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
| `make ci` | the test command: a check that the ECO's and release 1.2's patches apply cleanly; sign-off's lock, design, bench, mutants and coverage checks of both levels of release 1.0, of the release 1.1 copy and of both levels of the release 1.2 copy; the release 1.0 partition's flow through global placement with its constraint, macro and supply checks, equivalence of that netlist with the RTL, the early sign-off checks of both levels and the floorplan check; and the release 1.2 partition's flow through global placement with its early sign-off checks. Layouts past placement, the full sign-off runs and the own checks are left to `make signoff` |
| `make bench` | the top-level testbench, every run |
| `make signoff` | every level of every release from a clean checkout to GDS: `signoff run` on the release 1.0 partition and top, the release 1.1 ECO layout and both release 1.2 levels (five configurations), with the own checks on the three top layouts |
| `make own-checks` | the model and unit tests, the four-state reset check, scan shift through every chain, flat timing across the hierarchy, the TopMetal2 spacing check and the clock switch on the routed netlist, on release 1.0 |
| `make eco-layout`, `make signoff-eco`, `make own-checks-eco` | the profile span ECO on the routed release 1.0 top, its sign-off and the own checks on the patched copy and the ECO layout |
| `make layout-low-power`, `make signoff-low-power`, `make own-checks-low-power` | release 1.2: both levels' layouts in `build/low_power`, their sign-off, and the own checks on its sources and top layout (the enable-gated modules' equivalence with release 1.1 among them) |
| `make power-func-lo` | the func_lo workload power of a release's final netlists (release 1.1 by default; `POWER_*` variables name another release's runs) |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty, netlists, SPEF, stand-alone SDC, timing, power and IR reports and a manifest of each level of release 1.2 in `build/handoff`; `make handoff-1.1` and `make handoff-1.0` do the same for the earlier releases |
| `make synth-channel`, `make synth-top` | synthesis of one level |
| `make place-channel`, `make place-top` | layout through placement |

`build/` may be a link to a cache disk. Make creates a plain folder when it
is missing.

## Documents

* `doc/specification.rst`: the design, its clocks, floorplan, budgets and sizes
* `doc/interface.rst`: ports, registers, resets, requests that meet and the bit-exact computation
* `doc/design_review.rst`: review findings and the test or run for each
* `doc/integration.rst`: the chip team's guide to the hand-off
* `doc/release-1.2.rst`: what release 1.2 holds and how it was signed off
* `doc/release-1.1.rst`: release 1.1
* `doc/release-1.0.rst`: release 1.0
* `eco/profile_span/`: the patches and scripts of the release 1.1 ECO
* `eco/low_power/`: the patch, layout settings and make rules of release 1.2
* `runs/`: the runs table and a record of each run that decided something
