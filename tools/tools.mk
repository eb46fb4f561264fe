# Synthesis, simulation and equivalence of rbd_top: gatesyn, Poppy and eqcheck
#
# make -f tools/tools.mk synth | equiv | sim [TEST=name]

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
POPPY ?= poppy
PYTHON ?= python3
TOOL_THREADS ?= 4

# lane count, by default the one that rbd_top declares
ifndef LANES
LANES := $(shell sed -n 's/^ *parameter int LANES = \([0-9]*\).*/\1/p' rtl/rbd_top.sv)
endif

KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SLOW_LIBS = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

design_list = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))$(1)))')
RTL_FILES := $(call design_list,["files"])
BENCH_FILES := $(call design_list,["bench"]["files"])

.PHONY: synth equiv sim mutant-equiv FORCE
FORCE:

# Synthesis
SYNTH_WORK ?= build/synth
SYNTH_NETLIST = $(SYNTH_WORK)/rbd_top.v

# The netlist is rebuilt when the content of its inputs changes, the lane count and the
# core clock grade included, and not for a newer date (scripts/stage_inputs.py). The
# thread count is left out, since 4 and 8 threads gave the same netlist.
$(SYNTH_WORK)/synth.inputs: FORCE
	$(PYTHON) scripts/stage_inputs.py $@ --name synthesis \
	  --file tools/synth.tcl constraints/func.sdc design.json $(RTL_FILES) $(shell command -v $(GATESYN)) \
	  --value LANES=$(LANES) CORE_PERIOD=$(CORE_PERIOD) CORE_SETUP_UNCERTAINTY=$(CORE_SETUP_UNCERTAINTY) \
	  --output $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(SYNTH_WORK)/synth.inputs
	nice $(GATESYN) tools/synth.tcl $(SYNTH_WORK) $(LANES) $(TOOL_THREADS) $(RTL_FILES) \
	  > $(SYNTH_WORK)/synth.log 2>&1 || { tail -20 $(SYNTH_WORK)/synth.log; exit 1; }
	cat $(SYNTH_WORK)/counts.txt

synth: $(SYNTH_NETLIST)

# Equivalence of a netlist with the RTL
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the
# real folder of EQUIV_WORK with its inputs copied into in/. Scan outputs go from both
# sides, since the RTL ties them low and the layout stitches the chains to them.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_STAGES ?= $(SYNTH_WORK)/stages
EQUIV_WORK ?= $(SYNTH_WORK)/equiv
EQUIV_BUDGET_S ?= 3600
# With EQUIV_GROUP_GATES set, both sides' shift-group clock gates become AND gates of
# clock and enable (tools/equiv/group_gates.py).
EQUIV_GROUP_GATES ?=
comma = ,
quoted_libs = $(subst $() ,$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))

equiv: $(EQUIV_NETLIST)
	rm -rf $(EQUIV_WORK)
	mkdir -p $(EQUIV_WORK)/in
	$(GATESYN) ref --top rbd_top $(foreach lib,$(SLOW_LIBS),--lib $(lib)) -G LANES=$(LANES) \
	  --remove-port scan_out --findings $(EQUIV_WORK)/in/ref.findings -o $(EQUIV_WORK)/in/ref.v $(RTL_FILES)
	$(PYTHON) tools/equiv/remove_ports.py rbd_top scan_out < $(EQUIV_NETLIST) > $(EQUIV_WORK)/in/net.v
	$(if $(EQUIV_GROUP_GATES),for side in ref net; do \
	  $(PYTHON) tools/equiv/group_gates.py < $(EQUIV_WORK)/in/$$side.v > $(EQUIV_WORK)/in/$$side.and.v \
	  && mv $(EQUIV_WORK)/in/$$side.and.v $(EQUIV_WORK)/in/$$side.v || exit 1; done)
	cp -r $(EQUIV_STAGES) $(EQUIV_WORK)/in/stages
	sed -e "s|@LIBERTY@|$(quoted_libs)|" -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' -e 's|@THREADS@|$(TOOL_THREADS)|' \
	  tools/equiv/job.yaml > $(EQUIV_WORK)/job.yaml
	cd "$$(realpath $(EQUIV_WORK))" && nice $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep Verdict run.log; exit $$status

