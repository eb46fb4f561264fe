# Donghaera-RBD build, checks and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG = signoff/rbd_top.toml

# The layout that sign-off reads is the timing ECO's variant of the routed design.
FINAL_VARIANT = eco
FINAL_DEF = $(PNR_WORK)/results/ihp-sg13g2/rbd_top/$(FINAL_VARIANT)/6_final.def

include tools/tools.mk
include tools/pnr.mk
include tools/backend.mk
-include tools/sim.mk
include tools/eco1.mk
include formal/formal.mk

.PHONY: help ci lock model-test cases-check bench mutants coverage early floorplan-check floorplan-check-bad layout-check equiv-placed signoff signoff-run signoff-timing

help:
	@echo "make ci           checks of every landing (the README's test command)"
	@echo "make synth        synthesis of rbd_top into build/synth/"
	@echo "make place        floorplan, grid, scan and placement into build/pnr/"
	@echo "make gds          clock tree, routing and GDS"
	@echo "make layout       the routed design and its timing ECO, the layout that sign-off reads"
	@echo "make handoff      GDS, LEF, Liberty and chip SDCs per corner, netlist, SPEF, database,"
	@echo "                  chain note, timing table and IR maps into build/views"
	@echo "make views-check  the committed LEF, Liberty and chip SDC read as a chip flow would"
	@echo "make signoff      the whole sign-off run on the routed design"

# Reference model and generated files
model-test:
	$(PYTHON) -m model.selftest

cases-check:
	$(PYTHON) -m model.make_cases --check
	$(PYTHON) -m model.make_twiddle_pkg --check

# Synthesized cells by unit, in the specification's size section
.PHONY: unit-cells unit-cells-check
unit-cells: synth
	$(PYTHON) scripts/unit_cells.py --update doc/specification.rst

unit-cells-check: synth
	$(PYTHON) scripts/unit_cells.py --check doc/specification.rst

# Layout and hand-off
.PHONY: layout handoff
layout: gds
	$(MAKE) --no-print-directory eco

# Views that sign-off holds equal to the committed ones (views/ and the chain order
# note in doc/), built ahead of the sign-off run
HANDOFF_DIR = build/views
FINAL_RESULTS = $(dir $(FINAL_DEF))
.PHONY: handoff-views views-commit
handoff-views:
	$(MAKE) --no-print-directory views PNR_VARIANT=$(FINAL_VARIANT) PNR_VIEWS=$(HANDOFF_DIR)
	$(MAKE) --no-print-directory scan-chains CHAIN_NOTE_BUILT=$(HANDOFF_DIR)/scan_chains.txt

