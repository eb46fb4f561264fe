=========================
Donghaera-RBD integration
=========================

Donghaera-RBD is one hard block, ``rbd_top``, of 2,061.99 by 1,374.66 um on
IHP SG13G2, and a chip places three of them, one per sector. Each takes the
tones of its sector on the west edge, returns 64-bit result records on the east
edge and is configured over APB on the south edge. Its clocks, resets and test
ports sit at the southwest corner, and its supply enters on the north edge. What
the ports do is specified in the interface document, and why the block looks as it
does in the specification. These notes give what the chip team needs to place,
connect, time and test it.


Release and speed grades
========================

Release 1.6 is base revision 5, and a chip takes its GDS. It serves two speed
grades: ``clk`` runs at 7.142 ns (140 MHz) in the one and at 6.666 ns
(150 MHz) in the other, in function and BIST. A part of either grade is the
same silicon, so a chip takes one GDS, one LEF and one set of Liberty models for
both, and only the constraints differ (section Views).

Release 1.6 changes the RTL of the register crossing alone, so that every APB
access that meets a core or APB reset gets a clean answer (the specification,
section Register crossing), and ``ID`` reads 0x5242_5006. Its layout is new in
release 1.4's outline, and every layer below Metal1 differs from base revision
4's, so a chip replaces every view of release 1.4 or 1.5 and its base record.

Release 1.4 was base revision 4 in a new layout, built against 150 MHz, and
release 1.5 kept that layout, with the tester's functional patterns after BIST
and their fault grade (section Memory BIST) and Liberty models timed without the
block's clock uncertainty (section Views). Both read ``ID`` 0x5242_4006.

Release 1.3 was base revision 4 as well, in a smaller outline of 2,050.65 by
1,367.10 um, and every layer below Metal1 of its layout differs from release
1.4's. The RTL is the same, so both read ``ID`` 0x5242_4006, and two layouts
must not share a base revision. Release 1.3's base is therefore withdrawn and
must not be taped out. Release 1.4's base record replaced release 1.3's, and a
chip that held release 1.3's views replaced them all, because the outline, the
pins of the north and east edges and the supply taps moved.


Views
=====

``make layout`` takes the block from RTL through synthesis, placement, clock tree,
routing and a scripted timing ECO to its GDS. After a sign-off run, ``make
handoff`` writes every view of that layout into ``build/views``. The small views
are also committed (``views/`` and ``doc/scan_chains.txt``), and sign-off holds
them equal to the ones rebuilt from the checkout.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``rbd_top.gds``
     - the routed block with the SRAM macros merged in
   * - ``rbd_top.lef``
     - abstract with the pins, the supply taps and the blockages of every
       layer that the block uses (committed)
   * - ``rbd_top_slow.lib``, ``rbd_top_typ.lib``, ``rbd_top_fast.lib``
     - timing models at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and
       fast (1.32 V, -40 C) corners, with the SRAMs' own fast view at -55 C,
       the only fast corner that the kit gives for them, for both grades
       (committed)
   * - ``rbd_top.v``
     - netlist of the routed block, without fill and tap cells
   * - ``rbd_top_slow.spef``, ``rbd_top_typ.spef``, ``rbd_top_fast.spef``
     - parasitics of the routed block at each corner, from the timing ECO's
       extraction calibrated against sign-off's maximum, nominal and minimum RC
   * - ``rbd_top.odb``, ``rbd_top.def``
     - the routed database
   * - ``rbd_top_func_slow.sdc``, ``rbd_top_func_typ.sdc``,
       ``rbd_top_func_fast.sdc``, and the same for ``mbist``
     - the block's constraints for a chip flow at the 140 MHz grade (clk
       7.142 ns), one file per mode and corner (committed)
   * - ``rbd_top_150_func_slow.sdc``, ``rbd_top_150_func_typ.sdc``,
       ``rbd_top_150_func_fast.sdc``, and the same for ``mbist``
     - the same at the 150 MHz grade (clk 6.666 ns) (committed)
   * - ``rbd_top_shift_slow.sdc``, ``rbd_top_shift_typ.sdc``,
       ``rbd_top_shift_fast.sdc``
     - the scan shift constraints, which are the same in both grades
       (committed)
   * - ``scan_chains.txt``
     - shift groups, every chain's flops in shift order, the spare clusters
       and the cells between the memory bypass taps and the macro pins
       (committed as ``doc/scan_chains.txt``)
   * - ``rbd_top.base.txt``
     - record of the base layers and of every instance's place (committed in
       ``views/``, see Metal-only fixes)
   * - ``timing.rst``
     - setup and hold by mode and corner from the sign-off run
   * - ``ir/``
     - IR maps of the two workloads and of a correlation pass, per rail, with
       the report and tile tables