# RTL bench in the simulator, one run, with SIM_ARGS as further plusargs (+period_ns=6.666)
TEST ?= workload
SIM_WORK ?= build/sim
SIM_ARGS ?=
SIM_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v) \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

sim:
	mkdir -p $(SIM_WORK)
	nice $(POPPY) sim --top rbd_tb --timescale 1ns/1ps --threads $(TOOL_THREADS) $(SIM_MODELS) \
	  $(RTL_FILES) $(BENCH_FILES) +test=$(TEST) $(SIM_ARGS) > $(SIM_WORK)/$(TEST).log 2>&1; \
	  status=$$?; tail -5 $(SIM_WORK)/$(TEST).log; exit $$status

# Equivalence of a mutant with the RTL: the patch tests/mutants/NUMBER.patch applied to a
# copy of rtl/, both sides written as references, the macros compared at their pins.
# eqcheck takes no word cells in the candidate, so Yosys maps the mutant's reference to its
# gate cells first. Its x values become 0, which the golden's free x values allow.
MUTANT ?= 12
MUTANT_PATCH = tests/mutants/$(MUTANT).patch
MUTANT_WORK ?= build/mutants/$(MUTANT)
MUTANT_BUDGET_S ?= 1800
MACRO_LIBS = $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

mutant-equiv:
	rm -rf $(MUTANT_WORK)
	mkdir -p $(MUTANT_WORK)/in $(MUTANT_WORK)/copy
	cp -r rtl $(MUTANT_WORK)/copy/
	patch -d $(MUTANT_WORK)/copy -p1 -s < $(MUTANT_PATCH)
	$(GATESYN) ref --top rbd_top $(foreach lib,$(SLOW_LIBS),--lib $(lib)) -G LANES=$(LANES) \
	  --findings $(MUTANT_WORK)/in/ref.findings -o $(MUTANT_WORK)/in/ref.v $(RTL_FILES)
	cd $(MUTANT_WORK)/copy && $(GATESYN) ref --top rbd_top $(foreach lib,$(SLOW_LIBS),--lib $(lib)) -G LANES=$(LANES) \
	  --findings ../mutant.findings -o ../mutant.v $(RTL_FILES)
	TMPDIR=/tmp yosys -q -l $(MUTANT_WORK)/gates.log -p "read_liberty -lib $(MACRO_LIBS) $(word 1,$(SLOW_LIBS)); \
	  read_verilog -sv -icells $(MUTANT_WORK)/mutant.v; hierarchy -top rbd_top; techmap; setundef -zero; opt_clean; \
	  write_verilog -noattr -noexpr $(MUTANT_WORK)/in/mutant.v"
	sed -e "s|@LIBERTY@|$(quoted_libs)|" -e 's|@BUDGET@|$(MUTANT_BUDGET_S)|' -e 's|@THREADS@|$(TOOL_THREADS)|' \
	  tools/equiv/mutant.yaml > $(MUTANT_WORK)/job.yaml
	cd "$$(realpath $(MUTANT_WORK))" && nice $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep Verdict run.log; exit $$status

# One unit synthesized alone at the slow corner with UNIT_MARGIN ns of build margin,
# with the instance's parameters at LANES = 6, and its cells by nearest register
UNIT ?= rbd_lane
UNIT_MARGIN ?= 2.0
UNIT_WORK ?= build/unit/$(UNIT)_m$(UNIT_MARGIN)
UNIT_PARAMS_rbd_cancel = LANES=$(LANES)
UNIT_PARAMS_rbd_power = LANES=$(LANES)
UNIT_PARAMS_rbd_sequencer = LANES=$(LANES)
UNIT_PARAMS_rbd_product = COPIES=$(shell echo $$((($(LANES) + 1) / 2)))
UNIT_PARAMS = $(or $(UNIT_PARAMS_$(UNIT)),-)

