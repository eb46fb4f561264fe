r07: sign-off from a clean checkout, release 1.1
=================================================

``make signoff`` ran once on a fresh clone of main at commit 0c60ee2, with
``build/`` linked to an empty folder. The run rebuilt synthesis, floorplan,
grid, scan, placement, clock tree, routing, the timing ECO, the GDS and the
views, ran the whole sign-off and then every own check of the routed layout.
Layout ran on eight threads (``PNR_THREADS``), synthesis, the equivalence
checker and the netlist simulations on four. The sign-off run ended in SIGNOFF
PASS and every own check passed. ``signoff run signoff/rbd_top.toml --release``
then ran on the same build and passed with nothing open. The layout is byte for
byte the one that ``make handoff-views`` built from a clean checkout at 6c36cf4,
whose views are committed.

.. image:: r07_layout.png
   :width: 600

Wall time by step
-----------------

From ``build/signoff_steps.txt``. The sign-off command runs its checks side by
side, and its design rule check alone took 1,429 s.

.. code-block:: text

   synth                10 s  exit 0
   floorplan            14 s  exit 0
   place                37 s  exit 0
   cts                  57 s  exit 0
   route                26 s  exit 0
   gds                  25 s  exit 0
   eco                  17 s  exit 0
   handoff-views        14 s  exit 0
   signoff-run        1436 s  exit 0
   layout-check          7 s  exit 0
   views-check           0 s  exit 0
   scan-sim-final        6 s  exit 0
   xprop-final           4 s  exit 0
   bist-sim-final       12 s  exit 0
   clock-report          5 s  exit 0
   hold-share            0 s  exit 0
   cancel-activity     376 s  exit 0
   shift-activity       12 s  exit 0
   pass-activity        69 s  exit 0
   ir-maps             366 s  exit 0
   checks-bad          406 s  exit 0
   scan-chains-bad       5 s  exit 0
   handoff              16 s  exit 0

Sign-off summary
----------------

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 1 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  bench        14 of 14 items passed, 30 s
   PASS  slack        60 of 60 items passed, 98 s
   PASS  gatesim      20 of 20 items passed, 217 s
   PASS  mutants      2 of 2 items passed, 228 s
   PASS  clocks       30 of 30 items passed, 247 s
   PASS  ir           2 of 2 items passed, 368 s
   PASS  lvs          11 of 11 items passed, 487 s
   PASS  rtl          7 of 7 items passed, 529 s
   PASS  drc          3 of 3 items passed, 1429 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS rbd_top: 31 passed; not applicable: frozen, levels, faults

The release run (``--release``, its own output folder) ended in:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 469 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS rbd_top: 31 passed; not applicable: frozen, levels, faults

The release run leaves out the kit's extra DRC rules for a block of over 10,000
cells, as its note says. The whole run above ran them, and they passed. It took
8.5 minutes.

The rtl check notes that 353 of its 17,328 compare points, the lanes' rounded
sums among them, rest on 20,000 random cycles and not on a proof. The block's
own proof of the synthesized netlist against the RTL (``make equiv``) is
complete, and the lanes' one-tree sums are proved against release 1.0's two
stages by ``make lane-pieces-equiv`` (run record r06).

