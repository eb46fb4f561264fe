=======================
Donghaera-RBD interface
=======================

Donghaera-RBD takes tones on one valid/ready stream, is configured over APB and
returns its results as 64-bit records on a second valid/ready stream. The core
runs on ``clk`` at 140 MHz, or at 150 MHz in the faster speed grade. Only the
APB slave and its half of the register crossing run on ``apb_clk``, which is
asynchronous to ``clk``. This document gives what can be seen at the ports and
registers. The processing behind them is in the specification, whose rules the
records follow bit for bit.

Release 1.4 is one layout that serves both speed grades. A 140 MHz part and a
150 MHz part of release 1.4 are the same silicon, with the same ports,
registers, records and cycle counts, and they differ only in the ``clk`` period
that the chip runs them at. Both grades are judged on the one layout, so
nothing on the die tells them apart, and ``ID`` reads the same in both (section
Registers).


Ports
=====

Every port is registered at the boundary. The tone and result streams each
have a skid register, so they run at one transfer per cycle with a registered
ready. A transfer happens on a ``clk`` edge where valid and ready are both
high.

.. list-table::
   :header-rows: 1
   :widths: 17 7 7 14 22 33

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Function
   * - ``clk``
     - in
     - 1
     -
     - 7.142 ns period (6.666 ns in the 150 MHz grade), 10 ns in shift
     - core clock
   * - ``apb_clk``
     - in
     - 1
     -
     - 20 ns period
     - APB clock, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     -
     - asynchronous
     - core reset, active low
   * - ``apb_rst_n``
     - in
     - 1
     -
     - asynchronous
     - APB reset, active low
   * - ``test_mode``
     - in
     - 1
     -
     - static
     - 1 in scan test
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - 20 ns, multicycle 4 (setup) and 3 (hold), shift only
     - scan shift enable, 0 outside shift
   * - ``scan_in``
     - in
     - 16
     - ``shift_clk<g>``
     - 20 ns in shift
     - chain inputs, chains ``4g`` to ``4g+3`` in group ``g``
   * - ``scan_out``
     - out
     - 16
     - ``shift_clk<g>``
     - 20 ns in shift
     - chain outputs, 0 in the RTL because the chains are stitched in the
       layout flow
   * - ``scan_phase``
     - out
     - 2
     - ``clk``
     - static when read, bounded to 10 ns in shift
     - the group that the next ``clk`` pulse clocks in test mode, 0 otherwise
   * - ``tone_valid``
     - in
     - 1
     - ``clk``
     - 2.9 ns
     - a beat is offered
   * - ``tone_ready``
     - out
     - 1
     - ``clk``
     - 2.9 ns
     - the block takes a beat
   * - ``tone_first``
     - in
     - 1
     - ``clk``
     - 2.9 ns
     - first beat of an opportunity
   * - ``tone_last``
     - in
     - 1
     - ``clk``
     - 2.9 ns
     - last beat of an opportunity
   * - ``tone_kind``
     - in
     - 1
     - ``clk``
     - 2.9 ns
     - 0 ranging, 1 BR, sampled with ``tone_first``
   * - ``tone_tag``
     - in
     - 8
     - ``clk``
     - 2.9 ns
     - opportunity tag, sampled with ``tone_first``
   * - ``tone_data``
     - in
     - 96
     - ``clk``
     - 2.9 ns
     - one tone of each antenna
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - 3.9 ns
     - a record is offered
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - 3.9 ns
     - the scheduler takes the record
   * - ``res_data``
     - out
     - 64
     - ``clk``
     - 3.9 ns
     - result record
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``apb_clk``
     - 9 ns
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - 9 ns
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - 9 ns
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - 9 ns
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     - 9 ns
     - end of transfer, error

The budgets are the external input and output delays in func and mbist, except
the scan ports, which are timed in shift. They count from the mean clock
arrival at the port registers, and they are the same number of ns in both
speed grades, so at 150 MHz a tone or result port leaves 0.476 ns less of the
cycle to the block. The constraints drive every data input with
``sg13g2_buf_2`` and the clock ports with ``sg13g2_buf_8``, and load every
output with 20 fF. ``test_mode`` changes only while both resets are asserted.
The tester changes ``scan_en``, and reads ``scan_phase``, only while ``clk``
is stopped for at least four 10 ns periods on each side, as the specification,
section Shift and capture clocking, explains.


