r11: release 1.4, the 150 MHz speed grade of base revision 4
============================================================

``make signoff`` ran on a fresh clone of main at commit 2ce4b56, with ``build/``
linked to an empty folder. It built base revision 4 from synthesis, at 6.666 ns,
to the timing ECO and its views, ran the sign-off of both grades side by side
(``signoff/rbd_top.toml`` at 140 MHz and ``signoff/rbd_top_150.toml`` at
150 MHz) and every own check once, in 88 minutes. Layout ran on eight threads,
synthesis, equivalence and the netlist simulations on four. Both sign-off runs
ended in SIGNOFF PASS, every own check passed, and ``signoff run
signoff/rbd_top.toml --release`` and ``signoff run signoff/rbd_top_150.toml
--release`` then passed on the same build with nothing pending.
``runs/signoff.csv`` was written before the clone was made, by a whole
``--record`` run of each configuration on the same layout (the clone's DEF is
byte for byte the same), and the clone's record checks passed against it. The
clone lies outside the workspace that holds the locked limits, so its runs mark
``lock`` not applicable; the lock copy passed in the ``--record`` runs and in CI.
A release run of the 150 MHz configuration in the working checkout, started
beside the clone's two release runs and CI, was stopped when the machine ran out
of memory (47 GB) in its DRC, and was started again alone.
``r11_timing.rst``, ``r11_timing_150.rst``, ``r11_paths.rst``, the read-path
tables and ``r11_rc_calibration.rst``'s last table were made from the
``--record`` runs' folders.

.. image:: r11_layout.png
   :width: 600

The layout is 2,061.99 by 1,374.66 um (361 rows). The west column holds the six
256x48 macros and the east column the four 256x32 macros, each with its row of
data-out registers and bypass multiplexers along its bottom edge.

.. image:: r11_clock.png
   :width: 600

The clock nets of the same layout: the trunk from the southwest corner, the four
shift-group gates at their taps and their trees.

What changed and why
--------------------

Release 1.4 is base revision 4's RTL, unchanged, in a new layout built against
150 MHz, so that its parts serve a 150 MHz grade beside the requirements' 140 MHz
(specification, section Speed grades). Two sign-off configurations judge the one
layout: ``signoff/rbd_top.toml`` at 140 MHz and ``signoff/rbd_top_150.toml`` at
150 MHz. The constraints take the core period and setup uncertainty as values from
each configuration, synthesis and the layout flow run at 6.666 ns.

Each step toward 150 MHz, what limited it and what was done (setup at slow and hold
at fast by sign-off's timing groups, ``--only slack,electrical``, at 150 MHz unless
named; the first five are trial layouts of this run record):

