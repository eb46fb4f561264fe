r08: sign-off from a clean checkout, release 1.2
=================================================

``make signoff`` ran on a fresh clone of main at commit 9964cce, with ``build/``
linked to an empty folder. The run rebuilt synthesis, floorplan, grid, spare
clusters, scan, placement, clock tree, decap, routing, the timing ECO, the GDS
and the views, ran the whole sign-off and then every own check of the routed
layout. Layout ran on eight threads (``PNR_THREADS``), synthesis, the
equivalence checker and the netlist simulations on four. The sign-off run ended
in SIGNOFF PASS and every own check passed. ``signoff run signoff/rbd_top.toml
--release`` passed on the same layout with nothing open.

A first clean-checkout run at 0d65db7 built the same layout, byte for byte,
and its sign-off run and release run passed, but ``make checks-bad`` failed
there. Its scan-mask case left ``u_br_buf01.dout`` off the mask list and
expected the scan simulation to fail, and in this layout only
``u_rng_buf_b23.dout`` captured unknowns, so the simulation passed. The case
now leaves every wrapper's data-out bits off the list (commits 7908575 and
9964cce), and run r08 is the whole run again from a clean checkout. The layout
is the one whose views and base record are committed at 46adb4a.

.. image:: r08_layout.png
   :width: 600

.. image:: r08_spares.png
   :width: 600

The second picture marks the 113 spare clusters (green) beside the ten
macros.

Wall time by step
-----------------

From ``build/signoff_steps.txt``.

.. code-block:: text

   synth                47 s  exit 0
   floorplan            10 s  exit 0
   place                33 s  exit 0
   cts                  18 s  exit 0
   route                24 s  exit 0
   gds                  26 s  exit 0
   eco                  18 s  exit 0
   handoff-views        21 s  exit 0
   signoff-run        1348 s  exit 0
   layout-check          7 s  exit 0
   views-check           1 s  exit 0
   scan-sim-final        5 s  exit 0
   xprop-final           3 s  exit 0
   bist-sim-final        5 s  exit 0
   clock-report          4 s  exit 0
   hold-share            1 s  exit 0
   cancel-activity     279 s  exit 0
   shift-activity       11 s  exit 0
   pass-activity        65 s  exit 0
   ir-maps             328 s  exit 0
   current-density       8 s  exit 0
   decap-report          1 s  exit 0
   base-check           62 s  exit 0
   checks-bad          616 s  exit 0
   scan-chains-bad       7 s  exit 0
   handoff              21 s  exit 0

Sign-off summary
----------------

.. code-block:: text

   PASS  rebuilt      14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  bench        15 of 15 items passed, 35 s
   PASS  electrical   28 of 28 items passed, 105 s
   PASS  slack        60 of 60 items passed, 109 s
   PASS  equiv        6 of 6 items passed, 117 s
   PASS  clocks       30 of 30 items passed, 252 s
   PASS  gatesim      22 of 22 items passed, 268 s
   PASS  mutants      2 of 2 items passed, 284 s
   PASS  ir           2 of 2 items passed, 419 s
   PASS  lvs          11 of 11 items passed, 501 s
   PASS  rtl          7 of 7 items passed, 531 s
   PASS  drc          3 of 3 items passed, 1342 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS rbd_top: 31 passed; not applicable: frozen, levels, faults

The release run ended in:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 712 s
   SIGNOFF PASS rbd_top: 31 passed; not applicable: frozen, levels, faults

What changed in the layout
--------------------------

* ``flow/spares.tcl`` places 113 clusters of 15 cells after the grid and before
  global placement: three along each west channel, two along each east
  channel, a 140 um grid over the centre and the south band, and ``spare_006``
  beside the register file, which also holds the four revision tie cells. A
  distance check over the row sites added none. The farthest row site lies
  132.2 um from a spare cell.
* ``flow/revision_ties.tcl`` holds the four revision tie cells through the
  floorplan's tie repair, which had replaced them with new cells per load.
* The stitcher puts each spare flop on the group of the nearest group centre.
  The chains grew from 318 to 319 flops to 325 to 326.
* ``flow/decap.tcl`` places decap after global routing, in four fifths of the
  free sites of the lane, product, cancel, power and clock areas, and the
  timing ECO now removes only plain fill. It kept all 29,379 decap cells.
* The timing ECO puts two delay cells behind each APB input and three behind
  ``scan_en``.
* The spare flops in the east channels and the south band changed the tree of
  group 3. Its builder put an ``sg13g2_inv_1`` and an ``sg13g2_buf_1`` on the
  levels above the profile macros, and the step that hangs each macro on a
  level of its tree put three macro buffers on that ``inv_1`` level. The first
  layout with the spares had clk's insertion at 3.54 ns and its skew at
  1.28 ns, with the profile macros 0.58 ns late. Macro feeds now skip levels
  driven by a cell of drive 1 or 2, the macro buffer may be an
  ``sg13g2_buf_16``, and up to four delay buffers may follow it, which brought
  ``u_profile3`` from 0.46 ns early into the 0.15 to 0.45 ns window.

