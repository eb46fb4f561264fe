# Netlist checks in Poppy: unknowns after reset, memory BIST and scan shift
#
# make xprop | bist-sim | scan-sim, and xprop-final | bist-sim-final | scan-sim-final on the routed design

POPPY ?= poppy
PYTHON ?= python3
VERIF_THREADS ?= 4
VERIF_WORK ?= build/verif

# The scripts put the bench's top in place of {top}. Netlists start from X with the kit's
# cell models, and their specify blocks are left out because every delay in them is zero.
NETLIST_SIM ?= nice $(POPPY) sim --threads $(VERIF_THREADS) --timescale 1ns/1ps -DFUNCTIONAL --top {top}
NETLIST_SIM_GATES ?= -nospecify
verif_env = NETLIST_SIM='$(NETLIST_SIM)' NETLIST_SIM_GATES='$(NETLIST_SIM_GATES)' FLOW_HOME='$(FLOW_HOME)'

# Netlists: synthesis, the stitched placement and the routed design. The rules never build
# them, and a missing one fails its check.
STITCHED_DEF ?= $(PNR_RESULTS)/3_place.def
SCAN_CHAINS ?= $(PNR_REPORTS)/scan_chains.txt
FINAL_DEF ?= $(PNR_RESULTS)/6_final.def

# The capture runs take each flop's group and the capture pulses from the chain note, and
# each data-out bit's bypass word from the specification's table.
CHAIN_NOTE ?= doc/scan_chains.txt
BYPASS_SPEC ?= doc/specification.rst

XPROP_ARGS ?=
BIST_ARGS ?=
SCAN_ARGS ?=

.PHONY: xprop xprop-final bist-sim bist-sim-final scan-sim scan-sim-final

xprop:
	$(verif_env) $(PYTHON) scripts/xprop_sim.py --rtl --netlist $(SYNTH_NETLIST) \
	  --work $(VERIF_WORK)/xprop $(XPROP_ARGS)

xprop-final:
	$(verif_env) $(PYTHON) scripts/xprop_sim.py --def $(FINAL_DEF) --work $(VERIF_WORK)/xprop_final $(XPROP_ARGS)

bist-sim:
	$(verif_env) $(PYTHON) scripts/bist_sim.py --netlist $(SYNTH_NETLIST) --work $(VERIF_WORK)/bist $(BIST_ARGS)

bist-sim-final:
	$(verif_env) $(PYTHON) scripts/bist_sim.py --def $(FINAL_DEF) --work $(VERIF_WORK)/bist_final $(BIST_ARGS)

scan-sim:
	$(verif_env) $(PYTHON) scripts/scan_sim.py --def $(STITCHED_DEF) --chains $(SCAN_CHAINS) \
	  --note $(CHAIN_NOTE) --spec $(BYPASS_SPEC) --work $(VERIF_WORK)/scan $(SCAN_ARGS)

# The final netlist, with every array word and macro output unknown, must capture no
# unknown bit, every data-out bit must capture its bypass word, every flop must be clocked
# in its group of the chain note, and the macro pin check must pass on all ten macros.
scan-sim-final:
	$(verif_env) $(PYTHON) scripts/scan_sim.py --def $(FINAL_DEF) --chains $(SCAN_CHAINS) \
	  --note $(CHAIN_NOTE) --spec $(BYPASS_SPEC) --work $(VERIF_WORK)/scan_final $(SCAN_ARGS)