views-commit:
	cp $(HANDOFF_DIR)/*.lef $(HANDOFF_DIR)/*.lib $(HANDOFF_DIR)/*.sdc views/
	cp $(HANDOFF_DIR)/scan_chains.txt doc/scan_chains.txt

# The whole hand-off, after a sign-off run: the views above, the layout, the timing
# table of that run and the IR maps. It stops where one of them is missing.
IR_MAPS_DIR ?= build/reports/ir
handoff: handoff-views
	cp -L $(FINAL_RESULTS)6_final.gds $(HANDOFF_DIR)/rbd_top.gds
	cp -L $(FINAL_RESULTS)6_final.spef $(HANDOFF_DIR)/rbd_top.spef
	cp -L $(FINAL_RESULTS)6_final.odb $(HANDOFF_DIR)/rbd_top.odb
	cp -L $(FINAL_RESULTS)6_final.def $(HANDOFF_DIR)/rbd_top.def
	$(PYTHON) scripts/timing_table.py --signoff $(SIGNOFF_RUN) --run $(RUN_NAME) --out $(HANDOFF_DIR)/timing.rst
	ls $(IR_MAPS_DIR)/*.png > /dev/null
	mkdir -p $(HANDOFF_DIR)/ir
	cp -L $(IR_MAPS_DIR)/*.png $(IR_MAPS_DIR)/ir_report.txt $(HANDOFF_DIR)/ir/
	ls -l $(HANDOFF_DIR) $(HANDOFF_DIR)/ir

# The committed views read into a fresh session at each corner as a chip flow would.
# Besides the script's own checks, any error and any warning of an object not found or
# not linked fails it. Every corner runs, so that a fault shows at each one it reaches.
VIEWS_CHECK_IN ?= views
VIEWS_CHECK_WORK ?= build/views_check
VIEWS_CHECK_BAD = \[ERROR|\[WARNING [A-Z]+-[0-9]+\].*(not found|unresolved|not linked|no pin|unknown)
.PHONY: views-check
views-check:
	mkdir -p $(VIEWS_CHECK_WORK)
	failed=""; for corner in $(VIEWS_CORNERS); do \
	  VIEWS=$(abspath $(VIEWS_CHECK_IN)) VIEWS_CORNER=$$corner WORK_DIR=$(abspath $(VIEWS_CHECK_WORK)) FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) -exit -no_init scripts/views_check.tcl > $(VIEWS_CHECK_WORK)/$$corner.log 2>&1; \
	  status=$$?; grep -E '^(views check|Error)|$(VIEWS_CHECK_BAD)' $(VIEWS_CHECK_WORK)/$$corner.log; \
	  if [ $$status -ne 0 ] || grep -qE '$(VIEWS_CHECK_BAD)' $(VIEWS_CHECK_WORK)/$$corner.log; then failed="$$failed $$corner"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "views check: failed at$$failed"; exit 1; fi

# Base record: the digest of every GDS layer below Metal1 (Cont included) and every
# instance with its place. A metal-only ECO must leave all of it as taped out, so the
# record is committed at the release and every rebuild is compared with it.
PYTHON_EXE ?= python3
FINAL_GDS = $(dir $(FINAL_DEF))6_final.gds
BASE_GDS ?= $(FINAL_GDS)
BASE_DEF ?= $(FINAL_DEF)
BASE_RECORD = views/rbd_top.base.txt
BASE_RECORD_BUILT ?= build/reports/base/rbd_top.base.txt
BASE_LAYERS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
BASE_JOBS ?= 2
.PHONY: base-record base-check
base-record:
	$(PYTHON_EXE) scripts/base_record.py write --gds $(BASE_GDS) --def $(BASE_DEF) --layers $(BASE_LAYERS) \
	  --jobs $(BASE_JOBS) --out $(BASE_RECORD)

base-check:
	$(PYTHON_EXE) scripts/base_record.py write --gds $(BASE_GDS) --def $(BASE_DEF) --layers $(BASE_LAYERS) \
	  --jobs $(BASE_JOBS) --out $(BASE_RECORD_BUILT)
	$(PYTHON_EXE) scripts/base_record.py compare $(BASE_RECORD) $(BASE_RECORD_BUILT)

# Picture of the die with the spare clusters marked, from the layout that sign-off reads
SPARES_PICTURE ?= build/reports/spares.png
SPARES_PICTURE_DEF ?= $(FINAL_DEF)
.PHONY: spares-picture
spares-picture:
	mkdir -p $(dir $(SPARES_PICTURE))
	PICTURE_DEF=$(abspath $(SPARES_PICTURE_DEF)) PICTURE=$(abspath $(SPARES_PICTURE:.png=_full.png)) \
	  FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init scripts/spares_picture.tcl > $(SPARES_PICTURE:.png=.log) 2>&1
	grep "^spares picture" $(SPARES_PICTURE:.png=.log)
	convert $(SPARES_PICTURE:.png=_full.png) -resize 700x -colors 256 PNG8:$(SPARES_PICTURE)

# Sign-off command, in parts
lock:
	$(SIGNOFF) lock

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out build/signoff/coverage

# The memory model's checks of the macro pins, each seen to fail on a copy of the checkout
# with one patch of tests/cases/bist_pins_*.patch applied. The copies run the bench alone.
PIN_BAD_WORK = build/bench_pins_bad
.PHONY: bench-pins-bad
bench-pins-bad:
	rm -rf $(PIN_BAD_WORK)
	mkdir -p $(PIN_BAD_WORK)
	for patch in tests/cases/bist_pins_*.patch; do \
	  name=$$(basename $$patch .patch); copy=$(PIN_BAD_WORK)/$$name; mkdir -p $$copy; \
	  git ls-files | tar cf - -T - | tar xf - -C $$copy; \
	  patch -d $$copy -p1 -s < $$patch || exit 1; \
	  (cd $$copy && $(SIGNOFF) run $(CONFIG) --only bench --out $(abspath $(PIN_BAD_WORK))/$$name.run) \
	    > $(PIN_BAD_WORK)/$$name.log 2>&1 && { echo "$$name: the bench passed"; exit 1; }; \
	  grep -q 'rbd_sram_model.sv:[0-9]*: Assertion failed' $(PIN_BAD_WORK)/$$name.log \
	    || { echo "$$name: the bench failed, but not at a pin check"; exit 1; }; \
	  echo "$$name: $$(grep -o 'u_model: [^;]*' $(PIN_BAD_WORK)/$$name.log | head -1)"; \
	done

PLACED_DEF = $(PNR_RESULTS)/3_place.def
early:
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF) --out build/signoff/early

# The outline is sized for the routed cell area, about 5% above the placed one once the
# clock tree and hold buffers are in, so the placed design sits a little under 54%.
floorplan-check:
	$(PYTHON) scripts/check_placement.py --def $(PLACED_DEF) --config flow/config.mk --utilization 52.5 --band 1.5

layout-check:
	$(PYTHON) scripts/check_placement.py --def $(FINAL_DEF) --config flow/config.mk

# Decap count, area and leakage by area of the die, at the slow and typical corners
STDCELL_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
PNR_LOG_ROOT = $(PNR_WORK)/logs/ihp-sg13g2/rbd_top
.PHONY: decap-report
decap-report:
	$(PYTHON) scripts/decap_report.py --def $(FINAL_DEF) \
	  --lib slow_1p08V_125C=$(STDCELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --lib typ_1p20V_25C=$(STDCELL_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib \
	  --place-log $(PNR_LOG_ROOT)/base/5_2_route.log --eco-log $(PNR_LOG_ROOT)/eco/6_eco.log \
	  --out build/reports/decap.txt

# The placed DEF with one spare cluster taken out must fail the spare distance check.
BAD_PLACED = build/reports/bad_placed
floorplan-check-bad:
	$(PYTHON) scripts/bad_layouts.py --def $(PLACED_DEF) --out $(BAD_PLACED) --only cluster_removed
	! $(PYTHON) scripts/check_placement.py --def $(BAD_PLACED)/cluster_removed.def --config flow/config.mk \
	  --utilization 52.5 --band 1.5 > $(BAD_PLACED)/cluster_removed.txt
	grep -E "spare clusters|farther than" $(BAD_PLACED)/cluster_removed.txt
	grep -q "farther than 150 um" $(BAD_PLACED)/cluster_removed.txt
	@echo "floorplan-check-bad: the spare distance check failed with one cluster removed"

signoff-timing:
	$(SIGNOFF) run $(CONFIG) --only slack,electrical --out build/signoff/timing

# The whole run from a checkout: the release 1.2 base from synthesis to GDS with its
# timing ECO and views, then metal revision 1 on it (the patched copy, its synthesis, the
# fix stage and its views). Sign-off judges both configurations; the base gets its base
# check, and the fixed layout every own check. Every step runs, and the run fails if any
# did. Wall times by step go to build/signoff_steps.txt.
SIGNOFF_OUT = build/signoff/full
SIGNOFF_STEPS = synth floorplan place cts route gds eco handoff-views eco1-copy eco1-synth eco1-fix eco1-views
BASE_CHECKS = base-check
OWN_CHECKS = $(addprefix eco1-,$(ECO1_OWN_CHECKS)) wire-compare wire-compare-bad mask-changes mask-changes-bad \
  eco1-patch-paths eco1-patch-paths-bad
STEP_TIMES = build/signoff_steps.txt
timed_step = start=$$(date +%s); $(MAKE) --no-print-directory $(1); status=$$?; \
  printf '%-22s %6d s  exit %d\n' $(1) $$(( $$(date +%s) - start )) $$status >> $(STEP_TIMES)

signoff:
	mkdir -p build
	: > $(STEP_TIMES)
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; $(call timed_step,$$step); \
	  if [ $$status -ne 0 ]; then echo "FAILED: $$step"; cat $(STEP_TIMES); exit 1; fi; \
	done; \
	echo "== sign-off of the base"; $(call timed_step,signoff-run); [ $$status -eq 0 ] || failed=1; \
	for step in $(BASE_CHECKS); do \
	  echo "== $$step"; $(call timed_step,$$step); \
	  if [ $$status -ne 0 ]; then echo "FAILED: $$step"; failed=1; fi; \
	done; \
	echo "== sign-off of metal revision 1"; $(call timed_step,eco1-signoff-run); [ $$status -eq 0 ] || failed=1; \
	for step in $(OWN_CHECKS); do \
	  echo "== $$step"; $(call timed_step,$$step); \
	  if [ $$status -ne 0 ]; then echo "FAILED: $$step"; failed=1; fi; \
	done; \
	cat $(STEP_TIMES); \
	grep -h "^SIGNOFF" $(SIGNOFF_OUT).log $(ECO1_OUT).log || true; \
	test $$failed -eq 0

signoff-run:
	mkdir -p $(dir $(SIGNOFF_OUT))
	$(SIGNOFF) run $(CONFIG) --out $(SIGNOFF_OUT) > $(SIGNOFF_OUT).log 2>&1; status=$$?; \
	  tail -3 $(SIGNOFF_OUT).log; exit $$status

# Timing tables, worst paths and chain order of a whole sign-off run and the layout it judged
.PHONY: timing-table worst-paths scan-chains scan-chains-bad
SIGNOFF_RUN ?= $(SIGNOFF_OUT)
RUN_NAME ?= r07
STITCH_REPORT ?= $(PNR_REPORTS)/scan_chains.txt
SHIFT_GROUPS = build/reports/shift_groups.tsv

timing-table:
	$(PYTHON) scripts/timing_table.py --signoff $(SIGNOFF_RUN) --run $(RUN_NAME) --out runs/$(RUN_NAME)_timing.rst

worst-paths:
	FLOW_HOME=$(FLOW_HOME) OPENROAD=$(OPENROAD) $(PYTHON) scripts/worst_paths.py --signoff $(SIGNOFF_RUN) \
	  --layout $(FINAL_DEF) --run $(RUN_NAME) --out runs/$(RUN_NAME)_paths.rst --groups $(SHIFT_GROUPS) \
	  --keep build/reports/paths --threads 4

# The groups of the timing graph are compared where worst-paths has written them.
CHAIN_NOTE_BUILT ?= build/views/scan_chains.txt
scan-chains:
	mkdir -p $(dir $(CHAIN_NOTE_BUILT))
	$(PYTHON) scripts/scan_chains.py --def $(FINAL_DEF) --out $(CHAIN_NOTE_BUILT) \
	  --stitch-report $(STITCH_REPORT) $(if $(wildcard $(SHIFT_GROUPS)),--groups $(SHIFT_GROUPS))

scan-chains-bad:
	$(PYTHON) scripts/bad_layouts.py --def $(FINAL_DEF) --out build/reports/bad
	! $(PYTHON) scripts/scan_chains.py --def build/reports/bad/scan_cut.def --out build/reports/bad/scan_chains.txt
	@echo "scan-chains-bad: the chain trace failed on the cut chain"

# Supply grid current density of the sign-off's IR run against the technology LEF's DC
# limits, at 1.25 times the heavier workload that ir-maps names
.PHONY: current-density current-density-bad
CURRENT_DENSITY_IR ?= $(SIGNOFF_OUT)/ir
CURRENT_DENSITY_DEF ?= $(FINAL_DEF)
CURRENT_DENSITY_TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CURRENT_DENSITY_MACRO_LEFS ?= $(foreach macro,RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,\
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)
CURRENT_DENSITY_IR_REPORT ?= $(IR_MAPS_DIR)/ir_report.txt
CURRENT_DENSITY_OUT ?= build/reports/current_density.txt
current-density:
	$(PYTHON) scripts/current_density.py --tech-lef $(CURRENT_DENSITY_TECH_LEF) --macro-lef $(CURRENT_DENSITY_MACRO_LEFS) \
	  --def $(CURRENT_DENSITY_DEF) --currents $(CURRENT_DENSITY_IR) --ir-report $(CURRENT_DENSITY_IR_REPORT) \
	  --limits signoff/rbd_top.limits.toml --out $(CURRENT_DENSITY_OUT)

# The check must fail on the sign-off's currents with the first TopMetal2 segment of VDD
# raised to 1 A, and on a folder without the VSS currents, each for that reason.
CURRENT_DENSITY_BAD = build/reports/bad/current_density
current-density-bad:
	rm -rf $(CURRENT_DENSITY_BAD)
	mkdir -p $(CURRENT_DENSITY_BAD)/raised $(CURRENT_DENSITY_BAD)/missing
	cp $(CURRENT_DENSITY_IR)/VDD.log $(CURRENT_DENSITY_IR)/VSS.current.csv $(CURRENT_DENSITY_BAD)/raised/
	awk -F, -v OFS=, '!done && $$1 == "TopMetal2" && $$4 == "TopMetal2" { $$7 = "1.0"; done = 1 } 1' \
	  $(CURRENT_DENSITY_IR)/VDD.current.csv > $(CURRENT_DENSITY_BAD)/raised/VDD.current.csv
	cp $(CURRENT_DENSITY_IR)/VDD.log $(CURRENT_DENSITY_IR)/VDD.current.csv $(CURRENT_DENSITY_BAD)/missing/
	! $(MAKE) --no-print-directory current-density CURRENT_DENSITY_IR=$(CURRENT_DENSITY_BAD)/raised \
	  CURRENT_DENSITY_OUT=$(CURRENT_DENSITY_BAD)/raised.txt
	grep -E '^VDD +TopMetal2 .*MISS$$' $(CURRENT_DENSITY_BAD)/raised.txt
	! $(MAKE) --no-print-directory current-density CURRENT_DENSITY_IR=$(CURRENT_DENSITY_BAD)/missing \
	  CURRENT_DENSITY_OUT=$(CURRENT_DENSITY_BAD)/missing.txt
	grep 'ERROR no current file' $(CURRENT_DENSITY_BAD)/missing.txt
	@echo "current-density-bad: the check failed on the raised segment and on the missing file"

# Netlist of the stitched placement, the last netlist that CI builds
PLACED_NETLIST = build/verif/placed/rbd_top.v
$(PLACED_NETLIST): $(PLACED_DEF)
	mkdir -p $(dir $@)
	DEF_IN=$(PLACED_DEF) VERILOG_OUT=$@ FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit -no_init scripts/def_to_verilog.tcl > $(dir $@)/def_to_verilog.log 2>&1

# Stitching hangs each flop on its region's group gate, whose latch state the proof can't
# bound, so both sides' group gates are compared as AND gates of clock and enable.
equiv-placed: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(PLACED_NETLIST) EQUIV_WORK=build/verif/placed/equiv \
	  EQUIV_GROUP_GATES=and

# Metal revision 1 (release 1.2.1) on the release 1.2 base. The base's RTL and bench stay
# as released; the fix's changes are patches that apply to a copy under build/, with no
# fuzz. The copy is refreshed by content, so unchanged files keep their dates.
ECO1 = build/eco1
ECO1_SRC = $(ECO1)/src
ECO1_CONFIG = signoff/rbd_top_eco1.toml
ECO1_PATCHES = eco/rtl.patch eco/bench.patch
.PHONY: eco1-copy eco1-bench
eco1-copy:
	rm -rf $(ECO1)/copy.new
	mkdir -p $(ECO1)/copy.new $(ECO1_SRC)
	cp -r rtl tb $(ECO1)/copy.new/
	for patch in $(ECO1_PATCHES); do \
	  patch -d $(ECO1)/copy.new -p1 -F0 -s --no-backup-if-mismatch < $$patch \
	    || { echo "eco1-copy: $$patch does not apply"; exit 1; }; \
	done
	rsync -rc --delete $(ECO1)/copy.new/ $(ECO1_SRC)/
	rm -rf $(ECO1)/copy.new

eco1-bench: eco1-copy
	$(SIGNOFF) run $(ECO1_CONFIG) --only lock,design,bench --out build/signoff/eco1_bench

# Synthesis of the patched copy with the base's script, the reference that the fixed
# netlist is proved against
ECO1_SYNTH = $(ECO1)/synth
.PHONY: eco1-synth
eco1-synth: eco1-copy
	$(MAKE) --no-print-directory synth SYNTH_WORK=$(ECO1_SYNTH) RTL_FILES="$(addprefix $(ECO1_SRC)/,$(RTL_FILES))"

# The fixed layout's own checks are the base's, run with the fixed layout, the
# patched copy's RTL and bench, the fix's sign-off folder and its own views.
ECO1_OUT = build/signoff/eco1
ECO1_VIEWS = build/views_eco1
ECO1_VIEWS_COMMITTED = views/eco1
ECO1_CHAIN_NOTE = doc/scan_chains_eco1.txt
ECO1_RUN_NAME ?= r09
export NETLIST_BENCH_DIR
eco1_make = $(MAKE) --no-print-directory $(1) FINAL_VARIANT=eco1 CONFIG=$(ECO1_CONFIG) SIGNOFF_OUT=$(ECO1_OUT) \
  HANDOFF_DIR=$(ECO1_VIEWS) CHAIN_NOTE_BUILT=$(ECO1_VIEWS)/scan_chains.txt SCAN_MASK=$(ECO1_VIEWS)/scan_chains.txt \
  VIEWS_CHECK_IN=$(ECO1_VIEWS_COMMITTED) RUN_NAME=$(ECO1_RUN_NAME) NETLIST_BENCH_DIR=$(abspath $(ECO1_SRC))/tb/netlist \
  RTL_FILES="$(addprefix $(ECO1_SRC)/,$(RTL_FILES))" BENCH_FILES="$(addprefix $(ECO1_SRC)/,$(BENCH_FILES))"
ECO1_OWN_CHECKS = layout-check views-check scan-sim-final xprop-final bist-sim-final clock-report hold-share \
  cancel-activity shift-activity pass-activity ir-maps current-density decap-report base-check checks-bad \
  scan-chains-bad handoff
.PHONY: eco1-views eco1-views-commit eco1-signoff-run eco1-own $(addprefix eco1-,$(ECO1_OWN_CHECKS))
eco1-views:
	$(call eco1_make,handoff-views)

eco1-views-commit:
	mkdir -p $(ECO1_VIEWS_COMMITTED)
	cp $(ECO1_VIEWS)/*.lef $(ECO1_VIEWS)/*.lib $(ECO1_VIEWS)/*.sdc $(ECO1_VIEWS_COMMITTED)/
	cp $(ECO1_VIEWS)/scan_chains.txt $(ECO1_CHAIN_NOTE)

eco1-signoff-run:
	$(call eco1_make,signoff-run)

$(addprefix eco1-,$(ECO1_OWN_CHECKS)): eco1-%:
	$(call eco1_make,$*)

# Metal revision 1: timing through the patch nets of the fixed layout, from a sign-off
# timing run of it, in every mode and corner
ECO1_SIGNOFF ?= build/signoff/eco1
ECO1_DEF ?= $(PNR_WORK)/results/ihp-sg13g2/rbd_top/eco1/6_final.def
ECO1_TOUCHED ?= $(dir $(ECO1_DEF))eco1_touched.txt
ECO1_PATCH_PATHS = build/reports/eco1_patch_paths.rst
ECO1_PATCH_PATHS_KEEP = build/reports/eco1_patch_paths
.PHONY: eco1-patch-paths eco1-patch-paths-bad
eco1-patch-paths:
	FLOW_HOME=$(FLOW_HOME) OPENROAD=$(OPENROAD) $(PYTHON) scripts/patch_paths.py --signoff $(ECO1_SIGNOFF) \
	  --layout $(ECO1_DEF) --touched $(ECO1_TOUCHED) --out $(ECO1_PATCH_PATHS) \
	  --keep $(ECO1_PATCH_PATHS_KEEP) --threads 4

# The table must fail on a copy of the run without the fast corner's parasitics. The copy
# holds the session scripts and report, and links to the rest of what the table reads.
ECO1_PATCH_PATHS_BAD = build/reports/bad/eco1_patch_paths
eco1-patch-paths-bad:
	rm -rf $(ECO1_PATCH_PATHS_BAD)
	mkdir -p $(ECO1_PATCH_PATHS_BAD)/run/parasitics
	cp $(ECO1_SIGNOFF)/report.json $(ECO1_PATCH_PATHS_BAD)/run/
	ln -s $(abspath $(ECO1_SIGNOFF))/liberty $(ECO1_PATCH_PATHS_BAD)/run/liberty
	for spef in $(ECO1_SIGNOFF)/parasitics/*.spef; do \
	  ln -s $$(realpath $$spef) $(ECO1_PATCH_PATHS_BAD)/run/parasitics/; \
	done
	rm $(ECO1_PATCH_PATHS_BAD)/run/parasitics/fast_1p32V_m40C.spef
	cd $(ECO1_SIGNOFF) && for script in timing/*/*/sta.tcl; do \
	  mkdir -p $(abspath $(ECO1_PATCH_PATHS_BAD))/run/$$(dirname $$script); \
	  cp $$script $(abspath $(ECO1_PATCH_PATHS_BAD))/run/$$script; \
	done
	! $(MAKE) --no-print-directory eco1-patch-paths ECO1_SIGNOFF=$(ECO1_PATCH_PATHS_BAD)/run \
	  ECO1_PATCH_PATHS=$(ECO1_PATCH_PATHS_BAD)/table.rst ECO1_PATCH_PATHS_KEEP=$(ECO1_PATCH_PATHS_BAD)/sessions \
	  > $(ECO1_PATCH_PATHS_BAD)/log 2>&1
	grep 'input of the slack check not found: .*/parasitics/fast_1p32V_m40C.spef' $(ECO1_PATCH_PATHS_BAD)/log
	@echo "eco1-patch-paths-bad: the table failed on the run without the fast corner's parasitics"

