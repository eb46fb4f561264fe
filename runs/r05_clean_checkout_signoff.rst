r05: sign-off from a clean checkout, release 1.0
=================================================

``make signoff`` ran once on a fresh clone of main at commit ac25651, with
``build/`` linked to an empty folder. The RTL is the one frozen at e82247c. The
run rebuilt synthesis, floorplan, grid, scan, placement, clock tree, routing,
the timing ECO, the GDS and the views, ran the whole sign-off and then every own
check of the routed layout. Layout ran on eight threads (``PNR_THREADS``),
synthesis, the equivalence checker and the netlist simulations on four. The
sign-off run ended in SIGNOFF PASS and every own check passed. ``signoff run
signoff/rbd_top.toml --release`` then ran on the same build and passed with
nothing open.

.. image:: r05_layout.png
   :width: 600

Wall time by step
-----------------

From ``build/signoff_steps.txt``, which ``make signoff`` writes. The sign-off
command runs its checks side by side, and its design rule check alone took
1,679 s.

.. code-block:: text

   synth                10 s  exit 0
   floorplan            14 s  exit 0
   place                37 s  exit 0
   cts                  22 s  exit 0
   route                27 s  exit 0
   gds                  29 s  exit 0
   eco                  19 s  exit 0
   handoff-views        15 s  exit 0
   signoff-run        1686 s  exit 0
   layout-check          8 s  exit 0
   views-check           1 s  exit 0
   scan-sim-final        5 s  exit 0
   xprop-final           4 s  exit 0
   bist-sim-final        7 s  exit 0
   clock-report          4 s  exit 0
   hold-share            1 s  exit 0
   cancel-activity     361 s  exit 0
   shift-activity       18 s  exit 0
   pass-activity        78 s  exit 0
   ir-maps             488 s  exit 0
   checks-bad          503 s  exit 0
   scan-chains-bad       5 s  exit 0
   handoff              17 s  exit 0

Sign-off summary
----------------

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 1 s
   PASS  bench        14 of 14 items passed, 40 s
   PASS  slack        60 of 60 items passed, 198 s
   PASS  gatesim      20 of 20 items passed, 315 s
   PASS  mutants      2 of 2 items passed, 326 s
   PASS  clocks       30 of 30 items passed, 327 s
   PASS  ir           2 of 2 items passed, 480 s
   PASS  lvs          11 of 11 items passed, 624 s
   PASS  drc          3 of 3 items passed, 1679 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS rbd_top: 31 passed; not applicable: frozen, levels, faults

The release run (``--release``, its own output folder) ended in:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 571 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS rbd_top: 31 passed; not applicable: frozen, levels, faults

The release run leaves out the kit's extra DRC rules for a block of over 10,000
cells, as its note says. The whole run above ran them, and they passed.

r04 against r05
---------------

