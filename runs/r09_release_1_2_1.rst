r09: metal revision 1, release 1.2.1
====================================

``make signoff`` ran on a fresh clone of main at commit 6ce8e42, with ``build/``
linked to an empty folder and an empty environment. It rebuilt the release 1.2
base from synthesis to the timing ECO and its views, signed it off as
``rbd_top`` and ran the base check, then made the patched copy, its synthesis,
the fix stage and the fixed layout's views, signed those off as
``rbd_top_eco1`` and ran every own check on the fixed layout. Layout ran on
eight threads, synthesis, equivalence and the netlist simulations on four.

The base's sign-off ended in SIGNOFF PASS, and its layout is byte for byte the
one of run r08. The fix's sign-off passed 31 checks and failed one, ``record``:
``runs/signoff.csv`` lacked the goal figure ``pass_lane_cycles``, which the first
``--record`` run had left out because it did not run the goals. Commit 640fb9e
adds it from a ``--record --only bench,frozen,goals`` run on the same layout. On
that commit both release runs, ``signoff run signoff/rbd_top.toml --release`` and
``signoff run signoff/rbd_top_eco1.toml --release``, ended in SIGNOFF PASS with
nothing open. Every own check passed.

.. image:: r09_patch.png
   :width: 600

.. image:: r09_patch_zoom.png
   :width: 600

The pictures mark the patch's nets and its twelve spare cells on the fixed
layout, over the whole die and in the south band, where the flag's flop
(``spare_010``, east) and the register file's cluster (``spare_007``, west) are
joined by the two 430 um nets on Metal5.

How the patch was found
-----------------------

The nets were found by simulating the base netlist and matching each net with
the terms of the new RTL (section Metal revision 1 of the specification). A
first plan moved the range check's input on ``_044334_``. The fix stage ran, and
equivalence of the edited netlist with the patched RTL's synthesis failed at
``apb_pslverr``, with ``_061908_`` named as the gate that could mend it:

.. code-block:: text

   Found difference for PO: apb_pslverr (index 0)
   diagnosis: suspect: _061909_ (sg13g2_inv_1) net _019678_; a change here can mend all
   diagnosis: suspect: _061908_ (sg13g2_a22oi_1) net _019677_
   Verdict: NOT-EQUIVALENT (exit 1)

Synthesis had shared ``_044334_`` with another register's check, the case of
finding C5. The range now moves at ``_061908_``'s A2, whose term is ANDed with
the FLAGS index, to the existing OR of held_high and held_data[7:5], and the
edited netlist was proved equal. The routed fix needed no repeater and no hold
cell: every path through it has at least +2.08 ns of setup and +0.24 ns of hold
slack.

Release 1.2 against release 1.2.1
---------------------------------

