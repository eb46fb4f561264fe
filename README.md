# Donghaera-RBD

Donghaera-RBD is the 802.16m uplink ranging and bandwidth-request detector of one
sector of a base-station receiver. It stores each ranging opportunity of four
antennas in SRAM, correlates it against the configured Zadoff-Chu roots with six
correlator lanes, picks and cancels the detected codes over two passes, decodes the
bandwidth-request tiles, and sends each result as a 64-bit record. It is one flat
block, `rbd_top`, on IHP SG13G2, with ten SRAM macros and every flop on scan in four
staggered shift groups. One layout serves two speed grades, the requirements' 140
MHz and 150 MHz, and is signed off at both (`signoff/rbd_top.toml` and
`signoff/rbd_top_150.toml`) in the modes func, shift and mbist.

<img src="runs/r14_layout.png" width="420" alt="Routed layout of rbd_top (run r14, release 1.6)">

## Release 1.6

Release 1.6 is base revision 5: the register crossing changed so that every APB
access that meets a core or APB reset gets a clean answer, in a new layout of
release 1.4's outline, signed off at both grades. `ID` reads 0x5242_5006. The
change follows review findings G1 to G3 (design review, section Release 1.6
register crossing under resets). Setup slack is +0.517 ns at 140 MHz and +0.056 ns
at 150 MHz, and hold +0.126 ns at fast. It is tagged `v1.6`.
Its figures come from run r14 (`runs/r14_release_1_6.rst`): `make signoff` on a fresh clone of commit
2ffb079 with an empty build folder and an empty `HOME` built base revision 5 from
synthesis and ran both grades' sign-off on the one layout, the fault grade and the
property checks beside them, and every other own check once, in 140 minutes,
ending in SIGNOFF PASS for both with every own check passing; `signoff run
signoff/rbd_top.toml --release` and `signoff run signoff/rbd_top_150.toml
--release` then passed on that build with nothing pending. Commits after 2ffb079
change only documents, run records and `tools/README.rst`. Release 1.5 stays
buildable from tag `v1.5`, and no script or patch of base revision 4 went out of
use: the metal-fix stage and its bad cases serve base revision 5 as they served
base revision 4.

- A core reset could set the response error bit while the APB half loaded
  `apb_pslverr` and the 32 bits of `apb_prdata` from it on the same `apb_clk`
  edge (G1). The error bit is now kept out of reset like the read word, and
  loads only when the core executes a request. The slave takes the response one
  `apb_clk` edge after the synchronized acknowledge and ends a request that is
  still out when it sees the core reset with PSLVERR and 0, so a response that
  the core never gave is not used (G3). The held address, direction and data load
  on one registered enable that the APB reset clears, in place of a gate of the
  request and the synchronized acknowledge (G2). An access goes to the core one
  `apb_clk` edge later from an idle slave and completes one edge later.
- Tests: the sign-off bench's run `apb` sweeps a core reset over a read of `ID`
  and accepts only the whole word with OKAY or PSLVERR with 0. The RTL probe bench
  runs `apb` too and checks that the response holds still while the APB half can
  sample it, that an access the core did not execute never ends with OKAY, and
  that the held access does not load while the slave is in reset, with one
  synchronizer forced to resolve an edge late at every reset. Release 1.5's crossing fails
  the first check 25 times and the third 134 times, and three patches in
  `tests/cases/probe_crossing_*.patch` put each fault back on the new RTL for
  `make bench-probe-bad`.
- Layout: the flow is release 1.4's, with two fixes that the new netlist needed.
  A group gate whose tap falls off every row moves to the nearest row site, and
  the timing ECO gives a macro clock pin that routing left more than 0.4 ns ahead
  of the register mean a delay buffer (u_profile3, which made clk's skew 0.660
  ns over its 0.6 ns limit before). The fault list takes a NAND gate between a
  tap and a pin and finds each enable gate's gating input from `test_mode`, since
  the repair rebuilt one `test_mode` gate and one wrapper's `port_men` net.
- The documents give the master's reset with `apb_rst_n`, and twelve further
  points of the interface, the specification and the integration notes that were
  open or wrong, each as the design behaves.
