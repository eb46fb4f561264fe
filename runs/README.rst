Runs
====

One row per run that decided something. Timing is setup at slow_1p08V_125C in func
with 5% derates and the specification's uncertainty, hold at fast_1p32V_m40C. Area
is standard-cell area without fill and decap. Each run has a record beside this
table. From r03 on the figures are sign-off's, and ``signoff.csv`` holds the main
figures of the last whole run of each configuration, in rows named by it
(``rbd_top`` at 140 MHz and ``rbd_top_150`` at 150 MHz), written by ``make
signoff-run-140 SIGNOFF_ARGS=--record`` and then ``make signoff-run-150
SIGNOFF_ARGS=--record``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization
   * - r01 first synthesis
     - cdc60fc
     - synthesis, LANES = 8
     - -0.913 (estimate)
     - -171.3
     - not timed
     - n/a
     - n/a
     - 795,940
     - n/a
   * - r02 first placement
     - b91677a
     - detailed placement, LANES = 8
     - -1.375
     - -105.9
     - not timed
     - 5,968 (global route trial)
     - not routed
     - 935,483
     - 52.1%
   * - r03 first routed layout and sign-off
     - e82247c (RTL), 9b25cab (flow)
     - GDS and timing ECO, LANES = 6, SIGNOFF PASS
     - +0.176
     - 0.0
     - +0.129
     - none (234 tracks over the adjusted capacity)
     - 0
     - 922,250
     - 53.84%
   * - r04 placement repair, macro clock lead, own reports
     - e82247c (RTL), e506dc2 (flow)
     - GDS and timing ECO, LANES = 6, SIGNOFF PASS
     - +0.179
     - 0.0
     - +0.132
     - none (199 tracks over the adjusted capacity on 150 gcell edges, none short of tracks)
     - 0
     - 918,812
     - 53.74%
   * - r05 sign-off from a clean checkout, release 1.0
     - e82247c (RTL), ac25651 (flow and checks)
     - ``make signoff`` on a fresh clone, GDS and timing ECO, SIGNOFF PASS, then the release run
     - +0.179
     - 0.0
     - +0.132
     - none (the same layout as r04, byte for byte)
     - 0
     - 918,812
     - 53.74%
   * - r06 area recovery, measured step by step
     - 99500ff to 8c846c2
     - unit and block synthesis, placements of each margin step, trial layouts
       to GDS with sign-off's timing (the last, t5, in the new outline)
     - +0.419 (t5)
     - 0.0
     - +0.126 (t5)
     - not judged
     - 0 (router)
     - 831,659 (t5)
     - 53.74% (t5)
   * - r07 sign-off from a clean checkout, release 1.1
     - 0c60ee2
     - ``make signoff`` on a fresh clone, GDS and timing ECO, SIGNOFF PASS, then the release run
     - +0.405
     - 0.0
     - +0.153
     - not judged (0 router violations)
     - 0
     - 834,499
     - 53.98%
   * - r08 sign-off from a clean checkout, release 1.2
     - 9964cce
     - ``make signoff`` on a fresh clone with spares, decap and the revision ties, SIGNOFF PASS, then the release run
     - +0.273
     - 0.0
     - +0.150
     - not judged (0 router violations)
     - 0
     - 855,733
     - 54.77%
   * - r09 metal revision 1, release 1.2.1
     - 6ce8e42, release runs at 640fb9e
     - ``make signoff`` on a fresh clone: the base rebuilt and signed off, the fix stage, the fix's sign-off, then both release runs
     - +0.273
     - 0.0
     - +0.150
     - not judged (0 router violations)
     - 0
     - 855,733
     - 54.77%
   * - r10 base revision 4, release 1.3
     - 4e709df
     - ``make signoff`` on a fresh clone, every own check, then the release run
     - +0.205
     - 0.0
     - +0.045
     - not judged (0 router violations)
     - 0
     - 872,737
     - 54.16%
   * - r11 trial a: first layout at 150 MHz
     - d4dc256
     - routed with the timing ECO in release 1.3's outline; sign-off's slack and electrical groups at 150 MHz
     - +0.265
     - 0.0
     - +0.091
     - not judged
     - not run
     - 883,567
     - 54.40% (layout check)
   * - r11 trial b: outline at 54%, ECO on calibrated extraction
     - a525d90
     - routed with the ECO; slack and electrical at 150 MHz
     - +0.306
     - 0.0
     - +0.067
     - not judged
     - not run
     - 882,453
     - not measured
   * - r11 trial c: macro-pin hold cells after repair
     - 8c3ca5d
     - ECO only, on trial b's route; slack and electrical at 150 MHz
     - +0.311
     - 0.0
     - +0.122
     - not judged
     - not run
     - 882,453
     - not measured
   * - r11 trial d: bypass taps moved before repair
     - b7d474d
     - ECO only; slack and electrical at 150 MHz
     - +0.314
     - 0.0
     - +0.084
     - not judged
     - not run
     - not measured
     - not measured
   * - r11 trial e: second ECO round on the routed extraction
     - c63fbfe
     - ECO only; whole sign-off of both grades (SIGNOFF PASS); clock report failed (clk window 0.705 ns)
     - +0.314
     - 0.0
     - +0.127
     - not judged (0 router violations)
     - 0
     - 877,600
     - 53.74%
   * - r11 base revision 4, release 1.4
     - 2ce4b56
     - ``make signoff`` on a fresh clone (both grades side by side, every own check), then both release runs; WNS at 150 MHz (+0.827 at 140 MHz)
     - +0.366
     - 0.0
     - +0.139
     - not judged (0 router violations)
     - 0
     - 874,290
     - 53.62%
   * - r12 hand-off models without clock uncertainty, layout stages by content
     - af3451e
     - rebuilt from synthesis to the timing ECO; base check, hand-off views and views check; no sign-off run
     - not run
     - not run
     - not run
     - not judged
     - not run
     - not measured
     - not measured
   * - r12 the fault grade's last fourteen faults
     - 3c10ecb
     - ``make fault-grade`` at 8 jobs on release 1.4's final netlist: 500 detected, 1 possibly detected, 23 undetected with reasons, PASS; no sign-off run
     - not run
     - not run
     - not run
     - not judged
     - not run
     - not measured
     - not measured
   * - r12 release 1.5, the test program of base revision 4
     - 39ad097
     - ``make signoff`` on a fresh clone (both grades side by side, the fault grade and the property checks beside them, every own check), then both release runs; release 1.4's layout, WNS at 150 MHz (+0.827 at 140 MHz)
     - +0.366
     - 0.0
     - +0.139
     - not judged (0 router violations)
     - 0
     - 874,294
     - 53.62%
   * - r13 the fault grade's checks of unknown values
     - 8d10c55
     - ``make signoff`` on a fresh clone with the grade's unknown-access check and its two new bad cases, then both release runs; release 1.4's layout, figures equal to r12's, WNS at 150 MHz (+0.827 at 140 MHz)
     - +0.366
     - 0.0
     - +0.139
     - not judged (0 router violations)
     - 0
     - 874,294
     - 53.62%
   * - r14 release 1.6, base revision 5 with the register crossing mended
     - 2ffb079
     - ``make signoff`` on a fresh clone (both grades side by side, the fault grade and the property checks beside them, every own check), then both release runs; a new layout of base revision 5 in release 1.4's outline, WNS at 150 MHz (+0.517 at 140 MHz)
     - +0.056
     - 0.0
     - +0.126
     - not judged (0 router violations)
     - 0
     - 869,265
     - 53.44%
