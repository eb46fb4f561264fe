r11: hold buffers of release 1.3's layout by endpoint class
============================================================

Release 1.3's timing ECO was tried with a hold margin of 0.25 ns, and the hold
buffers took 9.85% of the standard-cell area. Here we take r10's routed base layout
(before its ECO), run the timing ECO of commit a525d90 on it at hold margins of
0.25 and 0.12 ns, and sort every hold cell of the result by the pin that it
delays. The ECO reads the parasitics by corner (``flow/rc_corners.tcl``), and the
layout keeps r10's 140 MHz constraints. Each run is ``make eco`` with
``ECO_HOLD_SLACK_MARGIN`` set, on four threads.

Hold was timed at the fast corner by ``scripts/hold_endpoints.tcl`` on the
calibrated fast extraction, once with the flow's constraints
(``constraints/rbd_top.sdc``, test_mode and scan_en free) and once with each of
the func, mbist and shift constraints. These are our own timing runs with the
modes' constraints, not sign-off. ``scripts/hold_buffer_ends.tcl`` follows each
hold cell to the register, macro or port pins behind it, ``scripts/hold_share.tcl``
gives the share, and ``scripts/hold_classes.py`` writes the tables below.
``scripts/rc_corner_extract.tcl`` made the calibrated extraction of r10's own ECO
layout for the comparison with sign-off's parasitics.

In the tables a cell takes the class of most of the pins that it delays. The
columns ``repair``, ``edits`` and ``flow`` count the cells that the ECO's repair
added, the cells of the ECO's edits (``flow/eco_scan_hold.tcl``) and the hold cells
that the layout flow had already placed. ``flow slack`` is the median hold slack of
the class's pins before the ECO with the flow's constraints, ``mode slack`` the
median of the lowest slack over func, mbist and shift (1.000 where no mode times
the pin under 1 ns), and ``under 0.10`` counts pins under +0.10 ns in some mode
before the ECO. ``skew`` is the median capture clock minus launch clock after
reconvergence credit, so a positive figure costs hold. ``data delay`` runs from the
launch clock pin to the endpoint.

Where the buffers went at 0.25 ns
---------------------------------

Written by scripts/hold_classes.py from build/hold/buffers_eco_025.tsv.

===============================  ====  ======  =====  ====  ========  =======  ==========  ==========  ==========  ======  ==========  ====================================================
class                            pins  repair  edits  flow  area um2  share %  flow slack  mode slack  under 0.10  skew    data delay  main units                                          
===============================  ====  ======  =====  ====  ========  =======  ==========  ==========  ==========  ======  ==========  ====================================================
scan input, within a group       4543  4572    61     43    58868     6.25     0.194       0.194       2           +0.002  0.155       lanes 1165, u_decoder 719, u_tone_input 370         
SRAM data, mask and address      426   358     286    358   11344     1.20     0.215       0.215       7           -0.080  0.550       u_rng_buf_b23 239, u_rng_buf_b01 207, u_br_buf01 195
functional, within a group       686   758     46     49    9743      1.03     0.227       0.224       0           +0.018  0.203       u_tone_input 221, lanes 188, u_result 86            
functional, between groups       630   557     0      17    6176      0.66     0.220       0.220       4           +0.112  0.266       u_result 471, u_sequencer 186, u_cancel 103         
SRAM BIST pins                   744   161     0      267   5507      0.58     0.320       0.320       14          -0.060  0.639       u_br_buf01 378, u_rng_buf_b23 244, u_rng_buf_a01 240
input ports                      178   165     51     127   4727      0.50     0.175       0.171       1           +1.113  1.238       u_tone_input 327, u_result 7, u_decoder 5           
output ports                     100   101     0      5     1575      0.17     0.108       0.114       34          +0.082  0.238       top 106                                             
APB and core crossing            41    42      0      0     541       0.06     0.191       0.305       0           +0.092  0.231       u_regs 48                                           
bypass data-out registers        35    31      0      10    372       0.04     0.460       1.000       0           +0.047  0.449       u_br_buf01 17, u_br_buf23 11, u_rng_buf_b01 11      
scan input, APB and core groups  9     6       4      1     149       0.02     0.179       0.179       0           +0.081  0.237       u_regs 6, u_decoder 3, u_apb_reset 1                
unreached                        0     1       0      0     7         0.00     nan         nan         0           +nan    nan                                                             
resets                           1     1       0      0     7         0.00     0.305       0.306       0           +0.115  0.400       u_mbist 1                                           
===============================  ====  ======  =====  ====  ========  =======  ==========  ==========  ==========  ======  ==========  ====================================================

8078 cells, 99016 um2, 10.51% of 942067 um2 of standard cells; 52 cells reach no register within four levels of logic.

=====  =============  ===============================  ==========  ==========
mode   worst hold ns  worst endpoint                   under 0.10  under 0.12
=====  =============  ===============================  ==========  ==========
func   +0.196         u_profile0.u_macro/A_DIN[28]     0           0         
mbist  +0.226         u_profile2.dout[31]$_DFF_P_/SCD  0           0         
shift  +0.226         u_profile2.dout[31]$_DFF_P_/SCD  0           0         
=====  =============  ===============================  ==========  ==========

