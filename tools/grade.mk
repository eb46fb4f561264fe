# Fault grade of the functional patterns after BIST in Poppy
#
# make fault-list | fault-grade | fault-grade-bad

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

.PHONY: fault-list fault-grade fault-grade-bad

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