# Activity of a workload window for the IR maps: the RTL workload in Poppy for the
# window's figures (FIGURE NAME_start_ns and NAME_end_ns), then the routed netlist in the
# same bench up to the window's end with a VCD, cut to the window. Both runs are cycle for
# cycle the same. The windows are the first correlation pass (pass) and the cancellation
# of the power and IR check (cancel). The raw VCD runs to gigabytes and is deleted.
# The bench runs clk at 7.142 ns unless +period_ns says otherwise, so both runs are given
# ACTIVITY_PERIOD, by default the core period that the layout is built against.
.PHONY: pass-activity cancel-activity
ACTIVITY_WORK ?= build/reports
ACTIVITY_NETLIST ?= $(dir $(FINAL_DEF))6_final.v
ACTIVITY_PERIOD ?= $(CORE_PERIOD)
pass-activity cancel-activity: %-activity:
	test -n "$(ACTIVITY_PERIOD)" || { echo "$* activity: no ACTIVITY_PERIOD"; exit 1; }
	$(MAKE) --no-print-directory sim TEST=workload SIM_WORK=$(ACTIVITY_WORK)/$* SIM_ARGS=+period_ns=$(ACTIVITY_PERIOD)
	grep -q "clk period $(ACTIVITY_PERIOD)0* ns" $(ACTIVITY_WORK)/$*/workload.log \
	  || { echo "$* activity: the RTL run did not apply clk at $(ACTIVITY_PERIOD) ns"; exit 1; }
	end_ns=$$(sed -n 's/^FIGURE $*_end_ns \([0-9]*\).*/\1/p' $(ACTIVITY_WORK)/$*/workload.log); \
	  test -n "$$end_ns" || { echo "$* activity: no FIGURE $*_end_ns"; exit 1; }; \
	  start=$$(date +%s); \
	  $(NETLIST_SIM:{top}=rbd_tb) $(NETLIST_SIM_GATES) $(SIM_MODELS) $(ACTIVITY_NETLIST) $(BENCH_FILES) \
	    +test=workload +period_ns=$(ACTIVITY_PERIOD) -vcd $(ACTIVITY_WORK)/$*/netlist.vcd \
	    -timeout $$(( (end_ns + 1000) * 1000 )) > $(ACTIVITY_WORK)/$*/netlist.log 2>&1; \
	  echo "$* activity: netlist run $$(( $$(date +%s) - start )) s to $$end_ns ns at clk $(ACTIVITY_PERIOD) ns"; \
	  grep -q "clk period $(ACTIVITY_PERIOD)0* ns" $(ACTIVITY_WORK)/$*/netlist.log \
	    || { echo "$* activity: the netlist run did not apply clk at $(ACTIVITY_PERIOD) ns"; \
	         rm -f $(ACTIVITY_WORK)/$*/netlist.vcd; exit 1; }; \
	  $(PYTHON) scripts/vcd_window.py --vcd $(ACTIVITY_WORK)/$*/netlist.vcd --figures $(ACTIVITY_WORK)/$*/workload.log \
	    --start $*_start_ns --end $*_end_ns --out $(ACTIVITY_WORK)/$*/window.vcd; \
	  status=$$?; rm -f $(ACTIVITY_WORK)/$*/netlist.vcd; exit $$status

# Activity of the shift workload: the routed netlist shifting random data through every
# chain at 100 MHz with the four staggered groups, a fill of one chain length and then
# SHIFT_CYCLES shifts per chain in the window.
.PHONY: shift-activity
SHIFT_CYCLES ?= 400
shift-activity:
	$(verif_env) $(PYTHON) scripts/scan_sim.py --def $(FINAL_DEF) --chains $(SCAN_CHAINS) \
	  --work $(ACTIVITY_WORK)/shift --shift-cycles $(SHIFT_CYCLES) --vcd $(ACTIVITY_WORK)/shift/window.vcd

