# Donghaera-RBD build, checks and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG = signoff/rbd_top.toml

# Core clock grade of synthesis, the layout and the own checks that read the mode
# constraints: the layout is built against 150 MHz. The sign-off configurations give the
# constraints each grade's values themselves.
export CORE_PERIOD ?= 6.666
export CORE_SETUP_UNCERTAINTY ?= 0.2

# Speed grades that sign off the one layout, each with its configuration and with the
# core period and setup uncertainty that the configuration passes to the constraints
GRADES = 140 150
GRADE_CONFIG_140 = signoff/rbd_top.toml
GRADE_PERIOD_140 = 7.142
GRADE_UNCERTAINTY_140 = 0.215
GRADE_CONFIG_150 = signoff/rbd_top_150.toml
GRADE_PERIOD_150 = 6.666
GRADE_UNCERTAINTY_150 = 0.2
grade_of = $(lastword $(subst -, ,$(1)))
grade_clock = CORE_PERIOD=$(GRADE_PERIOD_$(1)) CORE_SETUP_UNCERTAINTY=$(GRADE_UNCERTAINTY_$(1))

# The layout that sign-off reads is the timing ECO's variant of the routed design.
FINAL_VARIANT = eco
FINAL_DEF = $(PNR_WORK)/results/ihp-sg13g2/rbd_top/$(FINAL_VARIANT)/6_final.def

include tools/tools.mk
include tools/pnr.mk
include tools/backend.mk
-include tools/sim.mk
include tools/grade.mk
include tools/metal_fix.mk
include formal/formal.mk

.PHONY: help ci lock model-test cases-check bench mutants coverage early floorplan-check floorplan-check-bad layout-check equiv-placed signoff signoff-run signoff-timing

help:
	@echo "make ci           checks of every landing (the README's test command)"
	@echo "make synth        synthesis of rbd_top into build/synth/"
	@echo "make place        floorplan, grid, scan and placement into build/pnr/"
	@echo "make gds          clock tree, routing and GDS"
	@echo "make layout       the routed design and its timing ECO, the layout that sign-off reads"
	@echo "make handoff      GDS, LEF, Liberty per corner, chip SDCs per mode, grade and corner,"
	@echo "                  netlist, SPEF per corner, database, chain note, timing tables and"
	@echo "                  IR maps into build/views"
	@echo "make views-check  the committed LEF, Liberty and both grades' chip SDCs read as a chip"
	@echo "                  flow would"
	@echo "make signoff      the whole build and both grades' sign-off runs with every own check"

# Reference model and generated files
model-test:
	$(PYTHON) -m model.selftest

cases-check:
	$(PYTHON) -m model.make_cases --check
	$(PYTHON) -m model.make_twiddle_pkg --check

# Functional patterns after BIST. Every stored bit of the profile memories, the ranging
# sets and the BR buffers, held at 0 and at 1 in the model, every profile address bit held
# and every ranging bit-mask pin stuck at 1 must change a record of the listed cases. The
# bad case leaves out the set B case.
AFTER_BIST = tests/cases/after_bist.txt
STUCK_BITS_JOBS ?= 3
.PHONY: stuck-bits stuck-bits-bad bench-set-b-bad
stuck-bits:
	$(PYTHON) -m model.stuck_bits --jobs $(STUCK_BITS_JOBS) $$(grep -v '^#' $(AFTER_BIST))

stuck-bits-bad:
	mkdir -p build/reports
	! $(PYTHON) -m model.stuck_bits --jobs $(STUCK_BITS_JOBS) $$(grep -v '^#' $(AFTER_BIST) | grep -vx r2_set_b) \
	  > build/reports/stuck_bits_bad.txt
	grep -c "^MISS  u_rng_buf_b" build/reports/stuck_bits_bad.txt
	grep "^STUCK BITS FAIL" build/reports/stuck_bits_bad.txt

