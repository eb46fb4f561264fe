# Donghaera-RBD

Donghaera-RBD is the 802.16m uplink ranging and bandwidth-request detector of one
sector of a base-station receiver. It stores each ranging opportunity of four
antennas in SRAM, correlates it against the configured Zadoff-Chu roots with six
correlator lanes, picks and cancels the detected codes over two passes, decodes the
bandwidth-request tiles, and sends each result as a 64-bit record. It is one flat
block, `rbd_top`, on IHP SG13G2 at 140 MHz, with ten SRAM macros and every flop on
scan in four staggered shift groups. It is signed off in the modes func, shift and
mbist.

<img src="runs/r05_layout.png" width="420" alt="Routed layout of rbd_top (run r05)">

## Release 1.0

Release 1.0 is tagged `v1.0`. Its figures come from commit ac25651, at which
`make signoff` ran on a fresh clone with an empty build folder (run r05) and
ended in SIGNOFF PASS with every own check passing, and `signoff run
signoff/rbd_top.toml --release` then passed on the same build with nothing
open. The RTL is the one frozen at commit e82247c. Later commits change only
documents, records and the way two report scripts name their source folders.

## Release 1.1 in progress

Release 1.1 recovers area with the same function, schedule and bench (specification,
section Size and lane count). It is in progress on `main` from commit 99500ff: the
lanes sum each output's two products in one tree and fold the twiddle table, and
synthesis now gives most units a smaller build margin. Until it is signed off, the
figures below are those of release 1.0, which stays buildable from tag `v1.0`.

## Targets and results

Measured on the layout of run r05 by its whole sign-off run (record
`runs/r05_clean_checkout_signoff.rst`), unless another source is named. The
layout of r05 is byte for byte that of r04, and its main figures equal those
recorded in `runs/signoff.csv`.

| Target | Specification | Measured (r05) |
|---|---|---|
| Clock, func and mbist | 7.142 ns (140 MHz) at slow_1p08V_125C | setup slack +0.179 ns |
| Hold, every mode | no negative slack at any corner | +0.132 ns (fast_1p32V_m40C) |
| Shift | clk 10 ns, shift_clk0..3 40 ns | setup +2.744 ns, hold +0.132 ns |
| Timing by mode and corner | setup and hold in func, shift and mbist at slow and fast | `runs/r05_timing.rst` (release run); worst paths in `runs/r05_paths.rst` |
| Placed timing | within 5% of the period (-0.36 ns) at slow_1p08V_125C | +0.364 ns (`make place-report`, r04) |
| Placed cells | 32,000 in the first estimate; corrected plan at LANES = 6 about 56,000 synthesized and 64,600 placed (specification, section Size and lane count) | 64,582 placed, 55,943 synthesized (55,006 logic cells) |
| Utilization | 54% within a point | 53.72% (cells 918,812 um2, macros 623,053 um2) |
| Outline | frozen at RTL freeze, die area at most 2,913,100 um2 | die 2,090.34 x 1,393.56 um (2,913,014 um2), core 2,080.32 x 1,379.70 um |
| Clock insertion | at most 3.0 ns | 2.41 ns by sign-off, 2.59 ns at the latest register (`make clock-report`) |
| Clock skew | within 0.6 ns per domain and group | 0.255 ns; 0.311 ns in clk, 0.025 ns in apb_clk, 0.159 to 0.208 ns per shift group (`make clock-report`) |
| Macro clock lead | about 0.3 ns ahead of the register mean | 0.222 to 0.356 ns, all ten (`make clock-report`) |
| Hold buffers | under 8% of cell area | 2.45% (`make hold-share`) |
| Static IR drop | 2% per rail at 1.25 times the heavier workload | 0.81% (8.7 mV) at 1.25 times the cancellation window, the heavier workload (0.65% at 1x); 0.51% in shift with random chain data and 1.05% over a correlation pass, each at 1.25 times (`make ir-maps`) |
| Power | reported | 47.2 mW over the cancellation window; 27.8 mW in shift with random chain data, 61.5 mW over a correlation pass (`make ir-maps`) |
| Routing, DRC, LVS, antennas | clean | 0 router violations, DRC and LVS pass, no antenna fault |
| Scan | 16 chains within 5% | 361 to 368 flops (1.94% apart), `make layout-check`, order in `doc/scan_chains.txt` |
| Throughput | pass cycles x lanes at most 22,400 | 3,351 x 6 = 20,106 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% (28 of 30) and 100% (20 of 20) |
| Coverage | 90% of lines and branches | 98.6% and 97.4% |

