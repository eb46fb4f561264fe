r12: release 1.5, the test program of base revision 4
=====================================================

``make signoff`` ran on a fresh clone of main at commit 39ad097, with ``build/``
linked to an empty folder and an empty ``HOME``. It built base revision 4 from
synthesis, at 6.666 ns, to the timing ECO and its views, ran the sign-off of both
grades side by side (``signoff/rbd_top.toml`` at 140 MHz and
``signoff/rbd_top_150.toml`` at 150 MHz), the fault grade and the property checks
in a second background group beside them, and every other own check once, in
95 minutes (01:50 to 03:26 by the machine's clock). Layout ran on eight threads,
synthesis, equivalence and the netlist simulations on four, the fault grade on six
jobs. Both sign-off runs ended in SIGNOFF PASS with 30 checks each, every own check
passed, the fault grade and the property checks among them, and ``make signoff``
exited 0. ``signoff run signoff/rbd_top.toml
--release`` and ``signoff run signoff/rbd_top_150.toml --release`` then passed on
the same build with nothing pending (SIGNOFF PASS, 30 passed each).

``runs/signoff.csv`` was written before the clone was made, by a whole ``--record``
run of each configuration on the same layout in the working checkout (140 MHz:
SIGNOFF PASS, 30 passed, 1,972 s; 150 MHz: SIGNOFF PASS, 30 passed, 1,654 s). It
came out the same as release 1.4's, byte for byte, since the layout is the same,
and the clone's record checks passed against it. The clone lies outside the
workspace that holds the locked limits, so its runs mark ``lock`` not applicable;
the lock copy passed in the ``--record`` runs and in lock-only runs in the
working checkout (below). The timing and read-path tables of
this record were made from the clone's sign-off folders.

.. image:: r12_layout.png
   :width: 600

The layout is release 1.4's (run r11): 2,061.99 by 1,374.66 um, the six 256x48
macros in the west column and the four 256x32 macros in the east column. The
picture is drawn from the clone's final DEF.

What changed and why
--------------------

Release 1.5 changes no cell, wire or ``ID`` bit. ``rtl/`` equals release 1.4's, and
the layout rebuilt from the checkout equals release 1.4's base record (``make
base-check``). What changed is the block's test program and its checks, the hand-off
models and the flow's make, after the plan of the architecture's section "Release
1.5: the test program of base revision 4" and its review findings F1 to F5 (design
review, section "Release 1.5 test program of base revision 4"). A chip team would
have rejected release 1.4's test program on these counts: 232 cells between a bypass
tap and a macro pin and 224 tied bit-mask pins that neither scan nor BIST sees;
functional patterns after BIST that never reached ranging set B and were not
fault-graded; a capture check that looked for unknowns but not for wrong values; a
group check that learned its groups; mutants 12 and 15 and the request decoder's
threshold proof open since release 1.0.

* Functional patterns after BIST. The tester's program is a core reset and a BIST
  run before each of four patterns, compared by transactions: records in order on
  the result handshake and read data on completed APB reads, with the patterns
  waiting on ``tone_ready`` and ``apb_pready`` (finding F5). The new case
  ``r2_set_b`` sends a second ranging opportunity while the first is processed,
  so that ``u_rng_buf_b01`` and ``u_rng_buf_b23`` are written and read through
  their functional port, with codes chosen so that every stored profile bit
  reaches a record at 0 and at 1 (``model/stuck_bits.py``, ``make stuck-bits``,
  and its bad case without ``r2_set_b``). The sign-off bench plays it in its run
  ``bist``, after the March, inside its twelve runs.
* Fault grade (findings F2 to F4). ``scripts/fault_list.py`` takes the 232 cells
  from the chain note, each pin stuck at 0 and at 1, collapsed through buffers,
  inverters and delay cells, and adds the 224 tie cells of the constant ``A_BM``
  pins, each stuck opposite its tie. ``scripts/fault_grade.py`` records each
  macro's pin values in the fault-free run, drops faults never activated on a
  sampling edge, runs each activated fault on the final netlist with the cell pin
  forced, only on the patterns that use its macro, and stops at the first
  differing transaction; the faults that equal a held macro pin run on the RTL
  with the pins forced beside it, and the two verdicts are compared. Every run
  starts from a core reset and a BIST run, so the arrays and data-out registers
  hold the March's last zeros, as on the tester. A difference against an unknown
  value counts as possibly detected, apart from detected. The reasons of the
  faults that no functional operation detects are in
  ``tests/cases/fault_reasons.txt`` (run record ``r12_fault_grade.rst``).