* First layout at 150 MHz, in release 1.3's outline and with release 1.3's ECO
  (the flow's nominal extraction, margins 0.35 and 0.15 ns). Synthesis at 6.666 ns
  with the same 2 ns build margin gave 48,834 cells, and the product unit's
  multiply, release 1.3's worst path class, no longer limited: the worst setup
  paths were the peak search's ``current_slot`` to ``total[38]`` (+0.265 ns), a
  lane's rounding (+0.329 ns) and the window-maximum clock gate's enable
  (+0.377 ns). Hold +0.091 ns, under the +0.10 ns asked for. Cell area 883,567 um2,
  54.40% in release 1.3's outline.
* Outline at 54% for that cell area (``flow/floorplan.py``, 883,600 um2, 361 rows)
  and the ECO on the extraction calibrated by corner (``r11_rc_calibration.rst``,
  margins 0.10 and 0.12 ns): setup +0.306 ns, hold +0.067 ns at a macro data pin
  (``u_power.profile_din[30]`` to ``u_profile2`` ``A_DIN[30]``, with 5.65 ns of
  setup to spare), which the ECO's repair had left.
* A delay cell at each macro input still under the hold margin after repair
  (``flow/eco_macro_hold.tcl``): hold +0.122 ns, setup +0.311 ns, hold buffers
  3.20%.
* The hold study of release 1.3's buffers (``r11_hold_buffers.rst``) found the
  cause: the bypass taps moved after repair take their wire off a macro pin's stem
  and make the pin faster than repair timed it. The taps now move before repair as
  well, and the ECO's own delay cells follow its hold margin. On this layout that
  left +0.084 ns at ``u_profile1`` ``A_DIN[21]``, which the ECO had timed on
  estimated wires.
* A second ECO round on the routed extraction for macro inputs under the margin:
  hold +0.127 ns, setup +0.314 ns, hold buffers 2.68%. A whole sign-off of both
  grades passed on this layout, but the clock report (with the macro clock pins
  counted in clk's skew, finding E2) failed: clk's window was 0.705 ns, and the
  test clock mux lay 409 um from group 3's gate. The tree builder had moved group
  3's gate 310 um from its tap, which made group 3's tree 0.3 ns late.
* The shift-group gates are held at their taps through the tree builder
  (``flow/clock_tree.tcl``). This is release 1.4's layout: clk's window 0.549 ns
  with the macros, setup +0.366 ns at 150 MHz and +0.827 ns at 140 MHz, hold
  +0.139 ns at fast in every mode, hold buffers 2.50%.

The worst setup paths at 150 MHz are now a lane's phase ramp to its rounding
(``g_lane[4].u_lane.ramp_cos[2]`` to ``rounded_re[6]``, +0.366 ns) and, from
0.055 ns behind, more of the same in lanes 1, 2, 4 and 5, with one read path
(``u_rng_buf_b23``, +0.427 ns) among the ten worst; the product unit's multiply
and the window-maximum clock gate enable are not among them (``r11_paths.rst``). No earlier launch, later capture or smaller macro lead was
needed (finding E2): the ``code_*`` and ``sample`` registers keep the tree's own
arrivals.

Release 1.3 against release 1.4
-------------------------------

Release 1.3's figures are run r10's, timed at 140 MHz only; release 1.4's are
this run's, with both grades on the one layout. Setup and hold by mode and corner
are in ``r11_timing.rst`` (140 MHz) and ``r11_timing_150.rst`` (150 MHz).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.3 (r10), 140 MHz
     - Release 1.4 (r11), 140 MHz
     - Release 1.4 (r11), 150 MHz
   * - Setup, func and mbist, slow / fast
     - +0.205 / +2.239 ns
     - +0.827 / +2.173 ns
     - +0.366 / +1.712 ns
   * - Setup, shift, slow / fast
     - +2.325 / +6.248 ns
     - +2.809 / +6.457 ns
     - the same (the tester's clock)
   * - Hold, func / shift / mbist, fast
     - +0.045 / +0.141 / +0.141 ns
     - +0.139 ns in every mode
     - the same
   * - Hold, func, slow
     - +0.148 ns
     - +0.339 ns
     - the same
   * - Read path slack by macro, slow
     - +0.849 to +1.206 ns
     - +0.888 to +1.196 ns (``r11_read_paths.rst``)
     - +0.427 to +0.735 ns (``r11_read_paths_150.rst``)
   * - Die, utilization by sign-off / layout check
     - 2,050.65 x 1,367.10 um (2,803,444 um2), 54.16% / 54.01%
     - 2,061.99 x 1,374.66 um (2,834,540 um2), 53.62% / 53.47%
     - same layout
   * - Synthesized cells
     - 48,376 (built at 7.142 ns)
     - 48,824 by unit, 48,834 with ties and macros (built at 6.666 ns)
     - same netlist
   * - Placed cells, cell area
     - 62,565, 872,737 um2
     - 62,767, 874,290 um2
     - same layout
   * - Hold buffers
     - 3.40%
     - 2.50%
     - same layout
   * - clk insertion, window with the macro clock pins
     - 2.673 ns, 0.559 ns (0.387 ns over the registers alone)
     - 2.617 ns, 0.549 ns
     - same tree
   * - apb_clk insertion and skew
     - 1.411 ns, 0.046 ns
     - 1.437 ns, 0.064 ns
     - same tree
   * - Shift groups 0 to 3, insertion
     - 2.673, 2.618, 2.456, 2.662 ns
     - 2.579, 2.617, 2.522, 2.578 ns
     - same tree
   * - Shift groups 0 to 3, skew
     - 0.221, 0.217, 0.170, 0.300 ns
     - 0.189, 0.245, 0.322, 0.255 ns
     - same tree
   * - Macro clock lead
     - 0.181 to 0.374 ns
     - 0.171 to 0.368 ns
     - same tree
   * - Power, cancellation window / shift / correlation pass
     - 40.4 / 23.7 / 56.4 mW
     - 40.2 / 23.4 / 56.4 mW
     - 43.1 / 23.4 / 60.5 mW
   * - IR at 1.25 times, cancellation / shift / correlation pass
     - 0.75% / 0.45% / 0.99%
     - 0.75% / 0.44% / 1.00%
     - 0.81% / 0.44% / 1.07%
   * - Power and IR by sign-off
     - 40.4 mW, 0.60%
     - 40.19 mW, 0.60%
     - 43.04 mW, 0.64%
   * - Worst current-density ratio at 1.25 times
     - 0.56 (Metal1 at the cells' pins)
     - judged at 150 MHz
     - 0.49 (Metal1 joins), 0.07 on TopMetal2
   * - Chains
     - 16 of 325 to 326 flops
     - 16 of 325 to 326 flops (0.31% apart)
     - same
   * - Cells between bypass tap and macro pin
     - 155 (43 delay cells)
     - 232 (26 delay cells)
     - same layout
   * - Spare clusters, farthest row site
     - 114, 137.1 um
     - 114, 140.9 um
     - same layout
   * - Decap
     - 29,364 cells, 284,369 um2
     - 30,596 cells, 300,027 um2
     - same layout
   * - Flow against sign-off, setup gap at slow / hold gap at fast
     - +0.259 / -0.003 ns (nominal extraction)
     - see the 150 MHz column
     - -0.031 / +0.001 ns calibrated, +0.005 / -0.011 ns nominal (``r11_rc_calibration.rst``)
   * - Mutants, coverage
     - 96.7%, 100%; 98.93%, 97.91%
     - the same
     - the same
   * - ID
     - 0x5242_4006
     - 0x5242_4006
     - the same

The SRAM data pins hold +0.146 ns at fast, the APB inputs +0.585 ns and
``scan_en`` +1.129 ns, all three past 2% of their periods (``r11_paths.rst``).
The cells between a bypass tap and a macro pin rose from 155 to 232: the hold
study's change moves the taps before repair as well, and the ECO's second round
puts its delay cells at the pins after the taps have moved, where the chain note
counts them.

Stage times of the clean checkout's ``make signoff``
----------------------------------------------------

.. code-block:: text

   synth                      61 s  exit 0
   floorplan                  12 s  exit 0
   place                      43 s  exit 0
   cts                        28 s  exit 0
   route                      55 s  exit 0
   gds                        30 s  exit 0
   eco                        25 s  exit 0
   handoff-views              37 s  exit 0
   layout-check               21 s  exit 0
   views-check                14 s  exit 0
   scan-sim-final             21 s  exit 0
   xprop-final                13 s  exit 0
   bist-sim-final             28 s  exit 0
   clock-report                8 s  exit 0
   hold-share                  1 s  exit 0
   cancel-activity-140       972 s  exit 0
   pass-activity-140          95 s  exit 0
   cancel-activity-150       373 s  exit 0
   pass-activity-150          81 s  exit 0
   shift-activity             18 s  exit 0
   ir-maps-140               484 s  exit 0
   ir-maps-150               525 s  exit 0
   decap-report                1 s  exit 0
   base-check                 76 s  exit 0
   scan-chains-bad            71 s  exit 0
   wire-compare-bad           26 s  exit 0
   mask-changes-bad          241 s  exit 0
   current-density            11 s  exit 0
   checks-bad               1691 s  exit 0
   handoff                    60 s  exit 0
   read-paths-140             90 s  exit 0
   read-paths-150             82 s  exit 0

The two sign-off runs went side by side in the background while the own checks
of the layout ran; their step, ``signoff-run``, took 2,014 s. Its line went to
``build/signoff_run.out`` and not to ``build/signoff_steps.txt``, because the
recipe redirects the timing line with the run's output. The activity and IR
steps ran slower beside the sign-off runs than alone (``cancel-activity-140``
972 s against 373 s for the 150 MHz run that followed it).

Lines from the reports
----------------------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 69 s
   PASS  electrical   28 of 28 items passed, 264 s
   PASS  slack        60 of 60 items passed, 267 s
   PASS  gatesim      24 of 24 items passed, 513 s
   PASS  mutants      2 of 2 items passed, 644 s
   PASS  lvs          11 of 11 items passed, 857 s
   PASS  ir           2 of 2 items passed, 881 s
   PASS  drc          3 of 3 items passed, 2007 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS rbd_top_150: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS rbd_top: 30 passed; not applicable: lock, frozen, levels, faults

   window func clk: 2.067 ns at u_profile0.u_macro/A_CLK to 2.617 ns at u_mbist.gen_collar[7].u_collar.fail$_DFF_PP0_/CLK, 0.549 ns (skew limit 0.600)
   hold buffer share: 2.50% (limit 8.00%)
   scan chains: 0 flops can capture an unknown value; 232 cells between bypass taps and macro pins (26 delay cells), 224 constant pins
   SCAN UNKNOWN 0 captured bits in all
   base check: the rebuilt base equals the record
   heavier workload: cancel, 43.1 mW, worst drop 7.0 mV on VDD, 8.7 mV at 1.25x (limit 21.6 mV)
   current density: PASS