Tone input
==========

Beats
-----

``tone_data`` carries antenna ``a`` in bits ``24a+23`` to ``24a``, with I in
the upper 12 bits and Q in the lower 12 bits, both two's complement.
``tone_kind`` and ``tone_tag`` are sampled only on a beat with ``tone_first``
and ignored on the others. The source may leave gaps between beats, and
``tone_ready`` may fall only in the cases listed under Opportunities.

Opportunities
-------------

A beat with ``tone_first`` opens an opportunity of the kind given by
``tone_kind``. A ranging opportunity is 144 beats and a BR opportunity 108,
counting the first beat. ``tone_last`` on the expected beat completes it.

The first beat of a ranging opportunity takes a free ranging set, A when both
are free, and beat ``b`` is written at address ``b`` of that set. The first beat
of a BR opportunity takes a free BR half, half 0 when both are free, and beat
``b`` is written at address ``base + b`` (``base`` is 0 or 128). When no set or
half is free, the first beat waits in the skid register and ``tone_ready``
falls until one is released. A set or half is released when its processing
ends.

Each set and each half has its own copy of the configuration (``NCS``,
``ROOT0`` to ``ROOT3``, ``SCALE`` and ``RNG_FACTOR`` for a set, ``BR_SCALE``
and ``BR_FACTOR`` for a half). The copy is loaded from the registers in the
cycle the first beat is written, and the opportunity runs on it to the end. The
tag is echoed in every record of that opportunity.

Completed sets and halves are processed in the order of completion. A ranging
set waits only while the other set is processed, because an idle sequencer takes
a completed set in the next cycle and the next set completes 144 beats later at
the earliest. Both BR halves can wait together, when the decoder still holds the
record of one half for the result queue while the other half completes and the
released half refills. The half that completed first then goes first.

``tone_ready`` is low only in these cases:

* while the core is in reset,
* while ``CTRL.ENABLE`` is 0,
* while BIST is active (``STATUS`` bit 7) and in the cycle after it ends,
* while the skid register holds a beat that cannot be written, because no set
  or half is free for a first beat or an error record waits for room in the
  result queue.

An opportunity that is open when ``CTRL.ENABLE`` falls stays open and continues
when it is set again. A beat in the skid register is written once a set or half
is free, also while ``CTRL.ENABLE`` is 0.

Framing errors
--------------

A malformed opportunity is dropped. Its set or half is released, one error
record with the opportunity's tag is sent, and ``FLAGS`` bit 0 is set.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Reason
     - Condition
   * - 1
     - ``tone_last`` before the expected count (short), which includes a beat
       with both ``tone_first`` and ``tone_last``
   * - 2
     - the expected count is reached without ``tone_last`` (long), found on the
       last expected beat
   * - 3
     - ``tone_first`` while an opportunity is open, which drops the open one
       and starts the new one normally with this beat. A beat with both
       ``tone_first`` and ``tone_last`` then gives a record of reason 3 for
       the open opportunity, followed by one of reason 1 for the new one.

A beat with no open opportunity and no ``tone_first`` is a stray beat. It is
dropped, sets ``FLAGS`` bit 1 and sends no record. After an error of reason 1
or 2, every beat up to the next ``tone_first`` is therefore stray.


Results
=======

Records
-------

``res_valid`` and ``res_data`` stay stable from the cycle a record is offered
until it is taken. Bits 63:60 give the kind, and bits 59:52 the tag of the
opportunity. Unused bits are 0, and no other kind is sent.

Ranging detection, kind 0x1, one per detection as soon as it is found:

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Values
   * - 63:60
     - kind
     - 0x1
   * - 59:52
     - tag
     - the opportunity's ``tone_tag``
   * - 51
     - pass
     - 0 first pass, 1 second pass
   * - 50:49
     - slot
     - root slot 0 to 3
   * - 48:44
     - code
     - window ``c``, 0 to ``floor(139 / N_CS) - 1``
   * - 43:36
     - offset
     - timing offset ``h - c N_CS``, 0 to ``N_CS - 1``
   * - 35:32
     - zero
     - 0
   * - 31:0
     - value
     - peak profile value ``v``