.PHONY: unit-synth
unit-synth:
	rm -rf $(UNIT_WORK)
	mkdir -p $(UNIT_WORK)
	nice $(GATESYN) tools/synth_unit.tcl $(UNIT_WORK) $(UNIT) $(UNIT_MARGIN) $(TOOL_THREADS) $(UNIT_PARAMS) $(RTL_FILES) \
	  > $(UNIT_WORK)/synth.log 2>&1 || { tail -20 $(UNIT_WORK)/synth.log; exit 1; }
	grep -h "FLOW-040" $(UNIT_WORK)/synth.log
	cat $(UNIT_WORK)/counts.txt
	$(PYTHON) scripts/unit_cells.py --unit-netlist $(UNIT_WORK)/$(UNIT).v | tee $(UNIT_WORK)/parts.txt

# A unit's netlist from unit-synth proved against the unit's RTL at UNIT_BASE (release
# 1.0 by default), so that an area change shows no change of function. Registers that
# keep their names pair; UNIT_EQUIV_MODE = settled lets registers that moved go free.
UNIT_BASE ?= e30e346
UNIT_EQUIV_MODE ?= replace
UNIT_EQUIV_HINTS ?= 1
UNIT_EQUIV_WORK ?= build/unit/$(UNIT)_equiv
UNIT_EQUIV_BUDGET_S ?= 1800
# inputs held in the proof, such as scan_en: 0 for a unit whose new clock gates pass
# every edge in scan, where release 1.0 held its registers by multiplexers
UNIT_EQUIV_CONSTANTS ?=
# inputs that the release 1.0 unit lacks, tied low in the netlist, such as scan_en=0
UNIT_EQUIV_TIE ?=

.PHONY: unit-equiv
unit-equiv:
	test -f $(UNIT_WORK)/$(UNIT).v || $(MAKE) --no-print-directory unit-synth
	rm -rf $(UNIT_EQUIV_WORK)
	mkdir -p $(UNIT_EQUIV_WORK)/in $(UNIT_EQUIV_WORK)/base
	git archive $(UNIT_BASE) rtl design.json | tar -x -C $(UNIT_EQUIV_WORK)/base
	cd $(UNIT_EQUIV_WORK)/base && $(GATESYN) ref --top $(UNIT) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	  $(foreach parameter,$(subst $(comma), ,$(filter-out -,$(UNIT_PARAMS))),-G $(parameter)) \
	  --findings ../in/ref.findings -o ../in/ref.v \
	  $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
	$(PYTHON) tools/equiv/remove_ports.py $(UNIT) $(UNIT_EQUIV_TIE) < $(UNIT_WORK)/$(UNIT).v > $(UNIT_EQUIV_WORK)/in/net.v
	$(if $(filter 1,$(UNIT_EQUIV_HINTS)),cp -r $(UNIT_WORK)/stages $(UNIT_EQUIV_WORK)/in/stages)
	sed -e "s|@LIBERTY@|$(quoted_libs)|" -e 's|@BUDGET@|$(UNIT_EQUIV_BUDGET_S)|' -e 's|@THREADS@|$(TOOL_THREADS)|' \
	  -e 's|@TOP@|$(UNIT)|' -e 's|@MODE@|$(UNIT_EQUIV_MODE)|' \
	  -e "s|@HINTS@|$(if $(filter 1,$(UNIT_EQUIV_HINTS)),hints: ['in/stages'],)|" \
	  -e "s|@CONSTANTS@|$(if $(UNIT_EQUIV_CONSTANTS),constants: {$(UNIT_EQUIV_CONSTANTS)},)|" \
	  -e "s|@RESET@|$(if $(filter settled,$(UNIT_EQUIV_MODE)),,reset: {rst_n: 0}\nreset_cycles: 4)|" \
	  tools/equiv/unit.yaml > $(UNIT_EQUIV_WORK)/job.yaml
	cd "$$(realpath $(UNIT_EQUIV_WORK))" && nice $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep Verdict run.log; exit $$status

