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