# RTL probe bench: the top-level bench with probes inside the design, which the sign-off
# bench may not have (a FLAGS clear in the cycle of a queue-stalled event, the memory
# bypass words and macro pins in test mode, the register crossing under either reset),
# on the bench's own memory model. Each run must exit cleanly and end in BENCH PASS.
PROBE_RUNS ?= queue_full bist apb
PROBE_WORK ?= build/probe
PROBE_FILES = tb/rbd_probe_tb.sv
PROBE_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  tb/rbd_sram_model.sv
.PHONY: bench-probe bench-probe-bad
bench-probe:
	mkdir -p $(PROBE_WORK)
	failed=""; for run in $(PROBE_RUNS); do \
	  nice $(POPPY) sim --top rbd_probe_tb --timescale 1ns/1ps --threads $(TOOL_THREADS) $(PROBE_MODELS) \
	    $(RTL_FILES) $(BENCH_FILES) $(PROBE_FILES) +test=$$run > $(PROBE_WORK)/$$run.log 2>&1 \
	    && grep -q '^BENCH PASS' $(PROBE_WORK)/$$run.log || failed="$$failed $$run"; \
	  grep -E '^(probe|ERROR)' $(PROBE_WORK)/$$run.log | grep -v ' ns: FLAGS write of 1'; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-probe: failed in$$failed"; exit 1; fi; \
	echo "bench-probe: passed in $(PROBE_RUNS)"

# Each tests/cases/probe_*.patch, applied to a copy of the checkout, must fail the probe
# bench at one of its probes, and each protocol_*.patch at a port protocol check.
PROBE_BAD_WORK = build/bench_probe_bad
bench-probe-bad:
	rm -rf $(PROBE_BAD_WORK)
	mkdir -p $(PROBE_BAD_WORK)
	for patch in tests/cases/probe_*.patch tests/cases/protocol_*.patch; do \
	  name=$$(basename $$patch .patch); copy=$(PROBE_BAD_WORK)/$$name; mkdir -p $$copy; \
	  case $$name in \
	    probe_*) expected='ERROR: tb/rbd_probe_tb.sv:[0-9]*: probe .*';; \
	    *) expected='ERROR [0-9.]* ns protocol: .*';; \
	  esac; \
	  git ls-files | tar cf - -T - | tar xf - -C $$copy; \
	  patch -d $$copy -p1 -s < $$patch || exit 1; \
	  $(MAKE) --no-print-directory -C $$copy bench-probe > $(PROBE_BAD_WORK)/$$name.log 2>&1 \
	    && { echo "$$name: the probe bench passed"; exit 1; }; \
	  grep -q "$$expected" $(PROBE_BAD_WORK)/$$name.log \
	    || { echo "$$name: the probe bench failed, but not at the expected check"; exit 1; }; \
	  echo "$$name: $$(grep -o "$$expected" $(PROBE_BAD_WORK)/$$name.log | head -1)"; \
	done

# One run of the sign-off bench on the routed netlist, from X with the kit's cell and
# memory models as the activity runs have them, at the bench's own clk of 140 MHz. Run
# bist holds the functional patterns that the tester plays after the March.
.PHONY: bench-final
FINAL_BENCH_RUN ?= bist
FINAL_BENCH_WORK ?= build/verif/bench_final
bench-final:
	test -f $(ACTIVITY_NETLIST) || { echo "bench-final: no netlist $(ACTIVITY_NETLIST)"; exit 1; }
	mkdir -p $(FINAL_BENCH_WORK)
	start=$$(date +%s); \
	  $(NETLIST_SIM:{top}=rbd_tb) $(NETLIST_SIM_GATES) $(SIM_MODELS) $(ACTIVITY_NETLIST) $(BENCH_FILES) \
	    +test=$(FINAL_BENCH_RUN) > $(FINAL_BENCH_WORK)/$(FINAL_BENCH_RUN).log 2>&1; \
	  status=$$?; \
	  echo "bench-final: run $(FINAL_BENCH_RUN) on $(ACTIVITY_NETLIST), exit $$status after $$(( $$(date +%s) - start )) s"; \
	  grep -E '^[0-9.]* ns: case|ERROR|BENCH' $(FINAL_BENCH_WORK)/$(FINAL_BENCH_RUN).log; \
	  test $$status -eq 0 && tail -1 $(FINAL_BENCH_WORK)/$(FINAL_BENCH_RUN).log | grep -q '^BENCH PASS'