The whole sign-off run on this layout ended in **SIGNOFF PASS** (30 checks passed;
frozen, levels and faults have nothing to judge), and so did the release run.

`rbd_top` is one flat level with no hardened partition, so flat timing across a
hierarchy does not apply.

## What is closed and what is open

Closed: the specification, interface and review table (`doc/`); the reference
model and generated cases; the RTL at full size; the testbench with ten runs; the
constraints by mode; synthesis, floorplan, grid, scan, placement, clock tree,
routing, timing ECO and GDS; the hand-off views; the netlist checks on the
routed design (four-state reset, BIST with a forced fault, scan shift); the
clock, hold-share and IR-map reports on the routed design, each of which fails on
a faulty input (`make checks-bad`); the equivalence proofs of the synthesized
and the placed netlist, the latter with the shift-group clock gates compared as
AND gates (section Equivalence of `tools/README.rst`).

Open: mutants 12 and 15 survive the testbench, because nothing at the ports
shows them and their equivalence proofs ended undecided (run r05). `signoff/pending`
is empty, and there is no `tb/pending`.

RTL freeze: the RTL is frozen at commit e82247c. A change to `rtl/` from here on
needs a reason from a report, a review finding or a failing test.

## Running it

The test command, which CI runs through `.ci/run`:

```
make ci
```

It checks the lock copy, the model and cases, the testbench, mutants and coverage
by sign-off, then synthesizes, places, proves the synthesized and the placed netlists
equal to the RTL, runs the early sign-off on the placed DEF and holds the placement to the
floorplan and scan targets. It took about 7 minutes on the build machine, with
eight threads for layout.

Other targets: `make synth`, `make place`, `make place-report`, `make gds`,
`make layout` (the routed design and its timing ECO), `make signoff` (the whole
run from synthesis, with the views, the sign-off command and every own check),
`make signoff-timing`, `make layout-check`, the netlist checks `make
xprop-final bist-sim-final scan-sim-final`, the layout reports `make
clock-report hold-share cancel-activity shift-activity pass-activity ir-maps`
(maps and tables in `build/reports/ir`), `make checks-bad`, and after a sign-off
run `make timing-table worst-paths RUN_NAME=rNN` (`SIGNOFF_RUN=` names another run folder). `build/` is a scratch folder.

## Rebuilding the views

`make signoff` builds every view from the checkout. Each can also be rebuilt on
its own from the routed layout (`make layout`):

| View | Target | Where |
|---|---|---|
| GDS, routed netlist, SPEF, database | `make layout` | `build/pnr/results/ihp-sg13g2/rbd_top/eco/` |
| LEF, Liberty at slow and fast, chip-flow SDCs per mode and corner | `make handoff-views` | `build/views/`, committed in `views/` |
| Chain order note | `make scan-chains` | `build/views/scan_chains.txt`, committed as `doc/scan_chains.txt` |
| Timing table | `make timing-table` after a sign-off run | `runs/rNN_timing.rst` |
| IR maps | `make cancel-activity shift-activity pass-activity ir-maps` | `build/reports/ir/` |
| All of them in one folder | `make handoff` after a sign-off run | `build/views/` |

`make views-commit` copies the small views into `views/` and `doc/` after a
layout change, and `make views-check` reads the committed LEF and Liberty into a
fresh session as a chip flow would.

## Tools

The project needs the `signoff` command, which is its sign-off: only SIGNOFF PASS is
signed off. Synthesis, place and route, simulation and equivalence run through the
tools described in `tools/README.rst`, with OpenROAD-flow-scripts, OpenROAD,
Verilator, KLayout and the IHP SG13G2 kit as installed on the build machine.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review table, integration notes |
| `rtl/`, `tb/` | RTL, one module per file, and the testbench |
| `model/`, `tests/cases/` | bit-accurate reference model and the cases it generates |
| `constraints/` | func, shift and mbist SDC, and the layout flow's SDC |
| `flow/` | floorplan generator, grid, scan, clock tree, routing and ECO scripts and settings |
| `scripts/` | netlist simulations, placement and layout checks, pictures |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run table and records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