- The checks added to the fault grade after release 1.5 are part of this release:
  the fault-free runs fail on any functional access with an unknown value, with
  their bad case, the bad case of the unknown-load rule, and the list of
  undetected faults that fail a design assertion. `make formal-mutant15-trace`
  searches from reset for a functional request to profile 0 during BIST and runs
  only when asked (Property checks, section Mutants 12 and 15).

## Release 1.5

Release 1.5 is release 1.4's layout, unchanged, with the block's test program
closed (the architecture's plan for the test program of base revision 4, after
review findings F1 to F5). The RTL is release 1.4's, the layout rebuilt from the
checkout equals release 1.4's base record (`make base-check`), and `ID` stays
0x5242_4006, so release 1.4's GDS remains base revision 4. It is tagged `v1.5`,
at commit ccc3eda. Release 1.6 replaces its base (section Release 1.6).
Its figures come from run r12 (`runs/r12_release_1_5.rst`): `make signoff` on a
fresh clone of commit 39ad097 with an empty build folder and an empty `HOME` ran
both grades' sign-off on the one layout, the fault grade and the property checks
beside them, and every other own check once, in 95 minutes, ending in SIGNOFF PASS
for both with every own check passing; `signoff run signoff/rbd_top.toml
--release` and `signoff run signoff/rbd_top_150.toml --release` then passed on that
build with nothing pending. Sign-off's figures, timing tables and read paths equal
release 1.4's. Commits from 39ad097 to the tag change only documents and run
records.
Release 1.4 stays buildable from tag `v1.4`: `make layout base-check` in a
checkout of that tag, with an empty build folder, rebuilt a layout equal to its
base record.

- The tester's program after BIST is four functional patterns, each after a core
  reset and a BIST run: `r1_single`, `br_single`, and the new `r2_set_b` and
  `br_pair` in the list (`tests/cases/after_bist.txt`). `r2_set_b` sends a second
  ranging opportunity while the first is processed, so that set B's buffers are
  written and read through their functional port, and its codes carry every
  stored profile bit to a record at 0 and at 1. The patterns take 364,421 `clk`
  cycles, 2.60 ms at 140 MHz, and are compared by transactions (findings F2, F5).
  The sign-off bench plays `r2_set_b` in its run `bist`, after the March.
- `make fault-grade` grades them on the final netlist: the 232 cells between a
  bypass tap and a macro pin, each pin stuck at 0 and at 1, and the 224 tied
  bit-mask pins stuck opposite their ties (finding F3), 1,172 faults and 524
  collapsed. In run r12, 500 are detected, 1 is possibly detected and 23 are not
  detected, and the RTL's verdicts agree with the final netlist's on 476 of 476
  faults (2,175 s at six jobs beside both sign-off runs). Faults with no detection
  carry a written reason (`tests/cases/fault_reasons.txt`), and the grade fails on
  any without one. Its bad case, the list without `r2_set_b`, fails on 282 faults,
  244 of them detected by the whole list (finding F4).
- The netlist capture check compares every captured data-out bit with the
  specification's bypass word, computed from the wrapper's kept nets just before
  its group's capture pulse, over five captures whose loads set every fold term
  both ways (2,080 of 2,080 bits, 302 of 302 fold terms), and checks each of the
  5,213 flops' shift group against the chain note (finding F1). Their bad cases
  are a layout with one fold term of one bit removed and a note with chain 5 in
  group 2 (`make scan-sim-bad`).
- Mutant 12 of release 1.0's draw and the request decoder's threshold schedule
  are decided by induction with helper assertions (`make formal-mutants`, `make
  formal-thresholds`); mutant 15 is proved only while `test_mode` stays low.
- The Liberty models are timed without the block's clock uncertainty, which the
  chip applies itself; only their minimum periods move (integration notes,
  section Views). The 5% derates stay.
- The layout stages are redone when their inputs' content changes, not their
  dates, and `make signoff` records the sign-off step's time with the others.

## Release 1.4

