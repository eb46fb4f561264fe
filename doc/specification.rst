===========================
Donghaera-RBD specification
===========================

Donghaera-RBD detects 802.16m uplink ranging codes and bandwidth requests (BR)
for one sector of the base-station receiver. The subcarrier demapper sends the
tones of four antennas on a 96-bit valid/ready stream, and the block stores each
ranging opportunity in SRAM. A product unit removes the Zadoff-Chu root from
every stored tone, and a bank of ``LANES`` correlator lanes turns the 139 code
tones into 139 delay hypotheses. Their powers, summed over the antennas, form
one delay profile per root. A peak search picks the codes above an adaptive
threshold. The lanes then rebuild the detected codes, the block subtracts them
from the stored tones, and a second pass finds the weaker codes underneath. A
separate decoder handles the three BR tiles. Every result leaves towards the MAC
scheduler as a 64-bit record.

The block is one flat level, ``rbd_top``, on IHP SG13G2 with the kit's
``sg13g2_stdcell`` cells and ``sg13g2_sram`` macros, clocked at 140 MHz, or at
150 MHz in its faster speed grade (section Speed grades). At about 65,000 placed
cells a flat layout still takes minutes, so we harden no partition and keep the
lanes in order with placement regions instead. The ports, registers and result
records are specified in the interface document, and this document describes
the design behind them.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Module
     - Function
   * - ``rbd_tone_input``
     - skid register on the tone stream, framing checks, buffer allocation
       and buffer writes
   * - ``rbd_sequencer``
     - configuration shadows of the ranging sets, and each ranging
       opportunity through pass 1, peak search, cancellation, pass 2, peak
       search and report
   * - ``rbd_product``
     - buffer read select, ZC phase generator and table, Y times conj(x_r),
       product register copies
   * - ``rbd_lane`` (``LANES`` copies)
     - phase accumulator, half twiddle table, complex multiply with its
       rounding in one stage, accumulator, correlation or rebuild mode
   * - ``rbd_cancel``
     - cancellation list, amplitude scaling, sum of the rebuilt samples,
       subtract, saturate, masked write-back
   * - ``rbd_power``
     - squared magnitude, antenna sum by read-modify-write of the profile
   * - ``rbd_peak_search``
     - profile sum, adaptive threshold, window maximum, detection lists
   * - ``rbd_request_decoder``
     - configuration shadows of the BR halves, preamble correlation, energy
       combining, message decode, BR detection
   * - ``rbd_result``
     - result queue with its priority, ``res_*`` port
   * - ``rbd_apb_regs``
     - APB slave, register file and the crossing between them
   * - ``rbd_mbist``
     - March C- controller and one collar per macro
   * - ``rbd_test_clock``
     - shift-phase counter, four group clock gates, APB test clock mux

Every kit cell that the RTL names sits in a wrapper: ``rbd_sram_256x48``,
``rbd_sram_256x32``, ``rbd_clock_gate`` (``sg13g2_slgcp_1``),
``rbd_clock_mux``, ``rbd_sync``, ``rbd_reset_sync`` and ``rbd_metal_rev_bit``
(``sg13g2_tielo``).

Size and lane count
-------------------

The sizing parameter is ``LANES`` in ``rbd_top``, 8 planned and 6 to 10
allowed, and it was to be set after the first synthesis to bring the placed
count nearest to 32,000. The plan expected about 26,500 synthesized cells with
8 lanes. The first synthesis (run record r01) gave 62,737 cells at 8 lanes,
2.3 times that, because one lane alone came to 4,668 cells against the
planned 1,800. Its complex multiplier and twiddle table follow from the widths
in section Word widths, and synthesis at a relaxed period gave the same count.
Two lanes fewer save about 10,000 cells (r01), so no allowed lane count comes
near 32,000 placed cells, and ``LANES`` went to the allowed minimum of 6.

The planned size is therefore corrected rather than padded or cut. The
corrected plan at ``LANES = 6`` is about 56,000 synthesized and 64,600 placed
cells. The 32,000 placed cells of the requirements stay as the first estimate.
The kit's cells averaged 12.7 um2 in the first synthesis (r01), against the 20 um2
that the plan assumed, so in area the gap is smaller (section Floorplan).

Release 1.1 recovers area with the same function, schedule and bench. The
table below counts the synthesized cells by unit beside the plan's estimates
at 8 lanes and release 1.0's count. Synthesis flattens the design, so each
gate is counted with the nearest register, memory or clock gate whose input it
feeds, and the register's name gives the unit. The block went from 55,933 to
47,435 cells, 15.2% fewer (run record r06). The lanes still take half of the
design, and in each lane the complex multiplier (about 2,900 cells) and the
twiddle table with its phase ramp (about 650) are the largest parts. The memory
wrappers hold each macro's registered read data. Release 1.4 synthesizes the
same RTL against the 150 MHz grade's 6.666 ns with the same build margin, which
gives 48,824 cells by unit (48,834 with the ties and the macros counted, run
record r11), against release 1.3's 48,376 at 7.142 ns: the product and power
units grow most (207 and 105 cells), and the lanes shrink by 166. Release 1.6
changes only the register crossing, and its synthesis, which keeps the best of
eight builds, gives the 48,629 cells of the table below (48,639 with the ties and
the macros, run record r14).

.. unit-cells-begin

.. Generated by scripts/unit_cells.py from build/synth/rbd_top.v (make unit-cells); do not edit.

.. list-table:: Synthesized cells by unit, LANES = 6
   :header-rows: 1

   * - Unit
     - Plan (8 lanes)
     - Release 1.0
     - Synthesized
     - Registers
     - Per copy
   * - ``rbd_tone_input``
     - 700
     - 1,039
     - 802
     - 372
     - 
   * - ``rbd_sequencer``
     - 600
     - 1,398
     - 1,068
     - 302
     - 
   * - ``rbd_product``
     - 2,000
     - 3,864
     - 4,072
     - 296
     - 
   * - ``rbd_lane``
     - 1,800 x 8 = 14,400
     - 30,195
     - 24,018
     - 1,314
     - 4,003
   * - ``rbd_cancel``
     - 1,100
     - 3,324
     - 2,868
     - 341
     - 
   * - ``rbd_power``
     - 1,700
     - 3,428
     - 3,415
     - 216
     - 
   * - ``rbd_peak_search``
     - 1,600
     - 4,138
     - 2,989
     - 344
     - 
   * - ``rbd_request_decoder``
     - 1,600
     - 4,956
     - 4,466
     - 723
     - 
   * - ``rbd_result``
     - 600
     - 823
     - 746
     - 328
     - 
   * - ``rbd_apb_regs``
     - 1,000
     - 802
     - 811
     - 179
     - 
   * - ``rbd_mbist``
     - 1,200
     - 1,025
     - 1,036
     - 256
     - 
   * - ``rbd_test_clock``
     - 20
     - 12
     - 14
     - 2
     - 
   * - memory wrappers
     - 
     - 522
     - 2,303
     - 426
     - 
   * - reset synchronizers
     - 
     - 5
     - 5
     - 4
     - 
   * - top level
     - 
     - 402
     - 16
     - 0
     - 
   * - Total
     - 26,520
     - 55,933
     - 48,629
     - 5,103
     - 

.. list-table:: Cells of the six lanes by part
   :header-rows: 1

   * - Part
     - Cells, all lanes
     - Per lane
   * - twiddle table and phase
     - 3,134
     - 522
   * - complex multiplier
     - 17,565
     - 2,927
   * - accumulators
     - 1,123
     - 187
   * - result and rebuild select
     - 1,561
     - 260
   * - lane control
     - 635
     - 105

.. unit-cells-end

Synthesis builds against extra setup uncertainty on ``clk`` and reports at
the specification's 0.215 ns. Synthesis turns any spare time into area, so a
netlist built at the real period reaches placement with no slack left, and
placement then costs slack that synthesis does not see. In the first placement
(run record r02) the wires across the lane strips added about 0.5 ns to
synthesis's estimate. The product, cancel, power and peak search units build
with 2 ns of margin, since they hold the block's worst setup paths. The
lanes, the request decoder, the sequencer, the tone input, the result queue,
the register file and the BIST controller build without margin. Their placed
slack stayed at 0.57 ns or more when the margin came down in steps of 1, 0.5
and 0 ns, and the routed block met setup at each step (run record r06).

What we found and changed, by unit (release 1.0 against release 1.1 in the
table):

* Lanes. Release 1.0 registered four 26-bit products at E5 and summed them at
  E6. One tree now forms each output's two products and its rounding, so E5
  holds two 15-bit terms in place of 104 bits, and E6 holds the term as a
  plain register. The table holds 70 entries in place of 139 (section Pipeline
  from tone buffer to lane). The accumulator, the result, the hypothesis and the
  phase load on clock gates of their own in place of hold multiplexers. One
  lane synthesized alone (run record r06) shows where the multiplier's cells
  went. Release 1.0's two stages took 3,236 cells for the products and sums
  with 2 ns of margin and 3,085 without, and the one tree 3,303 and 2,911. The
  stage split cost about 170 cells and the margin 150 to 390, so the one tree
  pays only without the margin, and at the full margin the block came to
  55,631 cells.
* Product unit. Its code table is folded in the same way. A three-multiplier
  form saved a further 123 cells, but the proof of the block's netlist against
  its RTL found no answer with it, so the unit keeps release 1.0's four
  products.
* Power unit. The squarer registers one 47-bit square in place of three
  partial products, and the square, the energy and the write data load on
  clock gates.
* Cancel unit. All lanes' rebuilt samples are summed in one tree at E7 into
  an 18-bit register that loads on every edge, and the tone, the saturated
  difference and the write data load on clock gates.
* Peak search. The threshold ``S F`` was two 40 by 4 products, registered and
  formed again on every cycle. It is now accumulated two factor bits a cycle in
  the four cycles after the sum is complete, and the first window test comes
  seven cycles after the sum. The sum, the maximum and the threshold load on
  clock gates.
* Request decoder. The BR threshold was a 45-bit shift-and-add over eight
  cycles beside an idle sum register. The sum now shifts out of its own
  register as the multiplier, one bit a cycle for 37 cycles against the 8-bit
  factor. The second sweep's first energy comes at least 72 cycles later.
* Tone input and sequencer. Copies of registers loaded in the same cycle share
  one register, the constant bits of the ranging and error records are gone,
  the sequencer's state and phase are one bit narrower, and the configuration
  shadows and the tone input's opening and error registers load on clock gates.

The result queue, the register file and the BIST controller are close to what
their storage needs and did not change. Each changed unit is shown equal to
release 1.0 by a proof or an exhaustive comparison where one decided (run
record r06 lists which), and the bench passes unchanged with 3,351 pass cycles.


Opportunity flow
================

``rbd_tone_input`` writes each ranging opportunity into one of two buffer sets,
A or B, and each BR opportunity into one of two halves of the BR buffers. A set
or half is allocated with the first beat and released when its processing ends,
so one set fills while the other is processed. The sequencer takes full sets in
the order they were completed, and the request decoder does the same with full
halves. The two run independently.

Each set and each half has its own configuration shadow, loaded from the live
registers in the cycle the first beat is written. The processing of that
opportunity reads only its shadow, so a register write during the opportunity
affects the next one. With a single shadow, a set B opportunity arriving while
set A was still in its second pass would have changed set A's roots and
thresholds halfway. The framing rules, errors and back-pressure are given in
the interface document, section Tone input.


