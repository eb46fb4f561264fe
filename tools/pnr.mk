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

# Stages by content
# Each stage is redone when the content of its inputs changes, never for a file's date:
# a stamp holds the hashes of the netlist, the SDC, the settings, the stage's hook scripts
# with all that they source, and the stamp of the stage before it. A stamp is rewritten
# only when that list changes, so a fresh checkout beside a kept build redoes nothing,
# and an edited hook redoes its stage and each later one. The flow's make is run with
# the earlier stage's results marked old (-o), or it would go back by their dates.
PNR_STAMPS = $(PNR_WORK)/stamps/$(PNR_VARIANT)
PNR_SETTINGS = flow/config.mk flow/outline.mk flow/backend.mk
stage_inputs = $(PYTHON) scripts/stage_inputs.py $(PNR_STAMPS)/$(1).inputs --name $(1) --stage $(1) \
  --hooks-from $(PNR_SETTINGS) tools/backend.mk --output $(PNR_RESULTS)/$(2) \
  $(if $(3),--after $(PNR_STAMPS)/$(3).done)
orfs_after = $(PNR_ORFS) -o $(abspath $(PNR_RESULTS))/$(1).odb -o $(abspath $(PNR_RESULTS))/$(1).sdc

# A stage that is redone takes its own and every later stage's results with it, the
# timing ECO's variant of the base included.
PNR_PREFIXES = 1_synth 2_ 3_ 4_ 5_ route.guide 6_
stage_clear = rm -rf $(foreach prefix,$(wordlist $(1),99,$(PNR_PREFIXES)),\
  $(PNR_RESULTS)/$(prefix)* $(PNR_LOGS)/$(prefix)* $(PNR_REPORTS)/$(prefix)*) \
  $(if $(filter base,$(PNR_VARIANT)),$(foreach kind,results logs reports,$(PNR_WORK)/$(kind)/ihp-sg13g2/rbd_top/eco)) \
  $(foreach stage,$(2),$(PNR_STAMPS)/$(stage).done)

.PHONY: FORCE
FORCE:

# The netlist and the SDC are copied in, and make is told never to rebuild them.
$(PNR_STAMPS)/floorplan.inputs: $(PNR_NETLIST) FORCE
	$(PYTHON) scripts/stage_inputs.py $@ --name floorplan --stage floorplan \
	  --settings $(PNR_SETTINGS) --hooks-from tools/backend.mk \
	  --file $(PNR_NETLIST) $(PNR_SDC) flow/write_def.tcl $(LAYPNR) \
	  --value "flow=$(subst $(CURDIR)/,,$(PNR_ORFS))" CORE_PERIOD=$(CORE_PERIOD) \
	  CORE_SETUP_UNCERTAINTY=$(CORE_SETUP_UNCERTAINTY) --output $(PNR_RESULTS)/2_floorplan.odb

$(PNR_STAMPS)/floorplan.done: $(PNR_STAMPS)/floorplan.inputs
	$(call stage_clear,1,place cts route finish eco)
	mkdir -p $(PNR_RESULTS)
	cp $(PNR_NETLIST) $(PNR_RESULTS)/1_2_yosys.v
	cp $(PNR_SDC) $(PNR_RESULTS)/1_2_yosys.sdc
	$(PNR_ORFS) floorplan
	$(call pnr_def,2_floorplan)
	cp $< $@

floorplan: $(PNR_STAMPS)/floorplan.done

# The placed design must have every endpoint constrained, every constraint matching,
# legal macros and connected supplies: laypnr's warnings of an unmatched object or an
# empty list in the SDC fail the step too.
PNR_UNMATCHED = \[WARNING STA-[0-9]+\] .*(not found|does nothing)
$(PNR_STAMPS)/place.inputs: $(PNR_STAMPS)/floorplan.done FORCE
	$(call stage_inputs,place,3_place.odb,floorplan) --file flow/write_def.tcl flow/place_checks.tcl

$(PNR_STAMPS)/place.done: $(PNR_STAMPS)/place.inputs
	$(call stage_clear,3,cts route finish eco)
	$(call orfs_after,2_floorplan) place
	$(call pnr_def,3_3_place_gp)
	$(call pnr_def,3_place)
	$(call pnr_run,flow/place_checks.tcl,3_checks)
	! grep -E '$(PNR_UNMATCHED)' $(PNR_LOGS)/3_checks.log
	cp $< $@

place: $(PNR_STAMPS)/place.done

# figures of the placed design, by the flow's constraints or those of PNR_REPORT_SDC
PNR_REPORT_SDC ?= constraints/func.sdc
place-report:
	$(call pnr_run,flow/report_place.tcl,3_report) REPORT_SDC=$(abspath $(PNR_REPORT_SDC))

$(PNR_STAMPS)/cts.inputs: $(PNR_STAMPS)/place.done FORCE
	$(call stage_inputs,cts,4_cts.odb,place) --file flow/write_def.tcl --value "CTS_TOOL_ARGS=$(CTS_TOOL_ARGS)"

$(PNR_STAMPS)/cts.done: $(PNR_STAMPS)/cts.inputs
	$(call stage_clear,4,route finish eco)
	$(call orfs_after,3_place) cts
	$(call pnr_def,4_cts)
	cp $< $@

cts: $(PNR_STAMPS)/cts.done

$(PNR_STAMPS)/route.inputs: $(PNR_STAMPS)/cts.done FORCE
	$(call stage_inputs,route,5_route.odb,cts) --file flow/write_def.tcl

$(PNR_STAMPS)/route.done: $(PNR_STAMPS)/route.inputs
	$(call stage_clear,5,finish eco)
	$(call orfs_after,4_cts) route
	$(call pnr_def,5_route)
	cp $< $@

route: $(PNR_STAMPS)/route.done

$(PNR_STAMPS)/finish.inputs: $(PNR_STAMPS)/route.done FORCE
	$(call stage_inputs,finish,6_final.gds,route) --file flow/write_def.tcl

$(PNR_STAMPS)/finish.done: $(PNR_STAMPS)/finish.inputs
	$(call stage_clear,7,eco)
	$(call orfs_after,5_route) finish
	$(call pnr_def,6_final)
	cp $< $@

gds: $(PNR_STAMPS)/finish.done

# layout picture by OpenROAD from the DEF of a stage
PNR_PICTURE_STAGE ?= 3_place
picture:
	QT_QPA_PLATFORM=offscreen $(call pnr_run,flow/picture.tcl,picture_$(PNR_PICTURE_STAGE)) \
	  OPENROAD_EXE=$(shell command -v $(OPENROAD)) STAGE=$(PNR_PICTURE_STAGE) \
	  PICTURE=$(abspath $(PNR_WORK))/$(PNR_PICTURE_STAGE).png

pnr-clean:
	rm -rf $(PNR_WORK)/results $(PNR_WORK)/logs $(PNR_WORK)/reports $(PNR_WORK)/objects $(PNR_WORK)/stamps
