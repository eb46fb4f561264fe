# Donghaera-RBD

Donghaera-RBD is the 802.16m uplink ranging and bandwidth-request detector of one
sector of a base-station receiver. It stores each ranging opportunity of four
antennas in SRAM, correlates it against the configured Zadoff-Chu roots with six
correlator lanes, picks and cancels the detected codes over two passes, decodes the
bandwidth-request tiles, and sends each result as a 64-bit record. It is one flat
block, `rbd_top`, on IHP SG13G2 at 140 MHz, with ten SRAM macros and every flop on
scan in four staggered shift groups. It is signed off in the modes func, shift and
mbist.

<img src="runs/r08_layout.png" width="420" alt="Routed layout of rbd_top (run r08)">

## Release 1.2.1

Release 1.2.1 is metal revision 1 of the release 1.2 base. It adds FLAGS bit 4,
set in every clk cycle in which the result queue is full and a record is
offered to it, widens the FLAGS write range to bits 4:0, and reads ID
0x5242_3106. It is made in metal only, from twelve spare cells: no instance is
added, removed, moved or resized, every layer below Metal1 matches release
1.2's base record, and eight masks change (Via1 to Via4 and Metal2 to Metal5).
It is tagged `v1.2.1`, at commit 762c892, and later commits change only this README. Its figures come from run r09: `make signoff` on a fresh
clone of commit 6ce8e42 rebuilt the base, signed it off (SIGNOFF PASS) and ran
the base check, then built the fix and ran its sign-off and every own check on
the fixed layout. The fix's sign-off failed only its record check, for one goal
figure missing from `runs/signoff.csv`. Commit 640fb9e records it, and on that
commit `signoff run --release` passed for both `signoff/rbd_top.toml` and
`signoff/rbd_top_eco1.toml`, with nothing open.

- The base stays as released: `rtl/`, `tb/` and every script, setting and
  constraint of the base stages are release 1.2's. The fix's RTL and bench
  changes are `eco/rtl.patch` and `eco/bench.patch`, applied to a copy under
  `build/eco1/src`, with their own design file `eco/design.json` and sign-off
  configuration `signoff/rbd_top_eco1.toml` (same limits, a [frozen] table
  against the rebuilt base, and goals of no cell added, removed, moved or
  resized).
- The fix stage `eco/fix.tcl` takes the spare cells and moves three base pins,
  and `eco/route.tcl` routes only the 30 touched nets with every other net held.
  `make wire-compare` shows the other 60,722 nets' wiring identical to the
  base's. The specification's section Metal revision 1 lists every cell and net.
- The bench gains the run `+test=queue_full` and new cases in `resets`, `apb`,
  `backpressure` and `br_pair`, and CI runs the bench of both configurations.
- Views of the fixed layout are in `views/eco1/`, and its chain note in
  `doc/scan_chains_eco1.txt`.

## Release 1.2

Release 1.2 is an ECO-ready base in release 1.1's outline, with release 1.1's
function, schedule and bench. It is tagged `v1.2`, and its figures come from
commit 9964cce, at which `make signoff` ran on a fresh clone with an empty build
folder (run r08) and ended in SIGNOFF PASS with every own check passing. `signoff
run signoff/rbd_top.toml --release` passed on the same layout with nothing open.
Later commits change only documents, records and the worst-path report.

- 113 clusters of spare cells (1,695 cells, 20,503 um2) are placed and fixed
  ahead of global placement, so that every row site lies within 150 um of a
  spare cell (132.2 um at most). Each cluster holds gates, a multiplexer, tie
  cells and a scan flop that is stitched on its region's shift group.
- ID[15:12] is the base revision (3) and ID[11:8] the metal revision (0), whose
  bits come from four kept tie cells beside the spare cluster at the register
  file. ID reads 0x5242_3006. This is the one RTL change.
- 29,379 decap cells (284,418 um2) fill four fifths of the free sites in the
  lanes, the product, cancel and power units and beside the clock tree, ahead of
  detailed routing.
- `views/rbd_top.base.txt` records the layers below Metal1 and every instance's
  place, and `make base-check` holds a rebuild to it. `make current-density`
  holds the grid to the technology LEF's DC limits.
- The hand-off adds Liberty and chip SDCs at typ_1p20V_25C.
- The timing ECO puts two delay cells behind each APB input and three behind
  `scan_en`, which take both hold classes past 2% of their periods.
