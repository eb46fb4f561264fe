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

# Timing ECO on the routed design
# Sign-off's extraction reads up to 0.11 ns less hold into the SRAM data pins than the
# flow's, and about 0.25 ns less setup on the product unit's multiply. With a setup
# margin of 0.1, base revision 4's first layout missed setup by 0.196 ns at sign-off,
# and with 0.35 it closed. A hold margin of 0.25 took the hold buffers to 9.9% of the
# cell area, against 8% at most.
export ECO_HOLD_SLACK_MARGIN = 0.15
export ECO_SETUP_SLACK_MARGIN = 0.35