# Run bist on the routed netlist (make bench-final) must fail with the tie of u_profile2's
# bit-mask pin 31 turned low, which keeps stored bit 31 at the March's 0 (finding F3's case).
FINAL_BENCH_BAD = build/bench_final_bad
.PHONY: bench-final-bad
bench-final-bad:
	mkdir -p $(FINAL_BENCH_BAD)
	$(PYTHON) scripts/netlist_edit.py $(dir $(FINAL_DEF))6_final.v $(FINAL_BENCH_BAD)/6_final.v \
	  --flip-tie "u_profile2.u_macro/A_BM[31]"
	! $(MAKE) --no-print-directory bench-final ACTIVITY_NETLIST=$(FINAL_BENCH_BAD)/6_final.v \
	  FINAL_BENCH_WORK=$(FINAL_BENCH_BAD) FINAL_BENCH_RUN=bist
	grep -m 3 "ranging record [0-9]*: got detection tag=0x[0-9a-f]* pass=0 slot=2" $(FINAL_BENCH_BAD)/bist.log

# The set B case must find ranging busy with both sets full after its last beat. With the
# tone input patched to fill set A alone, the second opportunity waits for set A, and the
# bench must fail at that read.
SET_B_BAD_WORK = build/bench_set_b_bad
bench-set-b-bad:
	rm -rf $(SET_B_BAD_WORK)
	mkdir -p $(SET_B_BAD_WORK)/copy
	git ls-files | tar cf - -T - | tar xf - -C $(SET_B_BAD_WORK)/copy
	patch -d $(SET_B_BAD_WORK)/copy -p1 -s < tests/cases/set_b_unused.patch
	(cd $(SET_B_BAD_WORK)/copy && $(SIGNOFF) run $(CONFIG) --only bench --out $(abspath $(SET_B_BAD_WORK))/run) \
	  > $(SET_B_BAD_WORK)/run.log 2>&1 && { echo "bench-set-b-bad: the bench passed"; exit 1; }; \
	  grep "register 0x008 reads 0x[0-9a-f]*, expected 0x0000000d" $(SET_B_BAD_WORK)/run/bench/run.test=bist.log

# Synthesized cells by unit, in the specification's size section
.PHONY: unit-cells unit-cells-check
unit-cells: synth
	$(PYTHON) scripts/unit_cells.py --update doc/specification.rst

unit-cells-check: synth
	$(PYTHON) scripts/unit_cells.py --check doc/specification.rst

# Layout and hand-off
.PHONY: layout handoff
layout: eco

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

