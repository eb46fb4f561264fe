=============
Design review
=============

Findings R1 to R13 come from the design review of the plan, which worked
concrete cases through it and recomputed its budgets, and each finding is given
with its failing case. The architecture changes that followed were reviewed
again in the same way, and the six cases of that second review are listed after
them. Further rows come from a reading of the interface against the frozen RTL
and from the mutants that survived the testbench in run r04. The second
table holds the findings on release 1.1's area change. The fixes are
part of the specification and the interface. The last column names the bench
runs (``+test=NAME``), make targets and scripts that cover each finding, and
says plainly where a part of the fix has no check yet.

.. list-table::
   :header-rows: 1
   :widths: 9 35 8 28 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The sweep multiplied each amplitude by the table entry itself, which
       rebuilds the conjugate of the received code. With r = 1, h = 0 and
       A = 1000 this left a residual of (0, -90) at n = 1, kept 99% of the
       peak, raised the profile energy 1.83 times and planted a full code on
       root 139 - r.
     - high
     - Each lane takes the conjugate table entry in a sweep.
     - ``+test=one_code``, ``make model-test`` (the 2 LSB bound)
   * - R2
     - A second BR opportunity arriving during the first one's decode writes
       half 1 while the decoder reads half 0, in the same cycle on the same
       single port.
     - medium
     - The tone write wins and the decoder's read stalls for that cycle.
     - ``+test=br_pair``
   * - R3
     - A limit of 8 detections per root did not follow ``LANES``. With 6 lanes
       two of 8 detections had no lane to hold their amplitude, and with 9 or
       10 lanes every lane could never be busy.
     - medium
     - 10 detections per root and pass, cancelled in groups of ``LANES``, each
       group with its own amplitude round and sweep.
     - ``+test=limit`` (30 entries, 5 groups at 6 lanes)
   * - R4
     - As an IR workload the sweep alone is lighter than a correlation pass,
       because the product broadcast is idle and the table entry changes only
       every second cycle.
     - medium
     - The functional window is the whole cancellation of a slot with at least
       ``LANES`` entries, amplitude rounds included, and the IR script reports
       a full correlation pass beside the two named workloads.
     - ``+test=workload`` (the window), static IR in ``make signoff``, and
       ``make ir-maps`` for the cancellation window, shift with random chain
       data and the first correlation pass.
   * - R5
     - A 0 shifted into the second stage of the core reset synchronizer drives
       ``RESET_B`` of every core flop and clears all chains in the middle of a
       load.
     - high
     - In ``test_mode`` each reset port drives its domain directly, and the
       tester holds both resets high while shifting.
     - ``make scan-sim``, which flushes every chain through the
       synchronizers' positions
   * - R6
     - ``scan_en`` reaches groups clocked 10 ns apart. Against ``shift_clk0``
       group 1 fails its 20 ns budget by about 11 ns and group 2 by about
       1 ns, and so do the clock gate enables latched at 10 ns.
     - high
     - ``scan_en`` changes only while ``clk`` is stopped for four periods on
       each side, and the constraints time it against ``clk`` with a
       multicycle of 4 for setup and 3 for hold, with that reason.
     - ``make scan-sim`` asserts the protocol, shift timing in
       ``make signoff``
   * - R7
     - The configuration shadow was sampled across the clock domains without a
       protocol. A write to ``ROOT0`` from 0x25 to 0x5A one edge before the
       core loaded its shadow could leave any mix of bits, such as 0x00.
     - high
     - The register file lives in the ``clk`` domain, and accesses cross by a
       four-phase handshake with held address and data. An APB reset only
       lowers the request, so it can never start a write.
     - ``+test=apb``, ``+test=resets``
   * - R8
     - A ``tone_first`` taken in the cycle of the BIST start was written to set
       A just as ``A_BIST_EN`` rose, and March C- then overwrote it. At the end
       of a run, a tone write two cycles after the last March read straddled
       the falling edge.
     - high
     - A start is accepted only with the block idle, ``A_MEN`` and
       ``A_BIST_MEN`` stay low one cycle on each side of both edges, and
       ``tone_ready`` rises no earlier than four cycles after the run.
     - ``+test=bist`` with starts in the ``tone_first`` cycle and in the cycle
       after ``tone_last``, and the wrappers' assertion on the macro pins
   * - R9
     - ``A_BIST_EN`` has no timing arcs, so case analysis on it would leave
       func and mbist timing the same paths.
     - medium
     - Case analysis on the BIST run register, which gates ``A_BIST_MEN`` and,
       inverted, the functional ``A_MEN``.
     - timing per mode in ``make signoff-timing``, ``make bist-sim``
   * - R10
     - The unit estimates summed to 34,020 cells at 8 lanes, so the lane rule
       would have picked 6 lanes or fewer, and the core would have sat at 56
       to 61% utilization.
     - medium
     - The outline is set from the measured cell area. The first synthesis
       gave 62,737 cells at 8 lanes, so no allowed lane count came near
       32,000 placed cells. ``LANES`` went to the minimum of 6, and the
       planned size became 55,461 synthesized cells (commit 784fe72) and
       64,582 placed (run r04).
     - ``runs/r01_first_synthesis.rst``, ``make synth``,
       ``make floorplan-check``
   * - R11
     - The APB test clock mux at the southwest corner came after the group
       tree and added a mux and a second tree, about 0.85 ns inside its shift
       group.
     - medium
     - The mux sits beside group 3's gate at its tap, and the APB branch is
       balanced within that group.
     - ``make cts``, ``make clock-report`` (skew per group and the mux's
       distance from the gate)
   * - R12
     - The macros need about 1.0 ns of hold on ``A_DIN`` and ``A_BM`` and
       0.8 ns on ``A_ADDR`` at the slow corner. One or two delay cells on each
       of the 1,884 macro inputs is 4.8 to 9.6% of the planned cell area,
       against the 8% cap.
     - medium
     - The macro clock pins sit about 0.3 ns early in the skew window, and the
       masks and BIST patterns come from a few nets each.
     - ``make clock-report`` (macro clock offsets), ``make hold-share``, hold
       in ``make signoff-timing``
   * - R13
     - 10 um TopMetal1 stripes, with via stacks to the rails, blocked 26.5% of
       the vertical tracks at a 75.6 um pitch, and the stock offsets put two
       stripes on the west strip that carries the tone write data. The drop
       needs only about 5 um.
     - medium
     - 5 um stripes, via arrays of two columns, none on the west strip, and
       widths sized from measured power.
     - static IR in ``make signoff`` and ``make ir-maps``, global-route
       congestion in ``make route``
   * - second review, case 1
     - With one configuration shadow loaded at each ``tone_first``, a set B
       opportunity arriving while set A was in its second pass reloaded it,
       so a ``ROOT0`` write between the two changed set A's roots and windows
       halfway.
     - high
     - One shadow for each ranging set and each BR half, loaded in the cycle
       the first beat is written.
     - ``+test=workload`` (a second configuration written during the first
       opportunity), ``+test=apb``
   * - second review, case 2
     - An APB reset during a write cleared the held address and data while the
       core still saw the request, so it could write any mix of old and
       cleared bits to the wrong register. After the reset a new request could
       also be raised while the core still held its old acknowledge.
     - high
     - The held address, direction and data are not reset and load only while
       the request and the synchronized acknowledge are both low. The
       acknowledge synchronizer resets to high, so an interrupted write is
       carried out completely or not at all.
     - ``+test=apb``, ``+test=resets``
   * - second review, case 3
     - A code delayed between two hypotheses splits its energy over the peak
       and a neighbour. Cancelling the peak alone left much of the code in the
       stored tones, raised the pass-2 mean and could hide weaker codes.
     - medium
     - The cancellation list adds ``h - 1`` and ``h + 1`` inside the window,
       up to 30 entries per slot, in the design and in the model.
     - ``make model-test`` (half-step delay), ``+test=workload`` (fractional
       delays), ``+test=limit``
   * - second review, case 4
     - The scan ports run on the divided group clocks, but the boundary showed
       neither those clocks nor their phase. The shift-phase counter is off
       the chains and had no reset, so the tester could not know which group
       the next ``clk`` pulse would clock.
     - high
     - The ``rst_n`` port resets the counter, which drives the ``scan_phase``
       output.
     - ``make scan-sim``, ``make xprop``
   * - second review, case 5
     - With all four group gates open in capture, every scan flop switched on
       one ``clk`` edge, which the test supply and package cannot take.
     - high
     - Capture is staggered like shift, four ``clk`` pulses with one group
       each, so the shift mode's timing covers it.
     - ``make scan-sim``, shift timing in ``make signoff``
   * - second review, case 6
     - With 30 entries and 8 lanes the last group of a slot holds 6 entries
       and leaves 2 lanes idle, so a window that ran to the slot's last sweep
       averaged in a lighter load and understated the functional workload.
     - medium
     - The window ends after the last full group of ``LANES`` entries, and the
       bench checks that every group in it holds ``LANES`` entries.
     - ``+test=workload``, static IR in ``make signoff``
   * - Interface against RTL, order of completion
     - The interface said that completed sets and halves are served in the
       order of completion. The sequencer takes set A when both sets wait, and
       the request decoder keeps an age bit. Two ranging sets can never wait
       together, because one opportunity is open at a time and an idle
       sequencer takes a completed set in the next cycle. Two BR halves can,
       when a held result keeps the decoder's record back.
     - low
     - No RTL change. The interface now says when each case arises, and that
       the older BR half goes first. A decoder that took half 0 first failed
       the new check.
     - ``+test=br_pair`` (both halves full behind a held record, records by
       tag 0xF2, 0xF1, 0xA2)
   * - Interface against RTL, reset release
     - The interface said that the APB slave leaves reset on the second
       ``apb_clk`` edge after ``apb_rst_n`` rises. That holds for its reset
       synchronizer, but the acknowledge and core-alive synchronizers need two
       more edges, so the slave first acts on an access on edge 5. The core
       release was given as "within four cycles".
     - low
     - No RTL change, because the two further edges are what make an
       interrupted write happen whole or not at all. The interface gives the
       edges: after ``apb_rst_n`` an access held over the release ends on edge
       6 with ``apb_pslverr`` when the core is in reset, and after ``rst_n`` an
       access phase on edges 1 to 4 is refused and one from edge 5 completes.
     - ``+test=resets`` (edge counts at the APB port for both releases)
   * - Surviving mutants of run r04
     - Mutants 10, 12, 15 and control mutant 109 changed only SRAM enables or
       the data-out register of one wrapper, and mutant 28 stopped BIST from
       recording its first failure, which shows only with a faulty memory.
     - low
     - The testbench's memory model holds one stuck bit in a run that names it,
       and checks the specification's rule of no access next to an
       ``A_BIST_EN`` change at the macro pins. Mutants 10, 28 and 109 are
       caught. Mutants 12 and 15 change nothing at the ports, and their
       equivalence proofs against the RTL ended undecided, so they stay
       survivors.
     - ``+test=bist_fault``, ``make mutants``; the proofs with ``make
       mutant-equiv``

