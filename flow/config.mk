# Layout settings of rbd_top, by stage

FLOW_SETTINGS := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME = rbd_top
export PLATFORM = ihp-sg13g2

# SRAM views from the PDK
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(macro)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# Floorplan
include $(FLOW_SETTINGS)outline.mk
export MAKE_TRACKS = $(FLOW_SETTINGS)make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_SETTINGS)fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_FLOORPLAN_TCL = $(FLOW_SETTINGS)revision_ties.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SETTINGS)scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SETTINGS)floorplan.tcl
export MACRO_PLACE_HALO = 4 4
export POST_MACRO_PLACE_TCL = $(FLOW_SETTINGS)macro_halos.tcl
export TAPCELL_TCL = $(FLOW_SETTINGS)rows.tcl
export PDN_TCL = $(FLOW_SETTINGS)pdn.tcl
export POST_PDN_TCL = $(FLOW_SETTINGS)supply_pins.tcl

# Place
# Spare clusters are fixed on the rows before the first global placement.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SETTINGS)spares.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_SETTINGS)pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_SETTINGS)post_global_place.tcl
export POST_RESIZE_TCL = $(FLOW_SETTINGS)place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SETTINGS)place_repair_legal.tcl

# Clock tree, routing and finishing
include $(FLOW_SETTINGS)backend.mk