Signal processing
=================

The reference model and the RTL agree on every bit of the rules below. All
values are two's complement integers. ``x >>> s`` is an arithmetic shift right
(a floor), ``rnd11(x) = (x + 1024) >>> 11`` and ``sat(x, w)`` clamps ``x`` to
the ``w``-bit signed range. Table entries use ``round(v) = floor(v + 0.5)``.

Twiddle table
-------------

One 139-entry table serves the ZC code, every phase ramp and the rebuild of a
code::

    Tc[k] = round(2047 cos(2 pi k / 139))
    Ts[k] = round(2047 sin(2 pi k / 139))        k = 0 to 138, 12-bit signed

We write ``T[k] = Tc[k] + j Ts[k]``, which is about ``2047 exp(+j 2 pi k / 139)``.
The RTL holds the table as a package of constants written by the reference
model's generator.

Code tones and ZC phase
-----------------------

A ranging opportunity has 144 tones per antenna at buffer addresses 0 to 143.
The code occupies tones ``n = 0`` to 138 at address ``n + 2``. The root value
``r`` (1 to 138) comes from the root slot's register in the shadow, and the code
is ``x_r(n) = exp(-j pi r n (n+1) / 139)``. Two running adders keep the phase
index as an integer mod 139::

    k(0) = 0          d(0) = r
    k(n+1) = (k(n) + d(n)) mod 139
    d(n+1) = (d(n) + r) mod 139

so that ``k(n) = r n (n+1) / 2 mod 139`` and ``conj(x_r(n))`` is ``T[k(n)]``.

Product
-------

For antenna ``a`` of the pass, ``Y(n) = (Y_I, Y_Q)`` is tone ``n`` of that
antenna, and the product unit forms::

    P_re = rnd11(Y_I Tc[k(n)] - Y_Q Ts[k(n)])
    P_im = rnd11(Y_I Ts[k(n)] + Y_Q Tc[k(n)])

``P`` is 14 bits signed and is not saturated (section Word widths shows that it
cannot overflow). The product register is copied once per pair of lanes,
``ceil(LANES / 2)`` copies, and synthesis must keep the copies as separate
registers because it merges equal registers by default.

Lane correlation
----------------

Lane ``l`` tests one hypothesis ``h`` per round. Its phase accumulator makes
``m(n) = n h mod 139`` and it sums the turned product over the 139 code tones
into 24-bit accumulators::

    m(0) = 0          m(n+1) = (m(n) + h) mod 139
    term_re = rnd11(P_re Tc[m(n)] - P_im Ts[m(n)])
    term_im = rnd11(P_re Ts[m(n)] + P_im Tc[m(n)])
    C(h) = sum of term(n) for n = 0 to 138

For example, a code of root ``r`` delayed by ``d`` hypotheses arrives as
``Y(n) = A x_r(n) exp(-j 2 pi n d / 139)``. The product is then a constant ramp
that lane ``d`` turns back exactly, so ``C(d)`` is about ``139 A`` while every
other lane sums whole turns of its ramp and sees only rounding.

Pass schedule
-------------

A pass is one root slot ``s`` and one antenna ``a``. The lanes take the
hypotheses in rounds of ``LANES``. Round ``q`` gives lane ``l`` the hypothesis
``h = q LANES + l`` when ``h < 139``, and leaves the lane idle otherwise. Each
round streams tones 0 to 138 once, one per cycle, and rounds follow back to
back. An opportunity runs 16 passes in the order slot 0 antennas 0 to 3, slot 1
antennas 0 to 3, and so on to slot 3.

Power and profile
-----------------

``rbd_power`` turns each correlation into an energy and adds it into the
profile of the slot, one 256x32 macro per slot at address ``h``::

    e(h) = min((C_re^2 + C_im^2) >> SCALE, 2^32 - 1)

``>>`` is a logical shift of the unsigned sum of squares and ``SCALE`` comes
from the shadow. Antenna 0 writes ``profile[s][h] = e(h)``. Antennas 1 to 3
read, add and write back ``min(profile[s][h] + e(h), 2^32 - 1)``.

Peak search
-----------

After the 16 passes, ``rbd_peak_search`` examines each slot in turn. With
``N = N_CS`` from the shadow there are ``W = floor(139 / N)`` windows, and
window ``c`` covers hypotheses ``cN`` to ``cN + N - 1``. Hypotheses from ``WN``
to 138 belong to no window but still count in the sum. The sum
``S = profile[s][0] + ... + profile[s][138]`` is exact in 40 bits. A value ``v``
passes the threshold when::

    2224 v > S F

where ``F`` is the threshold factor with four fraction bits. Since
``2224 = 139 x 16``, this is ``v > mean x F / 16`` without a division.

The windows are taken in increasing ``c``. The window maximum ``v`` is found by
a one-cycle 32-bit compare and update, and ties keep the lowest ``h``. If ``v``
passes, the window holds a detection ``(s, c, h, offset = h - cN, v)``, which
is reported at once as a record. A slot yields at most 10 detections per pass,
the first 10 passing windows in increasing ``c``. If an eleventh window passes,
the slot's limit flag is set. Pass 2 skips every window reported in pass 1 of
the same slot.

With the reset values, ``N_CS = 13`` gives 10 windows of 13 hypotheses
(hypotheses 130 to 138 lie in none), and a factor of ``0x40`` asks for a peak
above four times the mean.

Cancellation
------------

Between the two passes the detected codes are rebuilt and subtracted from the
stored tones. The cancellation list of slot ``s`` holds, for each pass-1
detection at ``h`` in window ``c``, the hypothesis ``h`` and then ``h - 1`` and
``h + 1`` where these lie inside window ``c``. Detections are listed in
increasing ``c``, so a list holds at most 30 entries. The neighbours are there
because a delay between two hypotheses splits its energy over them, and since
the hypotheses are orthogonal each neighbour can be cancelled as an entry of its
own. Slots are cancelled in the order 0 to 3, all before pass 2.

The entries are taken in groups of ``LANES``, the last group possibly partial.
For each group, and in it for each antenna ``a = 0`` to 3, the lanes run an
amplitude round and then a sweep. The amplitude round reads the tones as the
sweeps before it have left them.

1. Amplitude round. Lane ``l`` of the group gets entry ``h_l`` and runs one
   round on antenna ``a``, which gives ``C(h_l)`` exactly as in a pass. Each
   component of ``C`` then becomes an amplitude::

       A = sat((C K + 2^19) >>> 20, 14)        K = 7554

   ``K`` is about ``2^20 / 139``, corrected for the three table gains of
   2047/2048 in the product, the lane and the rebuild. The lane keeps ``A`` in
   its accumulator until the sweep.

2. Sweep. For ``n = 0`` to 138 each loaded lane rebuilds its code with the
   conjugate table entry at ``s(n) = (k(n) + m(n)) mod 139``::

       R_re = rnd11(A_re Tc[s(n)] + A_im Ts[s(n)])
       R_im = rnd11(A_im Tc[s(n)] - A_re Ts[s(n)])

   ``rbd_cancel`` sums ``R`` over the loaded lanes into ``S(n)`` and writes
   ``sat(Y(n) - S(n), 12)`` per component back to address ``n + 2``. The bit
   mask covers only antenna ``a``'s 24 bits. Reads and writes alternate on the
   single-port macro pair, and the tones outside the code (addresses 0, 1 and
   141 to 143) are never written.

A lone code of amplitude up to 1000 LSB at an integer delay, without noise,
must leave every stored code tone of that antenna within 2 LSB of zero. The
reference model's self-test checks this bound over a set of roots, delays and
amplitudes.

Bandwidth request
-----------------

A BR opportunity has 108 beats. Beat ``b = 36 t + 6 sym + k`` belongs to tile
``t`` (0 to 2), symbol ``sym`` (0 to 5) and subcarrier ``k`` (0 to 5), and is
stored at address ``base + b`` of its half (``base`` is 0 or 128). Symbols 0,
1, 4 and 5 carry the 24 preamble tones, with index ``j = 6 i + k`` where ``i``
is the position of ``sym`` in (0, 1, 4, 5). Symbols 2 and 3 carry the 12
message tones, with index ``m = 6 (sym - 2) + k``, group ``g = m div 4`` and
position ``u = m mod 4``.

The 24 preamble sequences are the rows of the order-24 Paley Hadamard matrix
``H`` built on ``q = 23``, so the correlation needs only adds and subtracts::

    H[0][j] = +1
    H[i][0] = -1                  i >= 1
    H[i][i] = +1                  i >= 1
    H[i][j] = chi((j - i) mod 23) i, j >= 1, i != j

Here ``chi`` is +1 on the quadratic residues mod 23 (1, 2, 3, 4, 6, 8, 9, 12,
13, 16, 18) and -1 otherwise. For each antenna ``a`` and tile ``t`` the decoder
forms the exact complex sum ``R(p) = sum over j of H[p][j] Y(j)`` and then::

    E(p) = min((sum over t and a of R_re^2 + R_im^2) >> BR_SCALE, 2^32 - 1)

The strongest preamble ``p*`` is the one with the largest ``E`` (ties keep the
lowest ``p``). Preamble ``p`` is detected when ``384 E(p) > (E(0) + ... +
E(23)) BR_F``, where ``384 = 24 x 16`` and ``BR_F`` has four fraction bits.
The count is the number of detected preambles, and the collision flag is set
when the count exceeds 1.

Each message group carries 2 bits as one of four Walsh codes,
``w0 = (+,+,+,+)``, ``w1 = (+,-,+,-)``, ``w2 = (+,+,-,-)`` and
``w3 = (+,-,-,+)``. The decoder sums ``|w[0] Y(4g) + ... + w[3] Y(4g+3)|^2``
exactly over tiles and antennas for each code, where ``Y(m)`` is message tone
``m``, and the largest sum gives ``choice_g`` (ties keep the lowest code). The
6-bit message is ``{choice_2, choice_1, choice_0}``.

The decoder reads both BR macros at one address per cycle into four complex
accumulators, one per antenna, and turns each finished correlation into energy
on one squarer that takes a real or imaginary part per cycle. It sweeps the
stored tiles three times: once for every ``E(p)``, their sum and ``p*``, once
more to count the preambles above the threshold, and once for the message
groups. The first two sweeps read 24 preambles by 3 tiles by 24 tones, 1,728
words each, and the third 12 Walsh codes by 3 tiles by 4 tones, 144 words.
A message correlation of 4 reads needs 8 squarer cycles, so 4 idle cycles
follow each one. A half therefore takes 3,758 cycles from its start to its
last message energy, and the record follows on the next edge. Every tone write
to the other half stalls the reads for one cycle and adds one. Seen at the
ports, with the decoder idle and ``res_ready`` high, the record is taken 3,765
``clk`` cycles after the half's last beat, one more for each tone write to the
other half.


Word widths
===========

The widths follow from the 12-bit tones and table entries. A tone has
``|Y| <= 2048 sqrt(2) = 2,896.3`` and a table entry ``|T| <= 2047.5``.