Release 1.1 area change
=======================

The plan of the area change was reviewed twice. The first review, of the
plan's section on release 1.1, gave A1 to A4. The second was made by one
reviewer with no part in the change, who had only the requirements and the
change's plan and worked cases through it with the reference model. It gave
A5 to A15.

.. list-table::
   :header-rows: 1
   :widths: 9 35 8 28 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The plan took the 2 ns build margin for a cost of the lane-strip wires
       and SRAM reads, but release 1.0's worst setup paths are the product
       unit's multiply (+0.179 ns) and the cancel unit's subtract-and-saturate
       (+0.419 ns), and the SRAM read paths hold no synthesized cell. A
       smaller margin everywhere fails 140 MHz at the product unit.
     - high
     - The margin stays 2 ns on the product, cancel, power and peak search
       units and comes off the lanes and the units with placed slack, in steps
       of 1, 0.5 and 0 ns, each placed and timed at slow. One lane was
       synthesized alone with and without the margin first.
     - Run record r06 (lane counts with and without margin, placed slack by
       unit after each step, ``make unit-synth``, ``make place-report``)
   * - A2
     - The three-multiplier form needs ``P_re + P_im``, which exists only
       from E4, and no lane stage had room for a 15-bit adder.
     - medium
     - The form was measured in the lane with its data-side sum and in the
       product unit with its sums at E2. It saved 25 cells a lane, and in the
       product unit 123 cells, whose netlist the block's proof could not then
       decide, so neither unit uses it.
     - Run record r06; ``make equiv``
   * - A3
     - Twiddle-side sums of the three-multiplier form need 13 bits (at
       ``m = 17``, ``c + d = 2,895``).
     - medium
     - The form is not used. The lane's one-tree sum keeps 26 bits, and the
       table generator checks that every entry's sum fits them.
     - ``make cases-check``; the bench as released
   * - A4
     - The west column and the clocking corner need a core 1,263 um high,
       which at 3:2 and 54% needs 0.668 mm2 of routed cells.
     - low
     - The floor is in the specification's floorplan section. The new core is
       1,341.90 um high at 0.838 mm2 of cells, above the floor, so the
       floorplan itself did not change.
     - ``make floorplan-check``, ``make layout-check``, run record r07
   * - A5
     - The plan's changes 1 to 3 left the block at 52,190 to 55,631 cells,
       4,680 or more above the target, with change 4 still open.
     - high
     - Every unit at twice its plan was read and narrowed, registers loaded
       under an enable went onto clock gates, and the block came to 47,435
       cells.
     - ``make unit-cells-check``; run record r06
   * - A6
     - A lane built with 1 ns of margin could lose at routing what the
       product path lost in release 1.0 (1.82 ns from synthesis to routing),
       and placed slack leaves out skew, extraction and variation.
     - high
     - The margin steps were also taken through routing and sign-off's timing,
       where the block met setup at 0.5 and 0 ns.
     - Run record r06 (trial layouts), run record r07
   * - A7
     - A margin by endpoint also lowers it on paths that enter a lane from
       elsewhere, such as the product copies across the lane strips.
     - medium
     - Kept by endpoint, since the lanes' trees are what the margin sizes.
       The paths from the product copies are part of the lanes' placed slack
       and of the routed timing.
     - Run records r06 and r07
   * - A8
     - A part-select is unsigned in SystemVerilog, so a fused expression on
       ``accumulator[13:0]`` gives 16,375 for ``A = (-1, 0)``, where the model
       gives -1.
     - medium
     - The lane's operands are declared signed 14-bit words, and the sum is a
       named 26-bit signed word.
     - ``make lane-pieces-equiv``; the bench's sweeps with negative amplitudes
   * - A9
     - Utilization was not defined, and by one reading release 1.0 was at
       38.9%.
     - medium
     - The specification defines it as cell area without filler or decap plus
       macro area, over core area, on the routed database.
     - ``make layout-check``
   * - A10
     - A shorter block moves the north edge, where the taps meet the chip's
       supply trunk, by about 40 um.
     - medium
     - The integration notes give the new outline, pin and tap positions.
     - The committed LEF (``views/rbd_top.lef``), ``make views-check``
   * - A11
     - The 26-bit sum holds the true value only while
       ``8192 (|Tc| + |Ts|) + 1024`` stays below ``2^25``, which "each product
       fits 26 bits" does not ensure.
     - low
     - The table generator checks the bound for every entry (largest
       23,716,864), and the specification states it.
     - ``make cases-check``
   * - A12
     - E6 is a plain register copy, a worst case for hold if E5 and E6 sat on
       different gates or groups.
     - low
     - Both sit behind the lane's own gate in the lane's shift group.
     - Hold in every mode at fast in ``make signoff``; ``make hold-share``
   * - A13
     - Synthesized count is the wrong measure once repair moves to placement.
     - low
     - The README and run record r07 give synthesized and placed counts and
       the routed cell area.
     - Run record r07
   * - A14
     - 3:2 belongs to the die, not the core, and the height must snap to rows.
     - low
     - The floorplan script makes the die 3:2 and the core whole rows.
     - ``make floorplan-files``, ``make floorplan-check``
   * - A15
     - 444 flops leave the lanes, which unbalances the 16 chains.
     - low
     - The chains are stitched again by location.
     - ``make layout-check`` (chain lengths), ``make scan-sim-final``

