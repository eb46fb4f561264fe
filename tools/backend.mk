# Clock tree and routing options of laypnr's own, and the back-end targets
#
# make -f tools/pnr.mk views | eco | layout-pictures

TOOL_SETTINGS := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

# The tree builder spends skew on data paths unless it is bounded. The specification's
# 0.6 ns per domain and group leaves half of it for routing and the later repairs.
export CTS_TOOL_ARGS = -max_skew 0.3

# The trunk keeps to Metal4 and Metal5 in global routing.
export TRUNK_ROUTING_TCL = $(TOOL_SETTINGS)trunk_layers.tcl

.PHONY: views eco layout-pictures

# Views of the variant's routed block, each corner's in sessions of its own: the
# chip-flow SDC of each mode and grade, then the Liberty view from the functional one,
# and the corner-free views with the slow corner. The typical corner serves the chip's
# power analysis.
#
# Each grade's chip SDCs take the values that its sign-off configuration passes the mode
# (scripts/view_grades.py), and no others: the make default of the core grade is taken
# out of their sessions. The 140 MHz files keep release 1.3's names (rbd_top_func_slow.sdc),
# and the 150 MHz grade's carry its configuration's name (rbd_top_150_func_slow.sdc).
# Shift takes no grade values, so its one file per corner serves both grades.
PNR_VIEWS ?= build/views
VIEWS_CORNERS ?= slow fast typ
views:
	rm -rf $(PNR_VIEWS)
	plan=$$($(PYTHON) scripts/view_grades.py $(VIEWS_CONFIGS)) || exit 1; \
	for corner in $(VIEWS_CORNERS); do \
	  echo "$$plan" | while read stem mode grades values; do \
	    env -u CORE_PERIOD -u CORE_SETUP_UNCERTAINTY \
	      $(call pnr_run,flow/chip_sdc.tcl,chip_sdc_$${stem}_$${mode}_$${corner}) CORNERS=$$corner \
	      VIEWS_DIR=$(abspath $(PNR_VIEWS)) CHIP_SDC_MODE=$(abspath constraints)/$$mode.sdc \
	      CHIP_SDC_STEM=$$stem CHIP_SDC_GRADES=$$grades $$values < /dev/null || exit 1; \
	  done || exit 1; \
	  $(call pnr_run,flow/views.tcl,views_$${corner}) CORNERS=$$corner VIEWS_DIR=$(abspath $(PNR_VIEWS)) || exit 1; \
	done

# Timing ECO on the routed block, as the variant eco: the edits of PNR_ECO_EDITS (by
# default the delay cells on chain inputs from the APB registers), then timing repair.
# Like the stages before it, it is redone when its inputs' content changes, and its
# stamp follows the one of the variant's last stage.
PNR_ECO_EDITS ?= flow/eco_scan_hold.tcl
PNR_ECO_RESULTS = $(PNR_WORK)/results/ihp-sg13g2/rbd_top/eco
$(PNR_STAMPS)/eco.inputs: $(PNR_STAMPS)/finish.done FORCE
	$(PYTHON) scripts/stage_inputs.py $@ --name eco --hooks-from $(PNR_SETTINGS) tools/backend.mk \
	  --after $(PNR_STAMPS)/finish.done --file flow/eco.tcl $(PNR_ECO_EDITS) \
	  --value "PNR_ECO_EDITS=$(PNR_ECO_EDITS)" --output $(PNR_ECO_RESULTS)/6_final.gds

$(PNR_STAMPS)/eco.done: $(PNR_STAMPS)/eco.inputs
	rm -rf $(foreach kind,results logs reports,$(PNR_WORK)/$(kind)/ihp-sg13g2/rbd_top/eco)
	mkdir -p $(PNR_ECO_RESULTS)
	cp $(PNR_RESULTS)/1_2_yosys.v $(PNR_RESULTS)/1_2_yosys.sdc $(PNR_RESULTS)/6_final.odb \
	  $(PNR_RESULTS)/6_final.sdc $(PNR_ECO_RESULTS)/
	$(call pnr_run,flow/eco.tcl,6_eco) FLOW_VARIANT=eco \
	  ECO_EDITS_TCL=$(if $(PNR_ECO_EDITS),$(abspath $(PNR_ECO_EDITS)))
	$(PNR_ORFS) FLOW_VARIANT=eco do-6_report do-gds
	cp $< $@

