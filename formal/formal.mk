# Property checks of the peak search and request decoder thresholds (SymbiYosys)
#
# make formal-thresholds [FORMAL_RTL=folder] [FORMAL_UNITS="peak_search request_decoder"]

SBY ?= sby
FORMAL_RTL ?= rtl
FORMAL_WORK ?= build/formal
FORMAL_THREADS ?= 4
FORMAL_UNITS ?= peak_search request_decoder
FORMAL_TIMEOUT_S ?= 1800

.PHONY: formal-thresholds
formal-thresholds:
	failed=0; for unit in $(FORMAL_UNITS); do \
	  rm -rf $(FORMAL_WORK)/$$unit; mkdir -p $(FORMAL_WORK)/$$unit; \
	  cp formal/*.sv formal/$$unit.sby $(FORMAL_RTL)/rbd_clock_gate.sv $(FORMAL_RTL)/rbd_$$unit.sv $(FORMAL_WORK)/$$unit/ || exit 1; \
	  ( cd $(FORMAL_WORK)/$$unit && timeout $(FORMAL_TIMEOUT_S) $(SBY) -j $(FORMAL_THREADS) -f $$unit.sby > run.log 2>&1 ) || failed=1; \
	  grep -h "DONE" $(FORMAL_WORK)/$$unit/run.log || echo "$$unit: no result (time-out or error)"; \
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
