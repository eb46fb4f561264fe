r04: placement repair, macro clock lead and the own layout reports
===================================================================

The RTL is unchanged from r03 (commit e82247c). The flow at commit e506dc2 adds a
setup repair at placement and rebuilds the step after the clock tree that sets the
macro clocks and the APB branch. ``make synth`` and ``make layout`` ran on eight
threads, and a whole ``signoff run signoff/rbd_top.toml --record`` on the ECO
layout ended in SIGNOFF PASS. Its figures are in ``runs/signoff.csv``.

.. image:: r04_layout.png
   :width: 600

.. code-block:: text

   PASS  slack        60 of 60 items passed, 96 s
   PASS  clocks       30 of 30 items passed, 256 s
   PASS  power        4 of 4 items passed, 322 s
   PASS  ir           2 of 2 items passed, 389 s
   PASS  lvs          11 of 11 items passed, 502 s
   PASS  drc          3 of 3 items passed, 1505 s
   SIGNOFF PASS rbd_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

What changed
------------

Placement repaired no setup before the tree. With the flow's own constraints the
placed design read -0.446 ns, and ``make place-report`` with the func constraints
read -1.724 ns in r03. A setup repair after design repair (``flow/place_repair.tcl``)
brings the func reading to +0.364 ns with placement wires, and to +0.624 ns after a
trial global route.

In r03 the post-tree step looked for each macro's buffer only within 400 um, and
the tree builder often reached a macro's leaf through a level farther away, so
five macros stayed at the register mean. The step now tries each level up to
900 um, puts the buffer halfway to a far level, tries three buffer strengths, and
chooses twice over all ten macros, since a macro's buffer loads the level of its
neighbours. Up to three delay buffers beside the pins then trim an edge that comes
too early.

In shift, the APB registers were clocked about 0.45 ns ahead of the rest of group
3, which put that group at 0.547 ns of skew against the 0.6 ns limit. Four buffers
between group 3's gate and the test clock mux now bring their mean to the group's.
Tree buffers whose only load was a removed leaf are taken out.

.. list-table::
   :header-rows: 1

   * - Item
     - r03
     - r04
   * - Placed setup slack, func, slow (``make place-report``)
     - -1.724 ns
     - +0.364 ns
   * - Macros 0.15 to 0.45 ns ahead of the register mean
     - 5 of 10
     - 10 of 10 (0.222 to 0.356 ns)
   * - Skew, shift_clk3 (``make clock-report``)
     - 0.547 ns
     - 0.198 ns
   * - Clock skew (sign-off)
     - 0.56 ns
     - 0.255 ns
   * - Setup slack, func, slow
     - +0.176 ns
     - +0.179 ns
   * - Hold slack, fast
     - +0.129 ns
     - +0.132 ns
   * - Placed cells, cell area
     - 64,895, 922,250 um2
     - 64,582, 918,812 um2

Own layout reports
------------------

Each ran on the ECO layout with the flow's SPEF at slow_1p08V_125C.

.. code-block:: text

   make clock-report
   ok    func clk: insertion 2.593 ns (limit 3.000)
   ok    func clk: skew 0.311 ns (limit 0.600)
   ok    func apb_clk: skew 0.025 ns (limit 0.600)
   ok    func u_br_buf23.u_macro: A_CLK at 2.074 ns, -0.356 ns from the register mean
   ok    func u_rng_buf_a01.u_macro: A_CLK at 2.208 ns, -0.222 ns from the register mean
   ok    shift shift_clk1: skew 0.208 ns (limit 0.600)
   ok    shift shift_clk3: skew 0.198 ns (limit 0.600)
   ok    shift: test clock mux u_test_clock.u_apb_mux.u_cell at 6.7 um from
         u_test_clock.gen_group[3].u_gate.u_cell, 0.706 ns behind its output (limit 20.0 um)
   clock report: PASS

   make hold-share
   hold buffers: 2289 cells, 21230 um2
   delay cells under other names: 79 cells, 1266 um2
   hold buffer share: 2.45% (limit 8.00%)

   make ir-maps
   shift: 65.5 mW in shift mode
   ok    shift VDD: worst drop 10.5 mV, 0.98% of 1.08 V
   ok    shift VSS: worst drop 11.0 mV, 1.02% of 1.08 V
   ok    correlation: 223513 pins annotated from the simulation, 19 without
   correlation: 61.5 mW in func mode
   ok    correlation VDD: worst drop 9.1 mV, 0.84% of 1.08 V
   ok    correlation VSS: worst drop 9.0 mV, 0.83% of 1.08 V
   ir maps: PASS