eco: $(PNR_STAMPS)/eco.done

# Layout and clock-net pictures of the variant, by OpenROAD from the final DEF
layout-pictures:
	QT_QPA_PLATFORM=offscreen $(call pnr_run,scripts/layout_picture.tcl,pictures) \
	  OPENROAD_EXE=$(shell command -v $(OPENROAD)) PICTURE_DEF=$(abspath $(PNR_RESULTS))/6_final.def \
	  PICTURE_STEM=$(abspath $(PNR_WORK))/$(PNR_VARIANT)_layout

# Own reports on the layout that sign-off reads, with the flow's extraction: clock
# insertion, skew and macro lead, and the hold buffers' share in laypnr; IR maps in
# OpenROAD, since laypnr has no tcllib and draws no pictures
.PHONY: clock-report hold-share ir-maps
OWN_REPORTS ?= build/reports
OWN_DEF ?= $(FINAL_DEF)
OWN_SPEF ?= $(dir $(OWN_DEF))6_final.spef
own_report = mkdir -p $(OWN_REPORTS) && DEF_IN=$(abspath $(OWN_DEF)) SPEF_IN=$(abspath $(OWN_SPEF)) \
  REPORT_DIR=$(abspath $(OWN_REPORTS))/$(1) FLOW_HOME=$(FLOW_HOME)

clock-report:
	status=0; for mode in func shift; do \
	  $(call own_report,clock) CLOCK_MODE=$$mode $(LAYPNR) -exit -no_init scripts/clock_report.tcl \
	    > $(OWN_REPORTS)/clock_$$mode.log 2>&1 || status=1; \
	  grep -E '^(ok|MISS|note|window|clock report)' $(OWN_REPORTS)/clock_$$mode.log; \
	done; exit $$status

hold-share:
	$(call own_report,hold) $(LAYPNR) -exit -no_init scripts/hold_share.tcl > $(OWN_REPORTS)/hold.log 2>&1; \
	  status=$$?; cat $(OWN_REPORTS)/hold/hold_share.txt; exit $$status

# IR_ACTIVITY holds the cancel and pass windows of one core clock, which the constraints
# must run at too (CORE_PERIOD). Maps and tables go to OWN_REPORTS/IR_NAME.
IR_ACTIVITY ?= build/reports
IR_NAME ?= ir
ACTIVITY_VCDS = CANCEL_VCD=$(abspath $(IR_ACTIVITY)/cancel/window.vcd) SHIFT_VCD=$(abspath build/reports/shift/window.vcd) \
  CORRELATION_VCD=$(abspath $(IR_ACTIVITY)/pass/window.vcd)
ir-maps:
	$(call own_report,$(IR_NAME)) $(ACTIVITY_VCDS) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init scripts/ir_maps.tcl \
	  > $(OWN_REPORTS)/$(IR_NAME).log 2>&1; status=$$?; \
	  grep -E '^(ok|MISS|bound|heavier|ir maps|clk period|[a-z_]+: [0-9.]+ mW)' $(OWN_REPORTS)/$(IR_NAME).log; exit $$status