Each grade has its own functional and BIST files, which differ in the period of
``clk``, its setup uncertainty (0.215 ns at 140 MHz, 0.2 ns at 150 MHz) and the
bounds that follow the period. The second line of every file names the grades it
serves and the period of ``clk``. The 140 MHz files keep the names of release
1.3. Shift runs ``clk`` at the tester's 10 ns in both grades, so it has one file
per corner and no grade in its name.

One set of Liberty models and one LEF serve both grades. The models are timed in
the functional mode from the chip-flow SDC of their corner, less two kinds of
line. The driving cells would count the clock port's driver into every arc, and
the clock uncertainty is the chip's to apply, so neither is read. The derates
stay, because the cells and wires inside the block are the block's to derate and
a chip flow sees only the model's arcs.

.. list-table:: Derates and uncertainty in the Liberty models
   :header-rows: 1
   :widths: 30 30 40

   * - Item
     - In the models
     - In the chip flow
   * - Cell and net delays inside the block
     - 5% late and 5% early derates, as sign-off times the block
     - the block's arcs must not be derated again (a chip flow that derates
       every cell sets 1.0 on the block's instance)
   * - Setup and hold uncertainty of ``clk`` and ``apb_clk``
     - none
     - the chip's own uncertainty applies to the checks at the block's pins
   * - Parasitics
     - the corner's extraction, calibrated against sign-off's
     - none to add

Taking the uncertainty out moves only the minimum period of each clock, by
exactly the uncertainty that had been read (0.215 ns for ``clk`` and 0.6 ns for
``apb_clk``). At the slow corner ``clk`` needs at least 6.151 ns and ``apb_clk``
3.202 ns, at the typical corner 3.786 and 1.987 ns, and at the fast corner 2.423
and 1.258 ns (run r12). A chip sets its period less its own uncertainty against
these figures. The setup and hold arcs at the ports are the same as before,
because the model's writer keeps the uncertainty out of them. With the
uncertainty gone, the two grades' SDCs give the same models byte for byte. In a
trial without the derates, ``clk``'s minimum period at the slow corner fell to
5.856 ns, so the derates are worth about 0.3 ns there.

Shift and BIST timing at the chip level needs the netlist, the SPEF and the
mode's SDC.

Each corner's views are written in a session of their own, from the parasitics
of that corner: the timing ECO's extraction, calibrated against sign-off's
maximum RC at the slow corner, minimum RC at the fast one and nominal RC at the
typical one. A corner without its parasitics stops ``make handoff``. Release
1.3's views took the flow's one nominal extraction at every corner.

The typical views serve the chip's power analysis. The models carry timing
only, with no leakage or internal power, so a power analysis of the block takes
the netlist, the SPEF and the kit's typical libraries. They carry the same 5%
timing derates as the slow and fast views.

