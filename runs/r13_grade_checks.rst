r13: the fault grade's checks of unknown values, on release 1.5's layout
=========================================================================

``make signoff`` ran on a fresh clone of main at commit 8d10c55, with ``build/``
linked to an empty folder and an empty ``HOME``, in 97 minutes (04:55 to 06:31 by
the machine's clock). It built base revision 4 from synthesis to the timing ECO and
its views, ran the sign-off of both grades side by side, the fault grade, its bad
cases and the property checks in the second background group, and every other own
check once. Both sign-off runs ended in SIGNOFF PASS with 30 checks each, every own
check passed, and ``make signoff`` exited 0. ``signoff run signoff/rbd_top.toml
--release`` and ``signoff run signoff/rbd_top_150.toml --release`` then ran side by
side on the same build (results below). As in run r12, the clone lies outside the
workspace that holds the locked limits, so its runs mark ``lock`` not applicable.

.. image:: r13_layout.png
   :width: 600

The layout is release 1.4's. The base record of the clone's layout equals the
committed one (``make base-check``), and every figure of both sign-off runs equals
run r12's but ``rtl_simulation_s``, the sign-off bench's time, which read 16.9 s at
140 MHz and 15.3 s at 150 MHz (17.4 s and 16.1 s in run r12).

What changed and why
--------------------

The RTL, the layout, the patterns and the reasons are release 1.5's. The changes
are in the grade's own checks, after what run r12 left open.

* Release 1.5's records said that the fault-free runs show unknown values on the
  profiles' ``A_DIN`` at some write edges. A watcher on every macro's functional
  accesses outside BIST, on the RTL and on the final netlist, found none in any of
  the four patterns: no access with an unknown enable, address, written word or bit
  mask. It now stays in the grade, and a fault-free run fails on one. Where the
  earlier note came from was not found.
* The RTL's unknown-load rule (a difference after a data-out register loads an
  unknown word counts as possible) had no bad case. The grade of the faults that
  the rule acted on in the whole run, without the rule, must now disagree with the
  final netlist.
* The grade did not show which undetected faults trip a design assertion. The
  report now lists the faults that are not detected and whose RTL runs fail one.

``make signoff`` runs the two new bad cases after the grade. The bounded search for
mutant 15 (below) was run on its own, outside ``make signoff``.

Fault grade
-----------

``make fault-grade`` at six jobs, beside both sign-off runs, took 2,621 s, 1,563 s
of it for the RTL part. Its tables, pattern lengths and verdicts equal run r12's
(``runs/r12_release_1_5.rst``): 1,172 faults, 524 collapsed, 10 not activated, 500
detected, 1 possibly detected, 13 undetected, 24 with a written reason, and the RTL
and netlist verdicts agree on 476 of 476. From ``build/reports/fault_grade.txt``,
with the simulator's assertion message cut to its file and line:

.. code-block:: text

   total                     1172           524            10           500             1            24            13             0             0
     total 376630 cycles, 2690.2 us at 140 MHz
     agreement of the RTL and netlist verdicts: 476 of 476
   Faults that fail the grade (0): not detected without a written reason, not graded or ended in error
   Faults not detected whose RTL runs fail a design assertion (6): the tester's transactions do not show them, and no grade covers what BIST would see
     _044359_/A/sa1                       undetected     r1_single: assertion at rbd_sram_256x48.sv:139
     _044359_/X/sa1                       undetected     r1_single: assertion at rbd_sram_256x48.sv:139
     _044361_/A/sa1                       undetected     r1_single: assertion at rbd_sram_256x48.sv:139
     _044361_/X/sa1                       undetected     r1_single: assertion at rbd_sram_256x48.sv:139
     _061760_/A/sa1                       undetected     r1_single: assertion at rbd_sram_256x32.sv:139
     _061760_/X/sa1                       undetected     r1_single: assertion at rbd_sram_256x32.sv:139
   wall time 2621 s (RTL part 1563 s) at 6 jobs
   fault grade: PASS

The six are the output and the request input (``A``) of the ``A_MEN`` gates of
``u_br_buf01``, ``u_br_buf23`` and ``u_profile3``, stuck at 1. Line 139 is the
wrappers' rule that no access comes in the cycle before or after ``A_BIST_EN``
changes. The same two faults of seven more gates, 14 faults that the patterns
detect, fail that rule in their RTL runs too.