* Scan checks on the final netlist (finding F1). The netlist capture check
  compares every captured data-out bit with the specification's bypass word,
  computed from the wrapper's kept input nets in the same simulation just before
  that group's capture pulse, over captures whose loads set every fold term both
  ways. The netlist scan bench checks each flop's shift group against the chain
  note. The sign-off bench keeps its rule that each output bit changes on one
  group's edges, since it runs on the RTL.
* Mutants 12 and 15 and the decoder's threshold proof: a fourth attempt, split at
  the wrapper (below).
* Hand-off models and flow: the Liberty models are timed without the block's clock
  uncertainty, the layout stages are redone by the content of their inputs, and
  ``make signoff`` records the sign-off step's time with the others (run record
  ``r12_handoff_flow.rst``).

Fault grade
-----------

``make fault-grade`` ran in the second background group of ``make signoff``, at six
jobs, beside the two sign-off runs, on the clone's final netlist and chain note
(``build/reports/fault_grade.txt``). Its wall time was 2,175 s, of which the RTL
part took 1,206 s; alone at eight jobs the same grade took 942 s
(``r12_fault_grade.rst``). Every one of the 524 collapsed faults ran on the final
netlist with its cell pin forced (5,752 s of simulation), and the 476 faults that
equal held macro pins ran on the RTL with those pins forced beside it: the two
verdicts agree on 476 of 476. The other 38 collapsed faults are on hold and
load-slew buffers whose nets also reach logic besides a macro pin, which the RTL
can't stand in for; they ran on the netlist alone, on every case, and all 38 are
detected. The 10 faults found never activated also ran on the netlist, to check
that filter, and none is detected there. The fault-free netlist runs of the four
cases gave the RTL's records. The grade passed: no fault is undetected without a
written reason.

.. list-table:: Fault grade of the patterns after BIST, run r12, by cell class (each fault once)
   :header-rows: 1

   * - Cell class
     - Faults
     - Collapsed
     - Not activated
     - Detected
     - Possibly detected
     - With a reason
     - Undetected
   * - and2 (``test_mode`` gates)
     - 60
     - 40
     - 10
     - 24
     - 0
     - 16
     - 6
   * - buffer
     - 580
     - 150
     - 0
     - 149
     - 0
     - 1
     - 1
   * - inverter
     - 308
     - 110
     - 0
     - 103
     - 1
     - 7
     - 6
   * - tie (``A_BM``)
     - 224
     - 224
     - 0
     - 224
     - 0
     - 0
     - 0
   * - Total
     - 1,172
     - 524
     - 10
     - 500
     - 1
     - 24
     - 13

"With a reason" counts the 10 faults that are never activated, the 13 undetected
and the 1 possibly detected, each with its written reason. By pin class the
undetected faults are eight on ``A_MEN`` and five on ``A_REN``, and the possibly
detected one is ``u_rng_buf_a01``'s ``A_WEN`` at 1; every ``A_ADDR``, ``A_DIN`` and
``A_BM`` fault is detected. By macro, ``u_profile2`` and ``u_rng_buf_b23`` have
every fault detected, and set B's ``u_rng_buf_b01`` leaves one ``A_REN`` fault
undetected with its reason.

By macro and by pin class, from ``build/reports/fault_grade.txt`` (a fault that
holds pins of several macros or pin classes counts in each of their rows, so those
totals exceed the collapsed count; ``(none)`` holds the ten gating inputs that are
never activated):

.. code-block:: text

   By macro
                           faults     collapsed not activated      detected      possible   with reason    undetected    not graded         error
   (none)                      10            10            10             0             0            10             0             0             0
   u_br_buf01                  69            59             0            55             0             4             4             0             0
   u_br_buf23                 181            71             0            67             0             4             4             0             0
   u_profile0                 369           131             0           130             0             1             1             0             0
   u_profile1                 341           123             0           122             0             1             1             0             0
   u_profile2                 233            85             0            85             0             0             0             0             0
   u_profile3                 129            59             0            57             0             2             2             0             0
   u_rng_buf_a01               61            29             0            28             1             1             0             0             0
   u_rng_buf_a23               29            13             0            12             0             1             1             0             0
   u_rng_buf_b01               53            23             0            22             0             1             1             0             0
   u_rng_buf_b23               45            19             0            19             0             0             0             0             0
   total                     1520           622            10           597             1            25            14             0             0

   By pin class
                           faults     collapsed not activated      detected      possible   with reason    undetected    not graded         error
   (none)                      10            10            10             0             0            10             0             0             0
   A_ADDR                     328            90             0            90             0             0             0             0             0
   A_BM                       284           254             0           254             0             0             0             0             0
   A_DIN                      412           106             0           106             0             0             0             0             0
   A_MEN                       78            40             0            32             0             8             8             0             0
   A_REN                       40            16             0            11             0             5             5             0             0
   A_WEN                       40            14             0            13             1             1             0             0             0
   total                     1192           530            10           506             1            24            13             0             0