``make views-check`` reads the committed LEF and Liberty with the kit's
technology and cell LEFs into a fresh OpenROAD session, puts the block into a
placeholder top, times it with one chip-flow SDC and places it in an empty die.
It does so for the functional and the BIST SDC of each grade at each corner,
and fails where a file's ``clk`` period is not its grade's. The shift SDCs are
not read there, because their group clocks are generated on pins inside the
block, which the models lack. The check reads the views without an error or an
unresolved reference. On release 1.4's views (run r11) the functional SDCs gave
worst slacks at 140 MHz of 1.002 ns (setup) and 0.403 ns (hold) at the slow
corner, 1.778 and 0.236 ns at the typical one and 2.227 and 0.143 ns at the fast
one; at 150 MHz setup is 0.461 ns less at each corner (0.541, 1.317 and
1.766 ns) and hold the same. These are the block's port paths, the only ones a
timing model holds. Release 1.3's views gave 1.181 and 0.440 ns at the slow
corner (run r10, with the flow's nominal extraction). The views of run r12,
without the clock uncertainty, give the same figures in every session, since
the port arcs did not move.

Port delays for a chip flow
---------------------------

The block's own constraints give each port budget against the mean clock
arrival at its registers, which only a session with the routed block and its
clock tree can find. The chip-flow SDCs state every port delay against the
block's clock port instead, as a plain number. An input delay is the budget
plus the mean arrival, and an output delay is the budget less the mean arrival,
so the window that the chip sees at the port is the one that the block was
timed with. The minimum delays, which are 0 in the block's constraints, become
the mean arrival itself on inputs and its negative on outputs.

The arrival moves with the corner, so each mode has one file per corner. For
``clk`` in the functional mode of release 1.4 (run r11), for example, the tone
inputs get 2.9 + 2.387 = 5.287 ns of input delay at the slow corner and
2.9 + 0.968 = 3.868 ns at the fast one, and ``tone_ready`` gets
2.9 - 2.387 = 0.513 ns of output delay at the slow corner. A chip flow that
keeps one SDC per mode takes the file of the corner that it times, and must not
mix the slow file with the fast Liberty. The budgets are in ns and the clock
tree is the same in both grades, so the 150 MHz files carry the same port
delays as the 140 MHz ones. They differ in the ``clk`` period, its setup
uncertainty and the bounds of one core period (the register crossing, the
``rst_n`` assertion, ``scan_in`` and the test outputs in function).

.. list-table:: Mean arrivals in the chip-flow SDCs of release 1.4 (run r11)
   :header-rows: 1
   :widths: 34 18 24 24

   * - Clock
     - Mode
     - slow_1p08V_125C (ns)
     - fast_1p32V_m40C (ns)
   * - ``clk``
     - func, mbist
     - 2.387
     - 0.968
   * - ``apb_clk``
     - func, mbist
     - 1.387
     - 0.555
   * - ``clk`` (the phase counter only)
     - shift
     - 2.226
     - 0.920
   * - ``shift_clk0`` to ``shift_clk3``
     - shift
     - 2.430, 2.421, 2.324, 2.372
     - 0.978, 0.976, 0.933, 0.983

These arrivals are the mean, over every rising-edge register of the clock
(macros and clock gates left out), of the point midway between the early and
the late arrival, measured on the routed block with the SPEF of that corner
that is handed over. Release 1.3's views took the flow's nominal extraction at
every corner, and sign-off's arrivals on the same layout were higher (section
Clocks): 2.411 against 2.301 ns for ``clk`` at the slow corner and 1.003
against 0.983 ns at the fast one. Its delays therefore gave the chip up to
0.110 ns more on an input's setup side, and asked up to 0.110 ns less of an
output's, than sign-off checked, which the block's worst port setup slack at
the slow corner, +1.021 ns (``res_ready``, run r10), covered. Release 1.4's
views take each corner's own parasitics, calibrated against sign-off's, so that
this gap is closed. At 150 MHz a core port has 0.461 ns less slack than at
140 MHz on the same layout; the views check reads the worst port path at the
slow corner as +1.002 ns at 140 MHz and +0.541 ns at 150 MHz (run r11).


Clocks
======

Both clocks enter at the southwest corner, where the chip's clock spine ends,
and the block builds its own tree from there. The constraints assume that
each clock port is driven by an ``sg13g2_buf_8``.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Port
     - Period
     - Notes
   * - ``clk``
     - 7.142 ns (140 MHz) or 6.666 ns (150 MHz) by grade in function and
       BIST, 10 ns (100 MHz) from the tester in shift
     - core clock. It reaches the registers through four group clock gates,
       which in shift open one at a time.
   * - ``apb_clk``
     - 20 ns (50 MHz)
     - asynchronous to ``clk``. Its only load is the test clock mux beside
       group 3's gate, which hands the APB domain group 3's clock in test
       mode.

