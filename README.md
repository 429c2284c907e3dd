# Wareham-ACQ

Wareham-ACQ is the acquisition engine of a radio-occultation GNSS receiver.
It captures a 32,768-sample snapshot of decimated 2-bit I/Q, replays it to
four search channels at one sample per core cycle, and searches a
delay-Doppler grid around a model Doppler plus a search bias. A detection is
handed to open-loop tracking with its PRN, delay, Doppler bin, bias and
snapshot epoch. The block is built in IHP SG13G2 for a 115 MHz core at the
slow corner (1.08 V, 125 C), as four hardened `acq_channel` partitions and
the top `wareham_acq`.

![Routed top level with its four partitions (wareham_acq)](runs/wareham_acq_routed.png)

The design is **not signed off yet**. The partition's last sign-off run
gave SIGNOFF PASS; the top's last run is open on mutants and two crossing
items, all on the pending list (`runs/mux-phase.rst`). Both levels reach GDS with clean DRC and LVS,
and the open items are listed in `signoff/pending` and below.

## Targets and results

Each figure names the run that made it (records in `runs/`).

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| setup, func_hi, slow corner, 5% OCV | >= 0 | +0.902 ns | +0.025 ns; flat -0.130 ns (miss) | sign-off and flat timing (`runs/mux-phase.rst`) |
| setup, func_lo / scan_shift, slow | >= 0 | +4.505 / +14.462 ns | +0.756 / +17.270 ns | sign-off |
| hold, fast corner | >= 0 | +0.086 ns | +0.098 ns; flat +0.068 ns | sign-off and flat timing |
| core skew across partitions and top | 0.7 ns | | 0.360 ns in every mode | flat timing |
| core insertion, pin through the mux | 5.1 ns | 2.03 ns (partition tree) | 4.286 ns func_hi, 4.329 ns func_lo | flat timing |
| mux output phase, slow corner | >= 4.3 ns | | high 4.349 ns, low 4.344 ns | flat timing |
| partition starting utilization | 53% | 52.6% | | floorplan check in CI |
| cell-free channels | 60 um | widest 20 um | | floorplan check in CI |
| static IR drop per rail | 1.5% per level | 0.016% | 0.063% | sign-off |
| hypothesis period | 34,000 cycles | 33,474 cycles | | bench, `test=workload` |
| bias loop | 7 cycles | 6 edges, checked by assertion | | every bench run |
| carrier phase accumulator | one cycle | checked by assertion | | every bench run |
| clock switch, 20 each way, grids bit exact | pass | pass on RTL | | bench, `test=clock_switch` |
| scan shift through every chain | pass | 4 chains pass | 24 chains pass | `runs/signoff-1.rst` |
| DRC and LVS | clean | clean | clean (main rules) | sign-off |
| size | 16,000 / 13,000 cells | 16,922 logic cells | 17,280 logic cells | `runs/sizing.rst` |

## Status

The RTL is frozen at commit fc589b0 (`runs/freeze.rst`).

## What is open

* Mutants at the top: 24 of the 30 drawn are caught, against 26; the
  survivors are analysed in `signoff/pending`.
* Two scan chains end on registers that a crossing names (the clock
  select's synchronizer and a held AHB data register), so sign-off's
  crossing check fails on them.
* Flat timing misses setup by 0.130 ns in func_hi at the slow corner.
* The capture-mode hold check across clock domains (scan capture) is not
  built.
* The clock switch simulation on the routed netlist with slow-corner delays
  has not been run.
* The `clk_fe` tree is 1.37 ns against the planned 0.8 ns; hold at the
  front-end pins is met with delay, as the plan allows.

## Using the repository

You need the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD, Yosys, Verilator,
KLayout, Python 3 with NumPy, and the installed `signoff` command, which is
the project's sign-off. The synthesis, layout, simulation and equivalence
tools, their versions and the step each one runs are in `tools/README.rst`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design and bench checks, the partition's flow through global placement with its constraint, macro and supply checks, equivalence of that netlist with the RTL, the early sign-off checks of both levels, and the floorplan check |
| `make bench` | the top-level testbench, every run |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on the partition and on the top |
| `make synth-channel`, `make synth-top` | synthesis of one level |
| `make place-channel`, `make place-top` | layout through placement |

`build/` may be a link to a cache disk. Make creates a plain folder when it
is missing.

## Documents

* `doc/specification.rst`: the design, its clocks, floorplan and budgets
* `doc/interface.rst`: ports, registers, resets and the bit-exact computation
* `doc/design_review.rst`: review findings and the test or run for each
* `doc/integration.rst`: views and notes for chip integration
* `runs/`: the runs table and a record of each run that decided something
