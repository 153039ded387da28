# Formal checks

BUILD ?= build
FORMAL_BUILD = $(BUILD)/formal
MUTANT106_TASKS = apb abandon reach_write reach_commit

.PHONY: formal_mutant106

# Prove mutant 106 equal to the RTL under APB3. The abandon task must fail,
# and so must the reach tasks, which show that a completed write and a
# commit are reachable under the same master rules.
formal_mutant106:
	@echo "Generating mutant 106 from rtl/kvpf_apb.sv"
	@python3 tests/formal/apb_mutant106.py rtl/kvpf_apb.sv $(FORMAL_BUILD)/kvpf_apb_mutant106.sv
	@status=0; \
	for task in $(MUTANT106_TASKS); do \
	  log=$(FORMAL_BUILD)/mutant106_$$task.log; \
	  expected=$$(sed -n "s/^$$task: expect //p" tests/formal/apb_mutant106.sby | tr a-z A-Z); \
	  echo "Running $$task, expecting $$expected"; \
	  if FORMAL_BUILD=$(abspath $(FORMAL_BUILD)) sby -f -d $(FORMAL_BUILD)/mutant106_$$task \
	      tests/formal/apb_mutant106.sby $$task > $$log 2>&1; then \
	    verdict=ok; \
	  else \
	    verdict="NOT AS EXPECTED, see $$log"; \
	    status=1; \
	  fi; \
	  grep -E 'summary: (Elapsed clock|  failed)|ERROR' $$log | sed 's/^.*summary: */  /'; \
	  result=$$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' $$log); \
	  echo "  $$task: $${result:-ERROR}, $$verdict"; \
	done; \
	if [ $$status -eq 0 ]; then echo "Mutant 106: all tasks as expected"; else echo "Mutant 106: FAILED"; fi; \
	exit $$status