From the port to a register takes at most 3.0 ns at the slow corner, and the
skew is at most 0.6 ns within ``clk``, within ``apb_clk`` and within each shift
group. The chip needs no timing between ``clk`` and ``apb_clk``, because the
block's own crossing takes care of it.

The mean arrival at the registers, from the clock port, is what a chip tree
balances against. It does not depend on the grade. Sign-off measured these on
the registers that the ports reach, on release 1.4's layout (run r11):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Clock
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
   * - ``clk``, func and mbist
     - 2.366 ns
     - 1.484 ns
     - 0.984 ns
   * - ``apb_clk``, func and mbist
     - 1.382 ns
     - 0.862 ns
     - 0.573 ns
   * - ``shift_clk0`` to ``shift_clk3``, shift (mean of each group)
     - 2.311 to 2.403 ns
     - 1.449 to 1.504 ns
     - 0.953 to 0.999 ns


Ports
=====

The budgets are the external delays that the chip may spend on each side of a
port, in the modes given. They count from the mean clock arrival at the
block's registers, not from the clock port, so the chip's own paths see the
block's insertion delay as well. Minimum delays are 0. The budgets are the same
number of ns in both grades, so at 150 MHz the chip keeps its share of a tone
or result port, and the block's share is 0.476 ns shorter. The constraints drive
every data input with an ``sg13g2_buf_2`` and load every output with 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 16 28

   * - Ports
     - Clock
     - Input (ns)
     - Output (ns)
     - Modes
   * - ``tone_*``
     - ``clk``
     - 2.9
     - 2.9
     - func, mbist
   * - ``res_*``
     - ``clk``
     - 3.9
     - 3.9
     - func, mbist
   * - ``apb_p*``
     - ``apb_clk``
     - 9.0
     - 9.0
     - func, mbist
   * - ``scan_in``, ``scan_out``
     - ``shift_clk<g>`` of the chain's group
     - 20.0
     - 20.0
     - shift
   * - ``scan_en``
     - ``clk``
     - 20.0, changed only with ``clk`` stopped
     -
     - shift
   * - ``scan_phase``
     -
     -
     - static when read
     - shift
   * - ``test_mode``
     -
     - static
     -
     - all
   * - ``rst_n``, ``apb_rst_n``
     -
     - asynchronous
     -
     - all

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Ports
     - Side
     - Layer
   * - clocks, resets, ``test_mode``, ``scan_en``, ``scan_phase``
     - west, within 50 um of the southwest corner
     - Metal3
   * - ``scan_in``, ``scan_out``
     - south, within 170 um of the southwest corner
     - Metal2
   * - ``tone_*``
     - west, above the south band
     - Metal3
   * - ``res_*``
     - east, below the profile memories
     - Metal3
   * - ``apb_p*``
     - south, below the centre of the block
     - Metal2
   * - ``VDD``, ``VSS``
     - north
     - TopMetal2

The LEF gives every pin's exact place. The block routes signals on Metal2 to
Metal5 and covers its whole core with its TopMetal1 and TopMetal2 grid, so the
chip routes nothing across it.


Supply
======

Each rail enters at five TopMetal2 taps, 20 um long, on the block's
northernmost TopMetal2 strap of that rail, spread at equal shares of the
strap's length. The chip's supply trunk runs along the north edge above them
and must connect all ten taps. The block's static IR limit of 2% per rail at
1.25 times the heavier workload is measured from its taps, so the drop in the
chip's trunk down to the taps comes on top of it and is the chip's share.

On release 1.4's layout (run r11) at slow_1p08V_125C the block draws 40.2 mW
over the cancellation window at 140 MHz and 43.1 mW at 150 MHz, 23.4 mW in shift
with random chain data (the tester's clock in both grades), and 56.4 and
60.5 mW over a correlation pass, each with every pin's activity from a
simulation of the routed netlist at that grade's clock (``make ir-maps-140
ir-maps-150``). The cancellation is the heavier of the two workloads in both
grades, with a worst drop from the taps at 1.25 times of 8.1 mV (0.75%) at
140 MHz and 8.7 mV (0.81%) at 150 MHz. The correlation pass reaches 1.00% and
1.07% at 1.25 times, and shift 0.44%. Sign-off's own power and drop follow the
bench at each grade's clock: 40.19 mW and 0.60% at 140 MHz, 43.04 mW and 0.64% at
150 MHz. On release 1.3's layout (run r10) the figures at 140 MHz were 40.4,
23.7 and 56.4 mW, with 0.75% at 1.25 times.