``make fault-grade-bad``, the same grade without ``r2_set_b``, failed as it must:
282 faults fail that grade, 244 of them faults that the whole list detects
(182 s at six jobs, RTL runs only).

Patterns after BIST
-------------------

.. list-table:: Functional patterns after BIST, from the first register write to the last record
   :header-rows: 1

   * - Case
     - What it reaches
     - clk cycles
   * - ``r1_single``
     - one ranging opportunity in set A, profile codes of the first pass
     - 113,491
   * - ``br_single``
     - one bandwidth request through BR buffer 0/1
     - 4,077
   * - ``r2_set_b``
     - two ranging opportunities, the second in set B; set B at SCALE 2, FACTOR 24,
       NCS 7, then SCALE 3, FACTOR 32
     - 238,902
   * - ``br_pair``
     - two bandwidth requests, the second through BR buffer 2/3
     - 7,951
   * - Total
     - 58 records in ``r2_set_b`` alone
     - 364,421 (2.60 ms at 140 MHz)

Each pattern follows a core reset and a BIST run of about 2,678 ``clk`` cycles,
which the table leaves out. The grade's runs, with their reset, BIST and guard
cycles, take 376,630 cycles from the end of BIST (2,690.2 us at 140 MHz).

The sign-off bench's twelve runs, with ``r2_set_b`` in run ``bist``, took 17.4 s at 140 MHz and 16.1 s at 150 MHz in the sign-off runs and
22.1 s and 16.2 s in the release runs (sign-off's ``rtl_simulation_s``), against
the 40 s that sign-off allows them together. ``make bench-final`` ran run ``bist``
on the final netlist and passed (19 s); its bad case, the netlist with
``u_profile2`` ``A_BM[31]``'s tie flipped, failed with the expected detection
record (20 s).

Scan capture and shift groups on the final netlist
--------------------------------------------------

``make scan-sim-final`` on the clone's final netlist (860 s, niced beside the two
sign-off runs and the fault grade):

.. code-block:: text

   SCAN LOADS 4 further captures, with 107, 110, 36, 12 flops chosen; 0 term values reached by none
   SCAN CHAINS 325 to 326 flops
   SCAN MACROS checked 10 edges 30830 violations 0 accesses 0 known outputs 0 known words 0
   SCAN UNKNOWN 0 captured bits in all
   SCAN GROUPS 5213 flops clocked, 5213 in the note, 0 in another group
   SCAN BYPASS 2080 of 2080 captured data-out bits compared (416 bits in 5 captures)
   SCAN BYPASS terms at 0 and at 1: addr 196 and 204, bm 432 and 528, din 1047 and 1033, men 36 and 14, ren 14 and 36, wen 36 and 14
   SCAN BYPASS enables at one value in every capture: none
   SCAN BYPASS 302 of 302 fold terms compared at 0 and at 1
   scan-sim: PASS

Each of the 416 data-out bits was compared in each of five captures with the
specification's bypass word, computed from the wrapper's kept input nets just
before its group's capture pulse: the first capture after a random load, four after
loads chosen from the layout so that every fold term takes both values. Every one
of the 5,213 flops was clocked in the shift group that the chain note gives it.

Its bad cases ran in ``make scan-sim-bad`` within ``checks-bad``, each on a copy
made from the clone's final layout or note (``build/reports/bad/scan_wrappers``):

.. code-block:: text

   bypass held      scan-sim: FAIL, 214 unknown captured bits, such as u_rng_buf_b23.dout[0]$_DFF_P_
   gating removed   scan-sim: FAIL, macro pin check: 10 macros, 27400 clock edges, 17654 violations
   fold removed     scan-sim: FAIL, u_br_buf01: captured bits 0 differ from the bypass word of the
                    kept nets (captures 3); the expected line, and no other bit
   group changed    SCAN GROUPS 5213 flops clocked, 5213 in the note, 325 in another group
                    chain 5: 325 flops clocked in group 1, the note says group 2