# The same proof with both sides written from RTL: the unit at UNIT_BASE as the golden and the
# unit from UNIT_RTL_DIR (by default the checkout's rtl/) as the candidate, mapped to Yosys's
# gate cells as in mutant-equiv. Arithmetic that both versions share then has the same form on
# both sides, where a netlist's multipliers have none that eqcheck can follow.
UNIT_RTL_DIR ?= rtl
UNIT_RTL_EQUIV_WORK ?= build/unit/$(UNIT)_rtl_equiv
UNIT_RTL_EQUIV_OPTIONS ?=

.PHONY: unit-rtl-equiv
unit-rtl-equiv:
	rm -rf $(UNIT_RTL_EQUIV_WORK)
	mkdir -p $(UNIT_RTL_EQUIV_WORK)/in $(UNIT_RTL_EQUIV_WORK)/base
	git archive $(UNIT_BASE) rtl design.json | tar -x -C $(UNIT_RTL_EQUIV_WORK)/base
	cd $(UNIT_RTL_EQUIV_WORK)/base && $(GATESYN) ref --top $(UNIT) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	  $(foreach parameter,$(subst $(comma), ,$(filter-out -,$(UNIT_PARAMS))),-G $(parameter)) \
	  --findings ../in/ref.findings -o ../in/ref.v \
	  $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
	$(GATESYN) ref --top $(UNIT) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	  $(foreach parameter,$(subst $(comma), ,$(filter-out -,$(UNIT_PARAMS))),-G $(parameter)) \
	  --findings $(UNIT_RTL_EQUIV_WORK)/candidate.findings -o $(UNIT_RTL_EQUIV_WORK)/candidate.v \
	  $(patsubst rtl/%,$(UNIT_RTL_DIR)/%,$(RTL_FILES))
	TMPDIR=/tmp yosys -q -l $(UNIT_RTL_EQUIV_WORK)/gates.log -p "read_liberty -lib $(MACRO_LIBS) $(STDCELL_LIB); \
	  read_verilog -sv -icells $(UNIT_RTL_EQUIV_WORK)/candidate.v; hierarchy -top $(UNIT); techmap; setundef -zero; opt_clean; \
	  write_verilog -noattr -noexpr $(UNIT_RTL_EQUIV_WORK)/in/net.v"
	sed -e "s|@LIBERTY@|$(quoted_libs)|" -e 's|@BUDGET@|$(UNIT_EQUIV_BUDGET_S)|' -e 's|@THREADS@|$(TOOL_THREADS)|' \
	  -e 's|@TOP@|$(UNIT)|' -e 's|@MODE@|$(UNIT_EQUIV_MODE)|' -e 's|@HINTS@|fine_cells: both\n$(UNIT_RTL_EQUIV_OPTIONS)|' \
	  -e "s|@CONSTANTS@|$(if $(UNIT_EQUIV_CONSTANTS),constants: {$(UNIT_EQUIV_CONSTANTS)},)|" \
	  -e "s|@RESET@|$(if $(filter settled,$(UNIT_EQUIV_MODE)),,reset: {rst_n: 0}\nreset_cycles: 4)|" \
	  tools/equiv/unit.yaml > $(UNIT_RTL_EQUIV_WORK)/job.yaml
	cd "$$(realpath $(UNIT_RTL_EQUIV_WORK))" && nice $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep Verdict run.log; exit $$status

# The lane proved against release 1.0's lane (UNIT_BASE), both inside rbd_lane_legal, which
# holds the two inputs that index the twiddle table in 0 to 138 as rbd_top does. Its file gives
# the reason for each mapping; the proof covers no other input values. The candidate is
# synthesized from LANE_EQUIV_RTL, a copy of rtl/ by default the checkout's own.
LANE_EQUIV_RTL ?= rtl
LANE_EQUIV_MARGIN ?= 1.0
LANE_EQUIV_WORK ?= build/lane_equiv
LANE_EQUIV_BUDGET_S ?= 1800
LANE_HARNESS = tools/equiv/rbd_lane_legal.sv

