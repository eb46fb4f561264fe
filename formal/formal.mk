# Property checks of the peak search and request decoder thresholds, and of mutants 12 and 15
# of release 1.0's draw (SymbiYosys)
#
# make formal-thresholds [FORMAL_RTL=folder] [FORMAL_UNITS="peak_search request_decoder"]
# make formal-thresholds-bad formal-mutants formal-mutants-bad formal-mutant15-trace formal-mutant15-trace-bad

SBY ?= sby
FORMAL_RTL ?= rtl
FORMAL_WORK ?= build/formal
FORMAL_THREADS ?= 4
FORMAL_UNITS ?= peak_search request_decoder
FORMAL_TIMEOUT_S ?= 1800

.PHONY: formal-thresholds formal-thresholds-bad formal-mutants formal-mutants-work formal-mutants-bad
formal-thresholds:
	failed=0; for unit in $(FORMAL_UNITS); do \
	  rm -rf $(FORMAL_WORK)/$$unit; mkdir -p $(FORMAL_WORK)/$$unit; \
	  cp formal/*.sv formal/*.v formal/$$unit.sby $(FORMAL_RTL)/rbd_clock_gate.sv $(FORMAL_RTL)/rbd_$$unit.sv $(FORMAL_WORK)/$$unit/ || exit 1; \
	  ( cd $(FORMAL_WORK)/$$unit && timeout $(FORMAL_TIMEOUT_S) $(SBY) -j $(FORMAL_THREADS) -f $$unit.sby > run.log 2>&1 ) || failed=1; \
	  grep -h "DONE" $(FORMAL_WORK)/$$unit/run.log || echo "$$unit: no result (time-out or error)"; \
	done; exit $$failed

# Bad case: the request decoder's schedule asked for one edge more than it has must not pass
formal-thresholds-bad:
	rm -rf $(FORMAL_WORK)/request_decoder_bad; mkdir -p $(FORMAL_WORK)/request_decoder_bad
	cp formal/*.sv formal/*.v formal/request_decoder.sby $(FORMAL_RTL)/rbd_clock_gate.sv \
	  $(FORMAL_RTL)/rbd_request_decoder.sv $(FORMAL_WORK)/request_decoder_bad/
	( cd $(FORMAL_WORK)/request_decoder_bad && timeout $(FORMAL_TIMEOUT_S) $(SBY) -f request_decoder.sby \
	  schedule_far > run.log 2>&1 ); grep -h "DONE" $(FORMAL_WORK)/request_decoder_bad/run.log \
	  || { echo "schedule_far: no result (time-out or error)"; exit 1; }
	! grep -q "DONE (PASS" $(FORMAL_WORK)/request_decoder_bad/run.log

# Mutants 12 and 15: each wrapper beside its mutated copy (tests/mutants/N.patch) under the
# start interlock, and the interlock itself from reset. Every task must pass.
FORMAL_MUTANT_TASKS ?= wrapper15 interlock15 unit12 unit12_cover unit12_scan interlock12
FORMAL_MUTANT_WORK = $(FORMAL_WORK)/mutants

formal-mutants-work:
	rm -rf $(FORMAL_MUTANT_WORK)
	mkdir -p $(FORMAL_MUTANT_WORK)/patched
	cp -r rtl $(FORMAL_MUTANT_WORK)/patched/
	patch -d $(FORMAL_MUTANT_WORK)/patched -p1 -s < tests/mutants/12.patch
	patch -d $(FORMAL_MUTANT_WORK)/patched -p1 -s < tests/mutants/15.patch
	cp rtl/*.sv formal/*.sv formal/*.v formal/mutants.sby $(FORMAL_MUTANT_WORK)/
	cp $(FORMAL_MUTANT_WORK)/patched/rtl/rbd_sram_256x48.sv $(FORMAL_MUTANT_WORK)/patched/rtl/rbd_sram_256x32.sv \
	  $(FORMAL_MUTANT_WORK)/

formal-mutants: formal-mutants-work
	failed=0; for task in $(FORMAL_MUTANT_TASKS); do \
	  ( cd $(FORMAL_MUTANT_WORK) && timeout $(FORMAL_TIMEOUT_S) nice $(SBY) -j 1 -f mutants.sby $$task > $$task.log 2>&1 ); \
	  grep -h "DONE" $(FORMAL_MUTANT_WORK)/$$task.log || echo "$$task: no result (time-out or error)"; \
	  grep -q "DONE (PASS" $(FORMAL_MUTANT_WORK)/$$task.log || failed=1; \
	done; exit $$failed

# Bad cases: the profile wrapper without the interlock, and the BR wrapper reloaded after tone
# writes too, must each end in a counterexample.
formal-mutants-bad: formal-mutants-work
	failed=0; for task in wrapper15_open unit12_open; do \
	  ( cd $(FORMAL_MUTANT_WORK) && timeout $(FORMAL_TIMEOUT_S) nice $(SBY) -j 1 -f mutants.sby $$task > $$task.log 2>&1 ); \
	  grep -h "DONE" $(FORMAL_MUTANT_WORK)/$$task.log || echo "$$task: no result (time-out or error)"; \
	  grep -q "DONE (FAIL" $(FORMAL_MUTANT_WORK)/$$task.log || { echo "$$task: expected a counterexample"; failed=1; }; \
	done; exit $$failed

# Enable faults of one SRAM wrapper against a fault-free copy on the same free inputs. The
# tasks in SRAM_FAULT_PASS must prove; those in SRAM_FAULT_BAD must fail, since the profiles'
# shared write enable and a data-out register compared on every cycle each break the claim.
SRAM_FAULT_PASS ?= ren48 ren32 men_pin48 men_gate48
SRAM_FAULT_BAD ?= men_gate32_shared men_gate48_every
SRAM_FAULT_WORK = $(FORMAL_WORK)/sram_fault

.PHONY: formal-sram-faults
formal-sram-faults:
	rm -rf $(SRAM_FAULT_WORK); mkdir -p $(SRAM_FAULT_WORK)
	cp formal/clock_gate_cell.sv formal/sram_macro_formal.sv formal/sram_fault_pair.sv formal/sram_fault.sby \
	  $(FORMAL_RTL)/rbd_clock_gate.sv $(FORMAL_RTL)/rbd_sram_256x48.sv $(FORMAL_RTL)/rbd_sram_256x32.sv $(SRAM_FAULT_WORK)/
	failed=0; for task in $(SRAM_FAULT_PASS) $(SRAM_FAULT_BAD); do \
	  ( cd $(SRAM_FAULT_WORK) && timeout $(FORMAL_TIMEOUT_S) $(SBY) -f sram_fault.sby $$task > $$task.log 2>&1 ); \
	  result=$$(grep -ho "DONE ([A-Z]*" $(SRAM_FAULT_WORK)/$$task.log | tr -d '(' | cut -d' ' -f2); \
	  case " $(SRAM_FAULT_BAD) " in *" $$task "*) wanted=FAIL;; *) wanted=PASS;; esac; \
	  echo "$$task: $${result:-no result (time-out or error)}, wanted $$wanted"; \
	  [ "$$result" = "$$wanted" ] || failed=1; \
	done; exit $$failed

# Mutant 15 with test_mode free: a bounded search from reset, on the model of task
# interlock15, for a state with test_mode low, the BIST run register set and a functional
# request to profile 0 (task trace15). It passes only when the search ends without a trace
# at MUTANT15_TRACE_DEPTH solver steps (two a clk edge). Its bad case (task trace15_reach)
# searches the same model for any functional request to profile 0, which the first pass makes
# at solver step 315, and must end in that trace.
MUTANT15_TRACE_DEPTH ?= 360
MUTANT15_TRACE_TIMEOUT_S ?= 570
MUTANT15_TRACE_WORK = $(FORMAL_WORK)/mutant15_trace

define mutant15_trace_run
	rm -rf $(MUTANT15_TRACE_WORK)/$(1)
	mkdir -p $(MUTANT15_TRACE_WORK)/$(1)
	cp rtl/*.sv formal/*.sv formal/*.v $(MUTANT15_TRACE_WORK)/$(1)/
	sed 's/^top15_trace: depth .*/top15_trace: depth $(MUTANT15_TRACE_DEPTH)/' formal/mutants.sby \
	  > $(MUTANT15_TRACE_WORK)/$(1)/mutants.sby
	( cd $(MUTANT15_TRACE_WORK)/$(1) && timeout $(MUTANT15_TRACE_TIMEOUT_S) nice $(SBY) -f mutants.sby $(1) \
	  > $(1).log 2>&1 ); \
	grep -h "DONE\|Elapsed clock\|failed assertion" $(MUTANT15_TRACE_WORK)/$(1)/$(1).log \
	  || echo "$(1): no result (time-out or error)"
endef

.PHONY: formal-mutant15-trace formal-mutant15-trace-bad
formal-mutant15-trace:
	$(call mutant15_trace_run,trace15)
	if grep -q "DONE (FAIL" $(MUTANT15_TRACE_WORK)/trace15/trace15.log; then \
	  echo "trace15: a trace was found, to be replayed on the whole RTL"; exit 1; fi
	grep -q "DONE (PASS" $(MUTANT15_TRACE_WORK)/trace15/trace15.log

formal-mutant15-trace-bad:
	$(call mutant15_trace_run,trace15_reach)
	grep -q "DONE (FAIL" $(MUTANT15_TRACE_WORK)/trace15_reach/trace15_reach.log \
	  || { echo "trace15_reach: expected a trace"; exit 1; }