# Picture of the fixed layout with the patch's nets and spare cells marked, whole and
# close up
ECO1_PICTURE ?= build/reports/eco1_patch.png
.PHONY: eco1-picture
eco1-picture:
	mkdir -p $(dir $(ECO1_PICTURE))
	PICTURE_DEF=$(abspath $(ECO1_DEF)) PICTURE_TOUCHED=$(abspath $(ECO1_TOUCHED)) \
	  PICTURE=$(abspath $(ECO1_PICTURE:.png=_full.png)) FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init scripts/patch_picture.tcl > $(ECO1_PICTURE:.png=.log) 2>&1
	grep "^patch picture" $(ECO1_PICTURE:.png=.log)
	convert $(ECO1_PICTURE:.png=_full.png) -resize 700x -colors 256 PNG8:$(ECO1_PICTURE)
	convert $(ECO1_PICTURE:.png=_full_zoom.png) -resize 700x -colors 256 PNG8:$(ECO1_PICTURE:.png=_zoom.png)

# Checks of every landing
CI_STEPS = lock model-test cases-check bench eco1-bench bench-pins-bad bench-probe bench-probe-bad mutants coverage synth unit-cells-check place equiv equiv-placed early floorplan-check \
  floorplan-check-bad

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Metal revision 1: wiring and masks of the fixed layout against the base. Every net whose
# connections the fix leaves alone must keep its wiring exactly, and no layer below Metal1
# may change in the GDS.
ECO1_BASE_DEF ?= $(FINAL_DEF)
ECO1_FIXED_DEF ?= $(PNR_WORK)/results/ihp-sg13g2/rbd_top/eco1/6_final.def
ECO1_BASE_GDS ?= $(dir $(ECO1_BASE_DEF))6_final.gds
ECO1_FIXED_GDS ?= $(dir $(ECO1_FIXED_DEF))6_final.gds
ECO1_TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
ECO1_REPORTS = build/reports/eco1
ECO1_BAD = build/reports/eco1/bad
ECO1_MASK_JOBS ?= 4
.PHONY: wire-compare wire-compare-bad mask-changes mask-changes-bad
wire-compare:
	mkdir -p $(ECO1_REPORTS)
	$(PYTHON) scripts/wire_compare.py $(ECO1_BASE_DEF) $(ECO1_FIXED_DEF) --tech-lef $(ECO1_TECH_LEF) \
	  --out $(ECO1_REPORTS)/wire_compare.txt