Release 1.1 against release 1.2
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r07)
     - Release 1.2 (r08)
   * - Synthesized cells (without macros)
     - 47,435
     - 47,435 (best of eight builds)
   * - Lanes, product, cancel, power
     - 24,732, 3,845, 2,819, 3,243
     - 24,681, 3,796, 2,856, 3,268
   * - Peak search, request decoder, sequencer, tone input
     - 2,943, 4,487, 1,077, 805
     - 2,979, 4,485, 1,069, 802
   * - Register file, BIST, result, other
     - 797, 1,004, 753, 930
     - 804, 1,019, 750, 926
   * - Spare cells, clusters
     - none
     - 1,695 cells in 113 clusters, 20,503 um2
   * - Decap cells, area, leakage slow / typical
     - none
     - 29,379, 284,418 um2, 4.19 / 16.80 uW
   * - Placed cells, cell area
     - 59,090, 834,499 um2
     - 61,306, 855,733 um2
   * - Utilization, sign-off / layout check / without spares
     - 53.98% by sign-off
     - 54.77% / 54.61% / 53.85%
   * - Setup, func and mbist, slow / typical / fast
     - +0.405 / not timed / +2.204 ns
     - +0.273 / +1.838 / +2.288 ns
   * - Setup, shift, slow / fast
     - +2.457 / +6.237 ns
     - +2.439 / +6.273 ns
   * - Hold, every mode, fast / typical / slow
     - +0.153 / not timed / +0.432 ns
     - +0.150 / +0.281 / +0.473 ns
   * - Clock latency and skew (sign-off)
     - 2.51 ns, 0.345 ns
     - 2.40 ns, 0.309 ns
   * - Insertion and skew, clk (clock report)
     - 2.62 ns, 0.321 ns
     - 2.63 ns, 0.368 ns
   * - Macro clock lead
     - 0.177 to 0.372 ns
     - 0.196 to 0.357 ns
   * - Hold-buffer share
     - 3.82%
     - 3.49%
   * - Power and IR, cancellation window (sign-off)
     - 38.99 mW, 0.59%
     - 40.08 mW, 0.61%
   * - IR at 1.25 times, cancellation / shift / correlation pass
     - 0.73% / 0.47% / 1.01%
     - 0.76% / 0.48% / 0.99%
   * - Worst current-density ratio, VDD / VSS
     - not checked
     - 0.392 / 0.373 (Metal1 joins at minimum width)
   * - Chains
     - 16 of 318 to 319 flops
     - 16 of 325 to 326 flops (0.31% apart)
   * - Mutants, all and control
     - 93.3%, 100%
     - 93.3% (28 of 30), 100% (20 of 20)
   * - Coverage, lines and branches
     - 98.8%, 97.5%
     - 98.8%, 97.5%

Synthesis redraws the whole netlist on any RTL change, so every unit moved by
up to 63 cells with the revision bits, not only the register file. One build
gave 47,541 cells, over the target of 47,500, so synthesis now keeps the best of
eight builds. Setup fell by 0.13 ns to +0.273 ns, and the worst path is no
longer in a lane (+0.405 ns in r07) but in the product unit's 12-by-12 multiply,
``u_product.sample[20]`` to ``u_product.cos_i[22]`` (``r08_paths.rst``). No path
inside the product unit was among the ten worst of r07, which reach +0.557 ns,
and the lanes' worst is now +0.454 ns. The product unit lies in the centre,
where the spare clusters' 140 um grid changed the placement, and its netlist
also changed with the new synthesis (3,845 to 3,796 cells). The records do not
separate the two, so the cause was not isolated. Power rose by 1.1 mW with the
113 spare flops on the clock tree and the tree's new branches.

Current density by layer
------------------------

From ``make current-density``: the sign-off's IR currents of the cancellation
window, the heavier workload, at 1.25 times, against the technology LEF's limits.