Product, 14 bits. Each component of ``P`` is bounded by
``|Y| |T| / 2048 + 0.5``, which is 2,896. The 14-bit range holds 8,191, so the
product cannot overflow and needs no saturation. The spare width is not
wasted, because the lane's multiplier takes the 14-bit amplitude ``A`` on the
same operand in a sweep.

Lane sum, 26 bits. Each output of the lane is the sum of two products and the
rounding constant 1,024, taken in 26-bit two's complement and then shifted.
The sum is exact as long as ``8192 (|Tc| + |Ts|) + 1024`` stays below ``2^25``,
which the twiddle generator checks for every entry. The largest is 23,716,864,
so the one sum equals the two registered products of release 1.0 summed at E6.

Lane accumulator, 24 bits. A term is bounded by ``|P| |T| / 2048 + 0.5``. Even
with both product components at the 14-bit limit, ``|P| <= 11,585`` and a term
stays within 11,583, so 139 terms sum to at most 1,610,037, far inside the
24-bit limit of 8,388,607. Real tones give ``|C| <= 139 x 2,897 = 402,683``,
which leaves a factor of 20.

Profile entry, 32 bits with saturation. With ``|C| <= 402,683`` the sum of
squares stays below ``1.63 x 10^11`` (38 bits), and four antennas below
``6.5 x 10^11``. After the shift this fits in 32 bits whenever ``SCALE >= 8``,
and at the reset value of 16 the largest entry is about ``9.9 x 10^6``, which
leaves a factor of over 400. Smaller shifts are allowed, so the energy and the
antenna sum saturate at ``2^32 - 1`` instead of wrapping. The profile sum is
at most ``139 x (2^32 - 1) < 2^40``, the threshold test compares ``2224 v``
(44 bits) with ``S F`` (48 bits), and both are exact.

BR energies. A preamble correlation is at most ``24 x 2048 = 49,152`` per
component, so twelve tile-antenna terms stay below ``5.8 x 10^10`` (36 bits).
``E`` saturates only for ``BR_SCALE`` below 4. The message sums stay below
``2^31`` and need no shift.


Pipeline from tone buffer to lane
=================================

The requirement fixes the path from a tone-buffer read to the lane
accumulator at seven cycles or fewer, because the cancellation runs on that
schedule too. The RTL uses all seven. The sequencer loads the buffer address
and the step (``read_addr``, ``step_valid``) one edge before E0, and the step
travels with its data through the stages below.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Product unit and macros
     - Lanes
   * - E0
     - the macro samples the address and enables
     -
   * - E1
     - data-out register beside the macro, behind only the bypass
       multiplexer, and the ZC phase index ``k(n)``
     -
   * - E2
     - the selected tone of the pass's set and antenna (one copy for the
       multipliers, one for the cancel unit) and the code entry
       ``Tc[k(n)]``, ``Ts[k(n)]``
     - the step reaches the lanes
   * - E3
     - the four real products of Y and T
     - table index (``m(n)`` or, in a sweep, ``s(n)``), folded to 0 to 69
   * - E4
     - the rounded product ``P``, one copy per pair of lanes
     - twiddle entry, its sine negated for a mirrored index or a sweep
   * - E5
     -
     - rounded complex product of ``P`` (or ``A``) and the twiddle
   * - E6
     -
     - term, which is also the rebuilt sample ``R`` of a sweep
   * - E7
     -
     - accumulator

In a sweep the cancel unit continues the same schedule. It adds the lanes'
samples in pairs at E7 and in full at E8, and registers the saturated
difference at E9 and the write data at E11. The write command follows at E12.
The tone that a sweep step subtracts from is read four cycles after the step,
so it reaches the cancel unit at E7, beside its rebuilt sum. The stage that
the plan kept spare went to the product and the lane multiply after the first
placement (run record r02), where each of them had held a whole multiply and
its rounding in one cycle. Release 1.1 takes the lane's products, sum and
rounding back into E5 as one tree, which synthesis builds with one carry
network, and E6 holds the term. The lanes met timing that way once their
products no longer carried the whole build margin (section Size and lane
count), and E6 stays, so the term, the rebuilt sample and the accumulator
keep their edges.

The lane's table holds entries 0 to 69. Since ``T[139 - m]`` is the conjugate
of ``T[m]``, an index above 69 is folded to ``139 - m`` at E3, and the sine
is negated at E4 when the index was folded or the round is a sweep, but not
both. The table generator checks the symmetry for all 138 pairs.

The read from the macro is the tightest step. At the slow corner the macro's
clock-to-output is 5.3 ns at a light load in its Liberty (5.26 to 5.57 ns over
the table). The cycle is 7.142 ns less 0.215 ns of setup uncertainty, or
6.927 ns. The macro clock pins sit about 0.3 ns ahead of the mean register
arrival (section Clock tree), which gives the read 7.227 ns from the macro's
edge to the data-out register's edge. Less 5.3 ns, about 0.2 ns for the bypass
multiplexer (section Memories in test mode) and the 0.34 ns setup of
``sg13g2_sdfrbpq_1``, about 1.4 ns is left for the route into the register in
the macro's channel and for the OCV derate. Each bit's multiplexer, the
bypass gates that feed only that bit and its data-out register are placed just
below the bit's output pin, so the macro drives a short stub and the register's
output carries the long wire to the readers. In the first trial layout, with
the placer left to put them, the multiplexers sat beside the readers, the macro
drove the wire through a buffer and ``u_profile1`` kept only +0.086 ns (run
record r10). The read
slack in run r10 is +0.849 to +1.206 ns over the ten macros, against +0.534 to
+1.327 ns in release 1.2 (run r08), by ``make read-paths``
(``runs/r10_read_paths.rst`` beside ``runs/r08_read_paths.rst``). The
inputs of the macro lose the same 0.3 ns, which costs nothing, since their
setup needs at most 0.85 ns. Section Speed grades gives the same budget at
6.666 ns.


Throughput
==========

A pass streams ``ceil(139 / LANES)`` rounds of 139 tones back to back. After
each round ``rbd_power`` takes the lanes' results one lane at a time, 6 cycles
each, while the next round runs. The last round's results reach the power
unit 9 cycles after its last tone step, so a pass ends ``9 + 6 x L_last``
cycles after that step, where ``L_last`` is the number of hypotheses in the
last round. With ``LANES = 6`` a pass has 24 rounds (3,336 cycles) and a last
round of one hypothesis, so it takes 3,351 cycles from the first tone read to
the last profile write. The bench's workload run at commit e82247c measures
exactly 3,351 (``FIGURE pass_cycles``). The requirement is at most ``2,800 x 8 / LANES``
cycles, 3,733 with 6 lanes, so the margin is 10%. Sign-off holds
``pass_cycles x lanes`` (20,106) to at most 22,400. The sequencer adds two
cycles between passes, so 16 passes take 53,648 cycles.

In the cancellation each group of entries runs, for each antenna, an
amplitude round and a sweep. With a full group of 6 entries that takes 454
cycles per antenna: 161 from the start of the amplitude round to the start of
the sweep (139 tone reads, the pipeline drain and one amplitude conversion
per entry), and 293 for the sweep, whose 139 reads and 139 write-backs
alternate and are followed by the write pipeline. In the same run the
cancellation of a slot of 12 entries (2 groups) took 26,070 ns, or 3,650
cycles, from ``FIGURE cancel_start_ns`` to ``FIGURE cancel_end_ns``. That
agrees with 8 times 454 cycles and the loading of the second group, within the
140 ns at which the bench polls ``STATUS``.

A whole ranging opportunity with 6 lanes takes about 148,000 cycles in the
worst case, which is 1.06 ms at 140 MHz. The peak search figures are estimates
from the RTL's schedule at ``N_CS = 13``: a profile sweep of 139 reads for the
sum, then each window's reads with about 7 cycles of overhead.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles with 6 lanes
   * - Pass 1, 16 passes
     - 53,648
   * - Peak search, four slots of about 350
     - about 1,400
   * - Cancellation, four slots of a repeated search and 5 groups x 4
       antennas x 454
     - about 37,700
   * - Pass 2
     - 53,648
   * - Peak search
     - about 1,400
   * - Total
     - about 148,000

The cancellation row is the worst case of 10 detections in every slot, which
gives 30 entries and ``ceil(30 / 6) = 5`` groups. Before a slot's groups, the
first-pass search runs again on the unchanged profile to hand its detections
to the cancel unit. Without detections an opportunity takes about 111,500
cycles (0.80 ms). Since one set fills while the other is processed, the input
is not stalled as long as opportunities arrive less often than that, which a
5 ms frame easily allows.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Instance
     - Macro
     - Contents
   * - ``u_rng_buf_a01``, ``u_rng_buf_a23``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - ranging set A, antennas 0-1 and 2-3, addresses 0 to 143
   * - ``u_rng_buf_b01``, ``u_rng_buf_b23``
     - same
     - ranging set B
   * - ``u_br_buf01``, ``u_br_buf23``
     - same
     - BR half 0 at addresses 0 to 127, half 1 at 128 to 255
   * - ``u_profile0`` to ``u_profile3``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - delay profile of root slot 0 to 3, address ``h`` (0 to 138)

A buffer word holds two antennas, the lower antenna in bits 23:0 and the higher
in bits 47:24, each as ``{I[11:0], Q[11:0]}``. The 01 macros hold antennas 0
and 1, and the 23 macros antennas 2 and 3. ``tone_data[47:0]`` is written
unchanged to the 01 macro and ``tone_data[95:48]`` to the 23 macro.

The ranging buffers are written by the tone input and by the cancellation
write-back, and read by the product unit. The BR buffers are written by the
tone input and read by the decoder. The profiles are read and written by
``rbd_power`` and read by the peak search. Each wrapper holds its macro as
``u_macro``, ties ``A_DLY`` high, and drives ``A_CLK`` and ``A_BIST_CLK`` from
one net. With ``test_mode`` low its data-out register loads ``A_DOUT`` on the
edge after a read access, functional or BIST, and holds otherwise, so read data
is visible to the logic two edges after the address register loads. The macros
keep their data through a reset, except a core reset during a BIST run
(section Memory BIST).

The BIST run register drives ``A_BIST_EN``, gates ``A_BIST_MEN`` and, inverted,
gates the functional ``A_MEN``. With ``test_mode`` high all three are held low
(section Memories in test mode). The macro allows no access in the cycle before
or after ``A_BIST_EN`` changes, and every wrapper asserts that rule, and no
access while ``test_mode`` is high, on the macro pins.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - Clock
     - Source
     - Period
     - Reaches
   * - ``clk``
     - port
     - 7.142 ns (140 MHz), 10 ns from the tester in shift
     - everything except the APB front end
   * - ``apb_clk``
     - port
     - 20 ns (50 MHz), asynchronous to ``clk``
     - APB slave and its half of the register crossing
   * - ``shift_clk0`` to ``shift_clk3``
     - the four group clock gates
     - 40 ns in shift, rising at 0, 10, 20 and 30 ns
     - the scan flops of one group each