Release 1.2 ECO-ready base
==========================

The plan of release 1.2 adds spare cells, a metal-programmable revision field,
decap, a base record, a current-density check of the grid and typical views in
release 1.1's outline. Its review gave B1 to B5. The review also recomputed the
utilization with the spares (about 54.7%), the chain spread with five to seven
spares a chain, the extra clock sinks inside the group regions and the decap
leakage against the IR budget, and found them sound.

.. list-table::
   :header-rows: 1
   :widths: 9 35 8 28 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The plan tied every spare input low and also stitched the spare scan
       flop into a chain. With SCE and SCD tied, the flop loads its D in shift
       and no bit ahead of it reaches the scan output. A spare moved by an ECO
       to another group's branch breaks the staggered shift: in a chain A, S, B
       with S moved from group 1 to group 2, A's bit is lost every shift cycle.
     - high
     - The spare flop has D tied low, RESET_B tied high, SCE on ``scan_en``,
       SCD and Q in its chain and CLK on its region's group branch. An ECO
       keeps a spare flop on its own group's branch and makes an enable with
       the cluster's MUX2 as a hold loop.
     - ``make scan-sim-final`` (flush and random data with the spares in the
       chains), ``make layout-check`` (chain lengths), each cluster's group in
       the chain note
   * - B2
     - The west column repeats every 193.78 um, so the rows of a 150 um grid
       fall in at most four of its six channels. A site in the middle of an
       empty channel is about 156 um from the next channel.
     - medium
     - Clusters are placed from a distance check over every row site, about
       three per west channel and two per east channel.
     - ``make floorplan-check`` (every row site within 150 um of a cluster),
       which fails on a floorplan with one cluster removed
   * - B3
     - About 1,500 spare cells and a second tie cell per revision bit would
       drive nothing, against the rule that every cell serves the function.
     - medium
     - The RTL keeps only functional cells and one tie cell per revision bit.
       The spares are added in the layout for metal-only fixes, listed apart
       from the functional counts, and counted as cells in the utilization,
       which the specification also gives without them.
     - The unit cell table of the specification, utilization by both
       readings in run record r08
   * - B4
     - The base is rebuilt from the checkout. A rebuild that moved one decap by
       a site would change Activ, GatPoly and Cont, and an ECO on it would pass
       sign-off without being metal-only.
     - high
     - Release 1.2 commits a record of its base, a digest of each layer below
       Metal1 and every instance's master, place and orientation, and a make
       target compares a rebuild with it.
     - ``make base-check`` on the release layout, and in ``make checks-bad``
       on a base with one decap moved by a site, where it fails
   * - B5
     - The plan took the current-density limits from the kit's process
       specification, which is only a PDF, and allowed the check to end as not
       run.
     - low
     - The limits come from the technology LEF's DCCURRENTDENSITY AVERAGE by
       layer. A layer without one, an unread line or a missing file fails the
       check.
     - ``make current-density`` on the release run's IR currents, and in
       ``make checks-bad`` on a file with one segment's current raised past its
       limit