.PHONY: lane-equiv
lane-equiv:
	rm -rf $(LANE_EQUIV_WORK)
	mkdir -p $(LANE_EQUIV_WORK)/synth $(LANE_EQUIV_WORK)/in $(LANE_EQUIV_WORK)/base
	nice $(GATESYN) tools/synth_unit.tcl $(LANE_EQUIV_WORK)/synth rbd_lane_legal $(LANE_EQUIV_MARGIN) $(TOOL_THREADS) - \
	  $(patsubst rtl/%,$(LANE_EQUIV_RTL)/%,$(RTL_FILES)) $(LANE_HARNESS) \
	  > $(LANE_EQUIV_WORK)/synth/synth.log 2>&1 || { tail -20 $(LANE_EQUIV_WORK)/synth/synth.log; exit 1; }
	cat $(LANE_EQUIV_WORK)/synth/counts.txt
	git archive $(UNIT_BASE) rtl design.json | tar -x -C $(LANE_EQUIV_WORK)/base
	cp $(LANE_HARNESS) $(LANE_EQUIV_WORK)/base/
	cd $(LANE_EQUIV_WORK)/base && $(GATESYN) ref --top rbd_lane_legal $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	  --findings ../in/ref.findings -o ../in/ref.v \
	  $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') $(notdir $(LANE_HARNESS))
	cp $(LANE_EQUIV_WORK)/synth/rbd_lane_legal.v $(LANE_EQUIV_WORK)/in/net.v
	cp -r $(LANE_EQUIV_WORK)/synth/stages $(LANE_EQUIV_WORK)/in/stages
	sed -e "s|@LIBERTY@|$(quoted_libs)|" -e 's|@BUDGET@|$(LANE_EQUIV_BUDGET_S)|' -e 's|@THREADS@|$(TOOL_THREADS)|' \
	  -e 's|@TOP@|rbd_lane_legal|' -e 's|@MODE@|replace|' -e "s|@HINTS@|hints: ['in/stages']|" \
	  -e 's|@RESET@|reset: {rst_n: 0}\nreset_cycles: 4|' \
	  tools/equiv/unit.yaml > $(LANE_EQUIV_WORK)/job.yaml
	cd "$$(realpath $(LANE_EQUIV_WORK))" && nice $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep Verdict run.log; exit $$status

# The two parts of the lane that changed since UNIT_BASE, each proved against its release 1.0
# form without the stage registers, which both forms load on every lane clock: the table fold
# from the E3 index to the E4 twiddle (every index 0 to 138, the input taken mod 139, in both
# round kinds) and the product from the E4 registers to the E6 term. Both sides are written
# from their RTL, the candidate mapped to Yosys's gate cells, which eqcheck needs. The tables
# come from each version's package; LANE_PIECES_DIR names another folder of the candidate's parts.
LANE_PIECES_WORK ?= build/lane_pieces
LANE_PIECES_DIR ?= tools/equiv
LANE_PIECES_BUDGET_S ?= 900
LANE_PIECES = fold term
STDCELL_LIB = $(word 1,$(SLOW_LIBS))

# The product unit's code table fold, proved the same way from the E1 phase index to the E2
# code entry, which release 1.0 and the folded unit both load on every unit clock
PRODUCT_PIECES_WORK ?= build/product_pieces
PRODUCT_PIECES = fold

.PHONY: lane-pieces-equiv product-pieces-equiv
lane-pieces-equiv: PIECES_WORK = $(LANE_PIECES_WORK)
lane-pieces-equiv: PIECE_NAMES = $(addprefix lane_,$(LANE_PIECES))
product-pieces-equiv: PIECES_WORK = $(PRODUCT_PIECES_WORK)
product-pieces-equiv: PIECE_NAMES = $(addprefix product_,$(PRODUCT_PIECES))

