# Wareham-ACQ

Wareham-ACQ is the acquisition engine of a radio-occultation GNSS receiver.
It captures a 32,768-sample snapshot of decimated 2-bit I/Q, replays it to
four search channels at one sample per core cycle, and searches a
delay-Doppler grid around a model Doppler plus a search bias. A detection is
handed to open-loop tracking with its PRN, delay, Doppler bin, bias and
snapshot epoch. The block is built in IHP SG13G2 for a 115 MHz core at the
slow corner (1.08 V, 125 C), as four hardened `acq_channel` partitions and
the top `wareham_acq`. It comes in two lines: the 1.x line searches 20
delays a channel (a 10-chip window), and the 2.x line searches 32 (a
16-chip window) at a larger outline.

![Routed top level of release 1.5 with its four partitions (wareham_acq_repair)](runs/wareham_acq_repair_routed.png)

## Status

| Line | Current release | Delays | Outline of the top | Sign-off |
|---|---|---|---|---|
| 1.x | 1.5 (`doc/release-1.5-2.1.rst`) | 20 | 3,560.16 x 1,776.60 um | signed off: SIGNOFF PASS for `acq_channel_repair` and `wareham_acq_repair` in one clean `make signoff`; own checks pass |
| 2.x | 2.1 (`doc/release-1.5-2.1.rst`) | 32 | 3,705.12 x 1,829.52 um | signed off: SIGNOFF PASS for `acq_channel_wide_repair` and `wareham_acq_wide_repair` in one clean `make signoff`; own checks pass |