The fold removed is the address term of ``u_br_buf01``'s bit 0 (cell ``_055348_``'s
input B tied to 0). With chain 5 moved to group 2 in the note, the bypass
comparison of ``u_profile2`` also fails, since its expected words are then taken
before the wrong group's pulse.

The first ``make signoff`` of this release, on a clone at be090bf, stopped at this
step: the scan bench's run reached the netlist simulations' time limit of 600 s,
niced beside both sign-off runs and the fault grade, where it takes about 93 s
alone. The limit only guards against a hang, and was raised to an hour (commit
39ad097); that run was stopped and this one started on a fresh clone.

Mutants 12 and 15 and the decoder's threshold proof
---------------------------------------------------

Three attempts came before this one and decided neither mutant: the equivalence
checker on the mutated RTL and netlist (run record r05), the two netlists with
registers paired by name and the wrapper alone with inputs held (run record r06),
and a two-copy check of the whole block and a PDR check of profile 0's interlock,
neither with an answer. The request decoder's threshold schedule had stayed
undecided: PDR ran 25 minutes with both clock phases (frame 306) and 12 minutes with
one step a cycle (frame 372) without an answer.

This attempt splits each mutant at the wrapper: an induction on the wrapper and its
mutated copy under the start interlock's condition, and a second proof from reset
that the block keeps that condition, both with helper assertions (property checks'
README, section "Mutants 12 and 15").