Release 1.4 is base revision 4's RTL, unchanged, in a new layout built against
150 MHz (the architecture's plan for a 150 MHz speed grade, after review findings
E1 to E4). A part of either grade is the same silicon: one GDS, one LEF and one set
of Liberty models serve both, and only the chip SDCs differ. It is tagged `v1.4`,
at commit 2a9e727.
Its figures come from run r11 (`runs/r11_release_1_4.rst`): `make signoff` on a
fresh clone of commit 2ce4b56 with an empty build folder ran both grades'
sign-off on the one layout and every own check once, ending in SIGNOFF PASS for
both with every own check passing, and `signoff run signoff/rbd_top.toml
--release` and `signoff run signoff/rbd_top_150.toml --release` then passed on
that build with nothing pending. Commits after 2ce4b56 change only documents,
run records and `tools/README.rst`.

- Release 1.3's base is withdrawn and must not be taped out: release 1.4's layout
  is base revision 4, its base record replaces release 1.3's, and ID stays
  0x5242_4006 (interface and integration notes). A later RTL change makes base
  revision 5.
- The mode SDCs take the core period and setup uncertainty as values from each
  sign-off configuration (7.142 and 0.215 ns, 6.666 and 0.2 ns), since 3% worked
  out in the SDC falls below the specification's figures (finding E4). Synthesis
  and the layout flow run at 6.666 ns; `make signoff` runs both configurations on
  the one layout, side by side, and every own check once.
- The timing ECO reads the layout's extraction calibrated by corner against
  sign-off's (slow on maximum RC, fast on minimum RC): the setup gap at slow fell
  from 0.259 to 0.000 ns on release 1.3's layout; on release 1.4's it is -0.031 ns
  (the flow slightly pessimistic) and the hold gap at fast 0.001 ns
  (`runs/r11_rc_calibration.rst`, finding E3).
- Release 1.3's hold shortfall (+0.045 ns) came from the bypass taps moved after
  repair, not from the extraction (`runs/r11_hold_buffers.rst`). The taps now move
  before repair too, a second ECO round on the routed extraction gives any macro
  input still under the margin its delay cell, and hold is +0.139 ns at fast in
  every mode with 2.50% of hold buffers.
- The shift-group gates stay at their taps through the tree builder, which had
  moved group 3's gate 310 um. The clock report counts the macro clock pins in
  clk's skew (finding E2): 0.549 ns from the earliest macro pin to the latest
  register.
- The outline is recomputed at 54% for the new cell area: 2,061.99 by 1,374.66 um
  (2,834,540 um2, 361 rows), with the macro columns, regions, pins, taps, grid,
  spares, decap and shift groups regenerated by the scripts' queries.
- The hand-off views at each corner take that corner's parasitics (slow maximum
  RC, fast minimum RC, typical nominal), and the chip SDCs come for both grades:
  `views/rbd_top_MODE_CORNER.sdc` at 140 MHz and `views/rbd_top_150_MODE_CORNER.sdc`
  for func and mbist at 150 MHz; shift is the same in both.

## Release 1.3