Release 1.2.1 metal-only fix
============================

The plan of release 1.2.1 adds ``FLAGS`` bit 4, set while the result queue is
full and a record is waiting for it, and raises the metal revision to 1. Both
are made in metal from release 1.2's spare cells, on the taped-out base. Its
review gave C1 to C5. The review also found sound the ``ID`` value 0x52423106,
the fit of the patch in one east cluster and ``spare_006`` with a repeater or
two, the setup of the read and clear paths with the flop in the east (about
3.0 and 4.5 ns against 6.9 ns), a new event over a clear in the same cycle, a
reset of either domain alone, the taken flop's chain position and group clock,
the chain balance, and the base record and frozen layers for a change in metal
only. Base revision 4 holds the fix in its RTL, so the patches, make targets,
sign-off configuration and specification section named below are those of
release 1.2.1's tag.

.. list-table::
   :header-rows: 1
   :widths: 9 35 8 28 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The first plan put the fix into ``rtl/`` and built the base from it with
       the fix taken out again. The placed base netlist was then proved against
       RTL that it does not implement, so the flow's equivalence step and the
       early sign-off of the placed base failed at bit 4 of the ``FLAGS`` read
       data, at the range check of a ``FLAGS`` write of 0x10 and at ``ID`` bit
       8, and the bench's new checks failed on the base netlist.
     - high
     - ``rtl/``, ``tb/`` and the base stages stay as released in 1.2. The RTL
       and bench changes of the fix are patches in ``eco/``, which ``make
       eco1-copy`` applies to a copy under ``build/eco1/src``. The fix has a
       sign-off configuration of its own, ``rbd_top_eco1``, with the same
       limits, a ``[frozen]`` table against the rebuilt base and its own
       targets.
     - ``make signoff`` with both configurations, and in CI the
       ``--only lock,design,bench`` run of each (``make bench`` and ``make
       eco1-bench``)
   * - C2
     - A flag set on ``res_valid`` high with ``res_ready`` low did not show
       that the block had been held back. With one record in the port register
       and an empty queue, a single cycle of ``res_ready`` low set it, although
       no producer waited, because the four-deep queue takes up short stalls.
       The event also began at the ``res_ready`` port, so after its 3.9 ns
       input delay it had about 3 ns to cross the die, and the taken flop would
       have become a port register.
     - high
     - The event is the queue being full while a ranging, BR or error record
       is offered to it, taken from nets inside ``rbd_result``. The flag's flop
       is a spare flop of a cluster in the east, next to where the event is
       formed.
     - The bench cases of ``eco/bench.patch``: a short stall that the queue
       absorbs leaves bit 4 clear, and long back-pressure that fills the queue
       sets it
   * - C3
     - The plan had the router rework only the touched nets. On a routed
       database the detailed router also moves neighbouring wires and the
       clock trunks, and fixed wires and ``dont_touch`` do not stop it. The
       clear and read nets run about 1,000 um along the south band beside the
       clock trunk. A moved trunk shifts the insertion and the macros'
       0.20 to 0.36 ns clock lead, which a metal fix cannot restore with a
       cell, and every layer that changes is one more mask.
     - high
     - Only the patch's nets are routed, and the wiring of every other net is
       held. A check compares the wiring of every untouched net with the base,
       and the run record names the metal and via layers whose masks change.
     - ``make eco1-wire-check`` (``scripts/wire_compare.py``), which is seen
       to fail on its bad case, and the clock report on the fixed layout
   * - C4
     - The kit's Liberty allows eight loads on a net, and the flow fills some
       nets up to that, such as the ``scan_en`` leaves and the tie-low nets.
       The patch adds a load to a core reset net, to ``held_data[4]``, to the
       ``FLAGS`` write decode and read select and to the queue's nets. Any of
       them already at eight goes to nine and fails the electrical sign-off.
     - low
     - The loads of every tapped net are counted in the base netlist. The spare
       flop's ``RESET_B`` is taken from a core reset net with room for a load,
       and a net that already has eight hands one of them, together with the
       new load, to a spare buffer.
     - The electrical group of the ``rbd_top_eco1`` sign-off, and the load
       counts in the specification's section on the fix
   * - C5
     - ``CTRL`` and ``BIST_CTRL`` check bits 7:1 of a write, ``FLAGS`` bits 7:4
       and ``SCALE`` bits 7:5, and synthesis may build them from one OR tree.
       Tying off bit 4 of a shared gate would let a write of 0x11 to
       ``BIST_CTRL`` start BIST without ``apb_pslverr``.
     - low
     - A gate of the base is rewired only when everything it drives serves
       ``FLAGS``. Otherwise ``FLAGS`` takes its error from an existing OR of
       bits 7:5 through a spare gate.
     - Equivalence of the fixed netlist with the patched RTL (the equiv check
       of the ``rbd_top_eco1`` sign-off), and the bench case that writes 0x11
       to ``BIST_CTRL``

