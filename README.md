# Donghaera-RBD

Donghaera-RBD is the 802.16m uplink ranging and bandwidth-request detector of one
sector of a base-station receiver. It stores each ranging opportunity of four
antennas in SRAM, correlates it against the configured Zadoff-Chu roots with six
correlator lanes, picks and cancels the detected codes over two passes, decodes the
bandwidth-request tiles, and sends each result as a 64-bit record. It is one flat
block, `rbd_top`, on IHP SG13G2 at 140 MHz, with ten SRAM macros and every flop on
scan in four staggered shift groups. It is signed off in the modes func, shift and
mbist.

<img src="runs/r10_layout.png" width="420" alt="Routed layout of rbd_top (run r10)">

## Release 1.3

Release 1.3 is base revision 4. In shift and capture the macros are held (no
`A_MEN`, no `A_BIST_MEN`, `A_BIST_EN` at 0), and each data-out register loads a
bypass word made from the macro's functional inputs, so no captured bit needs
masking: the chain note's 601 masked bits of release 1.2 are gone. Metal
revision 1's function is in the RTL (FLAGS bit 4 and the write range 4:0), and
ID reads 0x5242_4006. It is tagged `v1.3`, at commit 13e8216, and later
commits change only this README. Its figures come from run r10: `make signoff`
on a fresh clone of commit 4e709df with an empty build folder ended in SIGNOFF
PASS with every own check passing, and `signoff run signoff/rbd_top.toml
--release` then passed with nothing pending, on that build and again in the
working checkout beside the locked limits, where the lock copy is compared too
(31 checks passed). The layouts of the two are the same DEF byte for byte.

- The outline grows to 2,050.65 by 1,367.10 um (2,803,444 um2) to keep 54%
  utilization with the bypass; every region, pin interval, tap and spare cluster
  follows by query.
- Each bit's bypass multiplexer and data-out register sit below its macro
  output pin (`flow/bypass_place.tcl`). Read slack is +0.849 to +1.206 ns against
  +0.534 to +1.327 ns in release 1.2 (`make read-paths`).
- The wrappers' functional inputs are kept nets that the macro pins and the
  bypass both read, and the timing ECO moves each bypass tap onto the macro side
  of the hold delay (`flow/bypass_taps.tcl`). 155 cells remain between a tap and
  a pin, listed in the chain note; the specification names the functional
  patterns after BIST that cover them.
- New own checks: the capture simulation fails on any unknown capture (bad case:
  the bypass select held on `A_DOUT`), and a pin check on all ten macros in the
  netlist scan bench (bad case: the wrapper gating removed), both in `make
  checks-bad`. The bench gains release 1.2.1's FLAGS cases, test mode and a core
  reset in a March in run `bist`, and an RTL probe bench (`make bench-probe`) of
  the bypass words and of a FLAGS event and clear in one cycle.
- The register file's spare cluster, with the revision ties, is placed after
  global placement where `rbd_apb_regs` lies.
- Release 1.2.1's patches, its configuration `rbd_top_eco1`, its views and its
  chain note left main. The fix stage (`make metal-fix`, `tools/metal_fix.mk`),
  the untouched-wiring and mask comparisons and the path report through a patch
  stay for the next metal revision; their bad cases that need no fix run in
  `make signoff`.

## Release 1.2.1

Release 1.2.1 is metal revision 1 of the release 1.2 base: FLAGS bit 4 and the
write range 4:0 made from twelve spare cells in metal only, with ID 0x5242_3106.
It is tagged `v1.2.1` at commit 762c892 and is built from that tag, which holds its
patches in `eco/`, its sign-off configuration and its views (run r09).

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

Measured on the layout of run r10 by its whole sign-off run and its own checks
(record `runs/r10_release_1_3.rst`), unless another source is named. Release
1.2.1's figures (run r09) are given for comparison.