Release 1.0 against release 1.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r05)
     - Release 1.1 (r07)
   * - Synthesized cells (without macros)
     - 55,933
     - 47,435 (15.2% fewer)
   * - Lanes, product, cancel, power
     - 30,195, 3,864, 3,324, 3,428
     - 24,732, 3,845, 2,819, 3,243
   * - Peak search, request decoder, sequencer, tone input
     - 4,138, 4,956, 1,398, 1,039
     - 2,943, 4,487, 1,077, 805
   * - Placed cells, cell area
     - 64,582, 918,812 um2
     - 59,090, 834,499 um2
   * - Die, utilization
     - 2,090.34 x 1,393.56 um, 53.72%
     - 2,027.97 x 1,351.98 um, 53.98%
   * - Setup, func and mbist, slow / fast
     - +0.179 / +2.202 ns
     - +0.405 / +2.204 ns
   * - Setup, shift, slow / fast
     - +2.744 / +6.403 ns
     - +2.457 / +6.237 ns
   * - Hold, worst mode, fast / slow
     - +0.132 / +0.412 ns
     - +0.153 / +0.432 ns
   * - Clock latency and skew (sign-off)
     - 2.41 ns, 0.255 ns
     - 2.51 ns, 0.345 ns
   * - Insertion and skew, clk (clock report)
     - 2.59 ns, 0.311 ns
     - 2.62 ns, 0.321 ns
   * - Skew per shift group (clock report)
     - 0.159 to 0.208 ns
     - 0.133 to 0.268 ns
   * - Macro clock lead
     - 0.222 to 0.356 ns
     - 0.177 to 0.372 ns
   * - Hold-buffer share
     - 2.45%
     - 3.82%
   * - Power and IR, cancellation window (sign-off)
     - 47.2 mW, 0.65%
     - 38.99 mW, 0.59%
   * - IR at 1.25 times, cancellation / shift (``make ir-maps``)
     - 0.81% / 0.51%
     - 0.73% / 0.47% (correlation pass 1.01%)
   * - Chains
     - 16 of 361 to 368 flops (1.94% apart)
     - 16 of 318 to 319 flops (0.31% apart)
   * - Mutants, all and control
     - 93.3%, 100%
     - 93.3% (28 of 30), 100% (20 of 20)
   * - Coverage, lines and branches
     - 98.6%, 97.4%
     - 98.8%, 97.5%

The synthesized count went down 15.2%, and the placed count 8.5%, since the
tree, the new clock gates' branches and the ECO's delay cells come in at
layout. The hold-buffer share rose from 2.45 to 3.82% for the same reason.

Own checks
----------

.. code-block:: text

   check_placement: utilization 53.83% (cells 834499 um2, macros 623053 um2, core 2707847 um2)
   check_placement: 16 chains of 318 to 319 flops, 0.31% apart
   views check: slow setup worst slack 1.131 ns, hold 0.428 ns; fast 2.249 ns, 0.148 ns
   SCAN PROTOCOL scan_en changes 3 violations 0
   SCAN WINDOW 0 to 15: 417 to 418 random bits a chain, wrong 0
   xprop: PASS
   clean: PASS, BIST RESULT fail flags 0000000000
   fault u_rng_buf_b23:90:40:1: PASS, BIST RESULT fail flags 0000001000 first macro 3 first address 90
   fault u_profile2:195:31:0: PASS, BIST RESULT fail flags 0100000000 first macro 8 first address 195
   ok    func clk: insertion 2.619 ns (limit 3.000), skew 0.321 ns (limit 0.600)
   ok    func u_rng_buf_b01.u_macro: A_CLK at 2.295 ns, -0.177 ns from the register mean
   ok    func u_profile0.u_macro: A_CLK at 2.100 ns, -0.372 ns from the register mean
   ok    shift shift_clk1: skew 0.268 ns (limit 0.600)
   clock report func: PASS, clock report shift: PASS
   hold buffer share: 3.82% (limit 8.00%)
   heavier workload: cancel, 38.9 mW, worst drop 6.3 mV on VDD, 7.9 mV at 1.25x (limit 21.6 mV)
   ir maps: PASS
   checks-bad: each check failed on its faulty input
   scan-chains-bad: the chain trace failed on the cut chain

Each own check ran inside ``make signoff`` on the ECO layout. The IR maps of
both workloads are ``r07_ir_cancel_vdd.png``, ``r07_ir_cancel_vss.png``,
``r07_ir_shift_vdd.png`` and ``r07_ir_shift_vss.png``. The vectorless bound of
shift, with every macro output taken as switching, drew 72.7 mW and dropped
1.94% at 1.25 times, within the limit; it is a bound and not one of the two
workloads.