Setup uncertainty is 3% of each clock's own period (0.215, 0.6, 0.3 and
1.2 ns) and hold uncertainty is 50 ps. The group clocks are generated at the
gates in every mode. With ``test_mode`` low all four gates are open and the
groups run on ``clk`` together.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-flop reset synchronizer in their own domain. With ``test_mode`` high the
synchronizer is bypassed and the port drives the domain's reset directly. A 0
shifted into a synchronizer's second stage would otherwise reset every flop of
the domain and clear all chains in the middle of a load. The tester holds both
resets high while shifting. ``test_mode`` changes only while both resets are
asserted, because the APB clock mux is a plain multiplexer and may glitch, and
so that ``A_BIST_EN`` stays 0 across the change (section Memories in test
mode).
What each reset does at the ports is given in the interface document, section
Resets.

Register crossing
-----------------

The register file lives in the ``clk`` domain. The APB slave in the ``apb_clk``
domain passes each access to it over a four-phase request and acknowledge
crossing and extends the APB transfer with wait states until the acknowledge
returns. These rules make an access that an APB reset interrupts happen
completely or not at all, and give every access that meets a core reset a clean
answer: the whole read word with OKAY, or PSLVERR with 0.

* The APB half holds address, direction and write data in registers that are
  not reset. They load only on a registered enable, which the APB reset clears
  and which is high only before an edge at which no request is out and the
  synchronized acknowledge was low on the edge before. They therefore stay frozen
  for the whole handshake. A gate of the request and the synchronized
  acknowledge would not do, because the APB reset clears the one and sets the
  other at once, and the two flops can see it at different times.
* ``apb_rst_n`` lowers the request and resets the slave. The acknowledge
  synchronizer resets to "acknowledge high", so after an APB reset no request is
  raised, and no held register loads, before the core has been seen to drop its
  acknowledge. The held registers reopen at least three ``apb_clk`` periods
  (60 ns) after the reset began, longer than the three ``clk`` periods (21.4 ns)
  in which the core can still act on a request it saw before the reset, so a
  write the core starts always finds its data unchanged.
* The APB half sees a core reset through a reset synchronizer of the raw
  ``rst_n`` in its own domain and a second synchronizer behind it. It ends any
  access that starts while it sees the core in reset, and any request still
  out when it first sees the reset, with PSLVERR and 0.
* A core reset sets the core's acknowledge high. After the reset the core holds
  it high for 16 ``clk`` cycles (114 ns) and then lowers it only once it sees the
  request low. The APB half can act on its old view of the acknowledge for up
  to three ``apb_clk`` periods after the reset starts, and the hold-off outlasts
  that, so a request launched on the old view is answered with PSLVERR and never
  executed.
* The core half's response, the read word and the error bit, is not reset and
  loads only when the core executes a request, while its acknowledge is low. A
  core reset therefore cannot change it while the APB half samples it.
* The slave takes the response one ``apb_clk`` edge after the synchronized
  acknowledge rises. A core reset raises the acknowledge and lowers the APB
  half's view of the core at the same moment, and either synchronizer can
  resolve one edge later than the other. Both paths from ``rst_n`` pass a reset
  synchronizer's clear and buffers only, far less than an ``apb_clk`` period
  (at the slow corner of release 1.6's layout, 4.42 ns to the acknowledge
  synchronizer and 1.37 ns to the core's view, run r14), so by that edge a core
  reset behind the acknowledge shows. The request then
  ends with PSLVERR and 0 without reading the response, which the core may
  never have written. An access that the core executed before the reset may
  end either way.

Modes
-----

The block is timed in three modes, which keep these names in the constraints.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Mode
     - Case analysis
     - Clocks
   * - func
     - ``test_mode = 0``, ``scan_en = 0``, BIST run register 0
     - ``clk`` 7.142 ns, ``apb_clk`` 20 ns
   * - shift
     - ``test_mode = 1``, ``scan_en`` free
     - ``clk`` 10 ns at the port, ``shift_clk0`` to ``shift_clk3`` at the
       group gates
   * - mbist
     - ``test_mode = 0``, ``scan_en = 0``, BIST run register 1
     - ``clk`` 7.142 ns, ``apb_clk`` 20 ns

Case analysis sits on the BIST run register because ``A_BIST_EN`` has no timing
arcs in the macro, and case analysis there would change nothing. Since the run
register gates ``A_BIST_MEN`` and the functional ``A_MEN``, func and mbist each
time only their own port of the macros.

In shift the four group clocks are timed together, with no clock groups or
false paths between them, and hold across group boundaries uses the same 50 ps
as functional hold. ``scan_in`` and ``scan_out`` of chain group ``g`` are timed
against ``shift_clk<g>`` with the 20 ns scan port budget.

Shift and capture clocking
--------------------------

In test mode a two-bit shift-phase counter in ``rbd_test_clock`` counts every
``clk`` cycle, and group gate ``g`` is open in the cycle when the counter
equals ``g``. With the tester's 100 MHz ``clk``, each group therefore sees a
25 MHz clock, 10 ns after the previous group, and no more than a quarter of the
scan flops switch on one edge. Capture works the same way. With ``scan_en``
low the counter keeps counting, so a capture is four ``clk`` pulses, one group
each. With all gates open in capture, every scan flop would switch on one edge,
which the test supply and package cannot take. Since capture uses the same
group clocks as shift, the shift mode's timing covers it. Paths between groups
then get 10, 20 or 30 ns, and the nearest hold edge of another group is at
least 10 ns away.

The counter is reset by the ``rst_n`` port directly, without the synchronizer.
The tester releases ``rst_n`` with ``clk`` stopped, and in func the counter's
next value is held at 0, so the asynchronous release is never a timing hazard.
After a reset the first ``clk`` pulse clocks group 0. The counter drives the
``scan_phase`` port, which tells the tester which group the next ``clk`` pulse
will clock, because the scan ports run on the divided group clocks and the
boundary must show their phase. In func and mbist ``scan_phase`` stays 0.

``scan_en`` reaches all four groups, whose clocks are 10 ns apart, so no single
group clock can carry its 20 ns budget. Referenced to ``shift_clk0``, the path
to group 1 fails by about 11 ns and the path to group 2 by about 1 ns, and so do
the unit clock gate enables. The test protocol therefore keeps ``scan_en``
static through a whole shift or capture and changes it only while ``clk`` is
stopped for at least four 10 ns periods on each side. The constraints time
``scan_en`` with its 20 ns input delay against ``clk`` and a multicycle of 4
for setup and 3 for hold, with that reason written beside it. The scan shift
simulation asserts the protocol. ``scan_phase`` is read only while ``clk`` is
stopped, when the counter is static, so it has no budget. The constraints
bound it to one ``clk`` period (10 ns) in shift and leave its hold unchecked.

For example, after a reset in test mode ``scan_phase`` reads 0. The tester
raises ``scan_en`` with ``clk`` stopped and runs ``4 N`` pulses to shift
``N`` bits into every chain, since each group takes every fourth pulse. It
stops ``clk``, lowers ``scan_en`` and gives four capture pulses, which clock
groups 0, 1, 2 and 3 in turn, 10 ns apart. A group that captures later sees the
values that the earlier groups have just captured, and the test patterns must
be generated with that order. After any number of pulses ``scan_phase`` gives
the group that the next pulse will clock.


Speed grades
============

Release 1.6 serves two speed grades with one layout of base revision 5. A part of
the 140 MHz grade runs ``clk`` at 7.142 ns in func and mbist, and a part of the
150 MHz grade at 6.666 ns. Both are the same silicon, so the layout must meet
both. Synthesis, the layout flow and the timing ECO build the layout against
150 MHz, and sign-off judges the one layout twice, once in each grade's
configuration. ``apb_clk`` stays at 50 MHz, asynchronous, and the shift mode
stays at the tester's 100 MHz with the groups at 25 MHz, so the shift mode is
the same in both grades. Every other target holds in both: insertion 3.0 ns,
skew 0.6 ns per domain and group, hold buffers under 8%, a 3:2 outline at 54%,
pins by edge, layers, static IR within 2% at 1.25 times the heavier workload,
16 chains within 5% and 3,351 cycles a pass at six lanes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Core clock in func and mbist
     - 140 MHz grade
     - 150 MHz grade
   * - period
     - 7.142 ns
     - 6.666 ns
   * - setup uncertainty
     - 0.215 ns
     - 0.2 ns
   * - hold uncertainty
     - 0.05 ns
     - 0.05 ns
   * - sign-off configuration
     - ``rbd_top``
     - ``rbd_top_150``

The setup uncertainty is 3% of the period, rounded up. Worked out in the
constraints, 3% would give 0.21426 and 0.19998 ns, below the specification's
values, so each configuration passes its period and its setup uncertainty to
the constraints as values. The constraints stop with an error when either is
missing. Each configuration also has its own design file, so the bench runs at
that grade's clock, and the 150 MHz grade's power window, power and IR are
taken at 150 MHz. Hold does not depend on the period, so both configurations
judge the same hold.

Why a new layout
----------------

At 150 MHz every path from ``clk`` to ``clk`` loses 0.461 ns, the 0.476 ns of
period less 0.015 ns of uncertainty. In run r10, release 1.3 at 140 MHz, 26
setup endpoints at the slow corner have less than 0.47 ns: 16 in the product
unit's multiply from E2 to E3 (``u_product.sample`` and ``u_product.code_cos``
to ``u_product.sin_*`` and ``cos_*``), nine in the lanes and one in the peak
search (``u_peak_search.current_slot`` to the window maximum's clock gate
enable). 23 of them have less than 0.461 ns, so release 1.3's layout timed at
6.666 ns fails there, the worst at 0.2045 - 0.461 = -0.257 ns. The block has
no at-speed logic test by which a tester could sort release 1.3's parts, so the
faster grade needs a new layout, a larger outline and new masks. The RTL stays
as in release 1.3, so the time must come from synthesis, placement, the clock
tree and the timing ECO. At 160 MHz (6.25 ns with 0.1875 ns of uncertainty)
every such path would lose 0.865 ns, and 249 endpoints of run r10 have less
than that, 158 of them in the lanes and 55 in the product unit. That is why
the faster grade is 150 MHz and not more. What the new layout means for the
``ID`` register and the base revision is given in the interface document,
section Registers.

Synthesis and repair at 150 MHz add cells, so the floorplan script computes the
outline again at 54% from the new cell area. The lock holds the die at most
2,900,000 um2, which allows 365 rows (2,084.67 by 1,389.78 um) and about 5% more
cell area than release 1.3's. With 883,600 um2 of cells the script gives 361
rows, a die of 2,061.99 by 1,374.66 um (2,834,540 um2), which release 1.4's
layout fills to 53.62% by sign-off (run r11).

The window maximum stays a one-cycle compare and update, because the
requirements fix it so. Its clock gate's enable path, the worst of run r10, is
shortened in the layout, by placing the gate beside the registers that it clocks
or by taking the gate's clock later in the tree. In run r11 neither was needed:
the path is not among the ten worst at 150 MHz.

SRAM read path
--------------

The read from a macro into its data-out register keeps one whole cycle in both
grades. The terms of the budget are the same as at 140 MHz (section Pipeline
from tone buffer to lane): the macro's clock-to-output at the slow corner, about
5.3 ns at a light load by the Liberty of the 256x48 macro (5.26 to 5.57 ns over
the table, and 5.13 to 5.44 ns for the 256x32 macro), the bypass multiplexer
(about 0.2 ns), the 0.34 ns setup of ``sg13g2_sdfrbpq_1``, the setup
uncertainty, and the macro clock lead of about 0.3 ns.