The grid's segments and vias carry at most 0.56 of the technology LEF's DC
current-density limit at 1.25 times the cancellation window (run r10), on Metal1
at the cells' supply pins taken at minimum width, and 0.07 on the TopMetal2
straps next to the taps, with up to 5.6 mA in each (``make current-density``). The decap adds 4.2
uW of leakage at the slow corner and 16.8 uW at the typical one in run r10, and
its 30,596 cells of release 1.4 (300,027 um2) add 4.4 and 17.8 uW (run r11),
which the block's Liberty views do not include.


Resets and test mode
====================

Both resets are active low, take effect at once and are released through a
two-flop synchronizer in their own domain. Either one can be asserted alone,
and the interface document, section Resets, gives what each does at the
ports. At power-up both are asserted together and can be released in either
order. An APB access that starts within four ``apb_clk`` cycles of the release
of ``rst_n`` may end with ``apb_pslverr``, and later ones get wait states until
the core has been out of reset for 16 ``clk`` cycles. Software then writes the
configuration and sets ``CTRL.ENABLE``, and only then does ``tone_ready``
rise.

The APB master must be reset with ``apb_rst_n`` and hold no access over it,
because a write that the core carried out before the reset would be carried out
again after the release.

``test_mode`` may change only while both resets are asserted and the clocks
are stopped. The APB test clock mux is a plain multiplexer and may glitch, and
the group clock gates change from all open to one at a time. With
``test_mode`` high each reset port drives its domain directly, past the
synchronizers. The tester therefore releases ``rst_n`` and ``apb_rst_n`` only
with ``clk`` stopped and holds both high while it shifts.


Scan
====

The block has 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, all
within 5% of one another in length. Chains ``4g`` to ``4g+3`` belong to shift
group ``g``. In test mode a two-bit counter hands each ``clk`` pulse to one
group in turn, so at the tester's 100 MHz every group shifts at 25 MHz, 10 ns
after the group before it. ``scan_phase`` shows the group that the next pulse
will clock, and reads 0 after a reset.

The protocol is as follows:

1. With both resets asserted and ``clk`` stopped, set ``test_mode`` high, then
   release both resets.
2. With ``clk`` stopped for at least four 10 ns periods on each side, raise
   ``scan_en``.
3. Shift ``N`` bits into every chain with ``4 N`` pulses. The input of a chain
   of group ``g`` is sampled, and its output changes, on the pulses of that
   group alone.
4. Stop ``clk``, lower ``scan_en`` under the same rule and give four capture
   pulses. They clock the four groups in turn, starting with the one that
   ``scan_phase`` shows, so each group captures the values that the groups
   before it have just captured. Patterns must be generated with that order.
5. Stop ``clk``, raise ``scan_en`` and shift the result out while the next
   pattern shifts in.

``doc/scan_chains.txt`` gives each chain's group, its ``scan_in`` and
``scan_out`` ports, its length and its flops in shift order from input to
output, and each group's clock, its value on ``scan_phase`` and its place in the
capture sequence. It is traced from the routed layout by ``make scan-chains``.
The chains hold no lockup latch and no inversion, so a bit shifted in leaves the
chain unchanged. The two flops of the shift-phase counter are on no chain,
because they make the group clocks. The chains also hold the spare flops, one
in every spare cluster and each on its own region's group, so that a flop
taken by a metal fix is already on scan (section Metal-only fixes). ``make
scan-sim-final`` shifts random data through every chain of the routed netlist
and checks the capture order. It also counts the clock edges that each flop
sees on each group's pulses, and fails where a flop is clocked in more than one
group or in another group than the chain note gives for its chain.