* Mutant 12 (``bist_ren`` stuck at 1 in ``u_br_buf01``'s ``read_valid``) is proved
  to change no output of the block under any inputs from a start of zeros, with
  ``scan_en`` and ``test_mode`` free (tasks ``unit12``, ``unit12_scan`` and
  ``interlock12``).
* Mutant 15 (``~bist_run`` stuck at 1 in ``u_profile0``'s ``macro_men``) is proved
  to change nothing at the ports while ``test_mode`` stays low (``wrapper15`` and
  ``interlock15``). With ``test_mode`` free the induction fails on a helper about
  the product pipeline, and no trace from reset was looked for; mutant 15 stays a
  survivor.
* The request decoder's threshold schedule is proved by k-induction over 16 clock
  edges: every comparison of the second sweep comes at least 71 edges after the
  multiply's launch, and its 37 steps have ended by then. A task asking for 72
  edges must not pass and does not (``make formal-thresholds-bad``).

In this run, in ``make signoff``'s second background group:

.. code-block:: text

   formal-thresholds        75 s  peak search steps 0-3, schedule, covers; request decoder
                                  step, step cover and schedule: PASS
   formal-thresholds-bad   173 s  request_decoder_schedule_far: UNKNOWN, as it must not pass
   formal-mutants          708 s  wrapper15, interlock15, unit12, unit12_cover, unit12_scan,
                                  interlock12: PASS
   formal-mutants-bad        2 s  wrapper15_open, unit12_open: FAIL (counterexample), as wanted
   formal-sram-faults       19 s  ren48, ren32, men_pin48, men_gate48: PASS;
                                  men_gate32_shared, men_gate48_every: FAIL, as wanted

What stays open: mutant 15 with ``test_mode`` free (task ``interlock15_free``, not
run by default, whose induction fails on a helper), so mutant 15 stays a listed
survivor of release 1.0's draw. Every proof starts from a state of zeros, as
sign-off's mutant rule does.

Stage times of the clean checkout's ``make signoff``
----------------------------------------------------

.. code-block:: text

   synth                      61 s  exit 0
   floorplan                  12 s  exit 0
   place                      39 s  exit 0
   cts                        24 s  exit 0
   route                      48 s  exit 0
   gds                        23 s  exit 0
   eco                        26 s  exit 0
   handoff-views              34 s  exit 0
   layout-check               14 s  exit 0
   views-check                 9 s  exit 0
   scan-sim-final            860 s  exit 0
   xprop-final                 6 s  exit 0
   bist-sim-final             13 s  exit 0
   clock-report                7 s  exit 0
   hold-share                  1 s  exit 0
   cancel-activity-140       444 s  exit 0
   pass-activity-140         107 s  exit 0
   cancel-activity-150       431 s  exit 0
   pass-activity-150          96 s  exit 0
   shift-activity             20 s  exit 0
   signoff-run              2090 s  exit 0
   fault-grade              2177 s  exit 0
   formal-thresholds          75 s  exit 0
   formal-thresholds-bad     173 s  exit 0
   ir-maps-140               574 s  exit 0
   formal-mutants            708 s  exit 0
   formal-mutants-bad          2 s  exit 0
   formal-sram-faults         19 s  exit 0
   ir-maps-150               637 s  exit 0
   decap-report                1 s  exit 0
   base-check                 82 s  exit 0
   scan-chains-bad            81 s  exit 0
   wire-compare-bad           28 s  exit 0
   mask-changes-bad          298 s  exit 0
   bench-final                19 s  exit 0
   bench-final-bad            22 s  exit 0
   current-density            10 s  exit 0
   checks-bad               1310 s  exit 0
   fault-grade-bad           182 s  exit 0
   handoff                    34 s  exit 0
   read-paths-140             81 s  exit 0
   read-paths-150             81 s  exit 0

The two sign-off runs went side by side in the background from the end of the
activity steps (``signoff-run``, 2,090 s), and the fault grade and the property
checks ran in a second background group beside them (``fault-grade`` to
``formal-sram-faults``); their lines come in the order in which they ended. The
netlist simulations of the layout checks ran niced beside them, which is why
``scan-sim-final`` took 860 s where it takes about 93 s alone.

Lines from the reports
----------------------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 110 s
   PASS  electrical   28 of 28 items passed, 201 s
   PASS  slack        60 of 60 items passed, 204 s
   PASS  gatesim      24 of 24 items passed, 474 s
   PASS  mutants      2 of 2 items passed, 641 s
   PASS  lvs          11 of 11 items passed, 870 s
   PASS  drc          3 of 3 items passed, 2068 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS rbd_top: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS rbd_top_150: 30 passed; not applicable: lock, frozen, levels, faults

   window func clk: 2.067 ns at u_profile0.u_macro/A_CLK to 2.617 ns at u_mbist.gen_collar[7].u_collar.fail$_DFF_PP0_/CLK, 0.549 ns (skew limit 0.600)
   hold buffer share: 2.50% (limit 8.00%)
   scan chains: 0 flops can capture an unknown value; 232 cells between bypass taps and macro pins (26 delay cells), 224 constant pins
   base check: the rebuilt base equals the record
   heavier workload: cancel, 43.1 mW, worst drop 7.0 mV on VDD, 8.7 mV at 1.25x (limit 21.6 mV)
   fault grade: PASS
   fault-grade-bad: the grade without r2_set_b failed on faults that the whole list detects

The sign-off lines are the 140 MHz run's; the 150 MHz run passed the same groups.
Sign-off's figures equal release 1.4's (run r11) in both configurations: setup
+0.827 ns at 140 MHz and +0.366 ns at 150 MHz (func and mbist, slow), hold
+0.139 ns at fast in every mode, power 40.19 and 43.04 mW, IR 0.60% and 0.64%,
utilization 53.62%, cell area 874,294 um2 (release 1.4's record gives 874,290
for the same layout). ``r12_timing.rst``, ``r12_timing_150.rst``, ``r12_paths.rst``,
``r12_read_paths.rst`` and ``r12_read_paths_150.rst`` were made from the clone's
sign-off folders by ``make timing-table worst-paths read-paths RUN_NAME=r12`` and
equal release 1.4's tables apart from their titles and folder names.

The lock check was run in the working checkout, since the clone has no lock copy
beside it: ``signoff run signoff/rbd_top.toml --only lock`` and the same for
``rbd_top_150`` passed (2 of 2 items each).

Not checked
-----------

* Release 1.4's tag was not built again in this run; release 1.5 rebuilt the same
  layout from its own checkout, which ``make base-check`` compared with the base
  record.
* The reasons of the grade's 24 faults without a detection rest partly on the RTL:
  the wrappers' part is proved on four words of memory in functional mode (``make
  formal-sram-faults``), the sequencer's slot order and the readers' timing are
  argued, not proved, and the ten gating inputs of the ``test_mode`` gates rest on
  the BIST start rule, which mutant 15's proof covers only with ``test_mode`` low.
* The grade does not count assertion failures in a run that reaches its end; the
  enable gates' output faults break the wrappers' rule on ``A_BIST_EN`` changes,
  which BIST may see on silicon and nothing grades. The unknown values on the
  profiles' ``A_DIN`` at some write edges of the fault-free runs were not traced.
* The property checks start every register at zero, as sign-off's mutant rule does,
  not from any reachable state, and the wrapper fault proof holds for four words.
* The netlist simulations' time limit of an hour was not tried on a bench that
  hangs; a run that reaches it fails like any other run without a pass line.
* The stage stamps cover the project's files and the tools' paths, not the contents
  of the installed flow or process kit.
* The Liberty models' minimum periods come from the flow's timing model extraction,
  not from sign-off's timing.
