# Donghaera-RBD

Donghaera-RBD is the 802.16m uplink ranging and bandwidth-request detector of one
sector of a base-station receiver. It stores each ranging opportunity of four
antennas in SRAM, correlates it against the configured Zadoff-Chu roots with six
correlator lanes, picks and cancels the detected codes over two passes, decodes the
bandwidth-request tiles, and sends each result as a 64-bit record. It is one flat
block, `rbd_top`, on IHP SG13G2 at 140 MHz, with ten SRAM macros and every flop on
scan in four staggered shift groups. It is signed off in the modes func, shift and
mbist.

<img src="runs/r07_layout.png" width="420" alt="Routed layout of rbd_top (run r07)">

## Release 1.1

Release 1.1 recovers area with the function, schedule and bench of release 1.0.
It is tagged `v1.1`, and its figures come from commit 0c60ee2, at which `make
signoff` ran on a fresh clone with an empty build folder (run r07) and ended in
SIGNOFF PASS with every own check passing. `signoff run signoff/rbd_top.toml
--release` then passed on the same build with nothing open. Later commits change
only documents, records and the worst-path report.

- Synthesized cells 47,435 against 55,933 (15.2% fewer), placed cells 59,090
  against 64,582, cell area 834,499 against 918,812 um2.
- The lanes sum each output's two products and its rounding in one tree at E5,
  read a twiddle table folded by its conjugate symmetry, and load their
  accumulator, result, hypothesis and phase on clock gates of their own.
- Synthesis keeps 2 ns of build margin only on the product, cancel, power and
  peak search units.
- The product unit's code table is folded too, the power unit registers one
  square, the cancel unit sums every lane in one tree, the peak search and the
  request decoder form their thresholds serially, and registers that loaded
  under an enable in six units load on clock gates (specification, section
  Size and lane count).
- The outline is 2,027.97 by 1,351.98 um, 5.9% smaller, at 53.98%. Pins keep
  their edges and order, and the taps stay on the north edge.
- The timing ECO puts delay cells at the SRAM inputs short of hold, behind each
  APB input and behind `scan_en`. The group clock gates and the APB test clock
  mux are held at their taps through repair.

## Release 1.0

Release 1.0 is tagged `v1.0` and stays buildable from it. Its figures come from
commit ac25651, at which `make signoff` ran on a fresh clone (run r05) and ended
in SIGNOFF PASS, with the release run passing on the same build. Its RTL is the
one frozen at commit e82247c.

## Targets and results

Measured on the layout of run r07 by its whole sign-off run (record
`runs/r07_release_1_1.rst`), unless another source is named. Release 1.0's
figures (run r05) are given for comparison.

