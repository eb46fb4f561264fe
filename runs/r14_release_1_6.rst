r14: release 1.6, base revision 5 with the register crossing mended
===================================================================

``make signoff`` ran on a fresh clone of main at commit 2ffb079, with ``build/``
linked to an empty folder and an empty ``HOME``. It built base revision 5 from
synthesis, at 6.666 ns, to the timing ECO and its views, ran the sign-off of both
grades side by side, the fault grade and the property checks in a second
background group beside them, and every other own check once, in 140 minutes
(15:49 to 18:10 by the machine's clock). CI ran on another clone of the same
commit beside its first 21 minutes, which slowed both. Layout ran on eight
threads, synthesis, equivalence and the netlist simulations on four, the fault
grade on six jobs. Both sign-off runs ended in SIGNOFF PASS with 30 checks each,
every own check passed, and ``make signoff`` exited 0. The clone's base check
found its layout equal to the committed base record, which was written from the
working checkout's build, so both builds made the same layout. ``signoff run
signoff/rbd_top.toml --release`` and ``signoff run signoff/rbd_top_150.toml
--release`` then passed side by side on the same build with nothing pending, in
17 minutes (SIGNOFF PASS, 30 passed each; lock, frozen, levels and faults not
applicable).

``runs/signoff.csv`` was written before the clone was made, by a whole
``--record`` run of each configuration on the same layout (140 MHz in the working
checkout: SIGNOFF PASS, 30 passed; 150 MHz in a copy of the working checkout, since
the two runs rewrite the file when they end: SIGNOFF PASS, 29 passed, lock not
applicable there). The 150 MHz rows were then taken into the working checkout's
file, and the clone's record checks passed against it.

.. image:: r14_layout.png
   :width: 600

The outline is release 1.4's, 2,061.99 by 1,374.66 um, with the six 256x48 macros
in the west column and the four 256x32 macros in the east column. The picture is
drawn from the layout of the working checkout's build, which the clone's base check
found equal to the committed base record.

What changed and why
--------------------

A core reset could change the response error bit on the ``apb_clk`` edge where
the APB half loads ``apb_pready``, ``apb_pslverr`` and all 32 bits of
``apb_prdata`` from it (finding G1). The core half's ``response_error`` was reset
asynchronously by the core reset, and the APB half samples it without a
synchronizer, on the rule that it holds still while the acknowledge is high. Each
of the 33 flops could then decide on its own, so a master could take OKAY with
part of the word cleared, PSLVERR with data, or a metastable PSLVERR.

* The error bit is kept out of reset like the read word and loads only when the
  core executes a request. No reset changes the response while the APB half can
  sample it.
* With that alone, a core reset that raises the acknowledge of a request the
  core never executed would let the slave take the previous access's response
  with OKAY, if the acknowledge's synchronizer resolved one edge before the one
  that carries the core reset into the APB half (finding G3). The slave now takes
  the response one ``apb_clk`` edge after the synchronized acknowledge
  (``acknowledge_seen``) and ends a request that is still out when it sees the
  core reset with PSLVERR and 0. Both paths from ``rst_n`` are a reset
  synchronizer's clear and buffers: at the slow corner of this layout 4.42 ns to
  the acknowledge synchronizer and 1.37 ns to ``u_core_alive_sync``, with the
  clear arcs timed (OpenROAD, ``sta_preset_clear_arcs_enabled``), far inside one
  20 ns ``apb_clk`` period.
* The held address, direction and data loaded on a gate of ``request`` and
  ``acknowledge_synced``, which the APB reset moves at once in opposite directions
  (finding G2). They now load on ``held_open``, one register that the APB reset
  clears and that is high only before an edge at which no request is out and the
  acknowledge was seen low.
* An access goes to the core one ``apb_clk`` edge later from an idle slave and
  completes one edge later. The four patterns after BIST take 376,903 ``clk``
  cycles in place of 364,421.
* ``ID[15:12]`` becomes 5: ``ID`` reads 0x5242_5006 at six lanes.

Tests, each seen to fail on the fault it is for:

* The sign-off bench's run ``apb`` sweeps a core reset over a read of ``ID`` in
  1.1 ns steps and accepts only the whole word with OKAY or PSLVERR with 0.
* The RTL probe bench runs ``apb`` as well, with three checks: the response does
  not change while the request is out and the synchronized acknowledge is high;
  an access that the core did not execute never ends without PSLVERR, with the
  core's view in the APB half made late by one edge at every core reset; the
  held access does not load while the slave is in reset, with the synchronized
  acknowledge held low and another address on the idle bus past the first edge
  of every APB reset. In run ``apb`` 47 core resets met a response that the APB
  half could sample, 21 met an unexecuted request, and 80 APB resets were made.
* Release 1.5's ``rbd_apb_regs.sv`` in the same probe bench failed the response
  check 25 times and the held-access check 134 times. The patches
  ``tests/cases/probe_crossing_response_reset.patch``,
  ``probe_crossing_acknowledge_stage.patch`` and ``probe_crossing_held_gate.patch``
  put each of the three faults back on the new RTL, and ``make bench-probe-bad``
  requires each to fail its check:

.. code-block:: text

   probe_crossing_acknowledge_stage: ERROR: tb/rbd_probe_tb.sv:12: probe 45253.300 ns: an access that the core did not execute ended without PSLVERR
   probe_crossing_held_gate: ERROR: tb/rbd_probe_tb.sv:12: probe 13.350 ns: the held access loaded while the APB half was in reset
   probe_crossing_response_reset: ERROR: tb/rbd_probe_tb.sv:12: probe 74071.900 ns: the response changed while the APB half could sample it

The RTL change makes a new base, so the block was laid out again with release
1.4's flow, outline and settings. The first layout needed three fixes, each in its
own commit:

* The clock tree stage stopped on group 0's gate, which the tree holds at its tap:
  the tap lay on the top edge of ``u_br_buf01``'s 4 um margin, and rounding to the
  row grid put the gate on a row that starts only beside the macro halo
  (DPL-0004). A cell placed off every row now moves to the nearest row site.
* The clock report failed: ``u_profile3``'s clock pin came out 0.461 ns ahead of
  the register mean once routed (0.34 ns after the tree), and clk's skew, with
  the macro pins counted, was 0.660 ns against 0.6 ns. The timing ECO now gives a
  macro clock pin more than 0.4 ns ahead on the routed extraction a buf_2 beside
  it before repair. One went to ``u_profile3``, which is now 0.349 ns ahead, and
  clk's skew is 0.577 ns.
* The fault list stopped on a NAND gate: the repair rebuilt ``u_br_buf23``'s
  ``test_mode`` gate as ``remap17619`` (NAND) and ``remap17620`` (inverter), and
  took ``u_rng_buf_a23``'s kept ``port_men`` net away. The list now takes NAND
  gates and finds each enable gate's gating input from ``test_mode``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 and 1.5 (r11, r12)
     - Release 1.6 (r14)
   * - Setup, func and mbist, slow, 140 MHz
     - +0.827 ns
     - +0.517 ns
   * - Setup, func and mbist, slow, 150 MHz
     - +0.366 ns
     - +0.056 ns
   * - Hold, fast
     - +0.139 ns
     - +0.126 ns (func), +0.145 ns (shift, mbist)
   * - Synthesized cells
     - 48,824
     - 48,629
   * - Cell area without fill and decap
     - 874,290 um2
     - 869,265 um2
   * - clk skew with the macro clock pins
     - 0.549 ns
     - 0.577 ns
   * - Hold buffers
     - 2.50%
     - 2.64%
   * - Cells between a bypass tap and a macro pin
     - 232 (26 delay cells)
     - 129 (12 delay cells)
   * - Patterns after BIST
     - 364,421 cycles
     - 376,903 cycles
   * - Power, sign-off, 140 and 150 MHz
     - 40.2 and 43.0 mW
     - 40.5 and 43.5 mW
   * - Static IR drop, sign-off, 140 and 150 MHz
     - 0.60% and 0.64%
     - 0.57% and 0.62%

Fault grade
-----------

The grade's table counts each fault once by cell class (the tables by macro and
by pin class count a fault in each row it touches):