Release 1.3 is base revision 4 in its first layout, which release 1.4 withdraws
(not to be taped out). It is kept here as released. In shift and capture the macros are held (no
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

Measured on release 1.6's layout by the whole sign-off runs of both grades and the
own checks of run r14 (`runs/r14_release_1_6.rst`), unless another source is
named. Release 1.4's figures (run r11, the layout of releases 1.4 and 1.5) are
given for comparison.

| Target | Specification | Release 1.6 (r14), 140 MHz | Release 1.6 (r14), 150 MHz | Release 1.4 and 1.5 (r11, r12) |
|---|---|---|---|---|
| Clock, func and mbist | 7.142 ns (140 MHz) or 6.666 ns (150 MHz) at slow_1p08V_125C | setup slack +0.517 ns | setup slack +0.056 ns | +0.827 ns at 140 MHz, +0.366 ns at 150 MHz |
| Hold, every mode | no negative slack at any corner; at least +0.10 ns at fast (release 1.4's plan) | +0.126 ns in func, +0.145 ns in shift and mbist (fast_1p32V_m40C) | same | +0.139 ns in every mode |
| Shift | clk 10 ns, shift_clk0..3 40 ns | setup +2.506 ns, hold +0.145 ns | same (the tester's clock in both grades) | setup +2.809 ns, hold +0.139 ns |
| Timing by mode and corner | setup and hold in func, shift and mbist at slow, typical and fast | `runs/r14_timing.rst` | `runs/r14_timing_150.rst`; worst paths in `runs/r14_paths.rst` | `runs/r11_timing.rst`, `runs/r11_timing_150.rst` |
| SRAM read path | one cycle from the macro to its data-out register | +0.884 to +1.235 ns (`runs/r14_read_paths.rst`) | +0.423 to +0.774 ns (`runs/r14_read_paths_150.rst`) | +0.888 to +1.196 ns and +0.427 to +0.735 ns |
| Size | at least 15% fewer synthesized cells than release 1.0, at most 47,500 (release 1.1's target) | 48,629 synthesized against 150 MHz, 13.1% fewer than release 1.0's 55,933: **missed** by 1,129 cells; 61,758 placed | same layout | 48,824 synthesized, 62,767 placed |
| Utilization | 54% within a point | 53.44% by sign-off, 53.29% by `make layout-check`; cells 869,265 um2 | same layout | 53.62%, 53.47%; 874,290 um2 |
| Outline | 3:2, die area at most 2,900,000 um2 | die 2,061.99 x 1,374.66 um (2,834,535 um2), 361 rows, release 1.4's outline | same layout | same outline |
| Spare cells | every row site within 150 um of a cluster | 114 clusters, farthest site 140.9 um (`make layout-check`) | same layout | 114 clusters, 140.9 um |
| Clock insertion | at most 3.0 ns | 2.63 ns at the latest register (`make clock-report`) | same tree | 2.62 ns |
| Clock skew | within 0.6 ns per domain and group | clk 0.577 ns from the earliest macro clock pin to the latest register (finding E2), apb_clk 0.031 ns, shift groups 0.252 to 0.300 ns (`make clock-report`) | same tree | clk 0.549 ns, apb_clk 0.064 ns, groups 0.189 to 0.322 ns |
| Macro clock lead | about 0.3 ns ahead of the register mean | 0.183 to 0.378 ns, all ten | same tree | 0.171 to 0.368 ns |
| Hold buffers | under 8% of cell area | 2.64% (`make hold-share`) | same layout | 2.50% |
| Static IR drop | 2% per rail at 1.25 times the heavier workload | 0.72% (7.8 mV) at 1.25 times the cancellation window; 0.44% in shift, 1.01% over a correlation pass (`make ir-maps-140`) | 0.77% (8.3 mV); 0.44% in shift, 1.08% over a correlation pass (`make ir-maps-150`) | 0.75% (8.1 mV) at 140 MHz, 0.81% (8.7 mV) at 150 MHz |
| Grid current density | at most the technology LEF's DC limits at 1.25 times the heavier workload | judged at 150 MHz, the heavier grade | worst ratio 0.40 (Metal1 joins), 0.07 on TopMetal2 (`make current-density`) | 0.49, 0.07 on TopMetal2 |
| Power | reported | 40.5 mW over the cancellation window by sign-off; 23.6 mW in shift, 56.7 mW over a correlation pass (`make ir-maps-140`) | 43.5 mW by sign-off; 23.6 and 60.7 mW | 40.2 and 43.1 mW |
| Decap | reported | 29,573 cells, 289,990 um2, leakage 4.3 uW slow and 17.2 uW typical (`make decap-report`) | same layout | 30,596 cells, 300,027 um2 |
| Scan | 16 chains within 5%, every flop on scan | 325 to 326 flops (0.31% apart); no captured bit to mask (`make scan-sim-final`) | same layout | same |
| Macros in test mode | no access in shift and capture | no access and no `A_BIST_EN` change at any of the ten macros; 129 cells between bypass tap and pin (12 delay cells), listed in the chain note | same layout | 232 cells (26 delay cells) |
| Base record | a rebuild equals the committed record | `make base-check` passes, 10 base layers and 181,257 instances | same layout | 182,883 instances |
| Routing, DRC, LVS, antennas | clean | 0 router violations, DRC and LVS pass, no antenna fault | same layout | same |
| Throughput | pass cycles x lanes at most 22,400 | 3,351 x 6 = 20,106 | same | same |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30) and 100% (20 of 20) | same draw | same |
| Coverage | 90% of lines and branches | 99.06% and 98.24% | same | 98.93% and 97.91% |
| Register crossing under resets | a clean answer to every access that meets a reset (findings G1 to G3) | sweep of a core reset over a read in run `apb`: 173 steps, the whole word 61 times and PSLVERR with 0 112 times (136 steps, 33 and 103, at 150 MHz); probe bench checks with their three bad cases (`make bench-probe bench-probe-bad`) | same RTL | release 1.5's crossing fails the response check 25 times and the held-access check 134 times |
| Patterns after BIST | through set B's functional port, every stored profile bit both ways, compared by transactions (release 1.5's plan) | 4 cases after a reset and BIST each, 376,903 `clk` cycles, 2.69 ms at 140 MHz | same patterns | 364,421 cycles, 2.60 ms |
| Fault grade of the patterns | every collapsed fault detected or with a written reason | 760 faults, 408 collapsed: 387 detected, 1 possibly, 10 undetected and 10 not activated, all 21 with reasons; RTL and netlist agree on 376 of 376 (`make fault-grade`) | same netlist | 1,172 faults, 524 collapsed: 500 detected, 1 possibly, 23 undetected, all 24 with reasons; 476 of 476 agree |
| Netlist capture check | each captured data-out bit equals the specification's bypass word | 2,080 of 2,080 bits in 5 captures, 302 of 302 fold terms at both values (`make scan-sim-final`) | same layout | same |
| Shift groups | each flop in the group that the chain note gives | 5,215 of 5,215 flops (`make scan-sim-final`) | same layout | 5,213 of 5,213 flops |

On release 1.6 (run r14) the sign-off of both grades ended in **SIGNOFF PASS**
(30 checks each) in a clean checkout's `make signoff`, on a clone whose folder has
no locked limits beside it (frozen, levels and faults have nothing to judge), every
own check passed, the fault grade and the property checks included, and both
release runs passed with nothing pending. `runs/signoff.csv` was written by
`--record` runs of both configurations on the same layout before the clone was
made, and the clone's record checks passed against it; the lock copy passed in the
140 MHz `--record` run in the working checkout.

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

Closed in release 1.4: the 150 MHz grade on one layout of base revision 4 with
both grades signed off, the constraints that take each grade's period and setup
uncertainty as values, the layout flow's extraction calibrated by corner against
sign-off's, hold of at least +0.10 ns at fast in every mode with the cause of
release 1.3's hold shortfall found, the macro clock pins counted in clk's skew,
the views by corner with that corner's parasitics, the chip SDCs of both grades,
and the review findings E1 to E4.

Closed in release 1.5: the functional patterns after BIST through set B and every
stored profile bit, compared by transactions, with their fault grade on the final
netlist and its bad case; the netlist capture check of every bypass bit against
the specification's table and the group check against the chain note, each with
its bad case; mutant 12 and the request decoder's threshold schedule proved; the
Liberty models without the block's clock uncertainty; the layout stages redone by
content; the sign-off step's time among the others; and the review findings F1 to
F5.

Closed in release 1.6: a clean answer to every APB access that meets a core or
APB reset, with the sweep of a core reset over a read, the probe bench's three
crossing checks and their bad cases, base revision 5's layout signed off at both
grades, the review findings G1 to G3, the documents' points on the APB master's
reset and twelve further open or wrong points, the grade's check that the
fault-free runs make no functional access with an unknown value, the bad cases of
that check and of the unknown-load rule, and the list of undetected faults that
fail a design assertion.

Open, and listed with their figures:

- Size: 48,629 synthesized cells against 150 MHz, over release 1.1's target of at
  most 47,500 (at least 15% fewer than release 1.0's 55,933) by 1,129 cells, 13.1%
  fewer (release 1.4: 48,824). Release 1.3 had 48,376 at 140 MHz; synthesis at
  6.666 ns with the same build margin adds most in the product and power units. A
  smaller build margin was not tried, and release 1.6's layout has only +0.056 ns
  of setup slack at 150 MHz to give.
- Setup at 150 MHz is +0.056 ns on release 1.6's layout (release 1.4's: +0.366
  ns). It passes, but a change that moves the layout again may not.
- Release 1.3's layout stays buildable from tag `v1.3` but is withdrawn: its base
  and release 1.4's read the same ID, 0x5242_4006. Base revision 4 (releases 1.4
  and 1.5) has the crossing fault of finding G1; only release 1.6's GDS is to be
  taped out.
- The layout's repair rebuilt the logic in front of `u_rng_buf_a23`'s enable gate
  and took that wrapper's kept `port_men` net away, and rebuilt `u_br_buf23`'s
  `test_mode` gate as a NAND gate and an inverter. The capture check and the
  fault list follow the structure, not the names, and passed, but the kept nets of
  finding D2 are not held through the repair.
- 129 cells lie between a bypass tap and a macro pin (12 delay cells, with the
  `test_mode` gating of `A_MEN` among them) and are seen by neither scan nor BIST,
  only by the functional patterns after BIST and their grade. Taps stay behind
  where moving them would break the fanout limit of 8 or put a wire of over 60 um
  on a hold delay cell.
- The fault grade leaves 21 of 408 collapsed faults with a written reason instead
  of a detection. The ten gating inputs of the `test_mode` gates stuck at 1 rest
  on the BIST start rule (no functional access while BIST owns a macro), which
  mutant 15's proof covers only with `test_mode` low. Ten `A_REN` and `A_MEN`
  faults at 1 rest on the wrappers' property check (`make formal-sram-faults`,
  four words of memory, functional mode) and on the sequencer's slot order and the
  readers' timing, which are argued from the RTL and not proved. `u_rng_buf_a01`'s
  `A_WEN` at 1 is only possibly detected: the word it writes through comes from
  the cancellation's write register, which has no reset.