Figures from the two sign-off runs (r08's and r09's report) and the own checks.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (r08)
     - Release 1.2.1 (r09)
   * - Setup, func and mbist, slow
     - +0.273 ns
     - +0.273 ns
   * - Setup, func and mbist, typical and fast
     - +1.838, +2.288 ns
     - +1.837, +2.288 ns
   * - Setup, shift, slow
     - +2.439 ns
     - +2.439 ns
   * - Hold, every mode, fast
     - +0.150 ns
     - +0.150 ns
   * - Worst path through the patch
     - none
     - setup +2.082 ns (held_address[7] to the flag's D, func slow), hold +0.240
       ns (from the flag's Q, func fast)
   * - Cells added, removed, moved, resized
     - none
     - 0, 0, 0, 0 (sign-off's [frozen] figures)
   * - Spare cells
     - 1,695 free in 113 clusters
     - 12 taken, 1,683 free; farthest row site 132.2 um from a free one
   * - Nets rerouted
     - none
     - 30 (10 new, 13 base nets, 7 tie nets): 3,143 um routed in place of 1,622 um
   * - Masks changed
     - none
     - Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5
   * - Untouched nets, wiring identical
     - none
     - 60,722 of 60,722 (``make wire-compare``)
   * - Base check against the release 1.2 record
     - pass
     - pass, on the rebuilt base and on the fixed layout
   * - Wire length, vias
     - 3,942,556 um, 457,311
     - 3,944,077 um, 457,379
   * - Power, cancellation window
     - 40.08 mW
     - 40.09 mW (sign-off); 40.0 mW in the IR maps
   * - IR drop at 1.25 times, cancellation, shift, correlation pass
     - 0.76%, 0.48%, 0.99%
     - 0.76%, 0.48%, 0.99%
   * - Current density, worst ratio
     - 0.392 VDD, 0.373 VSS (Metal1 joins)
     - 0.392 VDD, 0.373 VSS
   * - Clock insertion and skew, clk
     - 2.633 ns, 0.368 ns
     - 2.633 ns, 0.368 ns
   * - Macro clock lead
     - 0.196 to 0.357 ns
     - 0.196 to 0.357 ns
   * - apb_clk mean arrival, slow
     - 1.3906 ns
     - 1.3907 ns
   * - Hold buffers
     - 3.49%
     - 3.49%
   * - Chains
     - 325 to 326 flops
     - 325 to 326 flops, ``spare_010_flop`` functional at chain 12, position 254
   * - Synthesized cells (files.synth)
     - 47,435
     - 47,467, the patched copy with the base's script
   * - Mutants, coverage
     - 93.3%, 100%; 98.79% lines, 97.55% branches
     - 93.3%, 100%; 98.79% lines, 97.55% branches
   * - ID
     - 0x5242_3006
     - 0x5242_3106

The new wiring adds 0.3 pF of wire capacitance at the slow corner, which moves
the apb_clk arrival by 0.15 ps through coupling in the south band. No other
timing figure moved by more than 0.2 ps.

``runs/r09_timing.rst`` has setup and hold by mode and corner,
``runs/r09_paths.rst`` the worst paths, and ``runs/r09_patch_paths.rst`` the
slack through each net of the patch by mode and corner, with the drivers' slew
and load.

Wall time by step
-----------------

From ``build/signoff_steps.txt``.

.. code-block:: text

   synth                      65 s  exit 0
   floorplan                  12 s  exit 0
   place                      44 s  exit 0
   cts                        24 s  exit 0
   route                      31 s  exit 0
   gds                        31 s  exit 0
   eco                        21 s  exit 0
   handoff-views              27 s  exit 0
   eco1-copy                   1 s  exit 0
   eco1-synth                 62 s  exit 0
   eco1-fix                   21 s  exit 0
   eco1-views                 36 s  exit 0
   signoff-run              1837 s  exit 0
   base-check                 72 s  exit 0
   eco1-signoff-run         1728 s  exit 2
   eco1-layout-check           9 s  exit 0
   eco1-views-check            1 s  exit 0
   eco1-scan-sim-final         5 s  exit 0
   eco1-xprop-final            5 s  exit 0
   eco1-bist-sim-final         7 s  exit 0
   eco1-clock-report           5 s  exit 0
   eco1-hold-share             1 s  exit 0
   eco1-cancel-activity      393 s  exit 0
   eco1-shift-activity        17 s  exit 0
   eco1-pass-activity         90 s  exit 0
   eco1-ir-maps              542 s  exit 0
   eco1-current-density       12 s  exit 0
   eco1-decap-report           1 s  exit 0
   eco1-base-check            78 s  exit 0
   eco1-checks-bad           703 s  exit 0
   eco1-scan-chains-bad       10 s  exit 0
   eco1-handoff               30 s  exit 0
   wire-compare               11 s  exit 0
   wire-compare-bad           28 s  exit 0
   mask-changes              219 s  exit 0
   mask-changes-bad          265 s  exit 0
   eco1-patch-paths          130 s  exit 0
   eco1-patch-paths-bad        2 s  exit 0

What was not checked
--------------------

The patch's choice of nets rests on the equivalence proofs (the flow's before
routing, and sign-off's ``equiv`` and ``rtl`` on the fixed layout) and on the
bench. The same-cycle event and clear case in the bench finds the cycle by a
sweep of offsets and assumes that a read and a write started on the same edge
are taken in the same clk cycle. Sign-off's [frozen] layer list cannot hold
Metal1, because it counts Via1 shapes on that layer; the GDS comparison shows
Metal1 unchanged.