The shift workload gives every scan flop, scan input and macro output half a
transition per 40 ns group period, which overstates the macros, since they are
not read in shift. The correlation pass takes every pin's activity from the routed
netlist's own run of the workload bench (``make pass-activity``), cut to the first
correlation pass of the slot whose cancellation is sign-off's window, 2,993 to
98,483 ns. A first try that gave only the registers their measured rates and left
the timer to propagate them read 176 mW and 2.85%, because every clock pin then
switched at 140 MHz and the propagated rates of the lane arithmetic came out four
to five times too high. Sign-off's cancellation window reads 47.2 mW and 0.65%.

.. image:: r04_ir_correlation_vdd.png
   :width: 600

``make checks-bad`` passed: every own check of the routed layout failed on its
faulty input, each for the fault put in.

.. code-block:: text

   hold renamed      no cell is named as a hold buffer, but the layout holds delay
                     cells: the naming rule no longer matches
   clock unhooked    MISS  func u_profile0.u_macro: no clk arrival at A_CLK
   one VDD tap       MISS  VDD: 1 supply taps (shift drop 2.60%, correlation 2.28%)
   reset open        CHECKED scan_phase[0] unknown in 1 of 233 samples; xprop: FAIL
   macro mirrored    check_placement: FAIL: u_profile0.u_macro has orientation FS, not R0
   bad protocol      SCAN PROTOCOL scan_en changes 3 violations 5
   stuck bit         clean: FAIL (the clean BIST run flags the stuck bit)

Global routing ended 199 tracks over the adjusted capacity on 150 gcell edges,
with no edge short of real tracks, and detailed routing, the antenna repair and
the ECO's routing each ended with 0 violations. The ECO gave 63 chain inputs a
delay cell and inserted 1,609 hold buffers.

Netlist checks on the ECO layout: ``make layout-check`` (53.57%, 16 chains of 361
to 368 flops), ``make xprop-final``, ``make bist-sim-final`` (stuck bit in
``u_profile2``, flagged as macro 8 at address 195) and ``make scan-sim-final``
(three ``scan_en`` changes, no protocol violation) passed.

IR maps of the two workloads
----------------------------

The maps above judged shift from assigned rates and left out the cancellation
window, which is the specification's other workload. ``make ir-maps`` was run
again on the same ECO layout and SPEF at commit 3eec508, with every pin's
activity from a simulation of the routed netlist for both workloads. The
cancellation takes the workload bench's window, 397,413 to 423,483 ns
(``make cancel-activity``). Shift takes 400 shifts of random data per chain at
100 MHz with the four staggered groups, after a fill of one chain length
(``make shift-activity``). The limit is 2% of 1.08 V (21.6 mV) at 1.25 times the
workload, and the static solve is linear in the cell currents, so the drop at
1.25 times is the solved drop times 1.25.

.. code-block:: text

   shift_bound: 65.5 mW in shift mode
   bound shift_bound VDD: worst drop 10.5 mV (0.98%), 13.2 mV (1.22%) at 1.25x
   bound shift_bound VSS: worst drop 11.0 mV (1.02%), 13.8 mV (1.27%) at 1.25x
   ok    cancel: 223513 pins annotated from cancel/window.vcd, 19 without
   cancel: 47.2 mW in func mode
   ok    cancel VDD: worst drop 7.0 mV (0.65%), 8.7 mV (0.81%) at 1.25x, limit 21.6 mV
         (2.0% of 1.08 V), at (943.7, 223.0) um on Metal1
   ok    cancel VSS: worst drop 7.0 mV (0.65%), 8.7 mV (0.81%) at 1.25x, at (775.7, 158.8) um
   ok    shift: 223513 pins annotated from shift/window.vcd, 19 without
   shift: 27.8 mW in shift mode
   ok    shift VDD: worst drop 4.4 mV (0.41%), 5.5 mV (0.51%) at 1.25x, at (567.8, 41.7) um
   ok    shift VSS: worst drop 4.3 mV (0.39%), 5.3 mV (0.49%) at 1.25x, at (573.0, 45.6) um
   ok    correlation VDD: worst drop 9.1 mV (0.84%), 11.3 mV (1.05%) at 1.25x
   ok    correlation VSS: worst drop 9.0 mV (0.83%), 11.2 mV (1.04%) at 1.25x
   heavier workload: cancel, 47.2 mW, worst drop 7.0 mV on VDD, 8.7 mV at 1.25x (limit 21.6 mV)
   ir maps: PASS