- The grade does not count assertion failures as detections, since the tester
  sees only transactions. It lists them: in run r14 six undetected faults, the
  outputs and port_men inputs that hold the `A_MEN` gates of `u_br_buf01`,
  `u_br_buf23` and `u_profile3` at 1 (`_044112_`, `remap17619`, `_044093_`), fail
  the wrappers' rule on `A_BIST_EN` changes. BIST may see those faults on silicon, which nothing grades. Each
  pattern is graded from its own reset and BIST, as the program runs them.
- Release 1.5's records noted unknown values on the profiles' `A_DIN` at some
  write edges of the fault-free runs. No such access was found again: the
  fault-free runs now fail on any functional access with an unknown enable,
  address, written word or bit mask, on the RTL and on the final netlist, and
  showed none in runs r13 and r14 (`make fault-grade-unknown-bad` is the bad case). Where
  the earlier note came from was not found.
- Sign-off's bench cannot see the bypass words, since it may not reach inside the
  design, and one mutant in them survives its draw (mutant 13). The RTL probe bench
  covers every bypass word and catches that mutant (`make bench-probe-bad`), and
  the netlist capture check compares every bypass bit on the final netlist, but
  both run outside sign-off.
- The sign-off bench's test-mode protocol check still learns each output bit's
  shift group from its first change, since it runs on the RTL, whose group clocks
  are not the layout's (finding F1); the netlist scan bench checks every flop's
  group against the chain note.