- After the tree, macro clock feeds no longer hang on a level driven by a
  drive-1 or drive-2 cell, which the spare flops had made slow.

## Release 1.1

Release 1.1 recovers area with the function, schedule and bench of release 1.0.
It is tagged `v1.1` and stays buildable from it. Its figures come from commit
0c60ee2 (run r07): 47,435 synthesized cells against 55,933 in release 1.0, the
outline of 2,027.97 by 1,351.98 um, lanes that sum in one tree and read a folded
twiddle table, and clock gates in place of hold multiplexers.

## Release 1.0

Release 1.0 is tagged `v1.0` and stays buildable from it. Its figures come from
commit ac25651, at which `make signoff` ran on a fresh clone (run r05) and ended
in SIGNOFF PASS, with the release run passing on the same build. Its RTL is the
one frozen at commit e82247c.

## Targets and results

Measured on the fixed layout of run r09 by its whole sign-off run and its own
checks (record `runs/r09_release_1_2_1.rst`, commit 6ce8e42, release runs at
640fb9e), unless another source is named. Release 1.2's figures (run r08) are
given for comparison. The fix moved no timing figure by more than 0.2 ps.

| Target | Specification | Release 1.2.1 (r09) | Release 1.2 (r08) |
|---|---|---|---|
| Clock, func and mbist | 7.142 ns (140 MHz) at slow_1p08V_125C | setup slack +0.273 ns | setup slack +0.273 ns |
| Hold, every mode | no negative slack at any corner | +0.150 ns (fast_1p32V_m40C) | +0.150 ns (fast_1p32V_m40C) |
| Shift | clk 10 ns, shift_clk0..3 40 ns | setup +2.439 ns, hold +0.150 ns | setup +2.439 ns, hold +0.150 ns |
| Timing by mode and corner | setup and hold in func, shift and mbist at slow, typical and fast | `runs/r09_timing.rst`; worst paths in `runs/r09_paths.rst`, paths through the patch in `runs/r09_patch_paths.rst` | `runs/r08_timing.rst`; worst paths in `runs/r08_paths.rst` |
| Hold within 2% of the period | none | APB inputs +0.594 ns (2% = 0.4), `scan_en` +1.168 ns (0.8), SRAM data pins +0.181 ns (0.143) | APB inputs +0.594 ns (2% = 0.4), `scan_en` +1.168 ns (0.8), SRAM data pins +0.181 ns (0.143) |
| Size | at least 15% fewer synthesized cells than release 1.0, at most 47,500 | 47,467 synthesized for the patched copy (the base's 47,435 stays in the layout), 61,306 placed, none added | 47,435 synthesized, 61,306 placed of which 1,695 spare |
| Utilization | 54% within a point, spares counted | 54.77% by sign-off, 54.61% by `make eco1-layout-check` (53.85% without the spares); cells 855,733 um2 | 54.77% by sign-off, 54.61% by `make layout-check` (53.85% without the spares); cells 855,733 um2 |
| Outline | 3:2, die area at most 2,741,800 um2 | die 2,027.97 x 1,351.98 um (2,741,775 um2), as release 1.1 | die 2,027.97 x 1,351.98 um (2,741,775 um2), as release 1.1 |
| Spare cells | every row site within 150 um of a cluster | 12 taken, 1,683 free in 113 clusters, farthest site 132.2 um from a free one (`make eco1-layout-check`) | 113 clusters, farthest site 132.2 um (`make layout-check`) |
| Clock insertion | at most 3.0 ns | 2.40 ns by sign-off, 2.63 ns at the latest register (`make eco1-clock-report`) | 2.40 ns by sign-off, 2.63 ns at the latest register (`make clock-report`) |
| Clock skew | within 0.6 ns per domain and group | 0.309 ns; 0.368 ns in clk, 0.025 ns in apb_clk (`make eco1-clock-report`) | 0.309 ns; 0.368 ns in clk, 0.026 ns in apb_clk (`make clock-report`) |
| Macro clock lead | about 0.3 ns ahead of the register mean | 0.196 to 0.357 ns, all ten (`make eco1-clock-report`) | 0.196 to 0.357 ns, all ten (`make clock-report`) |
| Hold buffers | under 8% of cell area | 3.49% (`make eco1-hold-share`) | 3.49% (`make hold-share`) |
| Static IR drop | 2% per rail at 1.25 times the heavier workload | 0.76% (8.2 mV) at 1.25 times the cancellation window (0.61% at 1x); 0.48% in shift and 0.99% over a correlation pass, each at 1.25 times (`make eco1-ir-maps`) | 0.76% (8.2 mV) at 1.25 times the cancellation window (0.61% at 1x); 0.48% in shift and 0.99% over a correlation pass, each at 1.25 times (`make ir-maps`) |
| Grid current density | at most the technology LEF's DC limits at 1.25 times the heavier workload | worst ratio 0.39 (Metal1 joins at minimum width), 0.07 on TopMetal2 (`make eco1-current-density`) | worst ratio 0.39 (Metal1 joins at minimum width), 0.07 on TopMetal2 (`make current-density`) |
| Power | reported | 40.1 mW over the cancellation window; 26.0 mW in shift, 55.6 mW over a correlation pass (`make eco1-ir-maps`) | 40.1 mW over the cancellation window; 26.0 mW in shift, 55.6 mW over a correlation pass (`make ir-maps`) |
| Decap | reported | 29,379 cells, 284,418 um2, leakage 4.2 uW slow and 16.8 uW typical (`make eco1-decap-report`) | 29,379 cells, 284,418 um2, leakage 4.2 uW slow and 16.8 uW typical (`make decap-report`) |
| Base record | a rebuild equals the committed record | `make base-check` passes on the rebuilt base and on the fixed layout | `make base-check` passes, 10 base layers and 175,636 instances |
| Metal-only fix | no cell added, removed, moved or resized; untouched wiring held | 0 of each by sign-off's [frozen] check; 60,722 of 60,722 untouched nets identical (`make wire-compare`); 8 masks changed (`make mask-changes`) | none |
| Routing, DRC, LVS, antennas | clean | 0 router violations, DRC and LVS pass, no antenna fault | 0 router violations, DRC and LVS pass, no antenna fault |
| Scan | 16 chains within 5% | 325 to 326 flops (0.31% apart), the taken spare flop now functional | 325 to 326 flops (0.31% apart), with the 113 spare flops |
| Throughput | pass cycles x lanes at most 22,400 | 3,351 x 6 = 20,106 | 3,351 x 6 = 20,106 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% (28 of 30) and 100% (20 of 20) | 93.3% (28 of 30) and 100% (20 of 20) |
| Coverage | 90% of lines and branches | 98.8% and 97.5% | 98.8% and 97.5% |

On release 1.2.1 the base's sign-off ended in **SIGNOFF PASS** (31 checks passed;
frozen, levels and faults have nothing to judge). The fix's sign-off passed 31
checks, frozen among them, and failed only `record` for one goal figure missing
from `runs/signoff.csv`. With that figure recorded, the release runs of both
configurations ended in **SIGNOFF PASS** with nothing open.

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