.. code-block:: text

   fault list: 129 cells, 224 tie cells, 760 faults, 408 collapsed
   total  760 faults  408 collapsed  10 not activated  387 detected  1 possible  21 with reason  10 undetected
   agreement of the RTL and netlist verdicts: 376 of 376
   wall time 2825 s (RTL part 1729 s) at 6 jobs
   fault grade: PASS

Release 1.5's grade had 1,172 faults and 524 collapsed for 232 cells. The 21
faults with a reason are in the same roles as release 1.5's 24 (the ten gating
inputs at 1, the ``A_MEN`` gates and ``port_men`` buffer of ``u_br_buf01``,
``u_br_buf23`` and ``u_profile3``, ``A_REN`` at 1 of ``u_br_buf01`` and
``u_rng_buf_a23``, and ``u_rng_buf_a01``'s ``A_WEN`` at 1, possibly detected).
Release 1.5's ``A_REN`` cells of ``u_profile0``, ``u_profile1`` and
``u_rng_buf_b01`` have no counterpart between a tap and a pin here. Six undetected
faults fail the wrappers' assertion on ``A_BIST_EN`` changes in their RTL runs:
the inputs and outputs that hold the enable gates of ``u_br_buf01``,
``u_br_buf23`` and ``u_profile3`` at 1 (``_044112_``, ``remap17619``,
``_044093_``). ``fault-grade-unknown-bad``, ``fault-grade-rule-bad`` and
``fault-grade-bad`` failed as they must, and so passed.

Stage times of the clean checkout's ``make signoff``
----------------------------------------------------