`make signoff` from a clean clone of commit c179608, with the locked
limits beside it, moved to commit 766ba8a (a fix of the macro edge
check's grouping) before any own check ran (`runs/macro-edges-1.5-2.1.rst`),
rebuilt releases 1.0, 1.2, 1.3 and 2.0, whose GDS matched the SHA-256 of
their records (`runs/release-gds.sha256`), laid out both current tops and
gave **SIGNOFF PASS** for all four levels, `acq_channel_repair`,
`wareham_acq_repair`, `acq_channel_wide_repair` and
`wareham_acq_wide_repair`, each with its lock check judged; every own
check passed on both tops, the macro edge check among them, and failed on
release 2.0's top as it must. Releases 1.5 and 2.1 are signed off. Each top
keeps its snapshot SRAMs one row off the partition edges and bounds the
routed length of every long clock net (`runs/relayout-2.1.rst`).
`make handoff` on that run's build wrote both releases' hand-off folders
(`runs/handoff-1.5-2.1.rst`).
`make signoff` signs off the current release of each line, and `make
signoff-all` every laid-out release (see "Using the repository").

## Releases 1.5 and 2.1

Releases 1.5 and 2.1 are releases 1.4 and 2.0 with four repairs of the RTL
that both lines share (`eco/repair/rtl.patch`): a capture commanded just
after the front-end soft reset ends no longer hangs, each bias word after a
BIAS_STEP write is the model word plus its index's multiple of the new
step, and two checks of the partition no longer stop legal runs (a replay
stop that leaves a sweep with passes, an abort during a block read). `rst_n`
also clears only the profile SRAM's enable, so that a reset cannot move a
profile write to another word. Pins, outlines, the register map and the
ID values stay those of releases 1.4 and 2.0. Each partition is its
release's layout, whose netlist the repaired sources give again, and each
top is laid out anew. How the faults were found, repaired and tested, and
how the tops were laid out, is in `runs/repair-1.5-2.1.rst`; why release
2.1's top was laid out a second time, with bounded clock routes, is in
`runs/relayout-2.1.rst`.

| Releases 1.5 and 2.1 target | Limit | `acq_channel_repair` (1.3 layout) | `wareham_acq_repair` | `acq_channel_wide_repair` (2.0 layout) | `wareham_acq_wide_repair` |
|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS | pass (29 checks) | pass (31 checks) | pass (29 checks) | pass (31 checks) |
| setup func_hi, slow / fast, sign-off | >= 0 | +0.740 / +2.830 ns | +0.315 / +3.260 ns | +1.017 / +2.706 ns | +0.438 / +3.257 ns |
| setup func_lo, slow / fast, sign-off | >= 0 | +4.887 / +6.021 ns | +1.790 / +3.526 ns | +4.610 / +5.896 ns | +1.848 / +3.633 ns |
| setup scan_shift and scan_capture, slow / fast, sign-off | >= 0 | +14.845 / +15.978 ns | +16.336 / +17.885 ns | +14.568 / +15.854 ns | +16.031 / +17.853 ns |
| hold, every mode, slow / fast, sign-off | >= 0 | +0.273 / +0.105 ns | +0.289 / +0.090 ns | +0.234 / +0.083 ns | +0.294 / +0.093 ns |
| setup func_hi slow, flat | >= 0 | | +0.315 ns | | +0.439 ns |
| hold, flat, every mode, fast | >= 0 | | +0.086 ns (scan modes) | | +0.005 ns (scan modes) |
| flat core skew, every mode, slow / fast | <= 0.7 ns | | 0.388 / 0.187 ns | | 0.455 / 0.254 ns |
| flat core insertion, pin through the mux, slow | <= 5.1 ns | | func_hi 4.239, func_lo 4.251, scan 4.105 ns | | func_hi 4.622, func_lo 4.806, scan 4.545 ns |
| clock mux phases high / low, flat, func_hi slow | >= 4.3 ns (plan 4.333) | | 4.353 / 4.342 ns | | 4.344 / 4.352 ns |
| routed clock switch, 20 each way, grids bit exact | pass | | pass on the routed netlist (ID 0x5741_0101) | | pass on the routed netlist (ID 0x5741_0200, 32-delay cases) |
| repair tests, with the faulty copies of the narrowed checks | pass | | pass | | pass |
| repair tests on the release 1.4 and 2.0 sources | every case fails | | every case fails with its fault, on both | | |
| hypothesis period, bench | <= 34,000 cycles | 33,473 | 33,473 | 33,857 | 33,857 |
| outline, pins and pin order | as release 1.3 / 2.0 | layout of 1.3 | frozen against 1.3 (sign-off) | layout of 2.0 | frozen against 2.0 (sign-off) |
| partition netlist from the repaired sources | as its release | release 1.3's, byte for byte | | release 2.0's, byte for byte | |
| static IR drop | <= 1.5% | 0.017% | 0.056% | 0.013% | 0.048% |
| workload power, typical | <= 6.95 / 47.4 and 10.2 / 59.6 mW | 6.55 mW | 43.87 mW for the block | 9.38 mW | 55.01 mW for the block |
| workload power, func_lo, typical (`make power-func-lo-r15`, `-r21`) | 20% below release 1.1's 73.07 mW (1.x) | 5.35 to 6.68 mW | 36.825 mW for the block, 49.6% below | 7.81 to 9.85 mW | 47.734 mW for the block |
| front-end pin registers' `clk_fe` insertion, slow | <= 0.813 ns (plan 0.8) | | 0.873 ns, missed | | 0.834 ns, missed |
| global route overflow before hold repair | goal 0; at most 144 tracks | 6 tracks (1.3) | 423 tracks, missed | 4 tracks (2.0) | 381 tracks, missed |
| gated branches within 0.1 ns of the free mean, flat, slow / fast | all (plan) | | 11 / 1 of 70 outside, missed | | 14 / 1 of 70 outside, missed |
| DRC / LVS; TopMetal2 spacing | clean; pass | clean / clean | clean / clean; pass | clean / clean | clean / clean; pass |
| macro edge check, the kit's main and extra rules along every partition and SRAM edge (own check) | no marker | | pass | | pass |
| kit DRC check, the kit's main and extra rules over the whole merged top (own check, not in `make signoff`) | no marker but grid rules inside the kit's SRAMs | | pass: 17,408 `metal1_pin_Offgrid` markers, all inside the 17 kit SRAMs, and no other | | pass: the same |
| size, logic cells (synthesis) | ceiling 48,000 / 39,000 and 32,000 / 39,000 | 16,921 | 19,669 | 19,176 | 19,556 |
| mutants all / control | 85% / 70% | 86.7% / 90% | 86.7% / 100% | 90% / 95% | 86.7% / 100% |
| RTL coverage lines / branches | 90% | 100% / 100% | 99.6% / 99.1% | 100% / 100% | 99.6% / 99.1% |
| scan shift through every chain | pass | | pass | | pass |
| four-state reset check, reset-hold cases | pass | | pass, pass (with two faulty copies failing) | | pass, pass |
| floorplan check of both levels | pass | | pass | | pass |

Every figure is from the clean sign-off run of commit c179608
(`runs/macro-edges-1.5-2.1.rst`, "Clean run"): its sign-off runs, its own
checks (flat timing, scan shift, routed clock switch, repair, reset and
unit tests, floorplan, TopMetal2 and macro edge checks) and the tops'
layout figures. The func_lo power and kit DRC rows come from runs on
that run's layouts after it (`runs/handoff-1.5-2.1.rst`).
The partitions are their releases' layouts, so their figures are release
1.3's and 2.0's. The missed rows stay in `signoff/pending` with their
cause.

## Metal-only ECOs

The metal-only ECOs of release 1.1 (`eco/profile_span`, on the routed
release 1.0 top) and release 1.4 (`eco/replaced_flags`, on the routed
release 1.3 top) are needed by no current layout: releases 1.2 and 1.3
were laid out anew from the release 1.1 sources, and release 1.5's top
anew from the release 1.4 sources. Their scripts, make rules and sign-off
configurations stay in the tree, but `make signoff`, `make signoff-all`
and CI no longer run them. They run at commit 0ef5ef0, whose release run
(`runs/release-2.0.rst`) rebuilt both ECO layouts with the SHA-256 kept in
`runs/release-eco-gds.sha256`. Their RTL and bench patches stay part of
the sources of every later release.

## Release 2.0

Release 2.0 is the 32-delay derivative of release 1.4: `eco/wide/rtl.patch`
sets `NUM_DELAYS` to 32 and the ID to 0x5741_0200, and nothing else in the
RTL changes. Both levels are laid out anew with release 1.3's methods at
the outline that 53% starting utilization gives. How the layout was
closed, with each trial and its cause, is in
`runs/derivative-2.0.rst`.

| Release 2.0 target | Limit | `acq_channel_wide` | `wareham_acq_wide` | Release 1.4 (partition 1.3) |
|---|---|---|---|---|
| setup func_hi, slow / fast, sign-off | >= 0 | +1.017 / +2.706 ns | +0.384 / +3.222 ns | +0.735 / +3.329 ns (+0.740 / +2.830) |
| setup func_lo, slow / fast, sign-off | >= 0 | +4.610 / +5.896 ns | +2.206 / +3.500 ns | +1.514 / +3.472 ns (+4.887 / +6.021) |
| setup scan_shift and scan_capture, slow / fast, sign-off | >= 0 | +14.568 / +15.854 ns | +16.186 / +17.894 ns | +16.188 / +17.841 ns (+14.845 / +15.978) |
| hold, every mode, slow / fast, sign-off | >= 0 | +0.234 / +0.083 ns | +0.272 / +0.093 ns | +0.346 / +0.113 ns (+0.273 / +0.105) |
| setup func_hi slow, flat | >= 0 | | +0.381 ns | +0.734 ns |
| hold, flat, every mode, fast | >= 0 | | +0.010 ns (scan modes) | +0.011 ns |
| flat core skew, every mode, slow / fast | <= 0.7 ns | | 0.605 / 0.370 ns | 0.593 / 0.295 ns |
| flat core insertion, pin through the mux, slow | <= 5.1 ns | | func_hi 5.032, func_lo 5.092, scan 4.832 ns | 4.663, 4.715, 4.444 ns |
| clock mux phases high / low, flat / routed simulation | >= 4.333 ns | | 4.340 / 4.355 ns, 4.338 / 4.358 ns | 4.348 / 4.347, 4.349 / 4.347 ns |
| clock switch, 20 each way, grids bit exact at 32 delays | pass | | pass on the RTL (bench) and on the routed netlist | pass at 20 delays |
| routed clock switch with the release cases | must fail | | fails on the delay count | |
| hypothesis period, bench | <= 34,000 cycles | 33,857 | 33,857 | 33,473 |
| bias loop / carrier phase accumulator, by assertion | 7 cycles / one cycle | 6 edges / one cycle, every bench run | | as 2.0 |
| starting utilization; cell-free channels | 53 +- 1.5%; <= 60 um | 53.4%; widest 20 um | widest 0 um | 52.4%; 20 um |
| aspect ratio, long side east-west | 1.9 to 2.1 | | 2.025:1 | 2.004:1 |
| die area | <= 1.20e6 / 7.10e6 um2 | 1.149e6 um2 | 6.779e6 um2 | 1.057e6 / 6.325e6 um2 |
| static IR drop | <= 1.5% | 0.013% | 0.049% | 0.017% / 0.048% |
| workload power, typical | <= 10.2 / 59.6 mW | 9.38 mW | 55.20 mW for the block | 6.55 / 43.91 mW |
| front-end pin registers' `clk_fe` insertion, slow | <= 0.813 ns (plan 0.8) | | 0.862 ns, missed | 0.813 ns |
| global route overflow before hold repair | goal 0; at most 6 / 144 tracks | 4 tracks | 381 tracks, missed (188 at best on a trial layout) | 6 / 144 |
| gated branches within 0.1 ns of the free mean, flat, slow / fast | all (plan) | | 7 / 1 of 70 outside, missed | 11 / 5 |
| DRC / LVS; TopMetal2 spacing | clean; pass | clean / clean | sign-off's drc clean / clean; pass; the kit's rules fail at the snapshot SRAMs' edges (What is open) | sign-off's drc clean; pass; the kit's rules fail at the snapshot SRAMs' edges (What is open) |
| size, logic cells (synthesis) | ceiling 32,000 / 39,000 | 19,176 | 17,496 | 16,921 / 17,573 |
| mutants all / control | 85% / 70% | 90% / 95% | 86.7% / 100% | 86.7% / 90%, 86.7% / 100% |
| RTL coverage lines / branches | 90% | 100% / 100% | 99.6% / 99.1% | 100 / 100, 99.6 / 99.1 |
| scan shift through every chain | pass | 4 chains, 7 lock-up latches | 8 chains, 44 lock-up latches | pass |
| four-state reset check, reset-hold cases | pass | | pass, pass (with two faulty copies failing) | pass |
| floorplan check of both levels | pass | pass | pass; fails on a die stretched by 10% | pass |

Every figure of release 2.0 is from the release run of 0ef5ef0 (`runs/release-2.0.rst`):
its sign-off runs, flat timing (`make flat-timing-wide`), the routed clock
switch simulation (`make clock-switch-routed-wide`) and the floorplan
check. Release 1.4's figures are from its release run. Three targets are
missed on the larger die and stay in `signoff/pending` with their cause:
the top's global route overflow, the gated branches' balance and the pin
registers' `clk_fe` insertion (`runs/derivative-2.0.rst`, "What stays
open").

## Release 1.4

Release 1.4 (`doc/release-1.4.rst`) adds a replaced-detection flag for
each channel in HANDOFF_STATUS[7:4], set when a detection replaces its
channel's word that still waits for the handoff queue, and reads ID
0x5741_0101. It is a metal-only ECO on the routed release 1.3 top
(`eco/replaced_flags/`): 40 of the top's spare cells in seven groups build
the flags and their read terms, and no cell is added, removed, moved or
resized. The partition, the pins and the outline are release 1.3's, so the
release 1.4 abstracts take release 1.3's place. Its ECO runs at commit
0ef5ef0 (see "Metal-only ECOs"). The release
run (`runs/release-1.4.rst`) ran `make signoff` from a clean clone of
commit 78f503f with the locked limits beside it. It gave **SIGNOFF PASS**
for `acq_channel_recovery` and `wareham_acq_replaced_flags`, each with its
lock check judged, every own check passed on the release 1.4 top, and the
GDS of releases 1.0 to 1.3 matched their records. Release 2.0's release
run signed it off again on the same sources and layout.

![The changed region of the release 1.4 top: the used spare groups are named, the new nets drawn in yellow](runs/wareham_acq_replaced_flags_closeup.png)

| Release 1.4 figure (top) | Target | Release 1.4 | Release 1.3 |
|---|---|---|---|
| cells added, removed, moved, resized | 0 (sign-off's frozen check) | 0, 0, 0, 0; base layers, ports, pins, pin order and outline frozen | |
| setup func_hi slow / fast, sign-off | at most 50 ps below 1.3 | +0.735 / +3.329 ns | +0.736 / +3.331 ns |
| setup func_lo slow / fast, sign-off | at most 50 ps below 1.3 | +1.514 / +3.472 ns | +1.514 / +3.472 ns |
| setup scan modes slow / fast, sign-off | at most 50 ps below 1.3 | +16.188 / +17.841 ns | +16.188 / +17.841 ns |
| setup func_hi slow, flat | at most 50 ps below 1.3 | +0.734 ns | +0.734 ns |
| hold, every mode and corner, sign-off / flat | >= 0 | +0.113 / +0.011 ns (scan modes, fast) | +0.113 / +0.011 ns |
| flat core skew slow / fast | at most 20 ps above 1.3 | 0.593 / 0.295 ns | 0.592 / 0.295 ns |
| flat core insertion func_hi / func_lo / scan, slow | at most 20 ps above 1.3 | 4.663 / 4.715 / 4.444 ns | 4.663 / 4.713 / 4.443 ns |
| clock mux phases high / low, flat / routed simulation | at least 4.333 ns | 4.348 / 4.347 ns, 4.349 / 4.347 ns | 4.348 / 4.347 ns |
| workload power, block, typical | at most 47.4 mW | 43.91 mW | 43.88 mW |
| mutants all / control | 85% / 70% | 86.7% / 100% | 86.7% / 100% |
| coverage lines / branches | 90% | 99.6% / 99.1% | 99.6% / 99.1% |
| spare cells used / left at the top | | 40 (4 flops) / 464 in 28 groups | 0 / 504 |

The figures are from the release run of 78f503f: its sign-off runs, flat
timing (`make flat-timing-replaced-flags`) and the routed clock switch
simulation (`make clock-switch-routed-replaced-flags`). Every target of the
change is met. How the nets were found, the spares counted and the change
routed is in `runs/replaced-flags-eco.rst`; release 1.3's layout, its
trials and its four missed targets, which release 1.4 keeps, are in
`runs/recovery-1.3.rst` and `doc/release-1.3.rst`.

## Targets and results

This table gives the full list of targets for release 1.3, whose
partition release 1.4 keeps and whose top release 1.4 changes in metal
only; the release 1.4 top's figures are in the table above. Every release
1.3 figure is from the release run of commit deac4b1 (`runs/release-1.3.rst`)
unless the row names another run; the 1.2 figure follows in brackets where
it differs, from the release 1.2 run (`runs/release-1.2.rst`). Slack is the worst over all endpoints; the slow
corner is 1.08 V and 125 C with maximum RC, the fast corner 1.32 V and
-40 C with minimum RC.

| Target | Limit | `acq_channel` | `wareham_acq` |
|---|---|---|---|
| setup, func_hi, slow / fast | >= 0 | +0.740 / +2.830 ns (1.2: +0.927 / +2.840) | +0.736 / +3.331 ns (1.2: +0.324 / +3.468) |
| setup, func_lo, slow / fast | >= 0 | +4.887 / +6.021 ns (1.2: +4.850 / +6.030) | +1.514 / +3.472 ns (1.2: +1.397 / +3.468) |
| setup, scan_shift and scan_capture, slow / fast | >= 0 | +14.845 / +15.978 ns (1.2: +14.808 / +15.987) | +16.188 / +17.841 ns (1.2: +16.390 / +17.803) |
| hold, every mode, slow / fast | >= 0 | +0.273 / +0.105 ns (1.2: +0.226 / +0.094) | +0.346 / +0.113 ns (1.2: +0.340 / +0.112) |
| flat timing across the hierarchy, func_hi slow setup / fast hold | >= 0 | | +0.734 / +0.011 ns, the hold in the scan modes (1.2: +0.326 / +0.094) |
| core skew, partitions and top, flat, every mode | 0.7 ns | | 0.592 ns slow, 0.295 ns fast (1.2: 0.633, 0.403) |
| core insertion, pin through the mux, slow | 5.1 ns | 2.00 ns (partition tree) | func_hi 4.663, func_lo 4.713, scan_shift and scan_capture 4.443 ns (1.2: 5.002, 5.086, 4.538) |
| clock mux output phases, slow (flat) | >= 4.3 ns | | high 4.348, low 4.347 ns (1.2: 4.306, 4.386) |
| clock mux phases, routed netlist, slow-corner delays (simulation) | >= 4.3 ns | | high 4.349, low 4.347 ns (1.2: 4.308, 4.388) |
| clock switch, 20 each way mid-pass, grids bit exact | pass | | pass on the RTL and on the routed netlist |
| workload power, func_hi, typical (sign-off) | goals 6.95 / 47.4 mW | 6.55 mW (1.2: 6.80) | 43.88 mW for the block (1.2: 46.50) |
| workload power, func_lo, typical (`make power-func-lo`) | 20% below 1.1 | not run on 1.3 (1.2: 5.57 to 6.96 mW) | not run on 1.3 (1.2: 39.46 mW, 46.0% below 1.1's 73.07) |
| profile interpolation, PROFILE_SHIFT 24 to 31, bit exact | pass | | pass (bench run `test=profile_span`) |
| partition starting utilization | 53% +- 1.5 | 52.4% (as 1.2) | |
| cell-free channels | 60 um | widest 20 um | |
| static IR drop per rail | 1.5% per level | VDD 0.017%, VSS 0.013% (1.2: 0.022%, 0.013%) | VDD 0.048%, VSS 0.046% (1.2: VDD 0.062%, VSS 0.062%) |
| hypothesis period | 34,000 cycles | 33,473 cycles | 33,473 cycles |
| bias loop | 7 cycles | 6 edges, by assertion in every bench run | |
| carrier phase accumulator | one cycle | by assertion in every bench run | |
| idle gates: no output taken within a closed gate's latency | pass | seven assertions in every bench run | |
| enable-gated modules equal to release 1.1 | proved | `acq_channel` with its idle gates held open | `core_regs`, `ahb_regs`, `bias_ctrl`, `snapshot_ctrl`, `handoff_if` (`make equiv-gated-low-power`, release 1.2 run; release 1.3 has the same netlists) |
| the top's own wiring equal to release 1.1, gated modules and partitions as boxes | proved | | proved functionally and with the new `scan_en` pins as intended (`make equiv-top-wiring`) |
| reset hold (DR-24): AHB write cut by `hresetn`, soft reset with detections queued | pass | | pass on 1.1 and on the 1.2 sources, which release 1.3 shares, with two faulty copies failing (`tests/reset_hold`, in `make signoff-all` after the release run) |
| scan shift through every chain, chains ordered by clock branch | pass | 4 chains, 7 lock-up latches | 24 chains, 4,737 flops and 44 lock-up latches in the top (1.2: 1 latch) |
| DRC (main rules) and LVS | clean | clean | sign-off's drc clean, LVS clean; the kit's rules fail at the snapshot SRAMs' edges (What is open) |
| outline, pins and pin order as release 1.2 | frozen | same (sign-off's frozen check) | same (sign-off's frozen check) |
| size, logic cells | planned 16,000 / 13,000 (sign-off ceilings 48,000 / 39,000) | 16,921 (as 1.2) | 17,514 (as 1.2) |
| mutants caught (all / control) | 85% / 70% | 86.7% / 90% (as 1.2) | 86.7% / 100% (as 1.2) |
| RTL coverage (lines / branches) | 90% | 100% / 100% | 99.6% / 99.1% (as 1.2) |

The top's DRC ran with the kit's extra rules off, as its configuration
states for a die of this size; the main rules ran over the top's own
layout, with the partition and the kit's SRAMs as black boxes. The planned sizes
and why the counts differ from them are in `doc/specification.rst`
("Sizes"). Release 1.3's layout, its trials and figures are explained in
`runs/recovery-1.3.rst`, release 1.2's gates in `runs/low-power-1.2.rst`,
and the ECO of release 1.1 in `runs/profile-span-eco.rst`.

## What is open

* CI runs sign-off's mutant check of both levels of releases 1.5 and 2.1,
  as the requirements ask, and so runs over its 20-minute aim: `.ci/run`
  on a clean clone of commit b5b0cc5 with an empty home took 28 minutes
  (1,686 s), of which the mutant checks took 20 to 28 minutes a level
  (`signoff/pending`, `ci_duration`; `runs/clean-signoff-1.5-2.1.rst`);
  on commit 766ba8a, beside the clean sign-off run, it passed in 40
  minutes (2,428 s). CI's own run of commit 22c5248 passed in 1,074 s,
  under the aim, and `.ci/run` on commit 4f7a1a6, beside two DRC runs, in
  1,391 s; the time follows the machine and its load.
* Releases 1.5 and 2.1's missed plan targets, each in `signoff/pending` with its
  cause (`runs/macro-edges-1.5-2.1.rst`): the tops' global route overflow
  before hold repair, 423 tracks on release 1.5's layout and 381 on
  release 2.1's, against at most 144, with detailed routing clean; gated
  branches more than 0.1 ns from the free mean, flat, 11 / 1 of 70 on
  release 1.5 and 14 / 1 on release 2.1 (slow / fast), since the tree
  stage balances them on placement estimates; and the front end's pin
  registers' `clk_fe` insertion of 0.873 ns on release 1.5 and 0.834 ns on
  release 2.1, against 0.813 ns (plan 0.8).
* Release 2.1's flat hold in the scan modes at the fast corner is
  +0.005 ns.
* Sign-off's drc does not read the layout where two macros meet: it takes
  the kit's SRAMs as black boxes and the partitions as signed-off macros,
  and on a die of this size leaves the kit's extra rules out. It passed on
  the first layouts of the 1.5 and 2.1 tops, whose snapshot SRAMs stood
  against the partition edges and broke the kit's rules there. The
  project's macro edge check (`flow/check_macro_edges.py`, `make
  macro-edges-r15`, `make macro-edges-r21`) stands in: the kit's main and
  extra rules on 8 um strips along every partition and SRAM edge of each
  top (`signoff/pending`, `macro_edge_drc`;
  `runs/macro-edges-1.5-2.1.rst`). The kit DRC check
  (`flow/check_kit_drc.py`, `make kit-drc-r15`, `make kit-drc-r21`) runs
  both decks over each whole merged top; it takes about 100 minutes a top
  and is not part of `make signoff`. It passed on both current tops, on
  the clean run's layouts, after that run (`runs/handoff-1.5-2.1.rst`).
  Sign-off's drc, tried again with signoff 1.6d on release 2.0's top,
  still passes it.
* The tops of releases 1.0 to 2.0, the metal-only ECOs of 1.1 and 1.4
  included, have their snapshot SRAMs against the partition edges and break
  the kit's rules there; the macro edge check fails on release 2.0's top
  (`make macro-edges-before`). They were not laid out again; releases 1.5
  and 2.1 supersede them.
* The kit's 512x64 and 64x64 SRAMs each have 256 Metal1 pin shapes off the
  5 nm grid, in one row across the macro (`metal1_pin_Offgrid`). The kit's
  decks over a whole top give 17,408 such markers, 1,024 in each of its 17
  kit SRAMs. The macro edge check sees 18 of them a top and does not judge
  the grid rules; the kit DRC check allows grid-rule markers only inside
  the kit's SRAMs.
* Releases 1.5 and 2.1 keep the ID values of releases 1.4 and 2.0, as the
  repairs changed nothing else, so software cannot tell a repaired part
  from its release by a register.
* What the repair tests leave out (`tests/repairs/README.rst`): the core
  clock's phase against `hclk` and `clk_fe`, a BIAS_STEP write in the exact
  cycle of a decision, aborts of passes other than index 1, and func_lo
  for all but the capture case. The profile SRAM's reset change is not
  tested, since a simulation has no edge racing a reset; the four-state
  reset check passes with it.
* After the repair the partition's bias loop check needs the pass start at
  its port, so a partition simulated alone no longer catches a late start;
  the top's check does, in every bench run of the top.
* The crossing check of sign-off does not report reset paths into the
  memories or into registers that a reset leaves alone, so they have no
  waiver; what a reset leaves in each memory is stated in the interface
  document ("Resets").
* The four-state simulator stops the bench's `registers` run at the profile
  window with unknown AHB outputs, on releases 1.4 and 2.0 alike (not run on
  1.5 and 2.1); the bench's two-state runs, which sign-off uses, pass.
* Release 2.0's flat core insertion in func_lo is 5.092 ns, 8 ps inside its
  5.1 ns budget, and its flat hold in the scan modes at the fast corner is
  +0.010 ns.
* Mutant survivors: at the top the same four in every release, two
  equivalent by construction and two registers without reset that differ
  only in the first cycles after power-up (`runs/closure-1.rst`); in the
  partition of releases 2.0 and 2.1 three of the draw (the grid gate's
  enable stuck open, which changes power only; an idle ping-pong read that
  nothing uses; the grid pipeline's clear after an abort, whose grid
  content the specification leaves open) and one control mutant (a bias
  load in the cycle of a pass start, which the next pass start loads
  again).
* Release 1.3's missed targets, which releases 1.4 and 1.5 keep with its
  partition (`runs/recovery-1.3.rst`): the partition's global route overflow
  of 6 tracks (plan 0) and its setup slack at func_hi slow, +0.740 ns
  against the aim of +0.90 ns.
* Sign-off's mutant draw put no mutant on the replaced-detection flag logic.
  Its own eight mutants are caught by the bench (`make
  mutants-replaced-flags`, `runs/replaced-flags-eco.rst`, "Tests"), which
  `make signoff` does not run.
* Cases of the interface's "Requests that meet" table whose exact cycle
  cannot be chosen from the pins are stated but not tested, apart from the
  flags' set-and-clear cycle and the cases of `tests/repairs`
  (`doc/interface.rst`).
* The bench's runs take over sign-off's 40 s note, which makes the mutant
  and netlist simulations slow.
* The bench times the four-start wait at shift 28 to within 3 cycles, so it
  cannot tell s + 10 from s + 11 cycles a computation.
* `tests/channel/run.sh` keeps a work folder under `/var/cache` as its
  default when `WORK` is not set; every make target sets it.
* In CI, the make call that places release 1.3's partition prints a
  Python `FileNotFoundError` for `build/recovery/design.json`: the
  Makefile reads the top's file list when it starts, before any top of
  that release is built. The call overrides that list with an empty one,
  and the step passes; the message is noise, not a failed check.

## Using the repository

You need the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD with its flow scripts
in `$FLOW_HOME`, Yosys, Verilator, KLayout, Python 3 with NumPy, and the
installed `signoff` command, which is the project's sign-off. The synthesis,
layout, simulation and equivalence tools, their versions and the step each
one runs are in `tools/README.rst`.

| Command | What it does |
|---|---|
| `make ci` | the test command: a check that the patches of releases 1.5 and 2.1 apply cleanly and that `tests/cases/wide` is the case generator's; sign-off's lock, design, bench, mutant and coverage checks of both levels of releases 1.5 and 2.1 (each partition with the repaired sources), side by side on pinned cores (CI runs over its 20-minute aim; see "What is open"); the release 1.3 partition's flow through global placement with its early sign-off checks; and the release 2.0 partition's flow through global placement with its early sign-off checks and the floorplan check. The function checks of the earlier releases, which releases 1.5 and 2.1 supersede, run only in `make signoff-all`, whose sign-off runs of those releases include them. Layouts past placement, the full sign-off runs and the own checks are left to `make signoff` |
| `make bench` | the top-level testbench, every run |
| `make signoff` | every laid-out release from a clean checkout to GDS, in two lines side by side: releases 1.0, 1.2 and 1.3, then release 1.5's top, the sign-off of `acq_channel_repair` and `wareham_acq_repair` and the own checks on release 1.5; release 2.0, then release 2.1's top, the sign-off of `acq_channel_wide_repair` and `wareham_acq_wide_repair` and the own checks on release 2.1, with the repair tests on the release 1.4 and 2.0 sources and the macro edge check on release 2.0's top, which must fail. Then the GDS of releases 1.0, 1.2, 1.3 and 2.0 are checked against the SHA-256 of their release records (`runs/release-gds.sha256`), and the repaired partitions' synthesis against their releases' netlists |
| `make signoff-all` | as `make signoff`, and `signoff run` on the configurations of releases 1.0, 1.2, 1.3 and 2.0 with their own checks as well |
| `make own-checks` | the model and unit tests, the four-state reset check, scan shift through every chain, flat timing across the hierarchy, the TopMetal2 spacing check and the clock switch on the routed netlist, on release 1.0 |
| `make eco-layout`, `make signoff-eco`, `make own-checks-eco` | the profile span ECO on the routed release 1.0 top, its sign-off and the own checks on the patched copy and the ECO layout (not run by `make signoff`; see "Metal-only ECOs") |
| `make layout-low-power`, `make signoff-low-power`, `make own-checks-low-power` | release 1.2: both levels' layouts in `build/low_power`, their sign-off, and the own checks on its sources and top layout (the enable-gated modules' equivalence with release 1.1 among them) |
| `make layout-recovery`, `make signoff-recovery`, `make own-checks-recovery`, `make layout-figures-recovery` | release 1.3: both levels' layouts in `build/recovery`, their sign-off, the own checks on the top (the top's wiring against release 1.1 among them), and the layout figures that sign-off does not give (overflow, hold buffers, lock-up latches, chains, spare cells) |
| `make rf-layout`, `make signoff-replaced-flags`, `make own-checks-replaced-flags`, `make power-func-lo-replaced-flags` | release 1.4: the metal-only ECO on the release 1.3 top in `build/replaced_flags` (with the close-up picture and the marked spare table), its sign-off, the own checks on the 1.4 top and the patched copy, and the func_lo workload power of its netlists (not run by `make signoff`; see "Metal-only ECOs") |
| `make layout-wide`, `make signoff-wide`, `make own-checks-wide`, `make layout-figures-wide` | release 2.0: both levels' layouts in `build/wide`, their sign-off, the own checks on its sources and top (with the bad inputs on which the delay count guards, the floorplan check's ratio and the routed clock switch with the release cases must fail), and the layout figures that sign-off does not give |
| `make layout-top-r15`, `make layout-top-r21`, `make signoff-r15`, `make signoff-r21`, `make own-checks-r15`, `make own-checks-r21`, `make layout-figures-repair`, `make power-func-lo-r15`, `make power-func-lo-r21` | releases 1.5 and 2.1: each repaired top's layout in `build/repair` and `build/wide_repair` on its release's partition, the sign-off of both levels, the own checks on its sources and top (the repair tests with their faulty copies and the macro edge check among them), the layout figures that sign-off does not give, and the func_lo workload power of each release's final netlists (not run by `make signoff`) |
| `make repair-tests-before`, `make channel-netlist-unchanged` | the repair tests on the release 1.4 and 2.0 sources, where every case must fail with its fault; the repaired partitions synthesized and compared with release 1.3's and 2.0's netlists |
| `make macro-edges-r15`, `make macro-edges-r21`, `make macro-edges-before` | the macro edge check, the kit's main and extra DRC rules on strips along every partition and SRAM edge of a top's merged GDS, on the 1.5 and 2.1 tops, and on release 2.0's top, where it must fail |
| `make kit-drc-r15`, `make kit-drc-r21`, `make kit-drc-before` | the kit DRC check, the kit's main and extra DRC rules over the whole merged GDS of the 1.5 and 2.1 tops (about 100 minutes a top; not run by `make signoff`), and over a window of release 2.0's top where a snapshot SRAM meets a partition, where it must fail |
| `make power-func-lo` | the func_lo workload power of a release's final netlists (release 1.1 by default; `POWER_*` variables name another release's runs) |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty, netlists, SPEF, stand-alone SDC, timing, power and IR reports, the spare-cell tables and a manifest of each level of both current releases, release 1.5 in `build/handoff/release-1.5` (the partition release 1.3's) and release 2.1 in `build/handoff/release-2.1` (the partition release 2.0's); `make handoff-2.0`, `make handoff-1.3`, `make handoff-1.2` and `make handoff-1.0` do the same for the earlier releases after `make signoff-all` |
| `make synth-channel`, `make synth-top` | synthesis of one level |
| `make place-channel`, `make place-top` | layout through placement |

`build/` may be a link to a cache disk. Make creates a plain folder when it
is missing.

## Documents

* `doc/specification.rst`: the design, its clocks, floorplan, budgets and sizes
* `doc/interface.rst`: ports, registers, resets, requests that meet and the bit-exact computation
* `doc/design_review.rst`: review findings and the test or run for each
* `doc/integration.rst`: the chip team's guide to the hand-off
* `doc/release-1.5-2.1.rst`: what releases 1.5 and 2.1 repair and how they were signed off
* `doc/release-2.0.rst`: release 2.0
* `doc/release-1.4.rst`: release 1.4
* `doc/release-1.3.rst`: release 1.3
* `doc/release-1.2.rst`: release 1.2
* `doc/release-1.1.rst`: release 1.1
* `doc/release-1.0.rst`: release 1.0
* `eco/profile_span/`: the patches and scripts of the release 1.1 ECO
* `eco/low_power/`: the patch, layout settings and make rules of release 1.2
* `eco/recovery/`: the layout settings and make rules of release 1.3
* `eco/replaced_flags/`: the patches, net finder, spare-cell plan, ECO stage and make rules of release 1.4
* `eco/wide/`: the patches, layout settings and make rules of release 2.0
* `eco/repair/`: the repair patch, top layout settings and make rules of releases 1.5 and 2.1
* `tests/repairs/`: the repairs' own tests
* `runs/`: the runs table and a record of each run that decided something