Ranging done, kind 0x2, one per ranging opportunity after its last detection:

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Values
   * - 63:60
     - kind
     - 0x2
   * - 59:52
     - tag
     - the opportunity's ``tone_tag``
   * - 51:44
     - count
     - detection records sent for this opportunity, 0 to 80
   * - 43:40
     - limit
     - bit ``40 + s`` set when slot ``s`` had more than 10 passing windows in
       either pass
   * - 39:0
     - zero
     - 0

BR result, kind 0x3, one per BR opportunity, also when nothing is detected:

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Values
   * - 63:60
     - kind
     - 0x3
   * - 59:52
     - tag
     - the opportunity's ``tone_tag``
   * - 51:47
     - preamble
     - strongest preamble ``p*``, 0 to 23
   * - 46:41
     - message
     - ``{choice_2, choice_1, choice_0}``
   * - 40
     - collision
     - 1 when more than one preamble is detected
   * - 39:37
     - zero
     - 0
   * - 36:32
     - count
     - detected preambles, 0 to 24
   * - 31:0
     - energy
     - ``E(p*)``

Framing error, kind 0xE, one per dropped opportunity:

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Values
   * - 63:60
     - kind
     - 0xE
   * - 59:52
     - tag
     - tag of the dropped opportunity
   * - 51:48
     - reason
     - 1, 2 or 3 (section Framing errors)
   * - 47:0
     - zero
     - 0

Order
-----

The records of one opportunity leave in the order they are made. For a ranging
opportunity that is the first-pass detections of slots 0 to 3, each slot in
increasing code, then the second-pass detections in the same order, then the
done record. Ranging, BR and error records meet at a four-deep result queue.
When more than one producer offers a record in the same cycle, a ranging record
goes first, then a BR record, then an error record. The queue and the port
register hold five records, and a producer with a sixth waits. A producer that
finds the queue full stalls until there is room, so no record is ever dropped,
and ``FLAGS`` bit 4 is set while it waits.


Registers
=========

Access
------

The APB slave follows APB3 without ``PSTRB`` and ``PPROT``. Every access
crosses into the ``clk`` domain, and the slave holds ``apb_pready`` low until
the core has answered. The number of wait states depends on the phase of the
two clocks, so a master must accept any number. ``apb_prdata`` is valid in the
cycle ``apb_pready`` is high on a read.

An access ends with ``apb_pslverr`` high and changes nothing in these cases,
and a read then returns 0:

* the address is not in the table below, or its bits 1:0 are not 0,
* a write sets a bit outside the register's fields or gives a field a value
  outside its range,
* the core is in reset, or a core reset comes before the core has executed the
  access.

An access that the core executed before a core reset ends either normally or
with ``apb_pslverr`` and 0, and never with a part of the read word.

Writes to read-only registers are ignored without an error, whatever their
value.

Map
---

The map is that of base revision 4 (release 1.4), which base revision 5
keeps. Against release 1.2 it adds
``FLAGS`` bit 4, which reports a full result queue, and widens the ``FLAGS``
write range to bits 4:0. Release 1.2.1 first delivered both by metal revision
1, and base revision 4 holds them in its RTL.

