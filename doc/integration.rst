=========================
Donghaera-RBD integration
=========================

Donghaera-RBD is one hard block, ``rbd_top``, of 2,090.34 by 1,393.56 um on IHP
SG13G2, and a chip places three of them, one per sector. Each takes the tones
of its sector on the west edge, returns 64-bit result records on the east edge
and is configured over APB on the south edge. Its clocks, resets and test ports
sit at the southwest corner, and its supply enters on the north edge. What the
ports do is specified in the interface document, and why the block looks as it
does in the specification. These notes give what the chip team needs to place,
connect, time and test it.


Views
=====

``make layout`` takes the block from RTL through synthesis, placement, clock tree,
routing and a scripted timing ECO to its GDS, and ``make handoff`` then writes the
hand-off views of that layout into ``build/views``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``rbd_top.gds``
     - the routed block with the SRAM macros merged in
   * - ``rbd_top.lef``
     - abstract with the pins, the supply taps and the blockages of every
       layer that the block uses
   * - ``rbd_top_slow.lib``, ``rbd_top_fast.lib``
     - timing models at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C)
       corners, with the SRAMs' own fast view at -55 C, the only fast corner
       that the kit gives for them
   * - ``rbd_top.v``
     - netlist of the routed block, without fill and tap cells
   * - ``rbd_top.spef``
     - parasitics of the routed block
   * - ``func.sdc``, ``shift.sdc``, ``mbist.sdc``
     - the block's constraints, one file per mode

The Liberty models are timed in the functional mode, and without the SDC's
driving cells, which would otherwise count the clock port's driver into every
arc. Shift and BIST timing at the chip level therefore needs the netlist, the
SPEF and the mode's SDC. The SDCs take their port delays from the mean clock
arrival at the block's registers through a helper of the sign-off tools
(``source /opt/signoff/sdc.tcl`` and ``at_mean_arrival``), which a chip flow
must provide or replace by the arrival that its own clock tree report gives.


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
     - 7.142 ns (140 MHz) in function and BIST, 10 ns (100 MHz) from the
       tester in shift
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
balances against. Sign-off measured these on the layout of run r04:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Clock
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
   * - ``clk``, func and mbist
     - 2.360 ns
     - 1.487 ns
     - 0.997 ns
   * - ``apb_clk``, func and mbist
     - 1.513 ns
     - 0.941 ns
     - 0.619 ns
   * - ``shift_clk0`` to ``shift_clk3``, shift
     - 2.326 to 2.406 ns
     - 1.460 to 1.515 ns
     - 0.976 to 1.016 ns


Ports
=====

The budgets are the external delays that the chip may spend on each side of a
port, in the modes given. They count from the mean clock arrival at the
block's registers, not from the clock port, so the chip's own paths see the
block's insertion delay as well. Minimum delays are 0. The constraints drive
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

On the layout of run r04 at slow_1p08V_125C the block drew 47.2 mW over the
cancellation window, 27.8 mW in shift with random chain data and 61.5 mW over a
correlation pass, each with every pin's activity from a simulation of the routed
netlist (``make ir-maps``). The cancellation is the heavier of the two workloads,
with a worst drop from the taps of 7.0 mV (0.65%), 8.7 mV at 1.25 times. The
correlation pass reaches 9.1 mV (0.84%) on VDD.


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

The stitcher's chain report (``scan_chains.txt`` among the flow's reports)
lists each chain's flops in order. The two flops of the shift-phase counter are on no chain, because they make the
group clocks.


Memory BIST
===========

BIST runs March C- on all ten SRAMs in parallel at 140 MHz, in the mbist
mode. It is started and read over APB:

1. Write ``CTRL`` = 0 and wait until ``STATUS`` bits 0 to 6 are all 0, so that
   no opportunity is stored, in flight or waiting in the skid register.
2. Write ``BIST_CTRL`` = 1. If ``FLAGS`` bit 2 is then set, the start was
   refused and nothing ran.
3. Poll ``BIST_STATUS`` until bit 16 (done) is set. That takes 2,566 ``clk``
   cycles, 18.3 us.
4. Bits 9:0 give a fail flag per macro, and bits 31:28 and 27:20 the first
   failing macro and its address.
5. Write ``CTRL`` = 1. ``tone_ready`` rises once ``STATUS`` bit 7 has cleared.

The macros keep no data through BIST, so it is run before traffic or between
bursts of it. ``make bist-sim`` runs BIST on the synthesized netlist,
once with the kit's memories and then once for each of two stuck bits,
and ``make bist-sim-final`` does the same on the routed one.


Open items
==========

The block is handed over as it stands in the repository. The open items are
listed in signoff/pending.