The layout repeats exactly. At the same RTL, flow scripts and thread count,
the synthesized netlist, the routed DEF, the routed netlist and the SPEF of r05
are byte for byte those of r04, and the two GDS files differ only in the
library header's time stamp (KLayout's layout comparison finds the geometry
identical). The committed LEF, Liberty, chip-flow SDCs and chain order note
equal the ones that r05 rebuilt, which sign-off's rebuilt check confirms. A
rehearsal of the same clean-checkout run at commit c869384, before the views
and checks of this release were added, gave the same files and a SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r05
   * - Setup slack, func, slow_1p08V_125C
     - +0.179 ns
     - +0.179 ns
   * - Hold slack, fast_1p32V_m40C
     - +0.132 ns
     - +0.132 ns
   * - Clock latency, skew (sign-off)
     - 2.41 ns, 0.255 ns
     - 2.41 ns, 0.255 ns
   * - Power and IR drop over the cancellation window (sign-off)
     - 47.2 mW, 0.65%
     - 47.2 mW, 0.65%
   * - Placed cells, cell area, utilization
     - 64,582, 918,812 um2, 53.72%
     - 64,582, 918,812 um2, 53.72%
   * - DRC, LVS
     - 0, pass
     - 0, pass
   * - Mutants, all and control
     - 86.7%, 95%
     - 93.3% (28 of 30), 100% (20 of 20)
   * - Coverage, lines and branches
     - 98.1%, 96.8%
     - 98.6%, 97.4%
   * - Bench runs
     - 9
     - 10 (``+test=bist_fault`` added)
   * - Checks passed in the whole run
     - 29 (rebuilt and record had nothing to judge)
     - 31 (rebuilt holds the committed views, record holds r04's figures)

Own checks
----------

Each own check ran inside ``make signoff`` on the ECO layout, with the flow's
SPEF where a check times, and each gave the same figures as on r04.

.. code-block:: text

   check_placement: utilization 53.57% (cells 918812 um2, macros 623053 um2, core 2878081 um2)
   check_placement: 16 chains of 361 to 368 flops, 1.94% apart
   views check: slow setup worst slack 1.077 ns, hold 0.464 ns; fast 2.235 ns, 0.161 ns
   SCAN PROTOCOL scan_en changes 3 violations 0
   xprop: PASS
   clean: PASS, BIST RESULT fail flags 0000000000
   fault u_rng_buf_b23:90:40:1: PASS, BIST RESULT fail flags 0000001000 first macro 3 first address 90
   fault u_profile2:195:31:0: PASS, BIST RESULT fail flags 0100000000 first macro 8 first address 195
   ok    func clk: insertion 2.593 ns (limit 3.000), skew 0.311 ns (limit 0.600)
   ok    func u_rng_buf_a01.u_macro: A_CLK at 2.208 ns, -0.222 ns from the register mean
   ok    func u_br_buf23.u_macro: A_CLK at 2.074 ns, -0.356 ns from the register mean
   ok    shift shift_clk1: skew 0.208 ns (limit 0.600)
   clock report func: PASS, clock report shift: PASS
   hold buffer share: 2.45% (limit 8.00%)
   SCAN WINDOW 0 to 15: 417 to 424 random bits a chain, wrong 0
   heavier workload: cancel, 47.2 mW, worst drop 7.0 mV on VDD, 8.7 mV at 1.25x (limit 21.6 mV)
   ir maps: PASS
   checks-bad: each check failed on its faulty input
   scan chains: FAIL chain 13: SCD of u_decoder.held_re[2][2]$_DFF_P_ is not connected

The last line is the chain trace on a copy of the layout with one scan
connection cut (``make scan-chains-bad``), which must fail. The IR maps and
tile tables are those of run r04 (``r04_ir_cancel_vdd.png`` and the others),
since the layout and the simulated activity are the same. The clock report now
runs one mode a session, because the timer keeps part of a mode's constraints
after it is cleared; its figures on this layout are the same as before. The
chain order note (``doc/scan_chains.txt``) traced 16 chains of 361 to 368 flops
with no lockup latch and no inversion, the same flops in the same order as the
stitcher's report, and each group's gate open at its own ``scan_phase`` value.

Timing
------

``make timing-table RUN_NAME=r05`` writes ``r05_timing.rst`` from this run's
report, and ``make worst-paths RUN_NAME=r05`` writes ``r05_paths.rst``: the ten
worst setup paths in func at slow_1p08V_125C, the ten worst hold paths at
fast_1p32V_m40C, and the worst hold paths between shift groups, each timed in
OpenROAD with sign-off's own SPEF, libraries and constraints, one mode and
corner per session. Their worst slacks agree with sign-off's to 0.1 ps.

.. code-block:: text

   setup, func, slow_1p08V_125C (2% = 0.143 ns)
    1  u_product.sample[10]$_DFF_P_/Q           u_product.sin_q[22]$_DFF_P_/D            +0.179
    2  u_product.sample[10]$_DFF_P_/Q           u_product.sin_q[23]$_DFF_P_/D            +0.256
    3  u_product.code_sin[7]$_DFF_P_/Q          u_product.sin_i[22]$_DFF_P_/D            +0.280
   hold, func, fast_1p32V_m40C
    1  u_power.profile_din[22]$_DFFE_PP_/Q      u_profile3.u_macro/A_DIN[22]             +0.132
    2  u_tone_input.write_data[77]$_DFF_P_/Q    u_rng_buf_b23.u_macro/A_DIN[29]          +0.147
    3  u_tone_input.write_data[4]$_DFF_P_/Q     u_tone_input.skid_beat[20]$_DFF_P_/SCD   +0.147

Every setup path class has more than 2% of its period to spare. The worst setup
paths run from ``u_product.sample`` and ``u_product.code_sin`` through the
complex product to ``u_product.sin_q`` and ``sin_i`` (+0.179 ns against the
0.143 ns that 2% of 7.142 ns makes). Three hold classes lie within 2% of their
period:

* Hold into the SRAM data pins in func and shift, worst at
  ``u_profile3.u_macro/A_DIN[22]`` (+0.132 ns against 0.143 ns). The data
  reaches the pin 1.360 ns after the clock edge through a buffer and one hold
  buffer, and the SRAM's own hold time on its data pins at the fast corner
  makes most of the requirement, although the macro clock runs about 0.3 ns
  ahead of the registers. A larger hold margin at the macro data pins in the
  timing ECO would gain margin there, for one more delay cell on the worst
  pins.
* The APB inputs into ``u_regs.held_address`` and ``held_data`` (+0.156 to
  +0.158 ns against 0.4 ns of the 20 ns ``apb_clk``). The port budget allows a
  minimum delay of 0 from the mean clock arrival, and the path from the pin to
  its register is short. A delay cell at each APB input, or a minimum input
  delay guaranteed by the chip, would gain margin.
* ``scan_en`` into the SCE pin of every group (+0.487 to +0.571 ns against
  0.8 ns of a 40 ns group clock). ``scan_en`` changes only with ``clk`` stopped
  for four periods, so this hold is held by the protocol as well, and a delay
  at the root of the ``scan_en`` tree would gain margin.

Between shift groups the chain order (group N to N+1) and the wrap from group 3
to group 0 hold by more than 30 ns, since a group's clock rises 10 ns after the
group before it. Other group pairs hold by 10 to 20 ns.

Interface against RTL
---------------------

The interface document was read against the RTL in full for the register map
and each field's behaviour, each reset alone, and every place where two
requests meet one address, buffer half or the result port. The modules read in
full were ``rbd_apb_regs``, ``rbd_reset_sync``, ``rbd_sync``,
``rbd_tone_input``, ``rbd_sequencer``, ``rbd_result`` and ``rbd_mbist``, and in
part ``rbd_request_decoder`` and ``rbd_top``. The arithmetic units (lane,
product, power, peak search, cancellation), the BIST collars, the test clock and
the SRAM wrappers were not part of this reading.

* Order of completion. The interface said that completed sets and halves are
  served in the order of completion. The sequencer takes set A when both wait,
  which can never happen, since one opportunity is open at a time and an idle
  sequencer takes a completed set in the next cycle. Two BR halves can wait
  together when a held result keeps the decoder's record back, and the decoder
  then takes the older one. The interface now says when each case arises. No
  RTL change. ``+test=br_pair`` fills both halves behind a held record and
  checks the records by tag: ``both BR halves full behind a held record: STATUS
  0x00000032``, ``last three request records by tag: 0xf2 0xf1 0xa2``. A copy
  of the decoder that took half 0 first failed it.
* Reset release. The interface gave the second ``apb_clk`` edge after
  ``apb_rst_n`` rises, which is the release of the slave's reset synchronizer.
  The acknowledge and core-alive synchronizers need two more edges, so the slave
  first acts on an access on edge 5. The interface now gives the edges at the
  port, and the core release in the same terms (an access phase on edges 1 to 4
  after ``rst_n`` rises is refused, and one from edge 5 completes). No RTL
  change, since the two further edges are what make an interrupted write happen
  whole or not at all. ``+test=resets`` prints ``APB release with the core in
  reset: access ends on apb_clk edge 6, PSLVERR 1`` and ``core release: access
  phase on apb_clk edge 5, PSLVERR 0``. Written first to the old wording, the
  check failed on the RTL with ``ended on edge 6 ... expected edge 4``.

No further difference was found in the register map (access types, reset
values, errors on unmapped and unaligned addresses, writes to read-only fields
ignored, write-one-to-clear with the event winning), in the behaviour of each
reset, or where requests meet: a BR tone write against a decoder read, the
cancellation's write-back against reads, the result arbitration (ranging, then
BR, then error), back-pressure, the BIST start guard and the 2,566-cycle BIST
run. Two small points were left alone: a comment in ``rbd_apb_regs.sv`` gives
two ``clk`` periods for the core's late action on a caught request where the
specification's Register crossing gives three, and a flag event and its
write-one-to-clear in the same cycle cannot be seen apart at the ports, so that
case has no port check.