# The whole hand-off, after the sign-off runs: the views above, the layout, the timing
# table of each grade's run (timing.rst at 140 MHz, timing_150.rst at 150 MHz) and each
# grade's IR maps (ir_140, ir_150). It stops where one of them is missing.
handoff: handoff-views
	cp -L $(FINAL_RESULTS)6_final.gds $(HANDOFF_DIR)/rbd_top.gds
	for corner in $(VIEWS_CORNERS); do \
	  cp -L $(FINAL_RESULTS)6_final_$$corner.spef $(HANDOFF_DIR)/rbd_top_$$corner.spef || exit 1; \
	done
	cp -L $(FINAL_RESULTS)6_final.odb $(HANDOFF_DIR)/rbd_top.odb
	cp -L $(FINAL_RESULTS)6_final.def $(HANDOFF_DIR)/rbd_top.def
	$(PYTHON) scripts/timing_table.py --signoff $(SIGNOFF_OUT_140) --run "$(RUN_NAME) at 140 MHz" \
	  --out $(HANDOFF_DIR)/timing.rst
	$(PYTHON) scripts/timing_table.py --signoff $(SIGNOFF_OUT_150) --run "$(RUN_NAME) at 150 MHz" \
	  --out $(HANDOFF_DIR)/timing_150.rst
	$(foreach grade,$(GRADES),ls $(IR_MAPS_DIR_$(grade))/*.png > /dev/null && mkdir -p $(HANDOFF_DIR)/ir_$(grade) \
	  && cp -L $(IR_MAPS_DIR_$(grade))/*.png $(IR_MAPS_DIR_$(grade))/ir_report.txt $(HANDOFF_DIR)/ir_$(grade)/ || exit 1;)
	ls -l $(HANDOFF_DIR) $(HANDOFF_DIR)/ir_*

# The committed views read into a fresh session as a chip flow would, once for each
# grade's functional and BIST SDC at each corner. Besides the script's own checks, any
# error and any warning of an object not found or not linked fails it. Every session
# runs, so that a fault shows at each one it reaches. The shift SDCs are not read here:
# their group clocks are generated on pins inside the block, which the Liberty model
# lacks, so they can only be read against the netlist.
VIEWS_CONFIGS = signoff/rbd_top.toml signoff/rbd_top_150.toml
VIEWS_CHECK_IN ?= views
VIEWS_CHECK_WORK ?= build/views_check
VIEWS_CHECK_BAD = \[ERROR|\[WARNING [A-Z]+-[0-9]+\].*(not found|unresolved|not linked|no pin|unknown)
.PHONY: views-check
views-check:
	mkdir -p $(VIEWS_CHECK_WORK)
	plan=$$($(PYTHON) scripts/view_grades.py --modes func,mbist $(VIEWS_CONFIGS)) || exit 1; \
	failed=""; for corner in $(VIEWS_CORNERS); do \
	  while read stem mode grades values; do \
	    sdc=$${stem}_$${mode}_$$corner; \
	    period=$$(echo " $$values" | sed -n 's/.* CORE_PERIOD=\([^ ]*\).*/\1/p'); \
	    VIEWS=$(abspath $(VIEWS_CHECK_IN)) VIEWS_CORNER=$$corner VIEWS_SDC=$$sdc.sdc VIEWS_CLK_PERIOD=$$period \
	      WORK_DIR=$(abspath $(VIEWS_CHECK_WORK)) FLOW_HOME=$(FLOW_HOME) \
	      $(OPENROAD) -exit -no_init scripts/views_check.tcl < /dev/null > $(VIEWS_CHECK_WORK)/$$sdc.log 2>&1; \
	    status=$$?; grep -E '^(views check|Error)|$(VIEWS_CHECK_BAD)' $(VIEWS_CHECK_WORK)/$$sdc.log; \
	    if [ $$status -ne 0 ] || grep -qE '$(VIEWS_CHECK_BAD)' $(VIEWS_CHECK_WORK)/$$sdc.log; then failed="$$failed $$sdc"; fi; \
	  done <<< "$$plan"; \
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

# Workload activity at each grade's clock, in build/reports/GRADEmhz. The shift workload
# runs at the tester's clock in both grades and has one run (shift-activity).
ACTIVITY_GRADED = $(foreach grade,$(GRADES),cancel-activity-$(grade) pass-activity-$(grade))
.PHONY: activity $(ACTIVITY_GRADED)
$(ACTIVITY_GRADED):
	$(MAKE) --no-print-directory $(subst -$(call grade_of,$@),,$@) ACTIVITY_WORK=build/reports/$(call grade_of,$@)mhz \
	  ACTIVITY_PERIOD=$(GRADE_PERIOD_$(call grade_of,$@))

activity: $(ACTIVITY_GRADED) shift-activity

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

# Timing of the layout at both grades
signoff-timing:
	status=0; $(foreach grade,$(GRADES),$(SIGNOFF) run $(GRADE_CONFIG_$(grade)) $(SIGNOFF_ARGS) --only slack,electrical \
	  --out build/signoff/timing_$(grade) || status=1;) exit $$status

# The whole run from a checkout: synthesis to GDS with the timing ECO and views, then
# sign-off of both grades and every own check of the layout. Every check runs, and the
# run fails if any did. Wall times by step go to build/signoff_steps.txt.
# The two sign-off runs go side by side, in the background, while the own checks that
# read only the layout run; the checks that read a sign-off run's results (its IR
# currents, timing and paths) follow once both have ended. A whole sign-off run of the
# 150 MHz grade on this layout took 31 minutes with its largest process at 5.8 GB, of a
# build machine of 15 cores and 47 GB. The formal proofs of the threshold schedules and of
# mutants 12 and 15, with their bad cases, run among the layout's own checks since they
# need no layout.
SIGNOFF_OUT_140 = build/signoff/rbd_top
SIGNOFF_OUT_150 = build/signoff/rbd_top_150
SIGNOFF_STEPS = synth floorplan place cts route gds eco handoff-views
SIGNOFF_RUNS = $(foreach grade,$(GRADES),signoff-run-$(grade))
OWN_CHECKS_LAYOUT = layout-check views-check scan-sim-final xprop-final bist-sim-final clock-report hold-share \
  $(ACTIVITY_GRADED) shift-activity $(IR_MAPS_GRADED) decap-report base-check scan-chains-bad \
  wire-compare-bad mask-changes-bad bench-final bench-final-bad
OWN_CHECKS_BESIDE = fault-grade fault-grade-unknown-bad fault-grade-rule-bad formal-thresholds formal-thresholds-bad \
  formal-mutants formal-mutants-bad \
  formal-sram-faults
OWN_CHECKS_SIGNOFF = current-density checks-bad fault-grade-bad handoff $(READ_PATHS_GRADED)
OWN_CHECKS = $(OWN_CHECKS_LAYOUT) $(OWN_CHECKS_BESIDE) $(OWN_CHECKS_SIGNOFF)
STEP_TIMES = build/signoff_steps.txt
timed_step = start=$$(date +%s); $(MAKE) --no-print-directory $(1); status=$$?; \
  printf '%-22s %6d s  exit %d\n' $(1) $$(( $$(date +%s) - start )) $$status >> $(STEP_TIMES)

# The fault grade and the formal proofs, which need many cores but no sign-off result,
# run in a second background group beside the sign-off runs (build/own_checks_beside.out).
# The background step's output is redirected around a brace group. A redirect written
# straight after the step would also take its time line away from STEP_TIMES.
signoff:
	mkdir -p build
	: > $(STEP_TIMES)
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; $(call timed_step,$$step); \
	  if [ $$status -ne 0 ]; then echo "FAILED: $$step"; cat $(STEP_TIMES); exit 1; fi; \
	done; \
	echo "== signoff-run, both grades in the background"; \
	( { $(call timed_step,signoff-run); } > build/signoff_run.out 2>&1; exit $$status ) & runs=$$!; \
	echo "== $(OWN_CHECKS_BESIDE) in the background"; \
	( beside=0; for step in $(OWN_CHECKS_BESIDE); do \
	    echo "== $$step"; { $(call timed_step,$$step); } > build/own_checks_beside.$$step.out 2>&1; \
	    cat build/own_checks_beside.$$step.out; \
	    if [ $$status -ne 0 ]; then echo "FAILED: $$step"; beside=1; fi; \
	  done > build/own_checks_beside.out 2>&1; exit $$beside ) & beside_checks=$$!; \
	for step in $(OWN_CHECKS_LAYOUT); do \
	  echo "== $$step"; $(call timed_step,$$step); \
	  if [ $$status -ne 0 ]; then echo "FAILED: $$step"; failed=1; fi; \
	done; \
	echo "== waiting for the sign-off runs"; \
	wait $$runs || { echo "FAILED: signoff-run"; failed=1; }; \
	cat build/signoff_run.out; \
	echo "== waiting for $(OWN_CHECKS_BESIDE)"; \
	wait $$beside_checks || failed=1; \
	cat build/own_checks_beside.out; \
	for step in $(OWN_CHECKS_SIGNOFF); do \
	  echo "== $$step"; $(call timed_step,$$step); \
	  if [ $$status -ne 0 ]; then echo "FAILED: $$step"; failed=1; fi; \
	done; \
	cat $(STEP_TIMES); \
	grep -h "^SIGNOFF" $(foreach grade,$(GRADES),$(SIGNOFF_OUT_$(grade)).log) || true; \
	test $$failed -eq 0

# One grade's whole sign-off run, or both side by side. SIGNOFF_ARGS adds options to
# each run here and in signoff-timing, such as -j 4, or --record, which writes the run's
# figures to runs/signoff.csv under the configuration's name (rbd_top or rbd_top_150) and
# keeps the other configuration's rows. Both runs rewrite that file when they end, so a
# recording is made one grade at a time (make signoff-run-140 SIGNOFF_ARGS=--record).
SIGNOFF_ARGS ?=
.PHONY: $(SIGNOFF_RUNS)
$(SIGNOFF_RUNS):
	mkdir -p build/signoff
	$(SIGNOFF) run $(GRADE_CONFIG_$(call grade_of,$@)) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT_$(call grade_of,$@)) \
	  > $(SIGNOFF_OUT_$(call grade_of,$@)).log 2>&1; status=$$?; \
	  tail -3 $(SIGNOFF_OUT_$(call grade_of,$@)).log; exit $$status