lane-pieces-equiv product-pieces-equiv:
	rm -rf $(PIECES_WORK)
	mkdir -p $(PIECES_WORK)/in $(PIECES_WORK)/base
	git archive $(UNIT_BASE) rtl/rbd_twiddle_pkg.sv | tar -x -C $(PIECES_WORK)/base
	for piece in $(PIECE_NAMES); do \
	  $(GATESYN) ref --top $${piece}_release --lib $(STDCELL_LIB) --findings $(PIECES_WORK)/in/$${piece}_ref.findings \
	    -o $(PIECES_WORK)/in/$${piece}_ref.v $(PIECES_WORK)/base/rtl/rbd_twiddle_pkg.sv tools/equiv/$${piece}_release.sv \
	    > $(PIECES_WORK)/$${piece}_ref.log 2>&1 || exit 1; \
	  $(GATESYN) ref --top $${piece} --lib $(STDCELL_LIB) --findings $(PIECES_WORK)/$${piece}_cand.findings \
	    -o $(PIECES_WORK)/$${piece}_cand.v $(LANE_EQUIV_RTL)/rbd_twiddle_pkg.sv $(LANE_PIECES_DIR)/$${piece}.sv \
	    > $(PIECES_WORK)/$${piece}_cand.log 2>&1 || exit 1; \
	  TMPDIR=/tmp yosys -q -l $(PIECES_WORK)/$${piece}_gates.log -p "read_verilog -sv -icells $(PIECES_WORK)/$${piece}_cand.v; \
	    hierarchy -top $${piece}; techmap; setundef -zero; opt_clean; \
	    write_verilog -noattr -noexpr $(PIECES_WORK)/in/$${piece}_cand.v" || exit 1; \
	  sed -e "s|@LIBERTY@|'$(STDCELL_LIB)'|" -e "s|@PIECE@|$$piece|g" -e "s|@TOP@|$$piece|g" \
	    -e 's|@BUDGET@|$(LANE_PIECES_BUDGET_S)|' -e 's|@THREADS@|$(TOOL_THREADS)|' \
	    tools/equiv/piece.yaml > $(PIECES_WORK)/$$piece.yaml; \
	done
	cd "$$(realpath $(PIECES_WORK))" && failed=0; for piece in $(PIECE_NAMES); do \
	  nice $(EQCHECK) --config $$piece.yaml > $$piece.run 2>&1 || failed=1; \
	  echo "$$piece: $$(grep -h -o 'Verdict: [A-Z-]* (exit [0-9])' $$piece.run || echo 'no verdict')"; \
	done; exit $$failed

# The mutant and the frozen RTL synthesized alike, and the two netlists proved with every
# register paired to the one of its name. Synthesis drops the same unread register bits on
# both sides, which the RTL reference keeps. A pass proves the mutant equal. A failure lists
# the registers and macro pins whose next value differs from some state, and that state may
# be one that no reset reaches, so it is no trace at the ports.
MUTANT_PAIRED_WORK ?= build/mutants/$(MUTANT)_paired

