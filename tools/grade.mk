# Fault grade of the functional patterns after BIST in Poppy
#
# make fault-list | fault-grade | fault-grade-bad | fault-grade-unknown-bad | fault-grade-rule-bad

# Each fault run is one simulator process on one thread; GRADE_JOBS of them run at once.
GRADE_JOBS ?= 6
GRADE_SIM ?= nice $(POPPY) sim --threads 1 --timescale 1ns/1ps -DFUNCTIONAL --top {top}
GRADE_SIM_GATES ?= -nospecify
grade_env = GRADE_SIM='$(GRADE_SIM)' GRADE_SIM_GATES='$(GRADE_SIM_GATES)'

GRADE_NETLIST ?= $(dir $(FINAL_DEF))6_final.v
GRADE_NOTE ?= doc/scan_chains.txt
GRADE_CASES ?= tests/cases/after_bist.txt
GRADE_REASONS ?= tests/cases/fault_reasons.txt
GRADE_WORK ?= build/grade
GRADE_REPORT ?= build/reports/fault_grade.txt
GRADE_NETLIST_ARGS ?= --netlist-all
GRADE_ARGS ?=

.PHONY: fault-list fault-grade fault-grade-bad fault-grade-unknown-bad fault-grade-rule-bad

fault-list:
	mkdir -p $(GRADE_WORK)
	$(PYTHON) scripts/fault_list.py --netlist $(GRADE_NETLIST) --note $(GRADE_NOTE) \
	  --out $(GRADE_WORK)/faults.json --summary $(GRADE_WORK)/fault_list.txt

fault-grade: fault-list
	$(grade_env) $(PYTHON) scripts/fault_grade.py --faults $(GRADE_WORK)/faults.json --cases $(GRADE_CASES) \
	  --reasons $(GRADE_REASONS) --work $(GRADE_WORK)/run --report $(GRADE_REPORT) --jobs $(GRADE_JOBS) \
	  --netlist $(GRADE_NETLIST) $(GRADE_NETLIST_ARGS) $(GRADE_ARGS)

# The grade without one case of the list must fail, and on faults that the whole list
# detects. GRADE_BAD_DROP names the case: the set B case, r2_set_b.
GRADE_BAD_DROP ?= r2_set_b
GRADE_BAD_WORK = $(GRADE_WORK)/bad
fault-grade-bad: fault-list
	test -s $(GRADE_WORK)/run/faults_graded.json || { echo "fault-grade-bad: no fault-grade run to compare with"; exit 1; }
	! $(grade_env) $(PYTHON) scripts/fault_grade.py --faults $(GRADE_WORK)/faults.json --cases $(GRADE_CASES) \
	  --reasons $(GRADE_REASONS) --work $(GRADE_BAD_WORK) --report $(GRADE_BAD_WORK)/fault_grade.txt \
	  --jobs $(GRADE_JOBS) --drop $(GRADE_BAD_DROP) --baseline $(GRADE_WORK)/run/faults_graded.json \
	  > $(GRADE_BAD_WORK).log 2>&1
	grep -E "^(fault grade|detected with the whole list)" $(GRADE_BAD_WORK).log
	grep -q "^detected with the whole list and failing here: [1-9]" $(GRADE_BAD_WORK).log
	@echo "fault-grade-bad: the grade without $(GRADE_BAD_DROP) failed on faults that the whole list detects"

# The fault-free runs must show no functional access with an unknown enable, address,
# written word or bit mask. The bad cases make data bit 3 of one macro unknown, once on
# the RTL (u_profile0) and once on the final netlist (u_br_buf23); each must fail there.
GRADE_UNKNOWN_WORK = $(GRADE_WORK)/unknown_bad
fault-grade-unknown-bad: fault-list
	mkdir -p $(GRADE_UNKNOWN_WORK)
	! $(grade_env) $(PYTHON) scripts/fault_grade.py --faults $(GRADE_WORK)/faults.json --cases $(GRADE_CASES) \
	  --reasons $(GRADE_REASONS) --work $(GRADE_UNKNOWN_WORK)/rtl --report $(GRADE_UNKNOWN_WORK)/rtl.txt \
	  --jobs $(GRADE_JOBS) --netlist $(GRADE_NETLIST) --good-only --inject-unknown u_profile0 --inject-in rtl \
	  > $(GRADE_UNKNOWN_WORK)/rtl.log 2>&1
	grep -q "FAIL: fault-free RTL run of .*an access with an unknown enable, address or written bit at u_profile0" \
	  $(GRADE_UNKNOWN_WORK)/rtl.log
	! $(grade_env) $(PYTHON) scripts/fault_grade.py --faults $(GRADE_WORK)/faults.json --cases $(GRADE_CASES) \
	  --reasons $(GRADE_REASONS) --work $(GRADE_UNKNOWN_WORK)/netlist --report $(GRADE_UNKNOWN_WORK)/netlist.txt \
	  --jobs $(GRADE_JOBS) --netlist $(GRADE_NETLIST) --good-only --inject-unknown u_br_buf23 --inject-in netlist \
	  > $(GRADE_UNKNOWN_WORK)/netlist.log 2>&1
	grep -q "FAIL: fault-free netlist run of .*unknown access .* at u_br_buf23" $(GRADE_UNKNOWN_WORK)/netlist.log
	@echo "fault-grade-unknown-bad: the fault-free runs failed on an unknown written bit, on the RTL and on the netlist"

# The RTL's unknown-load rule: graded again without it, the faults that it turned to
# possibly detected in the whole run must read detected on the RTL and disagree with
# the final netlist, so the grade fails on its sample.
GRADE_RULE_WORK = $(GRADE_WORK)/rule_bad
fault-grade-rule-bad: fault-list
	test -s $(GRADE_WORK)/run/faults_graded.json || { echo "fault-grade-rule-bad: no fault-grade run to compare with"; exit 1; }
	mkdir -p $(GRADE_RULE_WORK)
	! $(grade_env) $(PYTHON) scripts/fault_grade.py --faults $(GRADE_WORK)/faults.json --cases $(GRADE_CASES) \
	  --reasons $(GRADE_REASONS) --work $(GRADE_RULE_WORK) --report $(GRADE_RULE_WORK)/fault_grade.txt \
	  --jobs $(GRADE_JOBS) --netlist $(GRADE_NETLIST) $(GRADE_NETLIST_ARGS) \
	  --rule-faults-of $(GRADE_WORK)/run/faults_graded.json --no-unknown-rule > $(GRADE_RULE_WORK).log 2>&1
	grep -E "^(faults whose|  sample|  agreement|fault grade)" $(GRADE_RULE_WORK).log
	grep -q "^sample: the netlist agrees with the RTL on 0 of [1-9]" $(GRADE_RULE_WORK).log
	@echo "fault-grade-rule-bad: without the unknown-load rule the RTL and the netlist disagreed on every fault it acts on"