- The sign-off bench's twelve runs, with `r2_set_b` in run `bist` and the core
  reset sweep of a read in run `apb`, gave sign-off's `rtl_simulation_s` of
  24.1 and 23.1 s (22.2 and 22.3 s in the `--record` runs) in run r14's sign-off runs, against the 40 s that sign-off allows them
  together; the room is small.
- `make signoff` runs the netlist simulations of the layout checks niced beside
  both sign-off runs and the fault grade, where the scan bench took 860 s in run
  r12 against about 93 s alone. Its first run of release 1.5 stopped when that
  bench reached the simulations' time limit of 600 s, which is now an hour. The
  limit only stops a hang; a run that reaches it fails.
- The path report through a patch has no bad case that runs on a base alone; it
  waits for the next metal revision's list of touched nets.
- Mutants 12 and 15 of release 1.0's draw survive the testbench (a data-out
  register reloaded after BIST writes, and a functional profile access during
  BIST). `make formal-mutants` proves mutant 12 equal at the ports under any
  inputs from a start of zeros, and mutant 15 only while `test_mode` stays low
  from reset. A sequence that raises `test_mode` while the core runs is not
  proved for mutant 15. A bounded search from reset with every input free found
  no such sequence up to 368 `clk` edges, which covers the first writes of pass 1
  to profile 0 but none of its reads, so beyond that depth mutant 15 stays
  undecided. `make formal-mutant15-trace` repeats the search to 180 edges in
  about six minutes and is run by neither `make signoff` nor CI (Property checks,
  section Mutants 12 and 15).
