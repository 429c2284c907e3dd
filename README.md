# Wareham-ACQ

Wareham-ACQ is the acquisition engine of a radio-occultation GNSS receiver.
It captures a 32,768-sample snapshot of decimated 2-bit I/Q, replays it to
four search channels at one sample per core cycle, and searches a
delay-Doppler grid around a model Doppler plus a search bias. A detection is
handed to open-loop tracking with its PRN, delay, Doppler bin, bias and
snapshot epoch. The block is built in IHP SG13G2 for a 115 MHz core at the
slow corner (1.08 V, 125 C), as four hardened `acq_channel` partitions and
the top `wareham_acq`.

![Partition, routed (acq_channel)](runs/acq_channel_routed.png)

The design is **not signed off yet**. The partition's last full sign-off
run failed only on pending rows that no longer apply and on its record; the
open items are listed in `signoff/pending` and below.

## Targets and results

Each figure names the run that made it (records in `runs/`).

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| setup, func_hi, slow corner, 5% OCV | >= 0 | +0.902 ns | +0.326 ns | sign-off, layout-1 (`runs/signoff-1.rst`) |
| setup, func_lo / scan_shift, slow | >= 0 | +4.505 / +14.462 ns | +0.519 / +17.245 ns | sign-off, layout-1 |
| hold, fast corner | >= 0 | +0.086 ns | +0.097 ns | sign-off, layout-1 |
| core skew across partitions and top | 0.7 ns | 0.116 ns (partition alone) | about 0.32 ns (flow report, func_hi) | layout-1 (`runs/layout-1.rst`); flat script not run |
| core insertion, pin through the mux | 5.1 ns | 2.03 ns (partition) | 3.87 ns (flow report) | layout-1; flat script not run |
| partition starting utilization | 53% | 52.6% | | floorplan check in CI |
| cell-free channels | 60 um | widest 20 um | | floorplan check in CI |
| static IR drop per rail | 1.5% per level | 0.016% | see `runs/signoff-1.rst` | sign-off |
| hypothesis period | 34,000 cycles | 33,474 cycles (bench) | | `test=workload` |
| bias loop | 7 cycles | 6 edges, by assertion | | every bench run |
| carrier phase accumulator | one cycle | by assertion | | every bench run |
| clock switch, 20 each way, grids bit exact | pass | pass on RTL | | `test=clock_switch` |
| mux output phase | >= 4.3 ns | 4.348 ns, zero-delay models | | `tests/clock_mux`; routed netlist not run |
| size | 16,000 / 13,000 cells | 16,922 logic cells | 17,256 logic cells | `runs/sizing.rst` |

## What is open

* The top's full sign-off run is recorded in `runs/signoff-1.rst` with its
  failing items.
* Mutants at the top: the draw of 30 catches fewer than 26; the survivors
  are listed with their analysis in `signoff/pending`.
* The capture-mode hold check across clock domains (scan capture) is not
  built.
* The flat timing script, the scan shift simulation on the routed netlists,
  the clock switch simulation on the routed netlist with slow-corner delays
  and the mux's pulse widths from slow-corner timing have not been run on
  the final layout.
* The `clk_fe` tree is 1.37 ns against the planned 0.8 ns; hold at the
  front-end pins is met with delay, as the plan allows.
* RTL freeze has not been declared.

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