signoff-run:
	$(MAKE) --no-print-directory -j 2 $(SIGNOFF_RUNS)

# Timing tables, worst paths and chain order of a whole sign-off run and the layout it
# judged. The timing table covers both grades, runs/RUN_timing.rst at 140 MHz and
# runs/RUN_timing_150.rst at 150 MHz; the worst paths are the 150 MHz run's by default.
.PHONY: timing-table worst-paths scan-chains scan-chains-bad
SIGNOFF_RUN ?= $(SIGNOFF_OUT_150)
RUN_NAME ?= r11
STITCH_REPORT ?= $(PNR_REPORTS)/scan_chains.txt
SHIFT_GROUPS = build/reports/shift_groups.tsv
TIMING_TABLE_140 = runs/$(RUN_NAME)_timing.rst
TIMING_TABLE_150 = runs/$(RUN_NAME)_timing_150.rst

timing-table:
	$(foreach grade,$(GRADES),$(PYTHON) scripts/timing_table.py --signoff $(SIGNOFF_OUT_$(grade)) \
	  --run "$(RUN_NAME) at $(grade) MHz" --out $(TIMING_TABLE_$(grade)) || exit 1;)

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
	$(PYTHON) scripts/bad_layouts.py --def $(FINAL_DEF) --out build/reports/bad --only scan_cut bypass_held pin_untapped
	! $(PYTHON) scripts/scan_chains.py --def build/reports/bad/scan_cut.def --out build/reports/bad/scan_chains.txt
	! $(PYTHON) scripts/scan_chains.py --def build/reports/bad/bypass_held.def \
	  --out build/reports/bad/scan_chains_bypass_held.txt > build/reports/bad/scan_chains_bypass_held.log 2>&1
	grep "FAIL [0-9]* flops can capture an unknown value" build/reports/bad/scan_chains_bypass_held.log
	! $(PYTHON) scripts/scan_chains.py --def build/reports/bad/pin_untapped.def \
	  --out build/reports/bad/scan_chains_pin_untapped.txt > build/reports/bad/scan_chains_pin_untapped.log 2>&1
	grep "FAIL .*/A_WEN: no bypass tap reached" build/reports/bad/scan_chains_pin_untapped.log
	@echo "scan-chains-bad: the chain note failed on the cut chain, the held bypass and the untapped pin"