Timing
------

``make timing-table RUN_NAME=r07 SIGNOFF_RUN=build/signoff/release`` writes
``r07_timing.rst`` from the release run's report, and ``make worst-paths
RUN_NAME=r07`` writes ``r07_paths.rst``, timed in OpenROAD with sign-off's
own SPEF, libraries and constraints, one mode and corner per session. Their
worst slacks agree with sign-off's to 0.1 ps.

.. code-block:: text

   setup, func, slow_1p08V_125C (2% = 0.143 ns)
    1  g_lane[3].u_lane.ramp_sin[2]$_DFF_P_/Q   g_lane[3].u_lane.rounded_re[11]$_DFF_P_/D   +0.405
   hold, fast_1p32V_m40C, worst of each class
       SRAM data pins, func            u_rng_buf_b01.u_macro/A_DIN[40]   +0.166 (2% = 0.143)
       SRAM data pins, shift           u_rng_buf_b01.u_macro/A_DIN[22]   +0.173 (2% = 0.800)
       APB inputs, func                u_regs.held_data[4]/D             +0.325 (2% = 0.400)
       scan_en into SCE, shift         u_tone_input.rng_wr_addr[5]/SCE   +0.587 (2% = 0.800)

The setup line above first named a product-unit path. ``r07_paths.rst`` ranks this
lane path first at +0.405 ns, with no product-unit path among the ten worst, and
the line was corrected to it in release 1.2.1.

Every setup path class has more than 2% of its period to spare. The three hold
classes that release 1.0 left within 2% of their period got the fixes that run
record r05 named, in this layout. The timing ECO gives each SRAM data, mask and
address pin under 0.25 ns of hold slack a delay cell, one delay cell behind
each APB input and one behind ``scan_en``. The SRAM data pins in func moved
from +0.132 to +0.166 ns, past 2%. The APB inputs moved from +0.156 to
+0.325 ns and ``scan_en`` from +0.487 to +0.587 ns, both still within 2% of
their periods, so these two classes stay listed. A second delay cell at each
APB input, or a minimum input delay from the chip, would take the APB inputs
past 0.4 ns. The SRAM pins in shift are timed against the 40 ns group clock,
whose 2% (0.8 ns) no path into a macro reaches in either release.

What changed in the layout
--------------------------

* The outline came from the routed cell area of release 1.1's netlist in
  release 1.0's outline (run record r06), at 54%: 2,027.97 by 1,351.98 um.
* A second setup repair after legalization took the placed design from -0.547
  to +0.738 ns.
* The group clock gates and the APB test clock mux are held at their taps
  through the repair after the tree. In a first run at 8c846c2 that repair had
  moved group 3's gate 330 um off its tap, which left clk's skew at 0.618 ns,
  ``u_br_buf23`` without its clock lead and the mux 328 um from the gate. The
  clock report failed on all three, and that run is not the release.
* The same first run found that sign-off's RTL reader took the sequencer's two
  configuration shadows, which now load on two gated clocks, for a memory it
  could not map. Each set's shadow is now a register of its own block, with the
  same cells.

Mutants
-------

The mutation check caught 28 of 30 and all 20 control mutants, and proved a
third survivor equivalent to the RTL. Mutants 12 and 15, in the SRAM wrappers,
survive as in release 1.0 (run record r06 gives the third attempt at them).
At 0dac9f9, while sign-off's reader still took the sequencer's shadows for a
memory, the check could not try its survivors for equivalence and counted
mutant 4 as a third survivor (``u_mbist.state[2]`` stuck at 0 in its compare
with ``STATE_MARCH``, in collar 0's memory enable), at 90%. A check of the BIST
port's enables outside the march states at the macro pins would catch it; the
bench stays as released.

Not checked in this run: typical-corner views, glitch power, and hold between
shift groups at the slow corner, as in release 1.0.