| Target | Specification | Release 1.1 (r07) | Release 1.0 (r05) |
|---|---|---|---|
| Clock, func and mbist | 7.142 ns (140 MHz) at slow_1p08V_125C | setup slack +0.405 ns | +0.179 ns |
| Hold, every mode | no negative slack at any corner | +0.153 ns (fast_1p32V_m40C) | +0.132 ns |
| Shift | clk 10 ns, shift_clk0..3 40 ns | setup +2.457 ns, hold +0.153 ns | +2.744 ns, +0.132 ns |
| Timing by mode and corner | setup and hold in func, shift and mbist at slow and fast | `runs/r07_timing.rst` (release run); worst paths in `runs/r07_paths.rst` | `runs/r05_timing.rst` |
| Placed timing | within 5% of the period (-0.36 ns) at slow_1p08V_125C | +0.738 ns (`make place-report`), +0.356 ns after the trial global route | +0.364 ns (r04) |
| Size | at least 15% fewer synthesized cells than release 1.0, at most 47,500 | 47,435 synthesized, 59,090 placed | 55,933, 64,582 |
| Utilization | 54% within a point | 53.98% (cells 834,499 um2, macros 623,053 um2) | 53.72% |
| Outline | 3:2, long side east-west, die area at most 2,913,100 um2 | die 2,027.97 x 1,351.98 um (2,741,775 um2) | 2,090.34 x 1,393.56 um |
| Clock insertion | at most 3.0 ns | 2.51 ns by sign-off, 2.62 ns at the latest register (`make clock-report`) | 2.41 ns, 2.59 ns |
| Clock skew | within 0.6 ns per domain and group | 0.345 ns; 0.321 ns in clk, 0.024 ns in apb_clk, 0.133 to 0.268 ns per shift group (`make clock-report`) | 0.255 ns; 0.311 ns |
| Macro clock lead | about 0.3 ns ahead of the register mean | 0.177 to 0.372 ns, all ten (`make clock-report`) | 0.222 to 0.356 ns |
| Hold buffers | under 8% of cell area | 3.82% (`make hold-share`) | 2.45% |
| Static IR drop | 2% per rail at 1.25 times the heavier workload | 0.73% (7.9 mV) at 1.25 times the cancellation window, the heavier workload (0.59% at 1x); 0.47% in shift with random chain data and 1.01% over a correlation pass, each at 1.25 times (`make ir-maps`) | 0.81% at 1.25 times |
| Power | reported | 38.9 mW over the cancellation window; 25.7 mW in shift with random chain data, 54.7 mW over a correlation pass (`make ir-maps`) | 47.2 mW, 27.8 mW and 61.5 mW |
| Routing, DRC, LVS, antennas | clean | 0 router violations, DRC and LVS pass, no antenna fault | the same |
| Scan | 16 chains within 5% | 318 to 319 flops (0.31% apart), `make layout-check`, order in `doc/scan_chains.txt` | 361 to 368 (1.94%) |
| Throughput | pass cycles x lanes at most 22,400 | 3,351 x 6 = 20,106 | the same |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% (28 of 30) and 100% (20 of 20) | 93.3% and 100% |
| Coverage | 90% of lines and branches | 98.8% and 97.5% | 98.6% and 97.4% |

The whole sign-off run on this layout ended in **SIGNOFF PASS** (31 checks passed;
frozen, levels and faults have nothing to judge), and so did the release run.

`rbd_top` is one flat level with no hardened partition, so flat timing across a
hierarchy does not apply.

## What is closed and what is open

Closed: the specification, interface and review table (`doc/`); the reference
model and generated cases; the RTL at full size; the testbench with ten runs, locked
as released; the
constraints by mode; synthesis, floorplan, grid, scan, placement, clock tree,
routing, timing ECO and GDS; the hand-off views; the netlist checks on the
routed design (four-state reset, BIST with a forced fault, scan shift); the
clock, hold-share and IR-map reports on the routed design, each of which fails on
a faulty input (`make checks-bad`); the equivalence proofs of the synthesized
and the placed netlist, the latter with the shift-group clock gates compared as
AND gates (section Equivalence of `tools/README.rst`).

Closed in release 1.1: the area target (47,435 synthesized cells), the new
outline, the review of the area change (`doc/design_review.rst`, findings A1 to
A15), and proofs of each changed unit against release 1.0 where one decided
(run record r06).

Open, and listed with their figures:

- Mutants 12 and 15 survive the testbench. A third attempt paired every
  register by name and located each one's change to a single register and macro
  pin, but whether a port can ever see it stayed undecided (runs r05 and r06).
- The request decoder's serial threshold has its arithmetic proved, but the
  proof that it is complete before its first use ended undecided, so that
  change rests on the bench (`make formal-thresholds` fails for it).
- Two hold classes stay within 2% of their period after their fixes: the APB
  inputs at +0.325 ns against 0.4 ns and `scan_en` into the scan enables at
  +0.587 ns against 0.8 ns (`runs/r07_paths.rst`). The SRAM data pins went from
  +0.132 to +0.166 ns, past 2% of the 7.142 ns period.
- Placed cells fell by 8.5%, less than the 15.2% of synthesized cells, since the
  new clock gates and the ECO's delay cells come in at layout.

`signoff/pending` is empty, and there is no `tb/pending`.

RTL: release 1.1's RTL changes are each named with their saving in the
history from commit 99500ff. A change to `rtl/` from here on needs a reason
from a report, a review finding or a failing test.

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