.. list-table::
   :header-rows: 1
   :widths: 8 14 7 34 14 23

   * - Address
     - Name
     - Access
     - Fields
     - Reset
     - Range
   * - 0x000
     - ``ID``
     - RO
     - table below
     - 0x52425006 with 6 lanes
     -
   * - 0x004
     - ``CTRL``
     - RW
     - [0] ``ENABLE``, accept tones
     - 0
     - bit 0 only
   * - 0x008
     - ``STATUS``
     - RO
     - table below
     - 0
     -
   * - 0x00C
     - ``FLAGS``
     - W1C
     - table below
     - 0
     - bits 4:0 only
   * - 0x010
     - ``NCS``
     - RW
     - [7:0] cyclic-shift size ``N_CS``
     - 13
     - 7 to 139
   * - 0x014, 0x018, 0x01C, 0x020
     - ``ROOT0`` to ``ROOT3``
     - RW
     - [7:0] root value of slot 0 to 3
     - 1, 2, 3, 4
     - 1 to 138
   * - 0x024
     - ``SCALE``
     - RW
     - [4:0] ranging power shift
     - 16
     - 0 to 31
   * - 0x028
     - ``RNG_FACTOR``
     - RW
     - [7:0] threshold factor, 4 fraction bits
     - 0x40
     - 0 to 255
   * - 0x02C
     - ``BR_SCALE``
     - RW
     - [4:0] BR energy shift
     - 8
     - 0 to 31
   * - 0x030
     - ``BR_FACTOR``
     - RW
     - [7:0] BR threshold factor, 4 fraction bits
     - 0x30
     - 0 to 255
   * - 0x034
     - ``PASS_CYCLES``
     - RO
     - [15:0] longest pass since the core reset, first tone read to last
       profile write
     - 0
     -
   * - 0x040
     - ``BIST_CTRL``
     - WO
     - [0] ``START``, write 1 to request a run, reads 0
     - 0
     - bit 0 only
   * - 0x044
     - ``BIST_STATUS``
     - RO
     - table below
     - 0
     -

A register read is taken in one ``clk`` cycle, so the
fields of ``STATUS``, ``PASS_CYCLES`` and ``BIST_STATUS`` are always consistent
with one another.

.. list-table:: ``ID``
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31:16
     - 0x5242
   * - 15:12
     - base revision, 5 in release 1.6
   * - 11:8
     - metal revision, 0 on base revision 5
   * - 7:0
     - ``LANES``, 6 in this build

The base revision counts the layouts of the layers below Metal1 and is fixed in
the RTL. Releases 1.0 and 1.1 have no such split and read 0x01 in bits 15:8, so
software should take 0x01 there as release 1.0 or 1.1 and not as base revision 0.
Release 1.2 was base revision 3, releases 1.4 and 1.5 are base revision 4, and
release 1.6 is base revision 5.

Release 1.4 kept the RTL of release 1.3 in a new layout, so both read
0x52424006. Since two released layouts must not share a base revision, release
1.3's base is withdrawn and must not be taped out. Release 1.6 changes the RTL
of the register crossing, so that every access that meets a reset gets a clean
answer (section Where requests meet), and its layout is base revision 5. Its
base record replaces release 1.4's, and a chip takes release 1.6's GDS.

The metal revision starts at 0 on each new base and is raised by fixes that change
only Metal1 and the layers above it. In the base each of its bits comes from its
own tie-low cell, ``u_regs.g_metal_rev[N].u_bit.u_cell`` for bit ``8 + N``,
whose net runs to the register file's read logic alone. The cell is placed
beside a spare cell cluster next to the register file. A metal fix sets bit ``8 + N`` by
disconnecting that net from its own tie-low cell and connecting it to the
tie-high cell of the spare cluster beside it, and clears it again by moving the
net back. The tie cells and the transistor layers stay as they are. Release
1.2.1 moved the net of bit 8 of base revision 3 in this way.

.. list-table:: ``ID`` by release
   :header-rows: 1
   :widths: 20 20 20 40

   * - Release
     - Base revision
     - Metal revision
     - ``ID`` with 6 lanes
   * - 1.2
     - 3
     - 0
     - 0x52423006
   * - 1.2.1
     - 3
     - 1
     - 0x52423106
   * - 1.3, withdrawn
     - 4
     - 0
     - 0x52424006
   * - 1.4 and 1.5, 140 and 150 MHz
     - 4
     - 0
     - 0x52424006
   * - 1.6, 140 and 150 MHz
     - 5
     - 0
     - 0x52425006

.. list-table:: ``STATUS``
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 0
     - ranging busy, the sequencer is processing a set
   * - 1
     - decoder busy, from the start of a half's processing until its record
       enters the result queue, which can be after the half is released
   * - 2, 3
     - set A, set B full, from its last beat until its processing ends
   * - 4, 5
     - BR half 0, half 1 in use, from its first beat until its processing
       ends
   * - 6
     - the skid register holds a beat
   * - 7
     - BIST active, from an accepted start until three cycles after the run
       ends, after which ``tone_ready`` may rise
   * - 11:8
     - sequencer phase, 0 idle, 1 pass 1, 2 search 1, 3 cancel, 4 pass 2,
       5 search 2, 6 report
   * - 13:12
     - slot being processed
   * - 15:14
     - antenna being processed
   * - 19:16
     - cancellation group of the slot
   * - 23:20
     - entries in the current cancellation group
   * - 31:24
     - 0