| Target | Specification | Release 1.3 (r10) | Release 1.2.1 (r09) |
|---|---|---|---|
| Clock, func and mbist | 7.142 ns (140 MHz) at slow_1p08V_125C | setup slack +0.205 ns | setup slack +0.273 ns |
| Hold, every mode | no negative slack at any corner | +0.045 ns (func, fast_1p32V_m40C); shift and mbist +0.141 ns | +0.150 ns (fast_1p32V_m40C) |
| Shift | clk 10 ns, shift_clk0..3 40 ns | setup +2.325 ns, hold +0.141 ns | setup +2.439 ns, hold +0.150 ns |
| Timing by mode and corner | setup and hold in func, shift and mbist at slow, typical and fast | `runs/r10_timing.rst`; worst paths in `runs/r10_paths.rst`; read paths in `runs/r10_read_paths.rst` | `runs/r09_timing.rst` |
| Size | at least 15% fewer synthesized cells than release 1.0, at most 47,500 (release 1.1's target) | 48,376 synthesized, 13.5% fewer than release 1.0's 55,933: **missed** by 876 cells with the bypass and kept nets; 62,565 placed | 47,435 synthesized, 61,306 placed |
| Utilization | 54% within a point | 54.16% by sign-off, 54.01% by `make layout-check`; cells 872,737 um2 | 54.77% by sign-off, 54.61% by the layout check |
| Outline | 3:2, die area at most 2,820,000 um2 | die 2,050.65 x 1,367.10 um (2,803,444 um2) | die 2,027.97 x 1,351.98 um (2,741,775 um2) |
| Spare cells | every row site within 150 um of a cluster | 114 clusters, farthest site 137.1 um (`make layout-check`) | 1,683 free in 113 clusters, 132.2 um |
| Clock insertion | at most 3.0 ns | 2.50 ns by sign-off, 2.67 ns at the latest register (`make clock-report`) | 2.40 ns, 2.63 ns |
| Clock skew | within 0.6 ns per domain and group | 0.343 ns by sign-off; 0.387 ns in clk, 0.046 ns in apb_clk, 0.170 to 0.300 ns in the shift groups (`make clock-report`) | 0.309 ns; 0.368 ns in clk, 0.025 ns in apb_clk |
| Macro clock lead | about 0.3 ns ahead of the register mean | 0.181 to 0.374 ns, all ten | 0.196 to 0.357 ns |
| Hold buffers | under 8% of cell area | 3.40% (`make hold-share`) | 3.49% |
| Static IR drop | 2% per rail at 1.25 times the heavier workload | 0.75% (8.1 mV) at 1.25 times the cancellation window; 0.45% in shift and 0.99% over a correlation pass (`make ir-maps`) | 0.76%; 0.48% in shift, 0.99% over a correlation pass |
| Grid current density | at most the technology LEF's DC limits at 1.25 times the heavier workload | worst ratio 0.56 (Metal1 at the cells' pins), 0.07 on TopMetal2 (`make current-density`) | 0.39, 0.07 on TopMetal2 |
| Power | reported | 40.4 mW over the cancellation window; 23.7 mW in shift with no macro access, 56.4 mW over a correlation pass | 40.1, 26.0 and 55.6 mW |
| Decap | reported | 29,364 cells, 284,369 um2, leakage 4.2 uW slow and 16.8 uW typical (`make decap-report`) | 29,379 cells, 284,418 um2 |
| Scan | 16 chains within 5%, every flop on scan | 325 to 326 flops (0.31% apart); no captured bit to mask (`make scan-sim-final`) | 325 to 326 flops; 601 bits to mask |
| Macros in test mode | no access in shift and capture | no access and no `A_BIST_EN` change at any of the ten macros (pin check in `make scan-sim-final`); 155 cells between bypass tap and pin, listed in the chain note | random accesses in shift |
| Base record | a rebuild equals the committed record | `make base-check` passes, 10 base layers and 180,176 instances | passes, 175,636 instances |
| Routing, DRC, LVS, antennas | clean | 0 router violations, DRC and LVS pass, no antenna fault | same |
| Throughput | pass cycles x lanes at most 22,400 | 3,351 x 6 = 20,106 | 3,351 x 6 = 20,106 |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30) and 100% (20 of 20) | 93.3% and 100% |
| Coverage | 90% of lines and branches | 98.93% and 97.91% | 98.8% and 97.5% |