# The scan run must fail on a copy of the final layout with the bypass select held on
# A_DOUT, for its unknown captures with the pin check clean, on a copy with the test-mode
# gating of the macro enables removed, for the pin check with no unknown capture, on a copy
# with one fold term of one bypass bit removed, for that bit alone, and with a chain note
# whose chain 5 is moved from group 1 to group 2, for that chain's flops alone. The fold term
# removed is one that a fault-free run first saw at 1 before the bit's capture pulse, so
# that the run's pattern changes the captured bit.
SCAN_BAD ?= build/reports/bad/scan_wrappers
.PHONY: scan-sim-bad
scan-sim-bad:
	$(PYTHON) scripts/bad_layouts.py --def $(FINAL_DEF) --out $(SCAN_BAD) --only bypass_held gating_removed
	! $(MAKE) --no-print-directory scan-sim-final FINAL_DEF=$(SCAN_BAD)/bypass_held.def \
	  VERIF_WORK=$(SCAN_BAD)/bypass_held > $(SCAN_BAD)/bypass_held.txt
	grep -E "^SCAN MACROS checked 10 .* violations 0 " $(SCAN_BAD)/bypass_held.txt
	grep -E "^  [0-9]+ unknown captured bits" $(SCAN_BAD)/bypass_held.txt
	! $(MAKE) --no-print-directory scan-sim-final FINAL_DEF=$(SCAN_BAD)/gating_removed.def \
	  VERIF_WORK=$(SCAN_BAD)/gating_removed > $(SCAN_BAD)/gating_removed.txt
	grep -E "^SCAN UNKNOWN 0 captured" $(SCAN_BAD)/gating_removed.txt
	grep -E "^  macro pin check: 10 macros, [0-9]+ clock edges, [1-9][0-9]* violations" $(SCAN_BAD)/gating_removed.txt

	$(MAKE) --no-print-directory scan-sim-final VERIF_WORK=$(SCAN_BAD)/good > $(SCAN_BAD)/good.txt
	$(PYTHON) scripts/bad_layouts.py --def $(FINAL_DEF) --out $(SCAN_BAD) --only fold_removed \
	  --bypass-samples $(SCAN_BAD)/good/scan_final/bypass.txt --spec $(BYPASS_SPEC)
	! $(MAKE) --no-print-directory scan-sim-final FINAL_DEF=$(SCAN_BAD)/fold_removed.def \
	  VERIF_WORK=$(SCAN_BAD)/fold_removed > $(SCAN_BAD)/fold_removed.txt
	grep -E "^SCAN GROUPS .*, 0 in another group" $(SCAN_BAD)/fold_removed.txt
	grep -F -f $(SCAN_BAD)/fold_removed.expect $(SCAN_BAD)/fold_removed.txt

	sed -e 's/^\(5 \+\)1\( \+scan_in\[5\]\)/\12\2/' -e 's/^Chain 5, group 1,/Chain 5, group 2,/' \
	  $(CHAIN_NOTE) > $(SCAN_BAD)/group_changed.txt
	test $$(diff $(CHAIN_NOTE) $(SCAN_BAD)/group_changed.txt | grep -c '^>') -eq 2
	! $(MAKE) --no-print-directory scan-sim-final CHAIN_NOTE=$(SCAN_BAD)/group_changed.txt \
	  VERIF_WORK=$(SCAN_BAD)/group_changed > $(SCAN_BAD)/group_changed.log
	grep -E "^SCAN BYPASS ([0-9]+) of \1 captured" $(SCAN_BAD)/group_changed.log
	grep -E "^  chain 5: [0-9]+ flops clocked in group 1, the note says group 2" $(SCAN_BAD)/group_changed.log
	@echo "scan-sim-bad: unknown captures with the bypass held, pin check violations with the gating removed,"
	@echo "  a differing bypass bit with a fold term removed, and chain 5's flops against a note that moves them"