Closed in release 1.2: the spare clusters with their distance check, the metal
revision field, decap, the base record, the grid current-density check, the
typical views, the review findings B1 to B5, the pin checks of the BIST and
functional enables at the macros (`+test=bist_late` and `make bench-pins-bad`),
the list of captured bits a tester must mask (chain note, section Unknown
captures), and the two hold classes that release 1.1 left within 2%.

Closed in release 1.2.1: FLAGS bit 4 and metal revision 1 as a metal-only fix
from spare cells, the review findings C1 to C5, the patches and sign-off
configuration of the fix, the own checks of a fixed layout (untouched wiring,
masks, paths through the patch, taken spares in the distance check and the chain
note), and the corrected worst-path statements of release 1.2.

Open, and listed with their figures:

- The plan rewires a base gate only where all that it drives serves FLAGS. Two
  moved pins sit on gates that serve every register: `_044023_` A1 (bit 4 of
  the read data) and `_061908_` A2 (the range check). Each changed term is
  ANDed with the FLAGS index, so only a FLAGS access sees it, and sign-off's
  equivalence proves the fixed netlist equal to the patched RTL. Finding C5's
  spare gate was not needed, because the OR of held_high and held_data[7:5]
  already existed with room for a load.
- The bench's case of an event and a clear in one cycle finds that cycle by a
  sweep of offsets, and assumes that a read and a write started on the same
  edge are taken in the same clk cycle.
- Sign-off's [frozen] layer list holds TopVia1 to TopMetal2 only: with Metal1
  listed it counts the new Via1 shapes against Metal1. `make mask-changes`
  shows the Metal1 mask unchanged.