The macros are not accessed in shift or capture. With ``test_mode`` high every
wrapper holds ``A_MEN`` and ``A_BIST_MEN`` low and ``A_BIST_EN`` at 0, whatever
the loaded flops hold, so a scan load neither reads nor writes the arrays. On
every capture pulse of its group, the data-out register of each wrapper (416
flops) loads a bypass word made from the macro's functional inputs in place of
the macro output. The specification, section Memories in test mode, gives the
word bit by bit. A pattern generator can therefore treat the macros as black
boxes and still predict every captured bit, and no captured bit needs masking
for the macros. Section Unknown captures of ``doc/scan_chains.txt`` lists no flop.
``make scan-sim-final`` shifts random data through the routed netlist with every
array word and macro output unknown and fails on any unknown capture
(none in run r11).

The same run checks the words themselves. Just before each capture pulse it
samples every wrapper's kept input nets (data-in, bit mask, address and the
three enables), works out from the specification's table the bit that each
data-out flop must capture on its group's pulse, and fails on any bit that
differs or cannot be compared. The nets are found in the layout by structure:
from each macro input pin back through buffers, delay cells and inverters, and
for ``A_MEN`` through its ``test_mode`` gate, so that no net name has to survive
synthesis.

A lost fold term shows only in a capture where the term is 1, and random data
often leaves an enable at one value. The profile memories' write enable, for
example, needs two flops at chosen values, and the BR buffers' enables come from
flops of earlier groups, whose captured values count. So the first capture,
with random data, is followed by a few more whose loads are chosen. Before the run, the script works out from the layout the value of each
fold term (address, bit mask and the three enables) just before its bit's
capture pulse, with each flop holding its loaded value until its group's pulse
and then its D where its clock gates are open. It chooses the loaded values of
the flops that set every term of every bit both ways, and fills the rest of each
load with random data. The first capture is read from the unloaded chains and
from the data-out flops' outputs, which must agree, and the others from the
outputs alone. The check fails if any fold term of any bit was compared at one
value only. The run reports the bits compared for each macro and the number of
captures. ``make scan-sim-bad`` shows the check failing on a layout with one
fold term of one bypass bit removed, and on a copy of the chain note with one
chain moved to another group.


Memory BIST
===========

BIST runs March C- on all ten SRAMs in parallel on ``clk``, at 140 or
150 MHz by grade, in the mbist mode. It is started and read over APB:

1. Write ``CTRL`` = 0 and wait until ``STATUS`` bits 0 to 6 are all 0, so that
   no opportunity is stored, in flight or waiting in the skid register. An open
   ranging opportunity shows in none of these bits, so the source must end it,
   or a core reset drops it.
2. Write ``BIST_CTRL`` = 1. If ``FLAGS`` bit 2 is then set, the start was
   refused and nothing ran.
3. Poll ``BIST_STATUS`` until bit 16 (done) is set. That takes 2,566 ``clk``
   cycles, 18.3 us at 140 MHz and 17.1 us at 150 MHz.
4. Bits 9:0 give a fail flag per macro, and bits 31:28 and 27:20 the first
   failing macro and its address.
5. Write ``CTRL`` = 1. ``tone_ready`` rises once ``STATUS`` bit 7 has cleared.

The macros keep no data through BIST, so it is run before traffic or between
bursts of it. A core reset during a run stops it and leaves the arrays'
contents undefined, which does no harm because every user writes a buffer
before it reads it. ``BIST_STATUS`` then reads 0, and the run must be started
again. ``make bist-sim`` runs BIST on the synthesized netlist, once with the
kit's memories and then once for each of two stuck bits, and ``make
bist-sim-final`` does the same on the routed one. These simulations are
functional. BIST at speed rests on the mbist mode's timing, at 6.666 ns in
the 150 MHz grade's sign-off.