# IR maps of the cancellation and correlation windows at each grade's clock, with the
# shift workload at the tester's clock in both, in build/reports/ir_GRADE
IR_MAPS_GRADED = $(foreach grade,$(GRADES),ir-maps-$(grade))
IR_MAPS_DIR_140 = build/reports/ir_140
IR_MAPS_DIR_150 = build/reports/ir_150
IR_MAPS_BAD = ir-maps-150
.PHONY: $(IR_MAPS_GRADED)
$(IR_MAPS_GRADED):
	$(MAKE) --no-print-directory ir-maps IR_NAME=ir_$(call grade_of,$@) IR_ACTIVITY=build/reports/$(call grade_of,$@)mhz \
	  $(call grade_clock,$(call grade_of,$@))

# Supply grid current density of the sign-off's IR run against the technology LEF's DC
# limits, at 1.25 times the heavier workload that ir-maps names. It runs at 150 MHz, the
# heavier grade, since both grades switch the same cycles and shift is the same in both.
.PHONY: current-density current-density-bad
CURRENT_DENSITY_IR ?= $(SIGNOFF_OUT_150)/ir
CURRENT_DENSITY_DEF ?= $(FINAL_DEF)
CURRENT_DENSITY_TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CURRENT_DENSITY_MACRO_LEFS ?= $(foreach macro,RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,\
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)
CURRENT_DENSITY_IR_REPORT ?= $(IR_MAPS_DIR_150)/ir_report.txt
CURRENT_DENSITY_OUT ?= build/reports/current_density.txt
current-density:
	$(PYTHON) scripts/current_density.py --tech-lef $(CURRENT_DENSITY_TECH_LEF) --macro-lef $(CURRENT_DENSITY_MACRO_LEFS) \
	  --def $(CURRENT_DENSITY_DEF) --currents $(CURRENT_DENSITY_IR) --ir-report $(CURRENT_DENSITY_IR_REPORT) \
	  --limits signoff/rbd_top_150.limits.toml --out $(CURRENT_DENSITY_OUT)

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