Bits 23:12 are meaningful only while bit 0 is set. Bits 23:20 count up while a
group is loaded, and between groups the two fields can show passing values.

.. list-table:: ``FLAGS``
   :header-rows: 1
   :widths: 15 85

   * - Bit
     - Set when
   * - 0
     - an opportunity is dropped for a framing error
   * - 1
     - a stray beat is dropped
   * - 2
     - a BIST start is refused
   * - 3
     - a slot has more than 10 passing windows in a pass, set by the searches
       of pass 1 and pass 2, not by the repeated search before the cancellation
   * - 4
     - the result queue is full while a ranging, BR or error record is offered
       to it

A flag stays set until a write of 1 to its bit clears it. When a new event and
the clearing write fall in the same cycle, the event wins and the flag stays
set. The core reset clears every flag, and an APB reset alone leaves them as
they are. A ``FLAGS`` write may set bits 4:0 only, and one with any of bits
31:5 set ends in ``apb_pslverr`` and clears nothing. For example, a write of
0x10 clears bit 4, and a write of 0x30 clears nothing and ends in
``apb_pslverr``.

Bit 4 is set in every ``clk`` cycle in which the four-deep result queue is full
and a producer offers a record to it, so it shows that a producer was held
back. A short stall at ``res_ready`` that the queue absorbs leaves it clear.
For example, with one record in the port register and the queue empty, a
single cycle of ``res_ready`` low sets nothing, while back-pressure that lasts
until the queue fills sets bit 4 as soon as the next record is offered.

.. list-table:: ``BIST_STATUS``
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 9:0
     - fail flag per macro, bit 0 to 9 for ``u_rng_buf_a01``,
       ``u_rng_buf_a23``, ``u_rng_buf_b01``, ``u_rng_buf_b23``,
       ``u_br_buf01``, ``u_br_buf23``, ``u_profile0`` to ``u_profile3``
   * - 16
     - done, the last run has finished
   * - 17
     - BIST active, as ``STATUS`` bit 7
   * - 27:20
     - address of the first failing read
   * - 31:28
     - index of the first failing macro (as in bits 9:0), the lowest index when
       several fail in the same cycle

An accepted start clears ``BIST_STATUS`` and sets bit 17. The done bit rises
2,566 cycles after the start is accepted, three cycles before bit 17 clears.
Bits 27:20 and 31:28 are 0 when no macro has failed.

BIST start
----------