Surviving mutants
-----------------

The mutant draw and the RTL are those of r04. The testbench now uses its own
memory model for both macros (``tb/rbd_sram_model.sv``, the ``[[macro]] model``
in ``signoff/rbd_top.toml``). It reads and writes as the kit's functional model
does, holds one stuck bit in a run whose plusargs name a wrapper, and checks at
the macro pins the specification's rule that no access may fall in the cycle
before or after ``A_BIST_EN`` changes. The wrappers already assert that rule,
but the mutants check reads the RTL without assertions. The new run
``+test=bist_fault`` starts BIST with bit 31 of ``u_profile2`` at address 195
stuck at 0 and expects done, only macro 8 failing, and macro 8 at address 195
as the first failure (the design reads ``BIST_STATUS 0x8c310100``).

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Mutant
     - What it changes
     - Result
   * - 10
     - ``u_br_buf01``'s memory is enabled in every idle cycle, also next to an
       ``A_BIST_EN`` change
     - caught by ``+test=bist_fault`` (the memory model's access rule at
       ``u_br_buf01.u_macro``); not equivalent at the macro pin ``A_MEN``
   * - 12
     - ``u_br_buf01``'s data-out register also loads on BIST writes, with the
       word it already holds
     - survives; the proof against the RTL ended undecided
   * - 15
     - ``u_profile0``'s memory enable ignores BIST, which differs only in a
       state that BIST's idle interlock never reaches
     - survives; the proof against the RTL ended undecided
   * - 28
     - BIST never records its first failing macro and address
     - caught by ``+test=bist_fault`` (``BIST first failure at macro 0 address
       0, expected macro 8 address 195``)
   * - 109 (control)
     - profile 0's memory is enabled whenever ``port_slot`` is 0, also next to
       both ``A_BIST_EN`` changes
     - caught by ``+test=bist_fault`` (the access rule at ``u_profile0.u_macro``)