Nearly 60% of the area went to scan inputs inside one shift group. Each is a
flop's Q wired straight to the next flop's SCD: 0.155 ns of clock-to-output and
wire at the fast corner, a hold time of -0.098 ns and no skew after reconvergence
credit, so these paths hold about +0.19 ns by nature. The shift and func
constraints time them exactly as the flow's constraints do, so nothing is false
here. A margin of 0.25 ns asks one cell of each of 4,543 of them, and that alone is
6.25% of the cell area. The other classes are real in the modes too: the SRAM
inputs carry the macros' own hold time (0.32 to 0.35 ns at fast), the functional
paths between groups lose 0.11 ns to skew, and the tone inputs are one or two cells
from the port. Paths that only the flow's constraints time (the bypass data-out
registers with test_mode free, and the APB crossings through the freed test clock
mux) hold 76 pins and 0.10% of the area.

At 0.12 ns
----------

Written by scripts/hold_classes.py from build/hold/buffers_eco_012.tsv.

===============================  ====  ======  =====  ====  ========  =======  ==========  ==========  ==========  ======  ==========  ====================================================
class                            pins  repair  edits  flow  area um2  share %  flow slack  mode slack  under 0.10  skew    data delay  main units                                          
===============================  ====  ======  =====  ====  ========  =======  ==========  ==========  ==========  ======  ==========  ====================================================
SRAM data, mask and address      358   35      286    358   8375      0.96     0.202       0.202       7           -0.080  0.541       u_rng_buf_b01 129, u_br_buf01 123, u_rng_buf_b23 101
SRAM BIST pins                   737   158     0      267   4636      0.53     0.317       0.317       13          -0.060  0.638       u_rng_buf_a23 240, u_profile3 231, u_rng_buf_a01 222
scan input, within a group       479   431     61     43    4513      0.52     0.145       0.145       2           +0.043  0.137       u_decoder 98, u_result 94, lanes 83                 
input ports                      166   228     51     127   4168      0.48     0.175       0.170       1           +1.114  1.239       u_tone_input 416, u_decoder 4, u_result 3           
functional, between groups       269   257     0      17    2116      0.24     0.164       0.164       4           +0.111  0.226       u_result 117, u_sequencer 104, u_decoder 70         
functional, within a group       123   71      46     49    2070      0.24     0.221       0.153       0           +0.047  0.204       u_tone_input 116, u_regs 50, lanes 4                
output ports                     65    142     0      5     1401      0.16     0.094       0.100       34          +0.082  0.227       top 147                                             
bypass data-out registers        11    1       0      10    131       0.02     0.532       0.770       0           +0.101  0.587       u_rng_buf_b01 9, u_br_buf23 3, u_br_buf01 2         
scan input, APB and core groups  6     3       4      1     94        0.01     0.168       0.169       0           +0.444  0.570       u_regs 3, u_decoder 3, u_apb_reset 1                
APB and core crossing            4     6       0      0     44        0.01     0.194       0.319       0           +0.493  0.638       u_regs 6                                            
===============================  ====  ======  =====  ====  ========  =======  ==========  ==========  ==========  ======  ==========  ====================================================

2657 cells, 27547 um2, 3.16% of 870629 um2 of standard cells; 51 cells reach no register within four levels of logic.

=====  =============  ==========================================  ==========  ==========
mode   worst hold ns  worst endpoint                              under 0.10  under 0.12
=====  =============  ==========================================  ==========  ==========
func   +0.111         u_profile0.u_macro/A_DIN[28]                0           2         
mbist  +0.145         g_lane[2].u_lane.valid3$_DFF_PP0_/SCD       0           0         
shift  +0.132         g_lane[5].u_lane.rounded_im[0]$_DFF_P_/SCD  0           0         
=====  =============  ==========================================  ==========  ==========

At this margin the share is 3.16% and the lowest hold is +0.111 ns in func. The
repair keeps going to about +0.145 ns: of its 1,332 cells, 150 sit on pins under
0.12 ns before the ECO, 1,040 on pins above it and 142 on pins that no mode times
under 1 ns. That is the repair's own reach and was left as it is.

Why 0.25 ns was tried
---------------------

Release 1.3's ECO at 0.15 ns ended at +0.045 ns by sign-off on
``u_profile3.u_macro/A_DIN[20]``, and the gap was read as the nominal
extraction's error at fast. It is not. Timed in func on r10's final layout, the
same pin holds +0.042 ns with the flow's nominal parasitics, +0.048 ns with the
calibrated ones and +0.046 ns with sign-off's. r10's ECO log shows the drop itself:
the repair aimed at 0.15 ns, and the ECO's own extraction after routing read
+0.04 ns.

The drop comes from ``flow/bypass_taps.tcl``, which ran after the repair. It moves
each bypass tap from the stem onto the net at the macro pin, past the delay cells,
and that takes the tap's long wire off the stem driver. With the macro edits at the
margin (so that no delay cell hid it), the pin went from +0.216 ns before the ECO
to +0.049 ns after it:

.. code-block:: text

   before the ECO (base, calibrated fast)
        0.117 pF  0.141 ns  rebuffer11743/X (sg13g2_buf_2)
        0.046 pF  0.147 ns  rebuffer15088/Y (sg13g2_inv_1)
                            slack 0.216
   after the ECO, taps moved after repair
        0.003 pF  0.052 ns  rebuffer11743/X (sg13g2_buf_2)
        0.046 pF  0.075 ns  rebuffer15088/Y (sg13g2_inv_1)
                            slack 0.049

The calibrated extraction itself holds by class. On r10's ECO layout, the
calibrated slack minus the slack with sign-off's parasitics, for every pin under
0.4 ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Pins
     - Smallest
     - Median
     - Largest
   * - func, register D pins
     - 3,461
     - -0.028
     - -0.000
     - +0.009
   * - func, scan inputs
     - 5,080
     - -0.019
     - -0.001
     - +0.010
   * - func, SRAM pins
     - 441
     - -0.044
     - -0.010
     - +0.006
   * - mbist, SRAM pins
     - 480
     - -0.012
     - -0.003
     - +0.013
   * - shift, scan inputs
     - 5,096
     - -0.031
     - -0.001
     - +0.010
   * - shift, APB chain inputs
     - 6
     - -0.014
     - -0.008
     - +0.001

No pin reads more than 0.013 ns better than sign-off's parasitics, so a margin of
0.12 ns covers the +0.10 ns target.

Fixes
-----

Two changes to the ECO follow. The bypass taps now move once before the repair
and once after it (``flow/eco.tcl``, ``flow/bypass_taps.tcl``), so the repair times
the macro pins with the tap wires where they end. The edits put delay cells on
macro inputs and APB chain inputs only under the ECO's margin
(``flow/eco_scan_hold.tcl``), in place of fixed limits of 0.25 and 0.3 ns that were
set for the nominal extraction: at 0.12 ns they placed 286 and 65 cells, where 19
and 0 pins fall short of the margin. Each run below is the ECO on r10's base layout
at a margin of 0.12 ns except the first. Hold is the lowest slack at fast on the
calibrated extraction, and setup the ECO log's last figure with the flow's
constraints at slow.

.. list-table::
   :header-rows: 1

   * - ECO
     - Hold cells
     - Share
     - Hold func / mbist / shift (ns)
     - Setup, flow constraints (ns)
   * - main, margin 0.25
     - 8,078
     - 10.51%
     - +0.196 / +0.226 / +0.226
     - -1.64
   * - main, margin 0.12
     - 2,657
     - 3.16%
     - +0.111 / +0.145 / +0.132
     - -0.32
   * - edits at the margin only
     - 2,320
     - 2.61%
     - +0.049 / +0.145 / +0.132
     - -0.16
   * - taps before repair only
     - 2,659
     - 3.17%
     - +0.110 / +0.145 / +0.132
     - +0.12
   * - taps before repair and edits at the margin
     - 2,326
     - 2.62%
     - +0.110 / +0.143 / +0.132
     - +0.14

Both changes together hold +0.110 ns at fast in every mode with 2.62% of hold
buffers. The edits alone bring back release 1.3's miss on ``u_profile3`` A_DIN[20],
which shows that the macro edits had only hidden the tap move. The lowest pin is
now ``u_profile0.u_macro/A_DIN[28]`` at +0.110 ns, 0.01 ns under the margin. Its
stem also feeds ``u_profile1`` A_DIN[28], whose tap now moves before the repair, so
the repair timed that stem with estimated wires and the router drew it afterwards.
We take that to be the 0.01 ns but did not measure it. In func at slow with r10's constraints,
the worst setup is +0.141 ns on ``u_product.cos_q[23]`` against +0.163 ns with
main's ECO.

The other causes were estimated from the tables and not tried:

* Skew between the shift groups. Group 2's tree arrives about 0.2 ns before the
  other three at slow (insertion 2.591 ns against 2.774 to 2.829 ns by
  ``scripts/clock_report.tcl`` in shift on r10's base). Of the functional paths
  between groups under 0.25 ns before the ECO, 203 run from group 2 into group 3
  and 155 from groups 1 and 2 into group 0. Balancing the groups would save most
  of that class: 0.66% at 0.25 ns, 0.24% at 0.12 ns.
* Paths timed only by the flow's constraints: 0.10% at 0.25 ns, 0.03% at 0.12 ns.
* Scan chain order by clock arrival: the chain hops already have no skew, so
  reordering gains nothing. Only the margin decides their share.
* A larger macro clock lead would take hold cells off the SRAM pins, but the 150 MHz
  grade has about 0.04 ns left in clk's skew window.

What was not run
----------------

Sign-off was not run on any of these layouts; every hold figure here is our own
timing on the calibrated extraction, which read r10's final layout within 0.003 ns
of sign-off's parasitics at the worst pin. The ECO layouts were not checked for
DRC, antennas or fanout, and the chain note (cells between bypass tap and macro
pin) was not regenerated for them. Nothing here was timed at 150 MHz. In the
tables, 52 cells (the APB input delay chains) reach no register within four levels
of logic and are classed by their driver, the port.