.. list-table::
   :header-rows: 1

   * - Workload
     - Power
     - Worst drop, VDD and VSS
     - At 1.25 times
   * - Cancellation window (simulated)
     - 47.2 mW
     - 7.0 and 7.0 mV
     - 0.81%
   * - Shift, random chain data (simulated)
     - 27.8 mW
     - 4.4 and 4.3 mV
     - 0.51%
   * - Shift, assigned rates (bound)
     - 65.5 mW
     - 10.5 and 11.0 mV
     - 1.27%
   * - Correlation pass (simulated)
     - 61.5 mW
     - 9.1 and 9.0 mV
     - 1.05%

The cancellation is the heavier workload, and it reads the same power and drop
as sign-off's check of that window. Simulated shift draws less than half of the
assigned-rate bound: the macros' share falls from 9.6 to 4.8 mW and the
combinational share from 27.1 to 8.5 mW, since the bound switches the macro read
data and leaves the timer to propagate rates into the logic. The bound is kept in
the report but not judged. Every map has its
worst drop at the south edge, farthest from the taps, with 2 to 4 mV in the tiles
under the north edge. The pictures are ``r04_ir_cancel_vdd.png``,
``r04_ir_cancel_vss.png``, ``r04_ir_shift_vdd.png`` (which now shows simulated
shift) and ``r04_ir_shift_vss.png``.

.. image:: r04_ir_cancel_vdd.png
   :width: 600

Cancellation, VDD, worst drop per 260 x 230 um tile in mV at 1x (north at the top):

.. code-block:: text

      y \ x      5    265    525    785   1045   1305   1565   1825
       1157    3.6    4.1    4.1    3.8    3.6    3.7    3.7    2.6
        927    5.2    5.2    5.1    4.8    4.7    4.6    4.4    3.7
        697    5.5    5.5    5.4    5.7    5.8    6.2    6.1    4.6
        467    5.3    5.8    6.7    6.2    6.2    6.2    6.2    5.7
        238    5.6    6.1    6.9    6.9    6.9    6.9    6.6    6.4
          8    6.1    6.6    6.9    7.0    6.9    6.8    6.9    6.6

The script still fails on ``make checks-bad``'s layout with VDD fed from one tap,
now on the tap count and on two drops over the limit. With a missing VCD and the
limit set to 0.5% on purpose it failed as well, on the missing correlation VCD and
on three drops.

.. code-block:: text

   one VDD tap    MISS  VDD: 1 supply taps
                  MISS  cancel VDD: worst drop 19.1 mV (1.77%), 23.9 mV (2.21%) at 1.25x
                  MISS  correlation VDD: worst drop 24.6 mV (2.28%), 30.7 mV (2.84%) at 1.25x
                  ir maps: FAIL (3 misses)
   missing VCD    MISS  correlation: no VCD of the correlation window (CORRELATION_VCD ...)
                  ir maps: FAIL (4 misses)

The whole script took 8.5 minutes, most of it reading the correlation pass's
2.6 GB VCD. ``make checks-bad`` passed again in 9.7 minutes, each of its checks
failing on its faulty input.

Not met or not checked
----------------------

- The plan's 32,000 placed cells: 64,582 at the minimum lane count, listed in
  ``signoff/pending``.
- The placed netlist now proves equal to the RTL (``make equiv-placed``, in CI)
  only with its four shift-group clock gates compared as AND gates of clock and
  enable on both sides, an abstraction that rests on ``test_mode`` being held low.
  Sign-off's ``equiv`` and ``rtl`` checks passed on the routed netlist, the latter
  with 622 of 19,536 compare points resting on 20,000 random cycles.
- The IR maps' simulated activity (cancellation, shift and correlation) has no
  glitches, as the simulations have no cell delays. Sign-off's power has the same
  limit.
- Four of the 30 mutants survive the testbench (86.7%, against 85%), and one of
  the 20 control mutants (95%). Mutant 10 holds ``u_br_buf01``'s memory enable
  high, and 12 and 15 change the enables of two macros during BIST; none of the
  three changes what the ports see, and the testbench may not look inside the
  design. Mutant 28 stops the BIST recording its first failing macro and address,
  which shows only with a faulty memory, and the testbench has none. The control
  survivor 109 holds ``u_power``'s profile port enable high. No test was added for
  them, and they were not run against the netlist BIST check, which uses a
  faulty memory model.