.PHONY: mutant-paired
mutant-paired: $(SYNTH_NETLIST)
	rm -rf $(MUTANT_PAIRED_WORK)
	mkdir -p $(MUTANT_PAIRED_WORK)/in $(MUTANT_PAIRED_WORK)/copy $(MUTANT_PAIRED_WORK)/synth
	cp -r rtl $(MUTANT_PAIRED_WORK)/copy/
	patch -d $(MUTANT_PAIRED_WORK)/copy -p1 -s < $(MUTANT_PATCH)
	nice $(GATESYN) tools/synth.tcl $(MUTANT_PAIRED_WORK)/synth $(LANES) $(TOOL_THREADS) \
	  $(addprefix $(MUTANT_PAIRED_WORK)/copy/,$(RTL_FILES)) > $(MUTANT_PAIRED_WORK)/synth/synth.log 2>&1 \
	  || { tail -20 $(MUTANT_PAIRED_WORK)/synth/synth.log; exit 1; }
	$(GATESYN) ref --top rbd_top $(foreach lib,$(SLOW_LIBS),--lib $(lib)) -G LANES=$(LANES) \
	  --findings $(MUTANT_PAIRED_WORK)/in/ref.findings -o $(MUTANT_PAIRED_WORK)/in/ref.v $(RTL_FILES)
	cp $(SYNTH_NETLIST) $(MUTANT_PAIRED_WORK)/in/frozen.v
	cp $(MUTANT_PAIRED_WORK)/synth/rbd_top.v $(MUTANT_PAIRED_WORK)/in/mutant.v
	sed -e "s|@LIBERTY@|$(quoted_libs)|" -e 's|@BUDGET@|$(MUTANT_BUDGET_S)|' -e 's|@THREADS@|$(TOOL_THREADS)|' \
	  tools/equiv/mutant_paired.yaml > $(MUTANT_PAIRED_WORK)/job.yaml
	cd "$$(realpath $(MUTANT_PAIRED_WORK))" && nice $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -E "points that differ|Verdict" run.log; exit $$status

# The mutated SRAM wrapper alone against the frozen one, registers paired, with the
# inputs named in MUTANT_UNIT_CONSTANTS held. A paired proof judges one step from every
# state, so each held input is a case of that step, and a pass shows that the mutant
# changes nothing in that case.
MUTANT_UNIT_15 = rbd_sram_256x32
MUTANT_UNIT_12 = rbd_sram_256x48
MUTANT_UNIT ?= $(MUTANT_UNIT_$(MUTANT))
MUTANT_UNIT_CONSTANTS ?= bist_run: 0
MUTANT_UNIT_WORK ?= build/mutants/$(MUTANT)_unit/$(subst $(comma),_,$(subst :,,$(subst $() ,,$(MUTANT_UNIT_CONSTANTS))))

.PHONY: mutant-unit
mutant-unit:
	rm -rf $(MUTANT_UNIT_WORK)
	mkdir -p $(MUTANT_UNIT_WORK)/in $(MUTANT_UNIT_WORK)/copy $(MUTANT_UNIT_WORK)/frozen $(MUTANT_UNIT_WORK)/mutant
	cp -r rtl $(MUTANT_UNIT_WORK)/copy/
	patch -d $(MUTANT_UNIT_WORK)/copy -p1 -s < $(MUTANT_PATCH)
	nice $(GATESYN) tools/synth_unit.tcl $(MUTANT_UNIT_WORK)/frozen $(MUTANT_UNIT) 2.0 $(TOOL_THREADS) - \
	  $(RTL_FILES) > $(MUTANT_UNIT_WORK)/frozen/synth.log 2>&1 || { tail -20 $(MUTANT_UNIT_WORK)/frozen/synth.log; exit 1; }
	nice $(GATESYN) tools/synth_unit.tcl $(MUTANT_UNIT_WORK)/mutant $(MUTANT_UNIT) 2.0 $(TOOL_THREADS) MUTANT=1 \
	  $(addprefix $(MUTANT_UNIT_WORK)/copy/,$(RTL_FILES)) > $(MUTANT_UNIT_WORK)/mutant/synth.log 2>&1 \
	  || { tail -20 $(MUTANT_UNIT_WORK)/mutant/synth.log; exit 1; }
	$(GATESYN) ref --top $(MUTANT_UNIT) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	  --findings $(MUTANT_UNIT_WORK)/in/frozen.findings -o $(MUTANT_UNIT_WORK)/in/frozen.ref.v $(RTL_FILES)
	cp $(MUTANT_UNIT_WORK)/in/frozen.ref.v.boxes $(MUTANT_UNIT_WORK)/in/frozen.v.boxes
	cp $(MUTANT_UNIT_WORK)/frozen/$(MUTANT_UNIT).v $(MUTANT_UNIT_WORK)/in/frozen.v
	cp $(MUTANT_UNIT_WORK)/mutant/$(MUTANT_UNIT).v $(MUTANT_UNIT_WORK)/in/mutant.v
	sed -e "s|@LIBERTY@|$(quoted_libs)|" -e 's|@BUDGET@|$(MUTANT_BUDGET_S)|' -e 's|@THREADS@|$(TOOL_THREADS)|' \
	  -e 's|@TOP@|$(MUTANT_UNIT)|' -e 's|@CONSTANTS@|$(MUTANT_UNIT_CONSTANTS)|' \
	  tools/equiv/mutant_unit.yaml > $(MUTANT_UNIT_WORK)/job.yaml
	cd "$$(realpath $(MUTANT_UNIT_WORK))" && nice $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -E "points that differ|Verdict" run.log; exit $$status