# Read path of each macro at the slow corner from each grade's whole sign-off run, beside
# the committed tables of release 1.2 (run r08) and release 1.3 (run r10), both at 140 MHz
READ_PATHS_BEFORE = r08=runs/r08_read_paths.rst r10=runs/r10_read_paths.rst
READ_PATHS_GRADED = $(foreach grade,$(GRADES),read-paths-$(grade))
.PHONY: read-paths $(READ_PATHS_GRADED)
$(READ_PATHS_GRADED):
	FLOW_HOME=$(FLOW_HOME) OPENROAD=$(OPENROAD) $(PYTHON) scripts/read_paths.py \
	  --signoff $(SIGNOFF_OUT_$(call grade_of,$@)) --layout $(FINAL_DEF) --run "$(RUN_NAME) at $(call grade_of,$@) MHz" \
	  $(foreach before,$(READ_PATHS_BEFORE),--before $(before)) --out build/reports/read_paths_$(call grade_of,$@).rst \
	  --keep build/reports/read_paths_$(call grade_of,$@)

read-paths: $(READ_PATHS_GRADED)

# Setup gap at slow and hold gap at fast between the layout flow's parasitics and those of
# a whole sign-off run of the same layout: the flow's nominal extraction, as release 1.3's
# ECO read it, and its extraction calibrated by corner, as the ECO now reads it
RC_GAP_RUN ?= $(SIGNOFF_OUT)
RC_GAP_OUT ?= build/reports/rc/rc_gap.rst
.PHONY: rc-gap
rc-gap:
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/rc_gap.py --def $(FINAL_DEF) --nominal $(FINAL_RESULTS)6_final.spef \
	  --calibrated $(FINAL_RESULTS)6_final_slow.spef $(FINAL_RESULTS)6_final_fast.spef --signoff-run $(RC_GAP_RUN) \
	  --period $(CORE_PERIOD) --uncertainty $(CORE_SETUP_UNCERTAINTY) --name "$(RUN_NAME)" --timer $(OPENROAD) \
	  --out $(RC_GAP_OUT)

# Checks of every landing
CI_STEPS = lock model-test cases-check stuck-bits stuck-bits-bad bench bench-pins-bad bench-set-b-bad bench-probe bench-probe-bad mutants coverage synth unit-cells-check place equiv equiv-placed early floorplan-check \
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

# Metal-only fix: wiring and masks of the fixed layout (variant METAL_FIX) against the
# base. Every net whose connections the fix leaves alone must keep its wiring exactly, and
# no layer below Metal1 may change in the GDS. The bad cases run on the base alone.
FIX_BASE_DEF ?= $(FINAL_DEF)
FIX_DEF ?= $(FIX_RESULTS)/6_final.def
FIX_BASE_GDS ?= $(dir $(FIX_BASE_DEF))6_final.gds
FIX_GDS ?= $(dir $(FIX_DEF))6_final.gds
FIX_TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
FIX_REPORTS = build/reports/$(METAL_FIX)
FIX_BAD = build/reports/metal_fix_bad
FIX_MASK_JOBS ?= 4
.PHONY: wire-compare wire-compare-bad mask-changes mask-changes-bad
wire-compare:
	mkdir -p $(FIX_REPORTS)
	$(PYTHON) scripts/wire_compare.py $(FIX_BASE_DEF) $(FIX_DEF) --tech-lef $(FIX_TECH_LEF) \
	  --out $(FIX_REPORTS)/wire_compare.txt

mask-changes:
	mkdir -p $(FIX_REPORTS)
	$(PYTHON_EXE) scripts/mask_changes.py $(FIX_BASE_GDS) $(FIX_GDS) --layers $(BASE_LAYERS) \
	  --jobs $(FIX_MASK_JOBS) --out $(FIX_REPORTS)/mask_changes.txt