Release 1.3 base revision 4
===========================

The plan of release 1.3 makes base revision 4. It holds the macros in test mode
and reads them in capture through a memory bypass, takes metal revision 1's
function into the RTL and places the register file's spare cluster by query.
Its review gave D1 to D4. The review also found sound the read path through
the bypass multiplexer (about 0.6 to 1.0 ns of slack at slow with OCV, from a
clock-to-output of 5.26 to 5.57 ns, about 0.2 ns in the multiplexer, a macro
clock lead of 0.18 to 0.37 ns and 0.34 ns of setup), at least 10 ns of hold on
the bypass capture paths between groups, since capture is staggered like
shift, ``A_BIST_EN`` at 0 through a change of ``test_mode`` under reset, the
``ID`` value 0x52424006, the room under the cell ceiling and a lighter shift IR
workload.

.. list-table::
   :header-rows: 1
   :widths: 9 35 8 28 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The plan put the bypass at 55.4% utilization against the cell area
       alone. Counted with the macros, as the specification defines it,
       release 1.2's core would be at (855,733 + 623,053 + 11,900) /
       2,707,847 um2 = 55.05% by the layout check and about 55.2% by
       sign-off's figure, so the outline must grow. At 54% the floorplan script rounds to 359
       rows, a die of 2,050.65 by 1,367.10 um (2,803,444 um2), which fails a
       die limit of 2,800,000 um2. If hold buffers take the cells past about
       872,700 um2, it rounds to 360 rows (about 2,818,900 um2).
     - medium
     - The figures are corrected. The lock holds the die at most
       2,820,000 um2, and the utilization check bounds it from the other side.
     - The ``die_area_um2`` goal of the release run
       (run r10, 2,803,444 um2 against at most 2,820,000) and the utilization
       check of ``make layout-check``
       (54.01% in run r10)
   * - D2
     - The ``test_mode`` gate on ``A_MEN``, stuck at 0, still gives the right
       value in test mode, and BIST writes and reads through ``A_BIST_MEN``,
       so scan and BIST both pass while set A is never written in the field.
       The same holds for a hold delay cell on a macro pin's branch after the
       bypass tap (about 1 ns of hold at slow on up to 1,884 pins).
     - medium
     - The tap is taken on the macro-pin side of the hold delay where the flow
       can put the delay on the net's stem. The cells left between tap and pin
       are counted and listed, and the specification names the short
       functional patterns after BIST (a single ranging and a single BR
       opportunity) that exercise the functional port.
     - The tap-to-pin count in the chain note
       (155 cells, 43 of them delay cells, in run r10) and in the
       specification's section Test, and the functional patterns after BIST (cases ``r1_single`` and
       ``br_single``). A single ranging opportunity is written to set A, so
       set B's functional port has no test yet.
   * - D3
     - The plan's bad case of the capture check removed the ``~test_mode``
       term from ``A_MEN``. The bypass select (``test_mode``) still feeds
       every data-out register, so the capture simulation found no unknown
       and could not fail. Equivalence holds ``test_mode`` at 0, the wrapper's
       RTL assertions vanish in synthesis and the scan bench checked no macro
       pin, so random array accesses in shift, and ``A_BIST_EN`` changes if its
       gating went too, would return unseen.
     - medium
     - The capture check's bad case is a netlist with the bypass select held
       on ``A_DOUT``, which must bring the unknown captures back. The netlist
       scan bench binds a pin check on all ten macros (no ``A_MEN`` or
       ``A_BIST_MEN`` high and no ``A_BIST_EN`` change while ``test_mode`` is
       high), whose bad case is a netlist with the wrapper gating removed.
     - ``make scan-sim-final`` (no unknown capture) and its bad case with the
       bypass select held on ``A_DOUT`` in ``make checks-bad``; the pin check
       in the netlist scan bench and its bad case with the gating removed
       (``make scan-sim-bad``, which ``make checks-bad`` runs)
   * - D4
     - In a march element with ``A_BIST_MEN`` high in every cycle, ``rst_n``
       falls, the core reset asserts at once and clears the run register, so
       ``A_BIST_EN`` falls one cycle after an access. The plan said that this
       never happens in any mode.
     - low
     - The rule's break stays, because its only effect is a word that may be
       corrupted, and every user writes a buffer before it reads it. The
       specification states that the arrays' contents are undefined after a
       core reset during BIST.
     - The bench case that resets the core in the middle of a march, with the
       memory model's rule check set aside for that edge only
       (run ``+test=bist``, and its bad case ``bist_pins_reset_unwaived`` in ``make bench-pins-bad``)