mask-changes:
	mkdir -p $(ECO1_REPORTS)
	$(PYTHON_EXE) scripts/mask_changes.py $(ECO1_BASE_GDS) $(ECO1_FIXED_GDS) --layers $(BASE_LAYERS) \
	  --jobs $(ECO1_MASK_JOBS) --out $(ECO1_REPORTS)/mask_changes.txt

# The base against itself must pass, and a copy with one Metal3 segment of a signal net
# moved by a track must fail on that net.
wire-compare-bad:
	mkdir -p $(ECO1_BAD)
	$(PYTHON) scripts/wire_compare.py $(ECO1_BASE_DEF) $(ECO1_BASE_DEF) --tech-lef $(ECO1_TECH_LEF) \
	  > $(ECO1_BAD)/wire_self.txt || { tail -3 $(ECO1_BAD)/wire_self.txt; exit 1; }
	$(PYTHON) scripts/bad_layouts.py --def $(ECO1_BASE_DEF) --out $(ECO1_BAD) --only wire_moved \
	  | tee $(ECO1_BAD)/wire_moved.log
	net=$$(sed -n 's/^bad layouts: moved a wire of net \(.*\) from .*/\1/p' $(ECO1_BAD)/wire_moved.log); \
	test -n "$$net" || exit 1; \
	! $(PYTHON) scripts/wire_compare.py $(ECO1_BASE_DEF) $(ECO1_BAD)/wire_moved.def --tech-lef $(ECO1_TECH_LEF) \
	  > $(ECO1_BAD)/wire_moved.txt || exit 1; \
	grep -A2 -F "FAIL untouched net $$net moved" $(ECO1_BAD)/wire_moved.txt || exit 1; \
	grep -q "1 differ$$" $(ECO1_BAD)/wire_moved.txt
	@echo "wire-compare-bad: the base matched itself, and the moved wire failed on its net"

# A copy of the base with one decap moved by a site must fail on the base layers.
mask-changes-bad:
	mkdir -p $(ECO1_BAD)
	$(PYTHON_EXE) scripts/bad_base.py --def $(ECO1_BASE_DEF) --gds $(ECO1_BASE_GDS) --out $(ECO1_BAD)
	! $(PYTHON_EXE) scripts/mask_changes.py $(ECO1_BASE_GDS) $(ECO1_BAD)/moved.gds --layers $(BASE_LAYERS) \
	  --jobs $(ECO1_MASK_JOBS) > $(ECO1_BAD)/mask_moved.txt
	grep "^FAIL base layer" $(ECO1_BAD)/mask_moved.txt
	grep -q "^FAIL base layer 1/0 Activ" $(ECO1_BAD)/mask_moved.txt
	@echo "mask-changes-bad: the moved decap failed on the base layers"