- In run r09 the fix's sign-off failed its record check, because the first
  `--record` run of the new configuration had not run the goals; the release
  runs passed after the figure was recorded, on the same layout.

- Mutants 12 and 15 survive the testbench. Mutant 12 reloads a data-out
  register with the word it already holds, and every reader of it waits for a
  read that reloads it first. Mutant 15 needs a functional profile access
  during BIST, which the start interlock and the sequencer's order rule out.
  Both are argued from the RTL, the run `+test=bist_late` starts BIST as early
  as the APB allows, and the earlier proofs ended undecided, so both stay
  listed.
- The request decoder's serial threshold has its arithmetic proved, but the
  proof that it is complete before its first use ended undecided, so that
  change rests on the bench (`make formal-thresholds` fails for it).
- Setup slack fell from +0.405 to +0.273 ns, and the worst path moved from a
  lane to the product unit's 12-by-12 multiply (`u_product.sample[20]` to
  `u_product.cos_i[22]`, `runs/r08_paths.rst`). In release 1.1 no path inside
  the product unit was among the ten worst, which reach +0.557 ns, and the
  lanes' worst is now +0.454 ns. The product unit lies in the centre, where
  the spare clusters' 140 um grid changed the placement, and its netlist also
  changed with the new synthesis (3,845 to 3,796 cells). The records do not
  separate the two, so the cause was not isolated.
- Synthesis redraws the whole netlist on any RTL change. With the revision bits
  one build gave 47,541 cells, over the target, so synthesis keeps the best of
  eight builds (47,435), and every unit of the unit table moved by up to 63
  cells, not only the register file.
- The current-density limits of the cut layers are read as mA per cut, since the
  LEF gives no unit, and they hold for 105 C with no derating to 125 C.

Open for the next base, because each changes the layers below Metal1 and so
cannot be made in metal:

- The spare cluster beside the register file (`spare_006`, which also holds the
  four revision tie cells) is placed from a constant point (x 860 um,
  y 30 um) taken from release 1.1's placement of `rbd_apb_regs`, and not from
  a query of where the register file lies. A base in which the register file
  moves would leave the cluster behind.
- In shift and capture the macros take random enables from chain flops, so
  every scan load writes the arrays at random, and 601 captured bits must be
  masked in every pattern (chain note, section Unknown captures). For the same
  reason the rule against an access next to an `A_BIST_EN` change does not hold
  in shift.

`signoff/pending` is empty, and there is no `tb/pending`.

RTL: release 1.1's RTL changes are each named with their saving in the
history from commit 99500ff, and release 1.2's one change is the revision field. A change to `rtl/` from here on needs a reason
from a report, a review finding or a failing test.

## Running it

The test command, which CI runs through `.ci/run`:

```
make ci
```

It checks the lock copy, the model and cases, the testbench and its pin checks on
their bad cases, mutants and coverage by sign-off, then synthesizes, places, proves
the synthesized and the placed netlists equal to the RTL, runs the early sign-off on
the placed DEF and holds the placement to the floorplan, spare-cell and scan
targets, with the spare distance check seen to fail on a placement with one cluster
removed. It took about 10 minutes on the build machine at 0d65db7, with
eight threads for layout and a sign-off run beside it.

Other targets: `make synth`, `make place`, `make place-report`, `make gds`,
`make layout` (the routed design and its timing ECO), `make signoff` (the whole
run from synthesis, with the views, the sign-off command and every own check),
`make signoff-timing`, `make layout-check`, the netlist checks `make
xprop-final bist-sim-final scan-sim-final`, the layout reports `make
clock-report hold-share cancel-activity shift-activity pass-activity ir-maps`
(maps and tables in `build/reports/ir`), `make current-density decap-report
base-check spares-picture`, `make checks-bad`, and after a sign-off
run `make timing-table worst-paths RUN_NAME=rNN` (`SIGNOFF_RUN=` names another run folder). `build/` is a scratch folder.

## Rebuilding the views

`make signoff` builds every view from the checkout. Each can also be rebuilt on
its own from the routed layout (`make layout`):

| View | Target | Where |
|---|---|---|
| GDS, routed netlist, SPEF, database | `make layout` | `build/pnr/results/ihp-sg13g2/rbd_top/eco/` |
| LEF, Liberty at slow, typical and fast, chip-flow SDCs per mode and corner | `make handoff-views` | `build/views/`, committed in `views/` |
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
