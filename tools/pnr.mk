# Place and route of rbd_top: OpenROAD-flow-scripts driven with laypnr
#
# make -f tools/pnr.mk floorplan | place | place-report | picture | cts | route | gds

FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad
PYTHON ?= python3
PNR_THREADS ?= 8
PNR_WORK ?= build/pnr
PNR_NETLIST ?= build/synth/rbd_top.v
PNR_SDC ?= constraints/rbd_top.sdc
PNR_VARIANT ?= base
# settings of a trial variant, such as another floorplan: NAME=value words
PNR_ORFS_EXTRA ?=

PNR_RESULTS = $(PNR_WORK)/results/ihp-sg13g2/rbd_top/$(PNR_VARIANT)
PNR_REPORTS = $(PNR_WORK)/reports/ihp-sg13g2/rbd_top/$(PNR_VARIANT)
PNR_LOGS = $(PNR_WORK)/logs/ihp-sg13g2/rbd_top/$(PNR_VARIANT)

# The netlist and SDC come from synthesis, so make is told (-o) never to rebuild them.
PNR_ORFS = nice $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(PNR_WORK)) \
  FLOW_VARIANT=$(PNR_VARIANT) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(PNR_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(PNR_NETLIST)) \
  SDC_FILE=$(abspath $(PNR_SDC)) \
  -o $(abspath $(PNR_RESULTS))/1_2_yosys.v \
  -o $(abspath $(PNR_RESULTS))/1_2_yosys.sdc \
  $(PNR_ORFS_EXTRA)

# one session on a saved stage, with the flow's variables
pnr_run = $(PNR_ORFS) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2)

pnr_def = $(call pnr_run,flow/write_def.tcl,write_def_$(1)) STAGE=$(1)

.PHONY: floorplan place place-report picture cts route gds pnr-clean

# The outline is frozen with the RTL: the generated outline, floorplan and pin scripts
# are committed, and only floorplan-files writes them again.
PNR_LANES ?= $(or $(LANES),6)
.PHONY: floorplan-files
floorplan-files:
	$(PYTHON) flow/floorplan.py --lanes $(PNR_LANES)

# a new netlist or SDC restarts the flow from its first stage
$(PNR_RESULTS)/1_2_yosys.v: $(PNR_NETLIST)
	mkdir -p $(PNR_RESULTS)
	rm -f $(PNR_RESULTS)/1_synth.*
	cp $< $@

$(PNR_RESULTS)/1_2_yosys.sdc: $(PNR_SDC)
	mkdir -p $(PNR_RESULTS)
	rm -f $(PNR_RESULTS)/1_synth.*
	cp $< $@

PNR_INPUTS = $(PNR_RESULTS)/1_2_yosys.v $(PNR_RESULTS)/1_2_yosys.sdc flow/outline.mk flow/floorplan.tcl flow/pins.tcl

floorplan: $(PNR_INPUTS)
	$(PNR_ORFS) floorplan
	$(call pnr_def,2_floorplan)

# The placed design must have every endpoint constrained, every constraint matching,
# legal macros and connected supplies: laypnr's warnings of an unmatched object or an
# empty list in the SDC fail the step too.
PNR_UNMATCHED = \[WARNING STA-[0-9]+\] .*(not found|does nothing)
place: floorplan
	$(PNR_ORFS) place
	$(call pnr_def,3_3_place_gp)
	$(call pnr_def,3_place)
	$(call pnr_run,flow/place_checks.tcl,3_checks)
	! grep -E '$(PNR_UNMATCHED)' $(PNR_LOGS)/3_checks.log

# figures of the placed design, by the flow's constraints or those of PNR_REPORT_SDC
PNR_REPORT_SDC ?= constraints/func.sdc
place-report:
	$(call pnr_run,flow/report_place.tcl,3_report) REPORT_SDC=$(abspath $(PNR_REPORT_SDC))

cts: place
	$(PNR_ORFS) cts
	$(call pnr_def,4_cts)

route: cts
	$(PNR_ORFS) route
	$(call pnr_def,5_route)

gds: route
	$(PNR_ORFS) finish
	$(call pnr_def,6_final)

# layout picture by OpenROAD from the DEF of a stage
PNR_PICTURE_STAGE ?= 3_place
picture:
	QT_QPA_PLATFORM=offscreen $(call pnr_run,flow/picture.tcl,picture_$(PNR_PICTURE_STAGE)) \
	  OPENROAD_EXE=$(shell command -v $(OPENROAD)) STAGE=$(PNR_PICTURE_STAGE) \
	  PICTURE=$(abspath $(PNR_WORK))/$(PNR_PICTURE_STAGE).png

pnr-clean:
	rm -rf $(PNR_WORK)/results $(PNR_WORK)/logs $(PNR_WORK)/reports $(PNR_WORK)/objects