Neither scan nor BIST sees the ``test_mode`` gating of each functional
``A_MEN``, a cell left between a bypass tap and a macro pin (129 on release
1.6's layout, listed in the chain note), nor the 224 tied ``A_BM`` pins of the
BR buffers and the profile memories. The tester's program therefore runs, four
times, a core reset, BIST as above and one functional pattern with
``test_mode`` low: ``r1_single``, ``br_single``, ``r2_set_b`` and ``br_pair``
(``tests/cases``, listed in order in ``tests/cases/after_bist.txt``). Each
pattern is its register writes, ending with ``CTRL.ENABLE`` = 1, its tone beats
offered while ``tone_ready`` is high, and its expected records; ``r2_set_b``
also reads ``STATUS`` for both ranging sets full. The specification's section
Functional patterns after BIST says what each one sends and reaches.

The tester compares transactions, not cycles, since the APB clock is
asynchronous: the records in order on the result handshake, each record kind as
its own sequence, and the read data of each completed APB transfer. A missing
or added record fails the part as a differing one does. The four patterns take
364,421 ``clk`` cycles from their first register write to their last record,
2.60 ms at 140 MHz, and each reset and BIST before them about 2,700 more.

``make fault-grade`` grades the four on the final netlist: every cell between a
tap and a pin with each pin stuck at 0 and at 1, and each of the 224 tie cells
stuck opposite its tie, 1,172 faults, 524 after collapsing through buffers,
inverters and delay cells. Each graded run starts from a core reset and a BIST
run, as on the tester. In run r12, 500 collapsed faults are detected, one is
possibly detected (a difference against an unknown value only), and 23 are not
detected; each of the 24 has a written reason why no functional operation gives
a known difference (``tests/cases/fault_reasons.txt``). Every collapsed fault
ran on the final netlist with the fault forced at its cell pin, and the RTL's
verdicts with the macro pins forced agreed on all 476 faults run on both. The
run record r12 gives the tables by macro and pin class. The fault-free runs
show no functional access with an unknown enable, address, written word or bit
mask, on the RTL or on the final netlist, and the grade fails on one (run r13).


Metal-only fixes
================

The base is made for fixes that change only Metal1 to TopMetal2 and their vias.
It holds clusters of spare cells, placed so that every row site lies within
150 um of a spare cell
(114 clusters of 15 cells in run r11, the farthest row site 140.9 um from one). Each
cluster has two inverters, two NAND2, two NOR2, an AND-OR-invert, an XOR2, a
MUX2, a buffer, a scan flop (``sg13g2_sdfrbpq_1``), a tie-high and three
tie-low cells. Every spare input is tied low and every output is open. The
specification, section ECO-ready base, lists the clusters by area, and
``doc/scan_chains.txt`` by place, group, chain and position. A fix keeps to these rules:

* A spare flop stays on its own group's clock branch, because on another
  group's branch it breaks the staggered shift of its chain.
* A spare flop has no enable, so an enable is made with the cluster's MUX2 as a
  hold loop (Q to A0, the new data to A1, the enable to S, X to D).
* A constant high comes from the cluster's tie-high cell.

ID[15:12] reads the base revision, 5 in release 1.6, and ID[11:8] the metal
revision, 0 on this base (ID = 0x5242_5006 at six lanes). Each metal revision bit
N is the net of its own tie-low cell ``u_regs.g_metal_rev[N].u_bit.u_cell``,
fixed in the spare cluster next to the register file in the south band. The
floorplan places that cluster from where ``rbd_apb_regs`` lies, found by query.
A fix sets the bit by moving that net to the cluster's tie-high cell, and every
fix should step the field.

The base is rebuilt from the checkout and not kept, so the release commits
``views/rbd_top.base.txt``: a digest of each GDS layer below Metal1 (Activ,
GatPoly, Cont, pSD, NWell and the marker layers) and every instance with its
master, place and orientation, fill and decap included. A metal-only fix is made
on the layout rebuilt from the release tag, and ``make base-check`` is then run
on its GDS and DEF against the committed record. It must pass unchanged, since a
changed digest or a moved, added or removed instance means that the fix is not
metal-only. The record is never rewritten by a fix. Release 1.6's record of
base revision 5 replaces release 1.4's.

The rows also carry decap (``sg13g2_decap_8`` and ``_4``) in the lanes, the
product, cancel and power units and beside the clock tree, with a fifth of the
free sites of each of these areas left as plain fill. The decap is in the DEF
and the GDS but not in the netlist, like the fill. A metal-only fix must not
move or remove it. A fix on every layer may take a decap's site where it needs
one.


Metal revision 1 (release 1.2.1)
--------------------------------

Release 1.2.1 was metal revision 1 of base revision 3 (release 1.2). It added
``FLAGS`` bit 4 and the ``FLAGS`` write range 4:0 in metal, from twelve spare
cells, with the chip's LEF and pins unchanged, and read ID 0x5242_3106. Base
revision 4 holds that function in its RTL, so the fixed layout's views
(``views/eco1/``) and chain note (``doc/scan_chains_eco1.txt``) leave the
repository. A chip that takes release 1.2.1 builds it, with those views, from
the tag ``v1.2.1`` (commit 762c892). Its tester masks the captured
bits that its own chain note lists.


Open items
==========

What a chip team should know:

* Base revision 4 (releases 1.4 and 1.5) has the register crossing fault that
  release 1.6 mends: a core reset at the wrong moment can give an APB read a
  partly cleared word with OKAY. Release 1.6 keeps release 1.4's outline, but
  its pins moved along their edges, so a chip takes its LEF with its GDS.
* Release 1.3's base is withdrawn and must not be taped out. Release 1.4 grows
  the outline from release 1.3's 2,050.65 by 1,367.10 um to 2,061.99 by
  1,374.66 um, so the north edge with its ten supply taps and the east edge move
  out, and the pins of each edge move with them. The committed LEF gives every
  place.
* The fault grade of the patterns after BIST leaves 21 collapsed faults of
  release 1.6's netlist with a written reason instead of a detection (run r14).
  Ten are the ``test_mode`` gates' gating input stuck at 1, which is 1 in
  function. Ten hold an ``A_REN`` or an ``A_MEN`` at 1: extra reads and
  write-throughs that the data-out registers never load where a reader takes
  them. The wrapper part of that is proved
  (``make formal-sram-faults``), but the sequencer's slot order and the
  readers' timing are argued from the RTL. The enable gates' output faults
  also hold ``A_MEN`` high while ``A_BIST_EN`` changes, which BIST may see on
  silicon; nothing grades that. ``u_rng_buf_a01``'s ``A_WEN`` held at 1 is
  only possibly detected, because the word it writes through comes from a
  register with no reset, and no pattern from reset can make it known.
* Mutant 15 of release 1.0's draw survives the testbench. Its functional
  profile access during BIST is proved out of reach of the ports only while
  ``test_mode`` stays low from reset (``make formal-mutants``); a core that
  runs through a ``test_mode`` change is not covered. A bounded search from
  reset with every input free found no such access within 368 ``clk`` edges,
  which is short of the first read of profile 0 (``make
  formal-mutant15-trace``). Mutant 12 is proved
  equal at the ports under any inputs from a start of zeros, and the request
  decoder's threshold schedule is proved (``make formal-thresholds``).
* In run r11 the APB inputs hold by +0.585 ns and ``scan_en`` by +1.129 ns at
  the fast corner (+0.575 and +1.097 ns in run r10), past 2% of their periods
  since release 1.2's two and three delay cells, and the SRAM data pins by
  +0.146 ns, past 2% of the core period again (run r10: +0.143 ns). A minimum input delay from the chip adds to both. Hold does not
  depend on the grade.
* In run r10, release 1.3 at 140 MHz, the block's setup slack was +0.205 ns at
  the slow corner, on the peak search's window-maximum clock gate enable, with
  the product unit's multiply next at +0.218 ns. At 6.666 ns every such path
  loses 0.461 ns, and release 1.3's layout fails 23 endpoints, which is why the
  150 MHz grade is a new layout. Release 1.4's layout kept +0.366 ns at 150 MHz
  and +0.827 ns at 140 MHz (run r11), on a lane's phase ramp to its rounding.
  Release 1.6's layout keeps +0.056 ns at 150 MHz and +0.517 ns at 140 MHz, and
  hold +0.126 ns at fast (run r14), so its margin at 150 MHz is small.
* The Liberty writer leaves out timing exceptions with ``-through`` or ``-to``,
  so the models can be tighter than the block's own timing.
* The IR figures come from zero-delay simulations, so glitch power is not
  included, as in sign-off's own power figure.