Release 1.4 150 MHz speed grade
===============================

The plan of release 1.4 builds one new layout of base revision 4's RTL against
150 MHz and signs it off at 140 and at 150 MHz, so that its parts serve both
speed grades. The RTL and the bench stay as released in 1.3, and the speed comes
from synthesis, floorplan, clock tree, placement and the timing ECO. Its review
gave E1 to E4. The review also recomputed these from run r10's sign-off and
found them sound: at 150 MHz every ``clk`` to ``clk`` path loses 0.461 ns, and
26 setup endpoints have less than 0.47 ns (23 of them fail at 6.666 ns), the
SRAM read paths keep about +0.39 ns, the worst port path (``res_ready``) goes
from +1.02 to +0.56 ns, the APB crossing bound from +2.21 to +1.75 ns, the
release of the synchronized core reset (recovery) from +0.552 to +0.091 ns,
the paths that only the mbist mode times keep at least +3.29 ns, and shift is
unchanged. The die limit of 2,900,000 um2 allows 365 rows (2,897,233 um2), or
about 5.7% more cell area at 54%. Static IR at 150 MHz comes to about 0.80% for
the cancellation and 1.06% for a correlation pass, and the current density to
about 0.60 of the limit. At the fast corner only two hold endpoints lie under
+0.10 ns and about 5,800 under +0.25 ns, which explains release 1.3's 9.85%
hold-buffer share at a 0.25 ns hold margin. These are estimates from release
1.3's layout, and release 1.4's own figures come from its release run, whose run
record is r11.

.. list-table::
   :header-rows: 1
   :widths: 9 35 8 28 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Release 1.4 synthesizes and places base revision 4's RTL again, in an
       outline of up to about 2,084.67 by 1,389.78 um (365 rows) against
       release 1.3's 2,050.65 by 1,367.10 um, so every layer below Metal1 and
       every instance of the base record changes. Both layouts would read
       ``ID`` 0x5242_4006, although ID[15:12] counts the layouts of those
       layers, and a first metal fix on either would read 0x5242_4106 with its
       spare clusters in different places. The RTL and the bench, which checks
       0x5242_40, cannot change. Release 1.3's parts cannot serve 150 MHz
       either: timed at 6.666 ns its layout has 23 failing setup endpoints
       (worst -0.257 ns), and the block has no at-speed logic test to sort
       parts by.
     - high
     - Release 1.3's base is withdrawn and is not to be taped out. Release
       1.4's layout becomes base revision 4, its base record replaces release
       1.3's, and the integration notes tell the chip team to take release
       1.4's GDS. The specification states that the grade needs new masks and
       a larger outline. A later change of the RTL makes base revision 5.
     - The interface (section Registers, ``ID``) and the integration notes
       (sections Views and Metal-only fixes). ``make base-check`` on release
       1.4's layout against the base record that its release run commits
       (run record r11).
   * - E2
     - Useful skew has about 0.04 ns of room, not 0.2 ns. In run r10 the macro
       clock pins arrive from 2.114 ns (``u_br_buf01``) and the registers up
       to 2.673 ns, a window of 0.559 ns with the macros at its early end.
       Capturing ``cos_q`` later to close ``code_cos[3]`` to ``cos_q[23]``
       (-0.196 ns at 150 MHz) widens it to 0.726 ns, and an earlier launch of
       the ``code_*`` registers hurts ``phase1`` to ``code_cos`` (+0.441 ns at
       140 MHz, -0.020 ns at 150 MHz). The plan also named the multiply as run
       r10's worst path, but the worst is the peak search's clock gate enable
       (+0.2045 ns, against +0.218 ns for the multiply).
     - medium
     - The macro clock pins count in ``clk``'s skew in the clock report. The
       ``code_*`` paths are closed by placement and synthesis, an earlier
       launch is taken only from the ``sample`` registers, and any later
       capture is paid for by a smaller macro clock lead, which the read path
       can spare in part.
     - ``make clock-report`` with the macro clock pins counted in ``clk``'s
       skew, and the setup tables at 150 MHz by mode and corner in run record
       r11.
   * - E3
     - Sign-off extracts the slow corner with maximum RC and the fast corner
       with minimum RC (690.2 and 542.3 pF of wire capacitance in run r10),
       while the flow's timing ECO extracted one set for both. With nominal RC
       and a 0.15 ns hold margin, run r10 ended at +0.045 ns of hold by
       sign-off. Calibrating the one set to the slow corner would make the
       flow's capacitance at the fast corner about 1.27 times sign-off's, so
       its hold would read more optimistic still.
     - low
     - The flow's extraction is calibrated by corner, slow against sign-off's
       maximum RC and fast against its minimum RC, so that setup repair and
       hold repair each aim at what sign-off will measure. The hold gap at the
       fast corner is reported beside the setup gap at the slow one.
     - The setup gap at slow and the hold gap at fast, flow against sign-off,
       before and after the calibration (``scripts/rc_calibration.py`` and
       ``scripts/rc_gap.tcl``) in run record r11, and hold of at least
       +0.10 ns at the fast corner in every mode by sign-off.
   * - E4
     - A 3% setup uncertainty worked out in the constraints falls below the
       specification's values: 0.03 x 7.142 = 0.21426 ns against 0.215 ns, and
       0.03 x 6.666 = 0.19998 ns against 0.2 ns, so sign-off's constraint
       check would fail both configurations.
     - low
     - Each sign-off configuration passes its core period and setup
       uncertainty to the constraints as values (7.142 and 0.215 ns, 6.666
       and 0.2 ns), and the constraints stop with an error when either is
       missing.
     - The sdc group of the sign-off of both configurations,
       ``signoff/rbd_top.toml`` and ``signoff/rbd_top_150.toml``.