Mutants 10 and 109 are caught by the memory model's check of the access rule
at the macro pins, not at a port of the block. Nothing at the ports shows them.

Two proofs were tried for each of 12 and 15, with the macros as black boxes
compared at their pins. ``make mutant-equiv MUTANT=N`` writes the patched RTL
(``tests/mutants/N.patch``) and the frozen RTL as references, and ended
undecided for both after its budget (about 900 s). By hand, outside the make
targets, the patched RTL was synthesized with the project's synthesis script
and its netlist compared with the frozen RTL by ``make equiv`` with its own
stages as hints and scan held low; both ended undecided after 1,133 s, with
4,102 registers of the reference left unpaired. An undecided proof is no proof,
so 12 and 15 stay listed as survivors. The proof setup is seen to fail on a
mutant that is not equivalent: mutant 10 ends not equivalent at
``u_br_buf01.u_macro.A_MEN``.

CI on a new machine
-------------------

``.ci/run`` now reads the package lists (``apt-get update``) before installing
NumPy, and where the first ``python3`` on the path lacks NumPy it uses the
system's Python with Debian's package. The install branch was run on its own,
with the system's check forced to fail, the package lists emptied and a
``python3`` without NumPy first on the path: it fetched the lists, installed
``python3-numpy`` and went on. The whole CI then ran on a clean clone of main at
ac25651 with an empty HOME and that ``python3`` first on the path, so it took
the system's Python, and ended in ``ci: 13 passed, 0 failed`` after 6 min 20 s.

Not checked
-----------

The IR figures come from zero-delay simulations, so glitch power is not
included. The shift window is 400 shifts from one set of seeds, with no capture
cycles. There are no typical-corner views. Shift hold between groups was timed
at the fast corner only.