.. code-block:: text

   synth                      76 s  exit 0
   floorplan                  16 s  exit 0
   place                      50 s  exit 0
   cts                        28 s  exit 0
   route                      45 s  exit 0
   gds                        32 s  exit 0
   eco                        37 s  exit 0
   handoff-views              44 s  exit 0
   layout-check               15 s  exit 0
   views-check                20 s  exit 0
   scan-sim-final           1367 s  exit 0
   xprop-final                 7 s  exit 0
   bist-sim-final             22 s  exit 0
   clock-report                9 s  exit 0
   hold-share                  1 s  exit 0
   cancel-activity-140       601 s  exit 0
   pass-activity-140         143 s  exit 0
   cancel-activity-150       636 s  exit 0
   fault-grade              2828 s  exit 0
   fault-grade-unknown-bad     41 s  exit 0
   pass-activity-150         119 s  exit 0
   fault-grade-rule-bad       81 s  exit 0
   shift-activity             25 s  exit 0
   signoff-run              2995 s  exit 0
   formal-thresholds         132 s  exit 0
   formal-thresholds-bad     301 s  exit 0
   ir-maps-140               987 s  exit 0
   formal-mutants           1176 s  exit 0
   formal-mutants-bad          3 s  exit 0
   formal-sram-faults         21 s  exit 0
   ir-maps-150               874 s  exit 0
   decap-report                2 s  exit 0
   base-check                 94 s  exit 0
   scan-chains-bad            99 s  exit 0
   wire-compare-bad           36 s  exit 0
   mask-changes-bad          350 s  exit 0
   bench-final                30 s  exit 0
   bench-final-bad            29 s  exit 0
   current-density            15 s  exit 0
   checks-bad               2156 s  exit 0
   fault-grade-bad           203 s  exit 0
   handoff                    52 s  exit 0
   read-paths-140            108 s  exit 0
   read-paths-150             99 s  exit 0

The two sign-off runs went side by side in the background from the end of the
activity steps, and the fault grade and the property checks ran in a second
background group beside them; their lines come in the order in which they ended.

Lines from the reports
----------------------

.. code-block:: text

   PASS  crossings    13 of 13 items passed, 267 s
   PASS  bench        16 of 16 items passed, 334 s
   PASS  electrical   28 of 28 items passed, 359 s
   PASS  slack        60 of 60 items passed, 378 s
   PASS  gatesim      24 of 24 items passed, 1008 s
   PASS  mutants      2 of 2 items passed, 1233 s
   PASS  lvs          11 of 11 items passed, 1451 s
   PASS  drc          3 of 3 items passed, 2953 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS rbd_top: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS rbd_top_150: 30 passed; not applicable: lock, frozen, levels, faults

   window func clk: 2.050 ns at u_profile0.u_macro/A_CLK to 2.627 ns at u_cancel.tone_q[10]$_DFF_P_/CLK, 0.577 ns (skew limit 0.600)
   hold buffer share: 2.64% (limit 8.00%)
   scan chains: 0 flops can capture an unknown value; 129 cells between bypass taps and macro pins (12 delay cells), 224 constant pins
   SCAN BYPASS 2080 of 2080 captured data-out bits compared (416 bits in 5 captures)
   SCAN GROUPS 5215 flops clocked, 5215 in the note, 0 in another group
   base check: the rebuilt base equals the record
   heavier workload: cancel, 43.5 mW, worst drop 6.6 mV on VDD, 8.3 mV at 1.25x (limit 21.6 mV)
   fault-grade-bad: the grade without r2_set_b failed on faults that the whole list detects

The sign-off lines are the 140 MHz run's; the 150 MHz run passed the same groups.
Sign-off's figures equal those of the ``--record`` runs on the working checkout's
build, apart from the bench's time (``rtl_simulation_s`` 24.1 and 23.1 s here,
22.2 and 22.3 s there). The sign-off bench's core reset sweep of a read gave, in
run ``apb``, 173 steps at 140 MHz (the whole word 61 times, PSLVERR with 0 112
times) and 136 steps at 150 MHz (33 and 103). ``r14_timing.rst``,
``r14_timing_150.rst``, ``r14_paths.rst``, ``r14_read_paths.rst`` and
``r14_read_paths_150.rst`` were made from the clone's sign-off folders by ``make
timing-table worst-paths read-paths RUN_NAME=r14``.

The lock check was run in the working checkout, since the clone has no lock copy
beside it: the 140 MHz ``--record`` run there passed ``lock`` (2 of 2 items).

Not checked
-----------

* Release 1.5's tag was not built again; release 1.4's layout is replaced by this
  base, and tag ``v1.5`` keeps its RTL and scripts.
* The crossing's metastability is exercised in the RTL by forcing one resolution
  order at each reset, not by a timed simulation of the netlist; the sweep and the
  probes run on the RTL only.
* The paths from ``rst_n`` that the extra edge relies on are timed only in the
  check above, with clear arcs enabled; sign-off's timing does not time through a
  flop's clear, so no sign-off check holds them.
* The reasons of the grade's faults without a detection rest partly on the RTL, as
  in release 1.5: the wrappers' part is proved on four words of memory in
  functional mode, the sequencer's slot order and the readers' timing are argued,
  and the gating inputs rest on the BIST start rule, which mutant 15's proof covers
  only with ``test_mode`` low.
* The stage stamps cover the project's files and the tools' paths, not the contents
  of the installed flow or process kit.