What run r11 found against E1 to E4:

* E1: the interface and the integration notes withdraw release 1.3's base;
  ``make base-check`` passed on release 1.4's layout (10 base layers, 182,883
  instances) against its committed base record.
* E2: the clock report counts the ten macro clock pins; ``clk``'s window runs
  from 2.067 ns (``u_profile0``) to 2.617 ns, 0.549 ns. No later capture,
  earlier launch or smaller macro lead was needed: with synthesis at 6.666 ns the
  multiply and the clock gate enable left the ten worst paths, and setup at
  150 MHz is +0.366 ns on a lane. The first layout of the new outline had a
  window of 0.705 ns, because the tree builder had moved group 3's gate 310 um
  from its tap; the gates now stay at their taps.
* E3: on release 1.3's layout the calibrated extraction read the worst setup
  within 0.000 ns and the worst hold within 0.002 ns of sign-off's parasitics,
  where the nominal one read setup 0.259 ns better. Release 1.3's +0.045 ns of
  hold came from the ECO's order of steps, not from the extraction: the bypass
  taps moved after repair (``runs/r11_hold_buffers.rst``). Hold by sign-off is
  +0.139 ns at fast in every mode.
* E4: the sdc group passed in both configurations (``runs/r11_release_1_4.rst``).


Release 1.5 test program of base revision 4
===========================================

The plan of release 1.5 closes the test program of base revision 4 on release
1.4's layout, without changing the silicon: the functional patterns that the
tester runs after BIST are fault-graded on the cells between a bypass tap and a
macro pin and on the tied bit-mask pins, the netlist capture check compares the
captured bypass words, the netlist scan bench checks each flop's shift group
against the chain note, and mutants 12 and 15 and the request decoder's threshold
proof get one further attempt. Its review gave F1 to F5. The review also found
these sound: set B can be reached (set A is held until its processing ends, and
the ``workload`` case already sends its second ranging opportunity into set B);
the plan's cell counts agree with the chain note (237 class entries for 232
cells, five profile cells serving both ``A_WEN`` and ``A_REN``, 26 delay cells);
set B's 24 cells share none with set A; profile bits can reach records both
ways; the wrapper inputs read just before each group's capture pulse give what
its data-out register captures; and ``ID`` 0x5242_4006 holds with the RTL
unchanged.

.. list-table::
   :header-rows: 1
   :widths: 9 35 8 28 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A group check from the chain note in the sign-off bench fails on the
       RTL. That bench runs on the RTL, the synthesized netlist and the final
       netlist, and every mutant on the RTL. The RTL clocks ``u_tone_input``
       from group 0 and ``u_result`` from group 3, while the layout assigns
       flops to groups by place and the chain note puts ``tone_ready`` and
       ``res_valid`` in chain 4, group 1.
     - high
     - The note-based group check goes into the netlist scan bench, which runs
       on the final layout that the note describes. The sign-off bench keeps
       its rule that each output bit changes on one group's edges.
     - ``make scan-sim-final`` with the group check, and its bad case: a copy
       of the note with one chain's group changed.
   * - F2
     - Graded runs from X credit faults that the tester cannot see. With
       ``A_WEN`` of ``u_profile3`` held at 0, ``u_profile3`` is never written;
       on silicon BIST leaves its array at 0 and the records are the same,
       while in simulation it reads X and the X reaches ``res_data``.
     - medium
     - Every graded run starts from the state that the tester leaves, and a
       difference against an X counts apart as possibly detected, never as
       detected.
     - The grade's table with its possibly-detected column, and the
       ``u_profile3`` ``A_WEN`` fault in the grade.
   * - F3
     - The fault list leaves out the 224 constant ``A_BM`` pins of the BR
       buffers and the profile memories, which have no tap. A tie-high on
       ``u_profile2`` ``A_BM[31]`` stuck at 0 keeps bit 31 at 0 on every
       functional write, and neither scan, BIST nor the planned grade would
       see it.
     - medium
     - Those tie cells join the fault list, each stuck at the value opposite
       its tie.
     - The grade's fault count by pin class.
   * - F4
     - A fault-by-fault netlist grade takes a day: r11's netlist runs took 81 s
       for 13,799 cycles and 373 s for 59,290, and no profile record comes
       before about 54,000 cycles.
     - medium
     - The fault-free run records each macro's pin values; a fault never
       activated on a sampling edge needs no simulation; an activated fault
       runs only on its macro's patterns and stops at its first differing
       transaction; faults run in parallel at a pinned job count; faults equal
       to held macro pins may run on the RTL with the pins forced, with a
       sample of at least twenty rerun on the final netlist and agreeing.
     - The grade's record with its wall time and the sample's agreement.
   * - F5
     - A cycle-exact comparison rejects good parts. The APB clock is
       asynchronous to ``clk``, so a good part can take ``CTRL.ENABLE`` one
       ``clk`` cycle later than a zero-delay simulation, and every later
       ``tone_ready``, ``res_valid`` and read-data cycle moves by one.
     - low
     - The tester compares transactions: records in order on the result
       handshake and read data on completed APB reads. The patterns wait on
       ``tone_ready`` and ``apb_pready``, and detection is a differing,
       missing or added record or read value.
     - The specification's description of the functional patterns after BIST
       and the grade's detection rule.