- The request decoder's threshold schedule is proved by induction with helper
  assertions of the decoder's pipeline (`make formal-thresholds`). Those helpers
  follow the decoder as it is and must be rewritten with any change to its
  pipeline.
- The fast corner's calibration factor is the median per-net capacitance ratio,
  chosen because it read release 1.3's worst hold within 2 ps of sign-off where
  the ratio of the sums read 8 ps better; the flow's extraction reads short nets a
  little higher than sign-off's, so one factor per corner is an approximation
  (`runs/r11_rc_calibration.rst`).
- The ECO's hold repair overshoots its 0.12 ns margin on many pins that already
  held it before the ECO (`runs/r11_hold_buffers.rst`), and group 2's tree arrives
  earlier than the others at slow; neither was changed, since the hold buffers are
  at 2.64% on release 1.6's layout.
- Synthesis keeps the best of eight builds, and every RTL change redraws the
  whole netlist.
- The current-density limits of the cut layers are read as mA per cut, since the
  LEF gives no unit, and they hold for 105 C with no derating to 125 C.
- Spare cells are fixed but not dont_touch.
- A layout stage's stamp covers the project's files and settings, the router's
  binary and the flow's command line, but not the installed flow scripts or the
  PDK's files, so an update of either needs an empty build folder. A change of any
  settings file, even of a comment, redoes the layout from the floorplan.

`signoff/pending` is empty, and there is no `tb/pending`.

RTL: a change to `rtl/` needs a reason from a report, a review finding or a
failing test. Base revision 4's changes are the memory bypass and test-mode
gating (the architecture's release 1.3 plan), FLAGS bit 4, and the kept input
nets of the wrappers (finding D2). Base revision 5's change is the register
crossing under resets (findings G1 to G3).

## Running it

The test command, which CI runs through `.ci/run`:

```
make ci
```

It checks the lock copy, the model and cases, the model's check that the patterns
after BIST carry every stored bit to a record (and its bad case without
`r2_set_b`), the testbench and its pin and set B checks on their bad cases, the
RTL probe bench of the bypass words and of the register crossing under either
reset with its bad cases, mutants and coverage by sign-off, then synthesizes, places, proves the
synthesized and the placed netlists equal to the RTL, runs the early sign-off on
the placed DEF and holds the placement to the floorplan, spare-cell and scan
targets, with the spare distance check seen to fail on a placement with one
cluster removed. It took 21 minutes on a clean clone of 2ffb079 with an empty
`HOME` on the build machine, beside the first part of run r14's `make signoff`
("ci: 20 passed, 0 failed").

The test program's checks: `make fault-grade` (the grade of the patterns after BIST
on the final netlist, report in `build/reports/fault_grade.txt`) and `make
fault-grade-bad`, `make bench-final` (run `bist` of the sign-off bench on the
routed netlist) and `make bench-final-bad`, `make scan-sim-bad`, and the proofs
`make formal-thresholds formal-mutants formal-sram-faults` with their `-bad`
targets where they have one, and `make fault-grade-unknown-bad
fault-grade-rule-bad`. `make signoff` runs all of them. `make
formal-mutant15-trace formal-mutant15-trace-bad` (about 6 minutes each on one
thread) run only when asked.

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

Synthesis and each layout stage are redone only when the content of their
inputs changes, never for a newer file alone, so a kept build folder serves a
fresh checkout, and an edited hook script redoes its own stage and the later
ones. `tools/README.rst` (section Layout) lists what each stage's stamp covers.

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