# The base against itself must pass, and a copy with one Metal3 segment of a signal net
# moved by a track must fail on that net.
wire-compare-bad:
	mkdir -p $(FIX_BAD)
	$(PYTHON) scripts/wire_compare.py $(FIX_BASE_DEF) $(FIX_BASE_DEF) --tech-lef $(FIX_TECH_LEF) \
	  > $(FIX_BAD)/wire_self.txt || { tail -3 $(FIX_BAD)/wire_self.txt; exit 1; }
	$(PYTHON) scripts/bad_layouts.py --def $(FIX_BASE_DEF) --out $(FIX_BAD) --only wire_moved \
	  | tee $(FIX_BAD)/wire_moved.log
	net=$$(sed -n 's/^bad layouts: moved a wire of net \(.*\) from .*/\1/p' $(FIX_BAD)/wire_moved.log); \
	test -n "$$net" || exit 1; \
	! $(PYTHON) scripts/wire_compare.py $(FIX_BASE_DEF) $(FIX_BAD)/wire_moved.def --tech-lef $(FIX_TECH_LEF) \
	  > $(FIX_BAD)/wire_moved.txt || exit 1; \
	grep -A2 -F "FAIL untouched net $$net moved" $(FIX_BAD)/wire_moved.txt || exit 1; \
	grep -q "1 differ$$" $(FIX_BAD)/wire_moved.txt
	@echo "wire-compare-bad: the base matched itself, and the moved wire failed on its net"

# A copy of the base with one decap moved by a site must fail on the base layers.
mask-changes-bad:
	mkdir -p $(FIX_BAD)
	$(PYTHON_EXE) scripts/bad_base.py --def $(FIX_BASE_DEF) --gds $(FIX_BASE_GDS) --out $(FIX_BAD)
	! $(PYTHON_EXE) scripts/mask_changes.py $(FIX_BASE_GDS) $(FIX_BAD)/moved.gds --layers $(BASE_LAYERS) \
	  --jobs $(FIX_MASK_JOBS) > $(FIX_BAD)/mask_moved.txt
	grep "^FAIL base layer" $(FIX_BAD)/mask_moved.txt
	grep -q "^FAIL base layer 1/0 Activ" $(FIX_BAD)/mask_moved.txt
	@echo "mask-changes-bad: the moved decap failed on the base layers"

# Slack of every path through the fix's nets, from a sign-off timing run of the fixed
# layout, in every mode and corner. Its bad case needs a fix's list of touched nets, so it
# cannot run on a base alone.
FIX_SIGNOFF ?= build/signoff/$(METAL_FIX)
FIX_TOUCHED ?= $(FIX_RESULTS)/$(METAL_FIX)_touched.txt
FIX_PATCH_PATHS = build/reports/$(METAL_FIX)_patch_paths.rst
.PHONY: patch-paths patch-picture
patch-paths:
	FLOW_HOME=$(FLOW_HOME) OPENROAD=$(OPENROAD) $(PYTHON) scripts/patch_paths.py --signoff $(FIX_SIGNOFF) \
	  --layout $(FIX_DEF) --touched $(FIX_TOUCHED) --new-prefix $(METAL_FIX)_ --out $(FIX_PATCH_PATHS) \
	  --keep build/reports/$(METAL_FIX)_patch_paths --threads 4

# Picture of the fixed layout with the fix's nets and spare cells marked, whole and close up
FIX_PICTURE ?= build/reports/$(METAL_FIX)_patch.png
patch-picture:
	mkdir -p $(dir $(FIX_PICTURE))
	PICTURE_DEF=$(abspath $(FIX_DEF)) PICTURE_TOUCHED=$(abspath $(FIX_TOUCHED)) \
	  PICTURE=$(abspath $(FIX_PICTURE:.png=_full.png)) FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init scripts/patch_picture.tcl > $(FIX_PICTURE:.png=.log) 2>&1
	grep "^patch picture" $(FIX_PICTURE:.png=.log)
	convert $(FIX_PICTURE:.png=_full.png) -resize 700x -colors 256 PNG8:$(FIX_PICTURE)
	convert $(FIX_PICTURE:.png=_full_zoom.png) -resize 700x -colors 256 PNG8:$(FIX_PICTURE:.png=_zoom.png)