What run r12 found against F1 to F5:

* F1: the netlist scan bench on release 1.5's final netlist (release 1.4's layout)
  clocked 5,213 flops, each in the shift group that the chain note gives it,
  and its bad case, a copy of the note with chain 5 in group 2, fails (``make
  scan-sim-bad``). The sign-off bench's rule that each output bit changes on one
  group's edges passed in sign-off's bench group in both configurations.
* F2: every graded run starts with a core reset and a BIST run, and BIST passes
  before each case. One fault is possibly detected and counted apart:
  ``u_rng_buf_a01`` ``A_WEN`` at 1, whose written-through word comes from a
  register without reset. The failing case of F2, ``u_profile3``
  ``A_WEN`` held at 0 (``rebuffer8191/Y`` at 0), is detected with both values known:
  from BIST's zeros, ``r2_set_b`` gives detection record 0x171800100353331b
  against 0x1716e030ffffffff.
* F3: the 224 tie cells of the constant ``A_BM`` pins are in the fault list, each
  stuck opposite its tie, and all 224 are detected; every one of the 254 collapsed
  faults on ``A_BM`` pins is detected.
* F4: the grade of 1,172 faults, 524 collapsed, ran in ``make signoff``
  at six jobs beside both sign-off runs in 2,175 s of wall time (942 s alone at
  eight jobs, run record ``r12_fault_grade.rst``). The 10 faults never activated on
  a sampling edge needed no simulation for their verdict, each activated fault ran
  only on its macro's cases and stopped at its first differing transaction, and
  every collapsed fault also ran on the final netlist with its cell pin forced: the
  RTL's verdicts agree with the netlist's on 476 of 476 faults, the ``test_mode``
  gates among them. 500 are detected, 1 possibly detected, and 23 undetected, each
  of the 24 with a written reason.
* F5: the patterns wait on ``tone_ready`` and ``apb_pready`` and are compared by
  transactions in the grade, the RTL bench and the final netlist's run ``bist``
  (``make bench-final``, with its bad case of a flipped bit-mask tie).

Run r13 added to F5: a difference counts as detected only between known values,
so the fault-free runs must also write and address the macros with known values.
They showed no functional access with an unknown enable, address, written word or
bit mask on the RTL or on the final netlist, and they fail on one (``make
fault-grade-unknown-bad``). The RTL's rule that counts a difference after an
unknown load as possible has its own bad case (``make fault-grade-rule-bad``).


Release 1.6 register crossing under resets
==========================================

Release 1.6 changes the register crossing of base revision 4 so that no flop
loads, on an edge where it uses the value, a value that an asynchronous reset
which does not reset that flop can change at that moment. The change makes base
revision 5. Its review gave G1 to G3, which the plan answers as below.

.. list-table::
   :header-rows: 1
   :widths: 9 35 8 28 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A read of ``STATUS`` is acknowledged, and ``rst_n`` falls within the
       setup and hold window of the ``apb_clk`` edge at which the slave loads
       ``apb_pready``, ``apb_pslverr`` and ``apb_prdata``. The core reset sets
       the response error bit at once, so each of the 33 flops decides on its
       own: OKAY with bits of the word cleared, PSLVERR with data, or a
       metastable ``apb_pslverr``.
     - high
     - The response error bit is not reset, like the read word, and the APB
       half answers a request that is still out when it sees the core reset
       with PSLVERR and 0.
     - The sign-off bench's sweep of a core reset over a read in run ``apb``,
       and the probe bench's check that the response holds still while the
       APB half can sample it, with its bad case.
   * - G2
     - An APB reset clears the request and sets the synchronized acknowledge
       at once. If the clear arrives first, the held registers' load enable,
       a gate of the two, pulses, and an ``apb_clk`` edge inside the pulse
       reloads the held address and data while the core may still execute the
       request.
     - medium
     - The load enable is one register, cleared by the APB reset and high only
       before an edge at which no request is out and the acknowledge was seen
       low.
     - The probe bench's check that the held access does not load while the
       APB half is in reset, with the skew forced at every APB reset, and its
       bad case.
   * - G3
     - With G1's fix alone, a core reset raises the acknowledge of a request
       that the core has not executed. The acknowledge's synchronizer can
       resolve one edge before the one that carries the core's reset, so the
       slave takes the stale response of the previous access and ends with
       OKAY.
     - high
     - The slave takes the response one edge after the synchronized
       acknowledge, when a core reset behind it shows.
     - The probe bench's check that an access the core did not execute ends
       with PSLVERR, with the core's view made late by one edge at every core
       reset, and its bad case.