.. list-table:: Read path budget at the slow corner (ns)
   :header-rows: 1
   :widths: 50 25 25

   * - Term
     - 7.142 ns
     - 6.666 ns
   * - period less setup uncertainty
     - 6.927
     - 6.466
   * - macro clock lead
     - +0.3
     - +0.3
   * - from the macro's edge to the register's edge
     - 7.227
     - 6.766
   * - clock-to-output, light load
     - -5.3
     - -5.3
   * - bypass multiplexer
     - -0.2
     - -0.2
   * - setup of the data-out register
     - -0.34
     - -0.34
   * - left for the route into the register and OCV
     - about 1.39
     - about 0.93

OCV adds 5% to the clock-to-output alone, about 0.27 ns, and the rest of what
is left goes to the stub from the pin and to OCV on the two clock branches. Run
r10 measured the read paths on release 1.3's layout at 140 MHz at +0.849 to
+1.206 ns, the worst on ``u_profile3`` (a 256x32 macro) with 5.422 ns of
clock-to-output after the derate and 0.272 ns from ``A_DOUT`` to the register,
and a macro clock lead
of 0.181 to 0.374 ns. Only the period and the uncertainty differ between the
grades, so the same read path timed at 6.666 ns keeps 0.849 - 0.461 =
+0.388 ns. Release 1.4 keeps the macro clock lead and the placement of the
bypass multiplexers at the macro outputs as release 1.3 has them. Run r11
measured the read paths of release 1.4's layout at +0.888 to +1.196 ns at
140 MHz and +0.427 to +0.735 ns at 150 MHz, the worst on ``u_rng_buf_b23``, with
a macro clock lead of 0.171 to 0.368 ns.

The macro clock pins are sinks of ``clk`` at the early end of its 0.6 ns skew
window, and the clock report counts them in ``clk``'s skew. In run r10 the
window ran from 2.114 ns (``A_CLK`` of ``u_br_buf01``) to 2.673 ns (the latest
register), 0.559 ns, so useful skew has only about 0.04 ns of room. A later
capture of a product register is therefore paid for by a smaller macro clock
lead, and every 0.1 ns taken from the lead comes off the read path's +0.388 ns
and off the hold at the macro inputs (section Hold at the SRAM inputs). An
earlier launch is taken only from the ``sample`` registers, since the path
``phase1`` to ``code_cos`` (+0.441 ns in run r10, -0.020 ns at 6.666 ns) loses
whatever the ``code_*`` registers are made early. In run r11 none of these
was needed: synthesis at 6.666 ns took the multiply out of the ten worst paths,
and ``clk``'s window with the macro pins is 0.549 ns (2.067 to 2.617 ns).

Ports
-----

The port budgets stay in ns as the chip gives them, in both grades: tone 2.9,
results 3.9, APB 9 and scan 20 ns. A core port therefore has 0.476 ns less
inside the block at 150 MHz, less the 0.015 ns by which the uncertainty
shrinks. The APB ports are timed against ``apb_clk`` and the scan ports in
shift, so neither changes.

.. list-table:: Core ports at the slow corner (ns)
   :header-rows: 1
   :widths: 22 10 17 17 17 17

   * - Ports
     - Budget
     - Inside the block, 7.142 ns
     - Inside the block, 6.666 ns
     - Worst slack, run r10
     - Same layout at 6.666 ns
   * - ``tone_*`` inputs
     - 2.9
     - 4.027
     - 3.566
     - +2.024
     - +1.563
   * - ``tone_ready``
     - 2.9
     - 4.027
     - 3.566
     - +2.712
     - +2.251
   * - ``res_ready``
     - 3.9
     - 3.027
     - 2.566
     - +1.021
     - +0.560
   * - ``res_valid``, ``res_data``
     - 3.9
     - 3.027
     - 2.566
     - +1.905
     - +1.444

Inside the block is the period less the budget and the setup uncertainty,
counted from the mean clock arrival at the port registers. The worst slacks
are those of the functional mode in run r10's sign-off, and the last column
takes 0.461 ns off each. ``res_ready``, which feeds the result queue's count,
is the tightest port in both grades.

Bounds that follow the core period
----------------------------------

In func and mbist the constraints bound four kinds of path by one core period,
so each bound is 7.142 ns in the 140 MHz grade and 6.666 ns in the 150 MHz
grade. In shift they stay at the tester's 10 ns.

.. list-table:: Bounds at the slow corner (ns)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Bound, with run r10's worst path
     - Bound at 150 MHz
     - Slack, run r10
     - Same layout at 6.666 ns
   * - APB crossing, both directions between ``clk`` and ``apb_clk``
       (``u_regs.held_address[10]`` to ``u_regs.flags_q[0]``)
     - 6.666
     - +2.211
     - about +1.75
   * - ``rst_n`` assertion (into ``u_core_reset.stage``)
     - 6.666
     - +6.171
     - about +5.71
   * - ``scan_in`` to the first flop of each chain
     - 6.666
     - +5.353
     - about +4.89
   * - the test outputs ``scan_out`` and ``scan_phase``
     - 6.666
     - +4.774
     - about +4.31

The crossing bound keeps the held address, data and response ahead of the
synchronized request and acknowledge (section Register crossing). The core
samples the request on its own edges, which come closer together at 150 MHz, so
the bound follows the core period. ``apb_rst_n`` keeps its bound of
one ``apb_clk`` period, 20 ns. The release of the synchronized core reset is
timed as a recovery check from ``clk`` to ``clk`` and loses 0.461 ns like any
other such path: +0.552 ns in run r10 (``u_core_reset.synced`` to a register
of a BIST collar), about +0.091 ns at 6.666 ns.

Memory BIST at 150 MHz
----------------------

BIST runs on the core clock, so in the 150 MHz grade March C- runs at 150 MHz
and a run takes the same 2,566 cycles, 17.1 us in place of 18.3 us. The
``rbd_top_150`` configuration times the mbist mode at 6.666 ns. The paths that
only the mbist mode times, from the collars to the macros' BIST pins, held at
least +3.288 ns in run r10 at 140 MHz (``u_mbist.gen_collar[0].u_collar.pattern``
to ``A_BIST_DIN[47]`` of ``u_rng_buf_a01``), about +2.83 ns at 6.666 ns. The
BIST simulation on the final netlist is functional and carries no timing, so it
stays as it is and shows the function in both grades, and the mbist mode's
timing in each configuration covers the speed.


Test
====

Scan
----

Every functional flop is a scan flop (``sg13g2_sdfrbpq_1``) except the two
flops of the shift-phase counter. Those make the group clocks, so a chain
through them would stop the clocks that shift it. A stuck fault in either flop
stops at least one group's clock, and the chain flush test then fails on every
chain of that group, so the fault is still found.

The flops are split into four groups of equal count by placement region, each
with four chains (``scan_in[15:0]``, ``scan_out[15:0]``). Chains ``4g`` to
``4g+3`` belong to group ``g``, stay inside it and are stitched by location.
All 16 chains are within 5% of one another in length.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Group
     - Region
     - Contents
   * - 0
     - west
     - tone input, product, cancel, sequencer, ranging buffer wrappers
   * - 1
     - centre, north
     - the first half of the lanes
   * - 2
     - centre, south
     - the other lanes
   * - 3
     - east and south
     - power, peak search, profile wrappers, request decoder, BR buffer
       wrappers, result queue, register file and APB slave, BIST

The scan flow may move register clusters between neighbouring groups to
equalize the counts, and the chain order note records the result. Unit clock
gates are ``rbd_clock_gate`` cells with ``SCE`` driven by ``scan_en``, so every
unit shifts. The four group gates have ``SCE`` tied low, because ``scan_en``
would otherwise open all four at once. The APB domain is clocked through
``rbd_clock_mux`` from group 3's clock when ``test_mode`` is high, so it shifts
with that group. Scan is inserted by script in the flow, with the flop swap
after the floorplan and the stitching after global placement. No chain ends on
a synchronizer's first stage.

Memory BIST
-----------

An APB write to ``BIST_CTRL`` starts a March C- run on all ten macros in
parallel at 140 MHz, with all-zero and all-one words::

    up(w0)  up(r0, w1)  up(r1, w0)  down(r0, w1)  down(r1, w0)  up(r0)

That is 10 operations on each of 256 words, 2,560 cycles at one operation per
cycle. With two guard cycles before the March and four cycles of drain after
it, the engine reports done 2,566 cycles (18.3 us) after it accepts a start,
and its run register falls in the same cycle. It stays active three cycles
longer, and ``tone_ready`` may rise in the cycle after that. Reads compare the
data-out register. The 256x32 macros take the
low 32 bits of the pattern. The engine reports done, a fail flag per macro and
the first failing macro and address in ``BIST_STATUS``.

The core accepts a start only when tones are disabled and nothing can touch a
macro. Otherwise it refuses the start and sets a flag, as the interface
document, section Registers, describes. ``A_MEN`` and ``A_BIST_MEN`` are held
low for one cycle on each side of both edges of the run register, and
``tone_ready`` rises no earlier than four cycles after the run register
falls. The BIST simulation on the final netlist forces a stuck bit into one
macro at a time, for two macros, and checks that each is reported.

A core reset during a run breaks the macro's rule. It clears the run register
at once, so ``A_BIST_EN`` can fall one cycle after a BIST access, and the word
being accessed may be corrupted. The contents of every array are therefore
undefined after a core reset during BIST. This does no harm, because every
user writes a buffer before it reads it: the tone input fills a set or half
before it is processed, and the pass of antenna 0 writes each profile entry
before the other antennas add to it. The bench resets the core in the middle
of a march, with the memory model's rule check set aside for that edge only
(run ``+test=bist``).

Memories in test mode
---------------------

With ``test_mode`` high, in shift and in capture, no macro is accessed. Each
wrapper holds ``A_MEN`` and ``A_BIST_MEN`` low and ``A_BIST_EN`` at its
functional value 0, whatever the chain flops hold. A scan load therefore
neither reads nor writes the arrays, no captured bit depends on their
contents, and the rule of no access next to an ``A_BIST_EN`` change holds in
test mode as well. ``test_mode`` changes only while both resets are asserted (section
Resets), and the core reset holds the BIST run register at 0, so ``A_BIST_EN``
is 0 on both sides of the change.

In test mode the data-out register loads a bypass word in place of
``A_DOUT``, on every capture pulse of its group. The word is the wrapper's
functional data-in with the functional address, write enable, read enable and
chip enable folded onto its low bits by XOR. In the four ranging buffers the
functional bit mask is folded onto the data bits as well. The six buffers whose
bit mask is a constant (``u_br_buf01``, ``u_br_buf23`` and ``u_profile0`` to
``u_profile3``) fold nothing for it. The enables are the wrapper's inputs
before the ``test_mode`` gating. Capture thus observes the logic that drives
the macros' functional pins up to the point where the bypass taps it, and the
logic behind the data-out registers sees values that the scan load sets. The
BIST port needs no bypass, because the BIST run tests it.

