# Clock tree, routing and finishing settings of rbd_top

BACKEND_SETTINGS := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

# Corners
# Every step times the slow and the fast corner, with the SRAMs' own views in both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
# The typical corner is loaded only where the hand-off views are written.
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)

# Clock tree
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters stay at 8.
export PRE_CTS_TCL = $(BACKEND_SETTINGS)clock_tree.tcl
export CTS_CLUSTER_SIZE = 8

# Repair after the tree
# Port delays follow the mean clock arrival, so the mode's SDC is read again once the
# tree stands and repair waits for it. The flow drops SDC_FILE before that step.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BACKEND_SETTINGS)post_cts.tcl
export BACKEND_SDC_FILE = $(SDC_FILE)

# The SRAM inputs need about 1 ns of hold at the slow corner, and a smaller margin has
# been seen to leave hold misses into them at sign-off, so repair keeps 0.1 ns in hand.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0

# Global route
# Antennas are repaired here with a 30% margin, in place of the flow's repair without one.
export PRE_GLOBAL_ROUTE_TCL = $(BACKEND_SETTINGS)global_route.tcl
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(BACKEND_SETTINGS)antennas.tcl

# Decap and fill
# Decap dropped into the gaps after routing breaks the kit's Metal1 spacing rule next
# to the wires, so decap is placed ahead of detailed routing, which then routes
# around it, and the gaps left after routing get plain fill only.
export PRE_DETAIL_ROUTE_TCL = $(BACKEND_SETTINGS)decap.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Extraction by corner (flow/rc_corners.tcl): factors on capacitance and resistance that
# take the flow's extraction, with the technology LEF's cut resistances, to sign-off's
# maximum RC at slow, minimum RC at fast and nominal RC at typical. Measured on release
# 1.3's layout by scripts/rc_calibration.py and scripts/rc_gap.tcl (run record r11): the
# resistance sums agree within 0.42%. At slow the ratio of the capacitance sums, 1.0976,
# reads the worst setup slack within 1 ps of sign-off's (the flow's nominal extraction
# read it 0.26 ns better). At fast the sums' ratio, 0.8624, read hold 8 ps better than
# sign-off, and the median per-net ratio, 0.8164, within 2 ps: the hold paths run on
# short nets, whose capacitance sign-off reads lower than the long ones'. The typical
# corner takes the sums' ratio.
export RC_CORNER_FACTORS = slow 1.0976 1.0042 fast 0.8164 1.0042 typ 0.9800 1.0042

# Timing ECO on the routed design
# With the extraction calibrated by corner, the ECO's margins are what sign-off should
# find left over: release 1.3, on the flow's nominal extraction, needed 0.35 ns of setup
# margin to close and ended at +0.045 ns of hold by sign-off with a margin of 0.15. That
# hold miss was no extraction error: the flow's own extraction read +0.042 ns on the same
# macro data pin, which the bypass taps, moved after repair, had made faster (run record
# r11).
export ECO_HOLD_SLACK_MARGIN = 0.12
export ECO_SETUP_SLACK_MARGIN = 0.10