On release 1.3 sign-off ended in **SIGNOFF PASS** (30 checks passed on the
clone, whose folder has no locked limits beside it; frozen, levels and faults
have nothing to judge), and the release run passed with nothing pending, with the
lock compared in the working checkout (31 checks).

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
from spare cells, the review findings C1 to C5, and the own checks of a fixed
layout (untouched wiring, masks, paths through the patch, taken spares).

Closed in release 1.3: the macros held in scan test behind the memory bypass
(no captured bit to mask, no macro access in shift), FLAGS bit 4 in the RTL, the
register file's spare cluster placed by query, the review findings D1 to D4, the
capture check and the macro pin check with their bad cases, the event and clear
of FLAGS in one cycle shown directly by the probe bench (in place of release
1.2.1's sweep of offsets), and the read path by macro.

Open, and listed with their figures:

- Size: 48,376 synthesized cells, over release 1.1's target of at most 47,500
  (at least 15% fewer than release 1.0's 55,933) by 876 cells, 13.5% fewer. The
  bypass, its kept input nets and synthesis's redraw of the whole netlist took
  the count from 47,435 to 48,376.
- Hold at the fast corner is +0.045 ns in func, against +0.150 ns in release
  1.2, on a macro data pin (`u_power.profile_din[20]` to `u_profile3`
  `A_DIN[20]`). A wider ECO hold margin gave +0.188 ns but took the hold
  buffers to 9.85% of the cell area (run record r10), so it was not kept. The
  SRAM data pins are back within 2% of the period (0.143 ns), a class that
  release 1.2 had taken past it (+0.181 ns); the APB inputs (+0.575 ns against
  0.4) and `scan_en` (+1.097 ns against 0.8) stay past it (`runs/r10_paths.rst`).
- 155 cells lie between a bypass tap and a macro pin (43 delay cells, 18 on the
  `A_MEN` pins with the `test_mode` gating) and are seen by neither scan nor BIST.
  Taps stay behind where moving them would break the fanout limit of 8 or put a
  wire of over 60 um on a hold delay cell.
- The functional patterns after BIST (cases `r1_single` and `br_single`) reach
  ranging set A only, so set B's functional port has no test.
- Sign-off's bench cannot see the bypass words, since it may not reach inside the
  design, and one mutant in them survived its draw (run r10, mutant 13). The RTL
  probe bench covers every bypass word and catches that mutant (`make
  bench-probe-bad`), but runs outside sign-off.
- The bench's test-mode protocol check learns each output bit's shift group from
  its first change, because stitching assigns flops to groups by place; it no
  longer checks which group that is.
- The path report through a patch has no bad case that runs on a base alone; it
  waits for the next metal revision's list of touched nets.
- Mutants 12 and 15 of earlier draws survive the testbench (a data-out register
  reloaded with the word it holds, and a functional profile access during BIST),
  argued from the RTL; the earlier proofs ended undecided.
- The request decoder's serial threshold has its arithmetic proved, but the
  proof that it is complete before its first use ended undecided, so that
  change rests on the bench (`make formal-thresholds` fails for it).
- The product unit's multiply holds the worst setup path, and its slack moves
  with each synthesis: it missed by 0.196 ns at sign-off with the ECO's earlier
  setup margin, where the flow's own extraction read +0.05 ns.
- Synthesis keeps the best of eight builds, and every RTL change redraws the
  whole netlist.
- The current-density limits of the cut layers are read as mA per cut, since the
  LEF gives no unit, and they hold for 105 C with no derating to 125 C.
- Views use the flow's nominal RC at every corner, and spare cells are fixed but
  not dont_touch.

`signoff/pending` is empty, and there is no `tb/pending`.

RTL: a change to `rtl/` needs a reason from a report, a review finding or a
failing test. Base revision 4's changes are the memory bypass and test-mode
gating (the architecture's release 1.3 plan), FLAGS bit 4, and the kept input
nets of the wrappers (finding D2).

## Running it

The test command, which CI runs through `.ci/run`:

```
make ci
```

It checks the lock copy, the model and cases, the testbench and its pin checks on
their bad cases, the RTL probe bench of the bypass words and its bad cases,
mutants and coverage by sign-off, then synthesizes, places, proves the
synthesized and the placed netlists equal to the RTL, runs the early sign-off on
the placed DEF and holds the placement to the floorplan, spare-cell and scan
targets, with the spare distance check seen to fail on a placement with one
cluster removed. It took about 12 minutes on the build machine at 4ade853, beside
a sign-off run.

Other targets: `make synth`, `make place`, `make place-report`, `make gds`,
`make layout` (the routed design and its timing ECO), `make signoff` (the whole
run from synthesis, with the views, the sign-off command at both grades and every
own check), `make signoff-run` (both grades' sign-off runs on the current layout,
one after the other, or `make signoff-run-140` or `signoff-run-150` for one),
`make signoff-timing` (setup, hold and electrical checks of both grades), `make
layout-check`, the netlist checks `make xprop-final bist-sim-final
scan-sim-final`, the layout reports `make clock-report hold-share activity
ir-maps-140 ir-maps-150` (the workload activity at each grade's clock in
`build/reports/140mhz` and `150mhz`, maps and tables in `build/reports/ir_140`
and `ir_150`), `make current-density decap-report base-check spares-picture`,
`make checks-bad`, and after the sign-off runs `make timing-table worst-paths
read-paths RUN_NAME=rNN` (`SIGNOFF_RUN=` names another run folder for the worst
paths). `build/` is a scratch folder.

The two grades' sign-off runs go to `build/signoff/rbd_top` (140 MHz) and
`build/signoff/rbd_top_150` (150 MHz), each with its log beside it. The sign-off
record `runs/signoff.csv` is one file with the figures of both configurations,
in rows named `rbd_top` and `rbd_top_150`. After a change that moves the figures,
`make signoff-run-140 SIGNOFF_ARGS=--record` renews the rows of `rbd_top` and
`make signoff-run-150 SIGNOFF_ARGS=--record` those of `rbd_top_150`, since a
run with `--record` replaces the rows of its own configuration and keeps the
others. Each run rewrites the file when it ends, so the two are recorded one
after the other, not side by side as `make signoff-run` runs them. The file is then committed. A configuration with no rows in the file fails
its record check, so `rbd_top_150` needs one such run on its first layout.

## Rebuilding the views

`make signoff` builds every view from the checkout. Each can also be rebuilt on
its own from the routed layout (`make layout`):

| View | Target | Where |
|---|---|---|
| GDS, routed netlist, SPEF, database | `make layout` | `build/pnr/results/ihp-sg13g2/rbd_top/eco/` |
| LEF, Liberty at slow, typical and fast, chip-flow SDCs per mode and corner | `make handoff-views` | `build/views/`, committed in `views/` |
| Chain order note | `make scan-chains` | `build/views/scan_chains.txt`, committed as `doc/scan_chains.txt` |
| Timing tables | `make timing-table` after the sign-off runs | `runs/rNN_timing.rst` (140 MHz), `runs/rNN_timing_150.rst` (150 MHz) |
| IR maps | `make activity ir-maps-140 ir-maps-150` | `build/reports/ir_140/`, `build/reports/ir_150/` |
| All of them in one folder | `make handoff` after the sign-off runs | `build/views/` |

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