.. list-table:: Bypass word by wrapper port
   :header-rows: 1
   :widths: 16 30 27 27

   * - Bits
     - Ranging buffers, 256x48
     - BR buffers, 256x48
     - Profile buffers, 256x32
   * - 7:0
     - ``din ^ bm ^ addr``
     - ``din ^ addr``
     - ``din ^ addr``
   * - 8
     - ``din ^ bm ^ wen``
     - ``din ^ wen``
     - ``din ^ wen``
   * - 9
     - ``din ^ bm ^ ren``
     - ``din ^ ren``
     - ``din ^ ren``
   * - 10
     - ``din ^ bm ^ men``
     - ``din ^ men``
     - ``din ^ men``
   * - 31:11
     - ``din ^ bm``
     - ``din``
     - ``din``
   * - 47:32
     - ``din ^ bm``
     - ``din``
     -

Each term is taken at the bit's own index, so bit 3 of a ranging buffer is
``din[3] ^ bm[3] ^ addr[3]`` and bit 8 is ``din[8] ^ bm[8] ^ wen``. In
``rbd_top`` every ``ren`` is the inverse of its ``wen``, so bit 9 carries
``din[9] ^ ~wen``. The netlist scan check takes every data-out bit's expected
capture from this table, so the table keeps its title and the form of its cells. In shift the bypass adds capture paths from the data-in,
address and enable flops to the data-out registers, many of them between
groups, and they are timed like every other shift path, hold between groups
included. In func and mbist ``test_mode = 0`` is case analysis, so there the
bypass is no path.

Neither scan nor BIST observes what lies between the bypass tap and a macro
pin:

* The ``test_mode`` gating of ``A_MEN``, ten AND gates, one of which the
  timing repair of base revision 5's layout rebuilt as a NAND gate and an
  inverter. Stuck at 0, it gives the right value in test mode, and BIST writes
  and reads through ``A_BIST_MEN``.
* Any cell left on a pin's branch after the tap, such as a hold delay cell.
  The tap is taken on the macro-pin side of the hold delay where the flow can
  put that delay on the net's stem. The chain note lists the cells that stay
  between tap and pin, 129 in all on base revision 5's layout (run r14), 12 of
  them delay cells, every one a buffer, inverter, delay cell or one of the ten
  gates. Release 1.4's layout had 232, 26 of them delay cells.
* The tie cells of the 224 constant ``A_BM`` pins of ``u_br_buf01``,
  ``u_br_buf23`` and ``u_profile0`` to ``u_profile3``, whose wrappers fold no
  bit mask into the bypass word. BIST writes through ``A_BIST_BM``. A tie-high
  stuck at 0 keeps that data bit at 0 on every functional write.

Functional patterns after BIST
------------------------------

The tester covers these with four functional patterns, run with
``test_mode`` low, which exercise every macro's functional port. Each is
preceded by a core reset and a BIST run, so that each starts from the state
that the March leaves: every array word and every data-out register at 0.
Each pattern writes its configuration over APB, ending with ``CTRL.ENABLE`` =
1, and offers its tone beats only while ``tone_ready`` is high; every APB
transfer waits on ``apb_pready``.

The APB clock is asynchronous to ``clk``, so a good part can take
``CTRL.ENABLE`` one ``clk`` cycle later than a zero-delay simulation, and every
later ``tone_ready``, ``res_valid`` and read-data cycle moves with it. The
tester therefore compares transactions, not cycles: the records in order on
the ``res_valid`` and ``res_ready`` handshake, each record kind as its own
sequence, and the data of each completed APB read. A part fails when a record
or a read value differs, or when a record is missing or added by the pattern's
end.

.. list-table:: Functional patterns after BIST, in the tester's order
   :header-rows: 1
   :widths: 14 30 36 20

   * - Case
     - Tones
     - Macro accesses
     - Records, ``clk`` cycles
   * - ``r1_single``
     - one ranging opportunity, 144 beats with tag 0x20, one code of
       amplitude 900 at an integer delay on root slot 0 (root 25,
       ``N_CS`` = 13), no noise
     - The tone input writes ``u_rng_buf_a01`` and ``u_rng_buf_a23`` at 0 to
       143, and the product unit reads them in both passes. The cancellation
       reads them and writes them back one antenna's 24 bits at a time.
       The power unit writes and reads ``u_profile0`` to ``u_profile3`` at 0
       to 138, and the peak search reads them.
     - 0x12003050000E8C28 (first pass, slot 0, code 3, offset 5, value
       953,384), then 0x2200100000000000 (done, one detection); 113,491
   * - ``br_single``
     - one BR opportunity, 108 beats with tag 0x61
     - The tone input writes ``u_br_buf01`` and ``u_br_buf23`` at 0 to 107
       (half 0), and the request decoder reads them.
     - 0x36176C010026A2F7 (preamble 14, message 0b110110, one preamble, no
       collision, energy 2,532,087); 4,077
   * - ``r2_set_b``
     - two ranging opportunities back to back, each with a code on all four
       root slots, so that the second arrives while the first is processed
       and the tone input puts it into set B. The first (``SCALE`` 2,
       ``FACTOR`` 24, ``N_CS`` 7) saturates its four first-pass peaks at
       0xFFFFFFFF; the second runs at ``SCALE`` 3 and ``FACTOR`` 32, with peaks
       near 2^31. Twenty cycles after the last beat the tester reads
       ``STATUS`` and expects bits 0, 2 and 3 (ranging busy, both sets full).
     - Both ranging sets, ``u_rng_buf_b01`` and ``u_rng_buf_b23`` through
       their functional port, and all four profile memories. The second pass
       reports the small window maxima left after the cancellation, so that
       each stored profile bit reaches a record at 0 and at 1, and a
       write-back that disturbs the other antenna's half of a ranging word
       changes a record.
     - 58 records; 238,902
   * - ``br_pair``
     - two BR opportunities back to back, the second into half 1 of the BR
       buffers
     - ``u_br_buf01`` and ``u_br_buf23`` at both halves (address bit 7 at 0
       and at 1)
     - 2 records; 7,951

The cycles run from a pattern's first register write to its last record at
7.142 ns. The four take 364,421 ``clk`` cycles, 2.60 ms at 140 MHz; each core
reset and BIST run before a pattern adds about 2,700 cycles.

The patterns are fault-graded (``make fault-grade``) on the final netlist.
The fault list is every cell that the chain note lists between a tap and a
pin, with each pin stuck at 0 and at 1, collapsed through buffers, inverters
and delay cells, and the 224 tie cells, each stuck at the value opposite its
tie. A fault is detected when a record or read value differs with both
values known, or when a record is missing or added; a difference against an
unknown value is counted apart as possibly detected. A fault that no
functional operation can detect carries its reason in the grade's list of
reasons. The fault-free runs, on the RTL and on the final netlist, must show
no functional access with an unknown enable, address, written word or bit
mask, so that every stored bit that a detection counts on is known. The
integration notes give the grade's figures.


Floorplan
=========

The outline is a 3:2 rectangle with its long side east-west, at 54%
utilization (within a point). Utilization is standard-cell area, without filler
or decap, plus macro area, over core area, measured on the routed database.
One point of utilization is about 0.029 mm2, or 3% of the cell area, so the
outline is set from the measured cell area rather than from an estimate.