.. code-block:: text

   rail  layer        ratio        mA  limit mA  worst place
   VDD   Metal1      0.1427    0.0628     0.440  (544.52, 374.22) to (544.78, 374.22), 0.44 um wide  ok
   VDD   Metal1 joins  0.3923    0.0628     0.160  (563.28, 373.83) to (563.50, 374.22), 0.16 um wide  ok
   VDD   Metal1 pins  0.3498    0.0560     0.160  (687.54, 541.17) to (687.66, 539.91), 0.16 um wide  ok
   VDD   Via1        0.0601    0.0240     0.400  (689.60, 298.62), via1_2_5000_440_1_2_410_410, 2 cuts  ok
   VDD   TopVia1     0.0808    0.1131     1.400  (614.00, 1335.98), via5_6_5000_2000_1_5_840_840, 5 cuts  ok
   VDD   TopMetal1   0.0287    2.1550    75.000  (311.60, 1315.98) to (311.60, 1335.98), 5.00 um wide  ok
   VDD   TopMetal2   0.0664    5.3113    80.000  (236.00, 1338.68) to (247.30, 1338.68), 5.00 um wide  ok
   VSS   Metal1      0.1358    0.0598     0.440  (528.11, 370.44) to (529.73, 370.44), 0.44 um wide  ok
   VSS   Metal1 joins  0.3734    0.0597     0.160  (546.52, 370.44) to (546.55, 370.71), 0.16 um wide  ok
   VSS   Metal1 pins  0.3173    0.0508     0.160  (233.94, 1020.96) to (234.11, 1020.22), 0.16 um wide  ok
   VSS   Via1        0.0526    0.0210     0.400  (528.40, 1020.60), via1_2_5000_440_1_2_410_410, 2 cuts  ok
   VSS   TopVia1     0.0588    0.0823     1.400  (301.60, 1331.98), via5_6_5000_2000_1_5_840_840, 5 cuts  ok
   VSS   TopMetal1   0.0285    2.1350    75.000  (301.60, 1311.98) to (301.60, 1328.68), 5.00 um wide  ok
   VSS   TopMetal2   0.0667    5.3338    80.000  (226.00, 1328.68) to (237.30, 1328.68), 5.00 um wide  ok

The joins and pins rows are segments that the solver puts inside a standard
cell's supply pin or from a shape to a node off it, taken at the minimum Metal1
width of 0.16 um as a bound.

Decap
-----

.. code-block:: text

   Area     sg13g2_decap_4  sg13g2_decap_8  Decap um2  Leakage slow_1p08V_125C uW  Leakage typ_1p20V_25C uW  Free sites  Left free  Left %
   total    16299           13080           284418     4.188                       16.797                    195953      39197      20.0  
   29379 decap cells; free sites and those left free are counted before detailed routing.
   Timing ECO: 29379 of 29379 decap cells kept, 0 removed.

Own checks
----------

.. code-block:: text

   check_placement: utilization 54.61% (cells 855733 um2, macros 623053 um2, core 2707847 um2); 53.85% without the 20503 um2 of spare cells
   check_placement: 113 spare clusters of 1695 cells; the farthest row site, at (5.04, 368.55), lies 132.2 um from a spare cell (at most 150)
   check_placement: 16 chains of 325 to 326 flops, 0.31% apart
   views check: slow setup worst slack 1.213 ns
   views check: slow hold worst slack 0.439 ns
   views check: fast setup worst slack 2.304 ns
   views check: fast hold worst slack 0.151 ns
   views check: typ setup worst slack 1.903 ns
   views check: typ hold worst slack 0.255 ns
   SCAN PROTOCOL scan_en changes 3 violations 0
   SCAN UNKNOWN u_rng_buf_b23.dout: 48 bits (group 0 48)
   scan-sim: PASS
   ok    func clk: insertion 2.633 ns (limit 3.000)
   ok    func clk: skew 0.368 ns (limit 0.600)
   clock report func: PASS
   clock report shift: PASS
   hold buffer share: 3.49% (limit 8.00%)
   SCAN WINDOW 0 flops 325 random bits 418 wrong 0
   heavier workload: cancel, 40.0 mW, worst drop 6.5 mV on VDD, 8.2 mV at 1.25x (limit 21.6 mV)
   ir maps: PASS
   current density: PASS
   base record: build/reports/base/rbd_top.base.txt, 10 base layers, 175636 instances, 4202691 bytes
   base check: 0 header or layer differences, 0 instances only in views/rbd_top.base.txt, 0 only in build/reports/base/rbd_top.base.txt
   base check: the rebuilt base equals the record
   checks-bad: each check failed on its faulty input
   scan-chains-bad: the chain trace failed on the cut chain

Each own check ran inside ``make signoff`` on the ECO layout. ``make checks-bad``
saw each own check fail on its faulty input, the spare distance check on a
layout with one cluster removed, the base check on a copy with one decap moved
by a site and on a missing GDS, and the current-density check on a raised
segment and a missing file.

Timing
------

``make timing-table RUN_NAME=r08`` writes ``r08_timing.rst`` from the run's
report, and ``make worst-paths RUN_NAME=r08`` wrote ``r08_paths.rst`` from the sign-off
folder of the first run at 0d65db7, whose layout is byte for byte r08's, timed in
OpenROAD with sign-off's own SPEF, libraries and constraints. The hold classes
that release 1.1 left within 2% of their period, at fast_1p32V_m40C:

.. code-block:: text

   APB inputs, func         apb_pwdata[3] -> u_regs.held_data[3]/D         +0.594 (2% = 0.400)
   scan_en into SCE, shift  scan_en -> u_tone_input.rng_wr_set/SCE         +1.168 (2% = 0.800)
   SRAM data pins, func     u_power.profile_din[0] -> u_profile2 A_DIN[0]  +0.181 (2% = 0.143)

Not checked in this run: glitch power, the dynamic drop that decap serves, and
hold between shift groups at the slow corner, as in release 1.1. The cut layers'
current limits are read as mA per cut, since the LEF gives no unit.
