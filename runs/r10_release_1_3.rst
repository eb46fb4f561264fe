r10: base revision 4, release 1.3
=================================

``make signoff`` ran on a fresh clone of main at commit 4e709df, with ``build/``
linked to an empty folder. It built base revision 4 from synthesis to the timing
ECO and its views, signed it off and ran every own check on the layout. Layout ran
on eight threads, synthesis, equivalence and the netlist simulations on four.
Sign-off ended in SIGNOFF PASS, every own check passed, and ``signoff run
signoff/rbd_top.toml --release`` then passed on the same build with nothing
pending. ``runs/signoff.csv`` was written by a ``--record`` run on the same
layout (the DEF is byte for byte the clone's) before the clone was made, at
commit 4e709df. The clone lies outside the workspace that holds the locked
limits, so its runs mark ``lock`` not applicable; the lock copy passed in that
``--record`` run and in CI.

.. image:: r10_layout.png
   :width: 600

The layout is 2,050.65 by 1,367.10 um. The west column holds the six 256x48
macros and the east column the four 256x32 macros, each with the row of data-out
registers and bypass multiplexers along its bottom edge.

.. image:: r10_clock.png
   :width: 600

The clock nets of the same layout: the trunk from the southwest corner, the four
shift-group gates and their trees.

What changed and why
--------------------

In release 1.2 the macros took their enables from chain flops in shift and
capture, so every scan load read and wrote the arrays, and 601 captured bits had
to be masked in every pattern. Base revision 4 holds the macros in test mode and
loads each data-out register with a bypass word (specification, section Memories
in test mode). Metal revision 1's FLAGS bit 4 moved into the RTL, and ID reads
0x5242_4006.

Four things in the layout needed work on the way.

* Outline. The bypass cells would have taken release 1.2's outline to about 55%,
  so the floorplan script was run at 54% with 867,600 um2 of cells (release 1.2's
  855,733 plus the bypass). It gives 359 rows and a die of 2,803,444 um2, within
  the lock's 2,820,000. Every region, pin interval, strap, tap and spare cluster
  follows from the outline by query.
* Read path. In the first trial layout the placer put each bypass multiplexer
  beside the readers of its data-out register, the macro drove that wire through
  a buffer, and ``u_profile1`` kept only +0.086 ns of read slack (setup at the
  slow corner, from a sign-off timing run). After global placement
  ``flow/bypass_place.tcl`` now puts each bit's multiplexer, the bypass gates that
  feed only that bit and its data-out register just below the bit's output pin.
  The read slack is now +0.849 to +1.206 ns (``r10_read_paths.rst``).
* Cells between the bypass tap and a macro pin. Hold repair puts its delay cells
  on the branch to a macro input, after the fork where the bypass taps it, and
  synthesis had also left logic there. The first trial layout had 760 cells
  between tap and pin by the chain note. The wrappers now hold their functional
  inputs as kept nets that both the pin and the bypass read, and the timing ECO
  moves each tap onto the macro side of the delay cells (past inverter pairs, and
  behind an odd count through an inverter of its own), unless the pin net would
  exceed a fanout of 8 or the tap lies more than 60 um from the pin. 155 cells
  remain, 43 of them delay cells, all listed in the chain note.
* ECO margins. With the kept nets, synthesis drew the product unit's multiply
  anew, and the first full layout missed setup by 0.196 ns at sign-off
  (``u_product.sample[12]`` to ``u_product.sin_i[22]``), where the flow's own
  extraction read +0.05 ns. The ECO's setup margin went from 0.1 to 0.35 ns. A
  hold margin of 0.25 ns was tried too: it gave +0.188 ns of hold but took the
  hold buffers to 9.85% of the cell area and utilization to 56.26%, so it went
  back to 0.15 ns.

The register file's spare cluster, with the four revision ties, is now placed
after global placement at the median of ``rbd_apb_regs``'s registers (1,340.2,
35.9 um), so it became the 114th cluster and the grid no longer gives way to it.