Base revision 4 adds the memory bypass (section Memories in test mode), about
416 multiplexers of 18.1 um2 and 300 XOR gates of 14.5 um2, or about
11,900 um2. In release 1.1's outline, which release 1.2 kept, that would raise
the utilization from 54.61% to about 55.05% by the layout check (about 55.2% by
sign-off's figure), so the outline grows at 3:2 to bring it back to 54%. From
release 1.2's routed cells with the spares (run r08) the estimate is::

    cells   855,733 + 11,900 um2                        = 0.8676 mm2
    macros  6 x 596.48 x 118.78 + 4 x 416.64 x 118.78   = 0.6231 mm2
    core    (0.8676 + 0.6231) / 0.54                    = 2.761 mm2
    3:2     sqrt(2.761 / 1.5) = 1,356.6 um, rounded to 359 rows of 3.78 um

The core is then 359 rows, 1,357.02 um high. The die adds 5.04 um (12 tracks)
on each side, 1,367.10 um, and is 1.5 times as wide, 2,050.65 um, or
2,803,444 um2. The core is 2,040.96 um wide, 4.80 um (10 sites) in from each
side and rounded down to the site grid, and the estimate fills it to about
53.8%. The script takes the cell area as its input, and an input past about
872,700 um2 would round to 360 rows and a die of about 2,818,900 um2. The lock
therefore holds the die at most 2,820,000 um2, and the utilization check bounds
it from the other side. The release run (r10) has this outline, 2,050.65 by
1,367.10 um, and its routed cells of 872,737 um2 (the kept bypass nets and the
wider ECO setup margin took them past the estimate) fill it to 54.01% by ``make
layout-check`` and 54.16% by sign-off's figure.
Releases 1.1 and 1.2 had a die of 2,027.97 by 1,351.98 um (355 rows), and
release 1.0 one of 2,090.34 by 1,393.56 um.

The outline has a floor. The west column of six 256x48 macros with their
channels takes 1,162.68 um, and the clocking corner of 100 um and the lane
strips' start need room below it, so the core must be at least 1,263 um high.
At 3:2 that is a core of 2.39 mm2, which 54% fills with 0.668 mm2 of cells.
The estimated core of base revision 4 is 1,357.02 um high, 94.0 um above the
floor, and leaves 194.34 um below the west column. A cut of about 23% of the
cells would meet the floor, and the floorplan would then have to change first
(for example the BR macro pair out of the west column).

The placement check holds the placed design to 52.5% within 1.5 points, since
the tree and the hold buffers are still to come, and the routed design to 54%
within one point.

All macros keep R0, so their pins face south and their Metal4 supply pins stay
upright under the Metal5 straps. Each macro has its own channel of 75 um below
it, which holds its data-out register, bypass, write muxes and BIST collar.
The plan's 60 um left the worst global-route overflow at the channel mouths,
and 75 um cut it by 31% and 47% in two trial placements (run record r02).
Every macro also has a keep-out of 4 um around it. The six 256x48 macros stack
in a column 600 um wide and with their channels take 1,162.68 um of the core
height. The four 256x32 macros take 775.12 um in a column 420 um wide. The
scripts find the regions and pins below by query from the outline and the
macro sizes, and the two tables give base revision 4's figures.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Region
     - x from the core's west edge (um)
     - Contents
   * - west strip
     - 0 to 60
     - tone pins and ``rbd_tone_input``
   * - west column
     - 60 to 660
     - the six 256x48 macros stacked from the north edge, ranging set A on
       top, then set B, then BR
   * - centre
     - 660 to 1,620.96
     - ``rbd_product`` and ``rbd_cancel`` in the 120 um on the west side, the
       six lanes as horizontal strips of 760.96 by 204.12 um stacked north to
       south, ``rbd_power`` in the 80 um on the east side
   * - east column
     - 1,620.96 to 2,040.96
     - the four 256x32 macros stacked from the north edge, with
       ``rbd_peak_search`` and ``rbd_result`` below them
   * - south band
     - below the columns
     - clock root, ``rbd_test_clock`` and reset synchronizers at the southwest
       corner, ``rbd_request_decoder`` beside the BR buffers,
       ``rbd_sequencer``, ``rbd_apb_regs`` and ``rbd_mbist`` near the APB pins

The lane strips start 120 um above the core's south edge. Only the lane
strips and a clocking corner of 160 by 100 um, which holds the test clock unit
and both reset synchronizers, are placement regions. The other units settle
next to their macros and pins. The tone input in particular gets no region,
because its registers alone outgrow the rows of the west strip. The lanes draw
the most current, so they sit toward the north edge where the supply enters,
and the south edge keeps the quiet logic.

.. list-table::
   :header-rows: 1
   :widths: 25 37 13 12 13

   * - Ports
     - Edge, from the die's corner (um)
     - Layer
     - Pins
     - Pitch
   * - ``clk``, ``apb_clk``, ``rst_n``, ``apb_rst_n``, ``test_mode``,
       ``scan_en``, ``scan_phase``
     - west, y 10.04 to 50.04
     - Metal3
     - 8
     -
   * - ``scan_in``, ``scan_out``
     - south, x 9.80 to 169.80
     - Metal2
     - 32
     -
   * - ``tone_*``
     - west, y 125.04 to 1,342.06
     - Metal3
     - 109
     - 11.3 um
   * - ``res_*``
     - east, y 45.04 to 566.94, below the macros
     - Metal3
     - 66
     - 8.0 um
   * - ``apb_p*``
     - south, x 764.80 to 1,525.76
     - Metal2
     - 81
     - 9.5 um
   * - ``VDD``, ``VSS``
     - five taps each on the northernmost TopMetal2 strap of the rail
     - TopMetal2
     - 10
     -

Signals route on Metal2 to Metal5, and Metal1 carries the cell rails. The
floorplan, macro and pin placement are written by a Python script from the
outline and the macro sizes, which it reads from the macros' LEF, as Tcl that
finds objects by name pattern.


Clock tree
==========

``clk`` enters at the southwest corner, where the chip's clock spine ends. A
trunk of placed buffers on Metal4 and Metal5 with a double-width rule runs to
the centre of the die and splits into an H-tree with one tap per group region.
The group gates sit at those taps, and the tree builder works below them. The
APB test clock mux sits beside group 3's gate at its tap, ``apb_clk`` is routed
there, and the APB branch is balanced as part of group 3's tree. The APB
registers have a short tree of their own behind the mux, so in shift they would
be clocked about 0.45 ns ahead of the rest of group 3. A few buffers between
the gate and the mux's test input, beside the mux, bring their mean arrival to
the group's. They are not in the functional path of ``apb_clk``.

From the port to a register takes at most 3.0 ns at the slow corner, and the
skew is at most 0.6 ns within ``clk``, within ``apb_clk`` and within each shift
group. The trunk runs east along the south band and then north to the centre,
about 1,730 um in all, and the insertion is estimated at about 2.5 ns. The
macros are sinks of the same tree, with their clock pins at the early end of
the skew window, about 0.3 ns ahead of the mean register arrival. Once the tree
stands, each macro gets a buffer of its own, fed from the level of its branch
whose arrival comes nearest that target. Where that level is more than 200 um
away, the buffer sits halfway, and up to three delay buffers beside the clock
pins trim an edge that comes too early. The read path and the hold at the macro inputs gain that
time (section Hold at the SRAM inputs), and the setup at the macro inputs,
which has plenty to spare, loses it. The clock report gives the
insertion, the skew per domain and group, and the macro offset.


Power grid
==========

The grid has Metal1 rails (0.44 um) under every cell row, vertical TopMetal1
stripes and horizontal TopMetal2 straps over the whole core, and horizontal
Metal5 straps over the macros only, where they cross the macros' upright
Metal4 supply pins. Supply enters only at five TopMetal2 taps per rail on the
north edge, under the chip's supply trunk. The south edge is farthest from
them.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Spacing of the VDD and VSS pair (um)
     - Pitch (um)
     - Extent
   * - TopMetal1
     - 5
     - 5
     - 75.6
     - 27 pairs, the first 70 um east of the core's west edge
   * - TopMetal2
     - 5
     - 5
     - 75.6
     - 19 pairs, the northernmost just inside the core's north edge
   * - Metal5
     - 2
     - 2
     - 20
     - over each macro, tied to its Metal4 pins and to TopMetal1

The vias from the rails up to TopMetal1 are kept to two columns, so that Metal2
to Metal4 stay open under the stripes, and no stripe crosses the west strip
that carries the tone write data. The five taps of each rail are 20 um long,
sit on its northernmost TopMetal2 strap and are spread at equal shares of the
strap's length.

The limit is 2% static drop per rail at 1.25 times the heavier workload, which
is 1.6% at the workload itself, or 17 mV at 1.08 V. The block is one level, so
the whole budget is its own. The two workloads are the cancellation with every
lane busy (section Verification figures) and shift with random chain data.

The TopMetal1 stripes carry the current from the north edge down the
1,342 um of the core. With 26 stripes per rail and an estimated 40 to 70 mA
per rail, a stripe carries up to 2.6 mA spread evenly along it, and fed from
one end it drops ``I R / 2``. TopMetal1 has 0.021 ohm per square.

.. list-table::
   :header-rows: 1

   * - Stripe width
     - Resistance over 1,342 um
     - Drop at 2.6 mA (estimate)
   * - 2.2 um (stock)
     - 12.8 ohm
     - 17 mV
   * - 5 um
     - 5.6 ohm
     - 7 mV

Spreading from the taps along TopMetal2 adds up to about 5 mV, so the stock
width alone would exceed the budget, and 5 um leaves about 5 mV for Metal5 and
the rails. Wider stripes cost routing, because the via stacks from a stripe
down to the Metal1 rails block Metal2 and Metal4 under it. At the 75.6 um
pitch two 10 um stripes (VDD and VSS) would block 26.5% of the vertical tracks.
The current estimate was made for the planned 32,000 cells, so the widths are
sized again from measured power.


Hold at the SRAM inputs
=======================

The macros need about 1.0 ns of hold on ``A_DIN`` and ``A_BM`` and about 0.8 ns
on ``A_ADDR`` at the slow corner, and about 0.4 and 0.3 ns at the fast one,
according to their Liberty. Each 256x48 macro has 214 inputs on its two ports
(data, mask, address and three enables) and each 256x32 macro has 150, so the
block has 1,884. One ``sg13g2_dlygate4sd3_1`` (16.3 um2) on each would be
30,800 um2, or 3.3% of the 0.93 mm2 of cells that the floorplan assumes, and
two would be 6.6%, most of the 8% cap on hold buffers.

Two measures keep this down. The macro clock pins sit about 0.3 ns early, which
takes 0.3 ns off every hold requirement. The masks and the BIST data come from
a few nets each and are fixed once per net, not once per pin. A ranging buffer
mask needs one net per antenna half, the BR and profile masks are all ones, and
the BIST data and masks are solid words, one net per macro. That leaves the 416
functional data inputs and the 160 functional and BIST address inputs to be
fixed pin by pin, about 9,400 um2 or 1.0% of the cell area with one delay cell
each (an estimate). The rest of the 8% is left for the other hold paths. The
hold-buffer share is measured on the routed database.

Release 1.0's worst hold, +0.132 ns into a data pin at the fast corner, lay
within 2% of the period, so the timing ECO of release 1.1 gives every data,
mask and address pin with less than 0.25 ns of hold slack in the ECO's own
timing a ``sg13g2_dlygate4sd1_1`` beside the pin. In run record r07 that was
242 pins, the worst data pin then held +0.166 ns, and hold buffers came
to 3.82% of the cell area. A delay cell on a pin's own branch lies after the
bypass tap, where scan does not see it (section Memories in test mode). The
same ECO puts one ``sg13g2_dlygate4sd3_1`` behind each APB input and behind
``scan_en``, whose holds also lay within 2% of their periods.

In run r07 the APB inputs still held by only +0.325 ns and ``scan_en`` into the
scan enables by +0.587 ns, within 2% of their periods (0.4 and 0.8 ns). A larger
minimum input delay would help the constraint rather than the design, so release
1.2's timing ECO puts two delay cells in series behind each APB input and three
behind ``scan_en``, ahead of the root of its tree. Each cell adds about 0.24 ns
of hold at the fast corner. In run r08 the APB inputs hold by +0.594 ns and
``scan_en`` by +1.168 ns.


ECO-ready base
==============

Release 1.2 prepares the base for later fixes in metal and adds the decap that
the chip's supply needs, in release 1.1's outline. A metal-only fix leaves every
layer below Metal1, Cont included, as taped out and changes only Metal1 to
TopMetal2 and their vias. It can therefore only rewire cells that are already on
the die. Figures in this section come from run r08.

Spare cells
-----------

Clusters of spare cells are spread over the core so that a fix anywhere finds a
few gates, a multiplexer and a scan flop within a short wire. The RTL holds only
the function. ``flow/spares.tcl`` adds the clusters after the power grid and
before the first global placement and fixes them, and the netlist written from
the layout holds them.

Every row site must lie within 150 um (Manhattan) of a spare cell, measured from
the centre of the site to the centre of the nearest spare cell. A square grid at
that pitch would miss channels, because the west column repeats every 193.78 um
(118.78 um macro and 75 um channel). The script therefore places three clusters
along each west channel and two along each east channel, then a grid at a 140 um
pitch over the centre and the south band, and then checks the distance from every
row site (sampled every 4.8 um), adding a cluster where a site is farther than
140 um. On base revision 4's floorplan the check added none (113 clusters). One
more cluster is placed beside ``rbd_apb_regs`` and holds the four metal revision
tie cells in a third row. It is placed after global placement, at the free rows
nearest the median of the unit's registers (about 1,340 by 36 um in run r10,
between the unit and the APB pins), so the cluster follows the register file
when a base moves it, and it is the 114th cluster (``spare_113``). In release
1.2 it was ``spare_006``, placed from a constant point taken from release 1.1's
placement.

.. list-table:: Spare clusters by area (run r10)
   :header-rows: 1

   * - Area
     - Clusters
   * - west macro channels (6 x 3)
     - 18
   * - east macro channels (4 x 2)
     - 8
   * - centre grid
     - 61
   * - south band, with the register file's cluster
     - 15
   * - east column below the macros
     - 12
   * - all
     - 114

The chain note (section Spare clusters) lists every cluster by its southwest
corner with its group and its flop's chain and position. ``make floorplan-check``
on the placed design and ``make layout-check`` on the routed one fail when a row
site lies farther than 150 um from a spare cell. In run r10 the farthest site, at
(241.68, 164.43) um, lies 137.1 um from one. ``make floorplan-check-bad`` removes
the most isolated cluster from the placed design and sees the check fail.

.. list-table:: One cluster
   :header-rows: 1

   * - Cell
     - Count
     - Inputs tied low
   * - ``sg13g2_inv_1``
     - 2
     - 2
   * - ``sg13g2_nand2_1``
     - 2
     - 4
   * - ``sg13g2_nor2_1``
     - 2
     - 4
   * - ``sg13g2_a21oi_1``
     - 1
     - 3
   * - ``sg13g2_xor2_1``
     - 1
     - 2
   * - ``sg13g2_mux2_1``
     - 1
     - 3
   * - ``sg13g2_buf_1``
     - 1
     - 1
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - 1 (D)
   * - ``sg13g2_tiehi``
     - 1
     -
   * - ``sg13g2_tielo``
     - 3
     -

The 20 tied inputs of a cluster share three tie-low cells of at most eight loads
each, because the kit's Liberty sets a maximum fanout of 8 and the electrical
sign-off holds every net to it. Every logic output is left open. A cluster is
15 cells (181 um2) on two rows.