# Each own check of the routed layout must fail on a faulty input: the hold, clock, IR,
# four-state and placement checks on faulty copies of the final DEF (hold buffers
# renamed, one SRAM clock pin off its net, VDD fed from one tap, the phase counter's
# reset open, one SRAM mirrored, one spare cluster removed), the scan run with the
# scan_en protocol broken, with the bypass select held on A_DOUT (unknown captures) and
# with the wrapper gating of the macro enables removed (macro pin check), the BIST run with
# a stuck bit in its clean run, the views check with one LEF pin renamed, the current
# density check on its own bad cases, and the base check with one cell moved by a site and
# with no GDS.
.PHONY: checks-bad
OWN_BAD = build/reports/bad
# the IR maps target of the one-tap case, which needs that target's activity
IR_MAPS_BAD ?= ir-maps
bad_spef = OWN_SPEF=$(dir $(FINAL_DEF))6_final.spef
checks-bad:
	$(PYTHON) scripts/bad_layouts.py --def $(FINAL_DEF) --out $(OWN_BAD)
	! $(MAKE) --no-print-directory hold-share OWN_DEF=$(OWN_BAD)/hold_renamed.def $(bad_spef) \
	  OWN_REPORTS=$(OWN_BAD)/hold_renamed
	! $(MAKE) --no-print-directory clock-report OWN_DEF=$(OWN_BAD)/clock_unhooked.def $(bad_spef) \
	  OWN_REPORTS=$(OWN_BAD)/clock_unhooked
	grep "^MISS .*: no clk arrival at A_CLK" $(OWN_BAD)/clock_unhooked/clock_func.log
	! $(MAKE) --no-print-directory $(IR_MAPS_BAD) OWN_DEF=$(OWN_BAD)/one_tap.def $(bad_spef) \
	  OWN_REPORTS=$(OWN_BAD)/one_tap
	grep "^MISS  VDD: 1 supply taps" $(OWN_BAD)/one_tap/*.log
	! $(MAKE) --no-print-directory xprop-final FINAL_DEF=$(OWN_BAD)/reset_unhooked.def \
	  VERIF_WORK=$(OWN_BAD)/reset_unhooked
	! $(MAKE) --no-print-directory layout-check FINAL_DEF=$(OWN_BAD)/macro_flipped.def
	! $(MAKE) --no-print-directory layout-check FINAL_DEF=$(OWN_BAD)/cluster_removed.def > $(OWN_BAD)/cluster_removed.txt
	grep "farther than 150 um" $(OWN_BAD)/cluster_removed.txt
	! $(MAKE) --no-print-directory scan-sim-final SCAN_ARGS=--bad-protocol VERIF_WORK=$(OWN_BAD)/scan
	$(MAKE) --no-print-directory scan-sim-bad SCAN_BAD=$(OWN_BAD)/scan_wrappers
	! $(MAKE) --no-print-directory bist-sim-final BIST_ARGS="--faulty-memory u_profile2:195:31:0" \
	  VERIF_WORK=$(OWN_BAD)/bist
	rm -rf $(OWN_BAD)/views
	mkdir -p $(OWN_BAD)/views
	cp $(VIEWS_CHECK_IN)/*.lef $(VIEWS_CHECK_IN)/*.lib $(VIEWS_CHECK_IN)/*.sdc $(OWN_BAD)/views/
	sed -i -e 's/^  PIN tone_valid$$/  PIN tone_valid_renamed/' -e 's/^  END tone_valid$$/  END tone_valid_renamed/' \
	  $(OWN_BAD)/views/rbd_top.lef
	! $(MAKE) --no-print-directory views-check VIEWS_CHECK_IN=$(OWN_BAD)/views VIEWS_CHECK_WORK=$(OWN_BAD)/views_check
	$(MAKE) --no-print-directory current-density-bad
	$(PYTHON_EXE) scripts/bad_base.py --def $(FINAL_DEF) --gds $(FINAL_GDS) --out $(OWN_BAD)/base
	! $(MAKE) --no-print-directory base-check BASE_DEF=$(OWN_BAD)/base/moved.def BASE_GDS=$(OWN_BAD)/base/moved.gds \
	  BASE_RECORD_BUILT=$(OWN_BAD)/base/moved.base.txt
	! $(MAKE) --no-print-directory base-check BASE_GDS=$(OWN_BAD)/base/missing.gds \
	  BASE_RECORD_BUILT=$(OWN_BAD)/base/missing.base.txt
	@echo "checks-bad: each check failed on its faulty input"