Release 1.2.1 against release 1.3
---------------------------------

Release 1.2.1 figures are run r09's (its fixed layout, whose clock tree and
timing are release 1.2's). The shift group figures of release 1.2.1 come from
``make clock-report`` on a rebuild of commit 762c892, whose base is byte for byte
r09's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2.1 (r09)
     - Release 1.3 (r10)
   * - Die, utilization by sign-off / layout check
     - 2,027.97 x 1,351.98 um (2,741,775 um2), 54.77% / 54.61%
     - 2,050.65 x 1,367.10 um (2,803,444 um2), 54.16% / 54.01%
   * - Synthesized cells
     - 47,435 (base), 47,467 (patched copy)
     - 48,376, of which the bypass and kept nets take about 941 cells and
       13,640 um2 against release 1.2's 47,435
   * - Placed cells, cell area
     - 61,306, 855,733 um2
     - 62,565, 872,737 um2 (1,758 cells placed at the macro outputs, 416 of
       them the data-out registers)
   * - Setup, func and mbist, slow / typical / fast
     - +0.273 / +1.837 / +2.288 ns
     - +0.205 / +1.788 / +2.239 ns
   * - Setup, shift, slow / typical / fast
     - +2.439 / not listed / +6.273 ns
     - +2.325 / +4.846 / +6.248 ns
   * - Hold, func / shift / mbist, fast
     - +0.150 ns in every mode
     - +0.045 / +0.141 / +0.141 ns
   * - Hold, func, typical / slow
     - +0.281 / +0.473 ns
     - +0.070 / +0.148 ns
   * - Read path slack by macro, slow
     - +0.534 to +1.327 ns (``r08_read_paths.rst``)
     - +0.849 to +1.206 ns (``r10_read_paths.rst``)
   * - Unknown captures to mask
     - 601
     - 0 (chain note, and ``make scan-sim-final``)
   * - Cells between bypass tap and macro pin
     - no bypass
     - 155, 43 of them delay cells, 18 on the ``A_MEN`` pins with the
       ``test_mode`` gating; 224 bit-mask pins constant
   * - Power and IR at 1.25 times, cancellation window
     - 40.09 mW, 0.76%
     - 40.4 mW, 0.75%
   * - Power and IR at 1.25 times, shift
     - 26.0 mW, 0.48%, with random macro accesses
     - 23.7 mW, 0.45%, no macro access
   * - Correlation pass
     - 55.6 mW, 0.99%
     - 56.4 mW, 0.99%
   * - Worst current-density ratio
     - 0.392 VDD, 0.373 VSS (Metal1 joins)
     - 0.499 VDD, 0.556 VSS (Metal1 at the cells' pins)
   * - Chains
     - 16 of 325 to 326 flops
     - 16 of 325 to 326 flops (0.31% apart), with 114 spare flops
   * - clk insertion and skew (clock report)
     - 2.633 ns, 0.368 ns
     - 2.673 ns, 0.387 ns
   * - apb_clk insertion and skew
     - 1.417 ns, 0.026 ns
     - 1.411 ns, 0.046 ns
   * - Shift groups 0 to 3, insertion
     - 2.570, 2.633, 2.412, 2.524 ns
     - 2.673, 2.618, 2.456, 2.662 ns
   * - Shift groups 0 to 3, skew
     - 0.206, 0.332, 0.147, 0.231 ns
     - 0.221, 0.217, 0.170, 0.300 ns
   * - Clock latency and skew (sign-off)
     - 2.40 ns, 0.309 ns
     - 2.50 ns, 0.343 ns
   * - Macro clock lead
     - 0.196 to 0.357 ns
     - 0.181 to 0.374 ns
   * - Hold buffers
     - 3.49%
     - 3.40%
   * - Spare clusters, farthest row site
     - 113 clusters, 132.2 um
     - 114 clusters of 15 cells, 137.1 um
   * - Mutants, all and control
     - 93.3%, 100%
     - 96.7% (29 of 30, one equivalent), 100% (20 of 20)
   * - Coverage, lines and branches
     - 98.79%, 97.55%
     - 98.93%, 97.91%
   * - ID
     - 0x5242_3106
     - 0x5242_4006

Hold at the fast corner fell from +0.150 to +0.045 ns. The worst hold path is a
macro data pin (``u_power.profile_din[20]`` to ``u_profile3`` ``A_DIN[20]``),
which the timing ECO repairs with a 0.15 ns margin on the flow's own extraction.
It meets the specification, and the attempt at a wider margin is described
above. The SRAM data pins are back within 2% of the period (0.143 ns), where
release 1.2 had +0.181 ns. The APB inputs (+0.575 ns) and ``scan_en``
(+1.097 ns) stay past 2% (``r10_paths.rst``). The current density rose because the grid is the same over a larger die
with more cells per rail segment. ``r10_timing.rst`` has setup and hold by mode
and corner, and ``r10_paths.rst`` the worst paths.

Lines from the reports
----------------------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 47 s
   PASS  electrical   28 of 28 items passed, 154 s
   PASS  slack        60 of 60 items passed, 157 s
   PASS  gatesim      24 of 24 items passed, 319 s
   PASS  mutants      2 of 2 items passed, 353 s
   PASS  ir           2 of 2 items passed, 551 s
   PASS  lvs          11 of 11 items passed, 637 s
   PASS  drc          3 of 3 items passed, 1727 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS rbd_top: 30 passed; not applicable: lock, frozen, levels, faults

   scan chains: 0 flops can capture an unknown value; 155 cells between bypass taps and macro pins (43 delay cells), 224 constant pins
   SCAN UNKNOWN 0 captured bits in all
   bypass taps: 305 tap loads moved onto the macro side of the delay, 3 of them through an inverter of their own, 64 pins left by the fanout or distance guard, 932 functional macro pins seen
   hold buffer share: 3.40% (limit 8.00%)

Wall time by step
-----------------

From ``build/signoff_steps.txt``.

.. code-block:: text

   synth                      50 s  exit 0
   floorplan                  12 s  exit 0
   place                      37 s  exit 0
   cts                        26 s  exit 0
   route                      28 s  exit 0
   gds                        32 s  exit 0
   eco                        22 s  exit 0
   handoff-views              30 s  exit 0
   signoff-run              1734 s  exit 0
   layout-check               11 s  exit 0
   views-check                 1 s  exit 0
   scan-sim-final              6 s  exit 0
   xprop-final                 5 s  exit 0
   bist-sim-final              9 s  exit 0
   clock-report                6 s  exit 0
   hold-share                  0 s  exit 0
   cancel-activity           350 s  exit 0
   shift-activity             16 s  exit 0
   pass-activity             104 s  exit 0
   ir-maps                   472 s  exit 0
   current-density             8 s  exit 0
   decap-report                1 s  exit 0
   base-check                 70 s  exit 0
   checks-bad                853 s  exit 0
   scan-chains-bad            81 s  exit 0
   handoff                    54 s  exit 0
   read-paths                 91 s  exit 0
   wire-compare-bad           29 s  exit 0
   mask-changes-bad          279 s  exit 0

What was not checked
--------------------

* The signoff bench cannot see the bypass words, since it may not reach inside the
  design. Sign-off's mutant draw left one survivor there (mutant 13,
  ``u_power.profile_din[9]`` stuck at 0 in ``bypass[9] ^ port_ren`` of
  ``u_profile1``). The RTL probe bench checks every bypass word and catches it
  (bad case ``probe_bypass_data_fold`` in ``make bench-probe-bad``), but it runs
  outside sign-off.
* The functional patterns after BIST reach ranging set A only, so set B's
  functional port, with its ``A_MEN`` gating and the cells between its taps and
  pins, is left without a test.
* The 155 cells between tap and pin are seen by neither scan nor BIST.
* The macros' contents after a core reset during BIST are undefined by design;
  the bench sets the memory model's rule aside for that one edge.