.. list-table:: Bad cases of the grade, run r13
   :header-rows: 1

   * - Target
     - Bad input
     - Result
     - Time
   * - ``make fault-grade-unknown-bad``
     - data bit 3 of ``u_profile0`` forced unknown on the RTL, then that of
       ``u_br_buf23`` on the final netlist, from the start of functional operation
     - both fault-free runs fail on the unknown access (``u_profile0`` at cycle
       3,199, ``u_br_buf23`` at cycle 2,899)
     - 24 s
   * - ``make fault-grade-rule-bad``
     - the grade of ``_044582_/Y/sa1``, the one fault that the rule acted on, without
       the rule
     - the RTL reads detected and the netlist possibly detected, agreement 0 of 1,
       FAIL
     - 53 s
   * - ``make fault-grade-bad``
     - the list without ``r2_set_b``
     - FAIL on faults that the whole list detects
     - 167 s

The same grade at eight jobs in the working checkout on run r12's build, beside the
property search, took 912 s with the same verdicts.

Mutant 15 with ``test_mode`` free
---------------------------------

A bounded search from reset on the interlock model of ``make formal-mutants``, with
every input free and ``test_mode`` among them, looked for a cycle in which
profile 0 gets a functional request while the BIST run register is set and
``test_mode`` is low (Property checks, section Mutants 12 and 15). No trace was
found within 368 ``clk`` edges, which covers the first writes of pass 1 to
profile 0 but no read of it. The same search must find the first functional
request to profile 0, at solver step 315, as its bad case. Both targets were run in
the working checkout at commit ea6d3d4, one thread each:

.. list-table::
   :header-rows: 1

   * - Target
     - Depth
     - Result
     - Time
   * - ``make formal-mutant15-trace``
     - 360 solver steps, 180 ``clk`` edges
     - no trace, PASS
     - 344 s
   * - ``make formal-mutant15-trace-bad``
     - 316 solver steps
     - trace at step 315, as it must
     - 369 s

The search at 368 edges was a longer run of the same task, stopped by its 45-minute
limit (property checks README). Beyond that depth mutant 15 stays undecided.

Stage times
-----------

From ``build/signoff_steps.txt`` (wall seconds; the background steps overlap the
others):

.. code-block:: text

   synth 57, floorplan 15, place 42, cts 25, route 48, gds 25, eco 27, handoff-views 37
   layout-check 20, views-check 15, scan-sim-final 1078, xprop-final 6, bist-sim-final 11
   clock-report 5, hold-share 1, cancel-activity-140 529, pass-activity-140 121
   cancel-activity-150 467, pass-activity-150 85, shift-activity 20
   signoff-run 2317 (both grades, background)
   fault-grade 2623, fault-grade-unknown-bad 24, fault-grade-rule-bad 53,
   formal-thresholds 77, formal-thresholds-bad 176, formal-mutants 546,
   formal-mutants-bad 2, formal-sram-faults 18 (second background group)
   ir-maps-140 594, ir-maps-150 526, decap-report 1, base-check 72
   scan-chains-bad 71, wire-compare-bad 26, mask-changes-bad 250
   bench-final 16, bench-final-bad 19, current-density 9, checks-bad 1231
   fault-grade-bad 167, handoff 30, read-paths-140 78, read-paths-150 79

Release runs
------------

Both release runs, started side by side on the clone's build when ``make signoff``
had ended, passed with nothing pending in 14 minutes:

.. code-block:: text

   SIGNOFF PASS rbd_top: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS rbd_top_150: 30 passed; not applicable: lock, frozen, levels, faults

Their figures equal the sign-off runs' but the bench's time, 14.7 s and 14.8 s.
``signoff run ... --only lock`` passed for both configurations in the working
checkout, beside the locked limits.

Not checked
-----------

``runs/signoff.csv`` was not written again, since every recorded figure equals run
r12's. The mutant 15 search is not part of ``make signoff`` or CI, because of its
run time, and its margin against the 570 s time-out is about 200 s here. The
assertion list covers only RTL runs, which stop at a fault's first detection, so a
detected fault's later cases are not searched for assertion failures. The
unknown-access watcher looks only at functional accesses outside BIST.