A write of 1 to ``BIST_CTRL.START`` is accepted only when ``CTRL.ENABLE`` is 0,
``tone_ready`` is low, the skid register is empty, no opportunity is in flight
(``STATUS`` bits 0 to 5 are all 0, and no set or half holds an open
opportunity), no write-back is pending, no error or BR record waits for the
result queue and no run is going. Otherwise ``FLAGS`` bit 2 is set and nothing
runs. A write of ``CTRL.ENABLE = 1`` during a run is stored, but
``tone_ready`` stays low until the cycle after ``STATUS`` bit 7 clears.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - A tone write to one BR half and a decoder read of the other half, in
       the same cycle on the single port of the BR macros
     - The write wins. The decoder's read stalls for that cycle and is
       repeated, so its result is unchanged and only later.
   * - Cancellation write-back and product reads on one ranging set
     - Never in the same cycle. One sequencer issues both, and they alternate.
   * - Tone writes and product or write-back accesses
     - Never on the same set. Tone writes go to the other set, which is a
       separate pair of macros.
   * - Profile writes by ``rbd_power`` and reads by the peak search
     - Never at the same time. The search of an opportunity starts after its
       16 passes have written the profiles.
   * - BIST and functional accesses to a macro
     - Never at the same time, because a start is accepted only with the block
       idle and the guard cycles keep both ports off around the run.
   * - A BIST start against traffic, an open or pending opportunity, or a run
       already going
     - Refused. ``FLAGS`` bit 2 is set and nothing runs.
   * - A configuration write during an opportunity
     - The opportunity keeps its own copy. The write applies to every
       opportunity whose first beat is written after it, and always to one
       whose first beat is taken after the write's ``apb_pready``. Writes to
       several registers are separate, so a first beat between them sees some
       new and some old values. Several registers are therefore changed
       together only while no first beat can arrive.
   * - A flag event and a write of 1 to that flag in the same cycle
     - The event wins and the flag stays set.
   * - A producer waiting on the full result queue and a write of 1 to
       ``FLAGS`` bit 4 in the same cycle
     - The event wins and bit 4 stays set.
   * - An APB access while the core is in reset
     - The access ends with ``apb_pslverr`` and has no effect, and a read
       returns 0.
   * - A core reset during an access
     - An access that the core has not executed ends with ``apb_pslverr`` and
       no effect, and a read returns 0. One that it has executed ends either
       so or normally with the whole read word.
   * - An APB reset during an access
     - The access is carried out completely or not at all, provided the APB
       master is reset with it (section Resets).
   * - Result back-pressure
     - Producers stall and nothing is dropped. Long back-pressure stops the
       ranging and BR processing, then the input once no set or half is free.
       No record changes. ``FLAGS`` bit 4 is set once a producer waits on the
       full queue.
   * - Ranging, BR and error records offered in the same cycle
     - The ranging record enters the queue first, then the BR record, then the
       error record.
   * - A new opportunity with no free set or half
     - ``tone_ready`` falls and the first beat waits in the skid register
       until a set or half is released.
   * - Two completed ranging sets, or two completed BR halves
     - Processed in the order they were completed (section Opportunities).
       Two ranging sets never wait together. Two BR halves do when result
       back-pressure holds the decoder's record.


Resets
======

No port accepts a transfer while the logic behind it is in reset.
``tone_ready`` and ``res_valid`` are low during a core reset, and
``apb_pready`` is low during an APB reset.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While asserted
     - After release
   * - ``rst_n``
     - The core, the register file, the buffer bookkeeping, the result queue,
       BIST and the shift-phase counter are reset. Opportunities in flight and
       records in the queue are lost without a record, and every set and half
       is free. The macros keep their contents, except after a reset during
       a BIST run, when they are undefined. Either way they are overwritten
       before they are read again. ``scan_phase`` is 0, and every APB access ends
       with ``apb_pslverr`` and no effect.
     - The core leaves reset on the second ``clk`` edge after ``rst_n`` rises.
       The registers hold their reset values, so ``tone_ready`` stays low
       until ``CTRL.ENABLE`` is written to 1. The slave sees the release on
       ``apb_clk`` through two synchronizers. An access whose access phase
       meets one of the first four ``apb_clk`` edges after ``rst_n`` rises
       is answered on that edge with ``apb_pslverr`` and has no effect. From
       the fifth edge on, an access completes normally, with wait states until
       the core has held its acknowledge for 16 ``clk`` cycles after its own
       release.
   * - ``apb_rst_n``
     - The APB slave and its half of the crossing are reset. The core, the
       register file and both streams keep running. ``apb_pslverr`` is low as
       well, so no access completes. An access that the
       reset interrupts is carried out completely or not at all. The APB
       master is reset with ``apb_rst_n`` and holds no access over it, because
       a write that the core carried out before the reset would be carried out
       again after the release.
     - The slave leaves reset on the second ``apb_clk`` edge after
       ``apb_rst_n`` rises. Its view of the core restarts at "acknowledge
       high" and takes two more edges to follow the core, so the slave acts
       first on the fifth edge for an access begun after the release. With the
       core in reset, it raises ``apb_pready`` and ``apb_pslverr`` on that
       edge, and the access ends on the sixth edge. With the core running, the
       access goes to the core on the sixth edge, once the held registers have
       loaded it, and completes normally after the usual wait states.

When the two resets overlap, or one of them is asserted within five
``apb_clk`` cycles after the other rises, an access that begins within five
``apb_clk`` cycles of the later release ends normally or with ``apb_pslverr``
and no effect.

Edges are counted from the first rising edge after the reset port rises, which
is edge 1. A release within a synchronizer's resolution time of an edge may be
seen one edge later. With ``test_mode`` high, each reset port drives its domain
directly without the synchronizer, and the tester holds both resets high while
shifting.