.. list-table:: Pins of the spare flop
   :header-rows: 1

   * - Pin
     - Connection
   * - D
     - a tie-low cell of the cluster
   * - RESET_B
     - the cluster's tie-high cell
   * - SCE
     - the ``scan_en`` tree
   * - SCD, Q
     - the previous and the next flop of its chain
   * - CLK
     - the group clock of its region

The stitcher gives each spare flop the group whose flops' centre is nearest,
keeps it there while it balances the groups, and stitches it by location with
that group's flops. In capture the flop loads its tied D, and a flop taken in a
fix is already on scan.

.. list-table:: Spare cells, run r08
   :header-rows: 1

   * - Figure
     - Value
   * - clusters
     - 113
   * - spare cells
     - 1,695 (20,503 um2)
   * - spare scan flops
     - 113, of which 33, 38, 15 and 27 are in groups 0 to 3
   * - chains
     - 16 of 325 to 326 flops (0.31% apart)
   * - utilization with the spares
     - 54.61%
   * - utilization without the spares
     - 53.85%

The spares are kept apart from the unit cell table of the size section, which
stays as synthesized. Utilization counts them as cells, and that figure is the
one held to 54% within a point.

A metal-only fix keeps to these rules:

- It takes cells from the nearest cluster and rewires only their pins. An input
  is taken off its tie-low net and an output is connected.
- A spare flop stays on its own group's clock branch. On another group's branch
  it breaks the staggered shift of its chain. In a chain A, S, B with S moved
  from group 1 (edge at 10 ns) to group 2 (20 ns), the bit of A is lost in
  every shift cycle.
- A spare flop has no enable. An enable is made with the cluster's MUX2 as a
  hold loop (Q to A0, the new data to A1, the enable to S and X to D).
- A constant high comes from the cluster's tie-high cell, which also holds the
  flop's RESET_B.

Metal revision
--------------

ID[15:12] holds the base revision, which counts the layouts of the layers below
Metal1 and is fixed in the RTL, at 5 in base revision 5 (release 1.6). It was 4
in releases 1.3 to 1.5, 3 in release 1.2, and releases 1.0 and 1.1 read 0x01 in
the former ID[15:8]. Release 1.3 read 4 from release 1.4's RTL in another
layout, so its base is withdrawn (section Speed grades).
ID[11:8] holds the metal revision, 0 on a new base. Each of its bits is the net
of its own tie-low cell, ``u_regs.g_metal_rev[N].u_bit.u_cell``, which only the
register file's read multiplexer reads. Synthesis keeps the cell and reads its
net rather than the constant, and the floorplan holds the four cells through
the flow's tie repair and fixes them in the register file's spare cluster. A
metal fix sets bit 8+N by moving that net to the cluster's tie-high cell. In
release 1.2, with bits 0 and 3 moved so in the synthesized netlist, the
four-state netlist bench read 0x5242_3906. Base revision 5 has metal revision 0,
and ID reads 0x5242_5006 at LANES = 6.

Decoupling
----------

The lanes, the product, cancel and power units and the clock tree draw the
largest current steps, so ``flow/decap.tcl`` puts ``sg13g2_decap_8`` and
``sg13g2_decap_4`` cells into the free sites of their areas after global routing
and antenna repair and before detailed routing, which then wires around them.
The netlist is flat, so a unit's area is found from its named registers on a
40 um tile grid. The clock area is the sites within about 12 um and one row of a
cell that drives a clock net. In every area a fifth of the free sites is left
open, in gaps of at least 13 sites (a ``sg13g2_buf_8``), for later fixes and hold
repair. The kit's decap cells are of class CORE SPACER, so the timing ECO removes
only the plain fill cells and counts the decap it keeps. Decap counts as neither
cell area nor utilization, and it is not in the netlist.

.. list-table:: Decap, run r08 (``make decap-report``)
   :header-rows: 1

   * - Figure
     - Value
   * - cells
     - 29,379 (16,299 ``sg13g2_decap_4``, 13,080 ``sg13g2_decap_8``)
   * - area
     - 284,418 um2
   * - leakage, slow_1p08V_125C and typ_1p20V_25C
     - 4.19 and 16.80 uW
   * - free sites left open
     - 20.0% in every area (39,197 of 195,953)
   * - removed by the timing ECO
     - none

The kit's Liberty gives the decap more leakage at the typical corner than at the
slow one. Either figure is below 0.05% of the block's power. Static IR is a DC
analysis in which decap carries no current, so its benefit, to the drop at the
clock edges, is not measured by the sign-off.

Grid current density
--------------------

Every grid segment and via is held to the DC current-density limit that the
technology LEF gives its layer (DCCURRENTDENSITY AVERAGE). That is mA per um of
width on routing layers and is read as mA per cut on cut layers: Metal1 1,
Metal2 to Metal5 2, TopMetal1 15, TopMetal2 16, Via1 to Via4 0.4, TopVia1 1.4 and
TopVia2 10. ``scripts/current_density.py`` takes the currents of the sign-off's IR
run, scaled to 1.25 times the heavier workload, and the width of each wire and
the cut count of each via from the final layout. The solver lumps a via array
into one or a few resistors, so the current is shared evenly over its cuts.
Segments inside a standard cell's supply pins are taken at the minimum Metal1
width of 0.16 um, as a bound. The check fails on a layer that carries current and
has no limit, a line it cannot read, a missing file or a ratio above 1. The limits
hold for 105 C, and no derating for the 125 C corner is applied.

Base record
-----------

The base of ``rbd_top`` is every layer of its GDS below Metal1: Activ, GatPoly,
Cont, pSD, NWell and the marker layers (DigiBnd, SRAM, TEXT, Recog and
prBoundary). Every datatype of Metal1 to Metal5, TopMetal1, TopMetal2, Via1 to
Via4, TopVia1 and TopVia2 is metal. The base is rebuilt from the checkout rather
than kept, so the release commits ``views/rbd_top.base.txt``, written by ``make
base-record`` from the final GDS and DEF. For each base layer it holds the
sha256 digest of the merged and sorted polygons in the top cell's coordinates,
with their count and area, and it lists every instance (macros, fill, decap and
spares) with its master, place and orientation. ``make base-check`` writes the
record of the layout in the build folder and fails on any difference from the
committed one. It runs among the own checks of ``make signoff``, and ``make
checks-bad`` sees it fail on a copy with one decap moved by a site and on a
missing GDS.


Metal-only fixes
================

A metal-only fix changes Metal1 to TopMetal2 and their vias on a frozen base and
builds its function from the spare cells (section ECO-ready base). Base
revision 4 has no fix yet, so its metal revision is 0.

How a fix is built
------------------

* The base stays as released. ``rtl/``, ``tb/`` and every script, setting and
  constraint of the base stages are kept, so ``make`` rebuilds the base
  database from the release tag, and ``make base-check`` shows it equal to the
  committed base record. No netlist or database is committed.
* The fix's RTL and bench changes are patches in ``eco/``, which make applies
  without fuzz to a copy under ``build/``. The copy has its own design file and
  is synthesized with the base's script, and that netlist is the reference
  against which the fixed layout is proved.
* The fix has its own sign-off configuration with the base's limits. Its
  [frozen] table compares the fixed layout with the rebuilt base (base layers,
  placement, clock tree, ports, pins, pin order, outline and the metal layers
  that the fix leaves alone), and its goals allow no cell added, removed, moved
  or resized.
* The patch is planned at gate level on the base netlist, with each net that
  it needs found by simulating the netlist and matching the net's response. A
  base gate is rewired only where everything it drives serves the fix. A tapped
  net stays within the kit's eight loads, and a full one hands a load to a
  spare buffer. A taken spare flop keeps its chain position and its group's
  clock branch, and takes its reset from a core reset net with room for a load.
* A fix stage on the routed base first checks that every base pin it relies on
  is where the plan found it, so a changed base stops it. It takes the spare
  pins off their tie nets, connects them and removes the wires of the touched
  nets. The router then routes the touched nets alone. Left to itself it moves
  neighbouring wires and clock trunks, and a FIXED wire does not stop it, so for
  that run every other routed net is held as a special net and put back after
  routing.

Checks kept for the next fix
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - What it does
   * - Untouched wiring (``scripts/wire_compare.py``)
     - Every net whose connections did not change must keep its wires shape
       for shape, and special nets, pins and instances must be unchanged. The
       touched nets are listed with their connections and routed length per
       layer.
   * - Masks (``scripts/mask_changes.py``)
     - Compares the fixed GDS with the base's layer by layer, names the masks
       that change and fails on any base layer.
   * - Paths through a patch (``scripts/patch_paths.py``)
     - Worst setup and hold through every patch net and every moved base net in
       each mode and corner, with each driver's slew and load against its
       limits. A run without a corner's parasitics fails.
   * - Taken spares (``scripts/scan_chains.py`` and the spare distance check)
     - The chain note lists the spare cells that a fix has taken, with their
       nets, and counts only free cells per cluster. The spare distance check
       leaves taken cells out.

The bad cases of these checks that need no fix run on base revision 4 within
``make signoff``: ``make wire-compare-bad`` (the base against itself, then a copy
with one Metal3 segment moved by a track) and ``make mask-changes-bad`` (a copy with
one decap moved by a site). The path report's bad case needs a fix's list of
touched nets, so it waits for the next metal revision.

Metal revision 1 (release 1.2.1)
--------------------------------

Metal revision 1 was the one fix made on base revision 3. It added ``FLAGS``
bit 4 (result queue full) with the ``FLAGS`` write range 4:0 and set ID[11:8]
to 1, so that ID read 0x5242_3106. It took twelve spare cells in three
clusters, changed Metal2 to Metal5 and Via1 to Via4 (eight masks) and left
every instance and every base layer as release 1.2's base record holds them.
Release 1.2.1 is built from its tag ``v1.2.1`` (commit 762c892),
which keeps the patches, the fix's sign-off configuration ``rbd_top_eco1``, the
fixed layout's views and chain note, and this document's account of the patch
cell by cell. Base revision 4 holds the flag and its write range in the RTL, as the interface
document gives them (section Registers), so those files are no longer part of
the main line.


Verification figures
====================

The bench prints these figures in its workload run (``+test=workload``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Meaning
   * - ``FIGURE lanes N``
     - ``LANES``, read from the ``ID`` register
   * - ``FIGURE pass_cycles N``
     - the ``PASS_CYCLES`` register, the longest pass from first tone read to
       last profile write, with no result back-pressure
   * - ``FIGURE cancel_start_ns T``
     - start of the functional IR and power window
   * - ``FIGURE cancel_end_ns T``
     - end of that window

The window covers the cancellation of a slot whose list holds at least
``LANES`` entries. It starts at the slot's first amplitude round and ends after
the sweep of the last full group of ``LANES`` entries. A partial last group
leaves lanes idle, so it is not in the window. The bench finds both edges by
polling ``STATUS``, and checks that the entry count of every group inside the
window equals ``LANES``, so that every lane is busy throughout. A full
correlation pass toggles the product broadcast every cycle and may draw more,
so the IR script reports it beside the two named workloads.

The bench has at most twelve runs, and all of them together stay under 40
seconds in the simulator, because gate-level runs and mutants repeat them many
times.