# The serial thresholds of the peak search and the request decoder, each as a chain of the
# unit's own step (formal/*_threshold_serial.sv), proved equal to the integer product for every
# sum and factor. The property checks in formal/ show that the units take these steps in order
# and that nothing disturbs them before the threshold is read. THRESHOLD_SERIAL_DIR names
# another folder of the chains.
THRESHOLD_WORK ?= build/thresholds
THRESHOLD_SERIAL_DIR ?= formal
THRESHOLD_BUDGET_S ?= 600
THRESHOLDS = peak_threshold request_decoder_threshold

.PHONY: threshold-equiv
threshold-equiv:
	rm -rf $(THRESHOLD_WORK)
	mkdir -p $(THRESHOLD_WORK)/in
	for piece in $(THRESHOLDS); do \
	  $(GATESYN) ref --top $${piece}_product --lib $(STDCELL_LIB) --findings $(THRESHOLD_WORK)/in/$${piece}_ref.findings \
	    -o $(THRESHOLD_WORK)/in/$${piece}_ref.v tools/equiv/$${piece}_product.sv \
	    > $(THRESHOLD_WORK)/$${piece}_ref.log 2>&1 || exit 1; \
	  $(GATESYN) ref --top $${piece}_serial --lib $(STDCELL_LIB) --findings $(THRESHOLD_WORK)/$${piece}_cand.findings \
	    -o $(THRESHOLD_WORK)/$${piece}_cand.v $(THRESHOLD_SERIAL_DIR)/$${piece}_serial.sv \
	    > $(THRESHOLD_WORK)/$${piece}_cand.log 2>&1 || exit 1; \
	  TMPDIR=/tmp yosys -q -l $(THRESHOLD_WORK)/$${piece}_gates.log -p "read_verilog -sv -icells $(THRESHOLD_WORK)/$${piece}_cand.v; \
	    hierarchy -top $${piece}_serial; flatten; techmap; setundef -zero; opt_clean; \
	    write_verilog -noattr -noexpr $(THRESHOLD_WORK)/in/$${piece}_cand.v" || exit 1; \
	  sed -e "s|@LIBERTY@|'$(STDCELL_LIB)'|" -e "s|@PIECE@|$$piece|g" -e "s|@GOLDEN@|$${piece}_product|" \
	    -e "s|@CANDIDATE@|$${piece}_serial|" -e 's|@BUDGET@|$(THRESHOLD_BUDGET_S)|' -e 's|@THREADS@|$(TOOL_THREADS)|' \
	    tools/equiv/threshold.yaml > $(THRESHOLD_WORK)/$$piece.yaml; \
	done
	cd "$$(realpath $(THRESHOLD_WORK))" && failed=0; for piece in $(THRESHOLDS); do \
	  nice $(EQCHECK) --config $$piece.yaml > $$piece.run 2>&1 || failed=1; \
	  echo "$$piece: $$(grep -h -o 'Verdict: [A-Z-]* (exit [0-9])' $$piece.run | tail -1 || echo 'no verdict')"; \
	done; exit $$failed
