r06: area recovery, measured step by step
=========================================

Release 1.1 takes cells out of release 1.0 with the same function, schedule and
bench. This record holds the measurements behind each change, from main at
99500ff to 8c846c2. Synthesis counts are cells including the ten macros, from
``make synth`` or, for one unit alone, ``make unit-synth`` (the unit at the slow
corner, 0.5 ns input and 2.0 ns output budgets, the block's cell and register
rules). Placed slack is from ``make place-report`` at slow_1p08V_125C, first
on placement parasitics and then after the trial global route. Routed timing is
sign-off's, from ``signoff run --only slack,electrical`` on trial layouts.

One lane with and without the build margin
-------------------------------------------

Synthesized alone at 7.142 ns, each gate counted with the register word it
feeds (``make unit-synth UNIT=rbd_lane``):

.. list-table::
   :header-rows: 1

   * - Lane
     - Margin (ns)
     - Cells
     - Products and sums (E5, E6)
     - Table and phase ramp
     - Accumulators
   * - release 1.0, four products at E5, sums at E6
     - 2.0
     - 4,813
     - 2,952 + 284
     - 856
     - 401
   * - release 1.0
     - 0.0
     - 4,649
     - 2,803 + 282
     - 856
     - 278
   * - one tree at E5, half table
     - 2.0
     - 4,782
     - 3,303
     - 693
     - 448
   * - one tree at E5, half table
     - 1.0
     - 4,370
     - 2,911
     - 691
     - 298
   * - one tree at E5, half table
     - 0.0
     - 4,343
     - 2,881
     - 693
     - 271
   * - three products (a c, b d and (a+b)(c+d)), sums at E6
     - 0.5
     - 4,297
     - 951 + 743 + 740 + 401
     - 753
     - 340

The margin costs release 1.0's two-stage lane 150 cells and the one-tree lane
390 to 440. The stage split itself costs about 170 cells without margin. So
the rise from r01's 2,600 to 3,400 cells in the multiplier came from both, and
the one tree pays only once its margin comes down. The three-product form came
to 14 cells under the one tree alone and 150 under it in the whole block
(52,379 against 52,529), 25 cells a lane, and was not taken.

Other units alone, with 2 ns and without:

.. list-table::
   :header-rows: 1

   * - Unit
     - 2.0 ns
     - 0.0 ns
   * - ``rbd_request_decoder``
     - 4,839
     - 4,720
   * - ``rbd_peak_search``
     - 4,121
     - 3,969
   * - ``rbd_product``
     - 3,842 (4 copies)
     - 3,670
   * - ``rbd_power``
     - 3,504 (8 lanes)
     - 3,364
   * - ``rbd_cancel``
     - 3,501 (8 lanes)
     - 3,442
   * - ``rbd_sequencer``
     - 1,442
     - 1,447
   * - ``rbd_tone_input``
     - 1,146
     - 1,147

Margin steps, placed and routed
-------------------------------

Each step built the whole block and placed it in release 1.0's outline. The
lanes' worst slack is into their own data pins:

.. list-table::
   :header-rows: 1

   * - Margin on the lanes
     - Other units
     - Cells
     - Placed cells (um2)
     - Lanes placed / after global route (ns)
     - Worst after global route (ns)
   * - 1.0
     - 2.0
     - 52,819
     - 836,066
     - +0.931 / +1.034
     - +0.739
   * - 0.5
     - 2.0
     - 52,529
     - 838,086
     - +0.660 / +1.004
     - +0.523
   * - 0.0
     - 2.0
     - 52,190
     - 839,316
     - +0.571 / +0.796
     - +0.096
   * - 0.5
     - 0.5
     - 51,795
     - 829,001
     - +0.607 / +0.812
     - -0.618 (power unit), -0.357 (peak search)

With every unit at 0.5 ns the power unit's and the peak search's east-side
paths to the profile macros missed after the global route, so those two keep
2 ns with the product and cancel units. The lanes, decoder, sequencer, tone
input, result queue, register file and BIST controller came down to 0.5 ns and
then to 0 ns. Trial layouts with sign-off's timing:

.. list-table::
   :header-rows: 1

   * - Trial
     - Netlist
     - Setup (ns)
     - Hold (ns)
     - Note
   * - t1
     - lanes at 0.5 ns, release 1.0 outline
     - -0.078
     - +0.053
     - a tone select in the product unit drove a long wire at 2.06 ns slew,
       which sign-off read 0.39 ns later than the flow; the flow then kept
       edges under 1 ns (design rules in ``constraints/rbd_top.sdc``)
   * - t2
     - the same with the design rules and the ECO's hold cells
     - +0.208
     - +0.147
     - slack, electrical and clocks pass
   * - t3
     - reduced units at 0 ns
     - +0.281
     - +0.122
     - slack and electrical pass
   * - t5
     - the final netlist in the new outline
     - pass
     - pass
     - placement, grid, antenna, macros, electrical, slack, routing, clocks
       and power pass

Units
-----

Whole-block counts after each change, in the order they went in:

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
   * - release 1.0
     - 55,943
   * - lanes: one tree at E5, half table, 2 ns everywhere
     - 55,631
   * - margin by unit, 0.5 ns on the lanes and the units with placed slack
     - 52,295
   * - tone input and sequencer, sequencer shadows on clock gates
     - 51,844
   * - peak search and decoder thresholds formed serially
     - 50,333
   * - reduced units at 0 ns
     - 50,093
   * - product (three products, half table), power (one square), cancel (one sum)
     - 49,246
   * - lane accumulator and result on clock gates
     - 48,094
   * - power and peak search registers on clock gates
     - 47,567
   * - product back to four products with the half table
     - 47,690
   * - lane hypothesis and phase, cancel registers on clock gates
     - 47,445

Gating a register that loads under an enable removes its hold multiplexer,
about two cells a bit. The same change in the request decoder and in the
sequencer's record registers added cells (47,585 and 47,788 against 47,567 and
47,690), since synthesis had already shared those multiplexers, and both were
left out.

Proofs against release 1.0
--------------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - Means
     - Result
   * - lane
     - one tree, half table
     - ``make lane-pieces-equiv``: the fold for all 139 indices in both round
       kinds and the E4 to E6 arithmetic, each against release 1.0's lines
     - both equivalent, about 1 s each
   * - lane
     - the same, whole lane
     - ``make lane-equiv`` (legal-range harness)
     - undecided after 883 s
   * - lane
     - clock gates
     - ``make unit-equiv`` against fed4b61, scan_en low
     - undecided after 900 s
   * - product
     - half table
     - ``make unit-equiv`` against release 1.0
     - not equivalent for phase indices of 139 and more, which the block never
       forms; the fold over 0 to 138 has no proof of its own here
   * - power, peak search, cancel
     - clock gates
     - ``make unit-equiv`` against fed4b61, scan_en low
     - equivalent
   * - power
     - one square
     - every 24-bit operand as real and imaginary part, both RTLs side by side
     - no difference (1,398,102 rounds)
   * - cancel
     - one sum at E7
     - induction proof of both RTLs, k = 1
     - passes
   * - peak search
     - serial threshold
     - ``make threshold-equiv`` and ``make formal-thresholds`` (chain, each
       step on the RTL, schedule)
     - all pass; the first window test is exactly seven edges after the sum
   * - request decoder
     - serial threshold
     - the same
     - chain and step pass, the schedule is undecided after 25 minutes
   * - tone input, sequencer
     - shared registers, clock gates
     - ``make unit-equiv``, scan_en low for the gates
     - equivalent

Every changed unit passes the released bench with 3,351 pass cycles, and the
block's netlist is proved equal to its RTL (``make equiv``, 11 s). The
three-product form of the product unit is not used because that block proof
found no answer in 31 minutes with it.

Mutants 12 and 15
-----------------

The third attempt paired every register by name. With both sides as netlists
of the same synthesis, each mutant differs only at one point (12 at
``u_br_buf01.read_valid``, 15 at ``u_profile0``'s ``A_MEN`` and
``read_valid``), and the SRAM wrapper alone showed in which cases. Whether a
port can ever see those points is a question of reachability, and the open
tools' checks of it ended undecided. Both mutants stay survivors.

Not checked in this record: DRC and LVS of the trials, and the own checks
(IR maps, clock report, hold share), which run in the release run (r07).
