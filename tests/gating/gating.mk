# Clock gates held open and held closed, one at a time, under the top-level testbench (make gate-mutants)

gating_default_goal := $(.DEFAULT_GOAL)

GATING_DIR = build/gating
GATING_JOBS ?= 4
BENCH_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

.PHONY: gate-mutants

# Every run passes with no mutant, and each gate held open or closed fails some run, unless
# tests/gating/equivalent.txt lists it with the reason why no output can show it. Every mutant of
# tests/gating/extra_mutants.txt must fail some run.
gate-mutants:
	@rm -rf $(GATING_DIR)
	@mkdir -p $(GATING_DIR)
	@$(PYTHON) tests/gating/make_mutants.py --files $(FILE_LIST) --extra tests/gating/extra_mutants.txt \
		--out $(GATING_DIR)/copy
	@$(call GATE_MUTANT_BUILD,$(GATING_DIR)/obj,-f $(GATING_DIR)/copy/files.f -f macros/files.f -f tb/cells/files.f \
		$(BENCH_FILES)) > $(GATING_DIR)/build.log 2>&1 \
		|| { tail -20 $(GATING_DIR)/build.log; echo "gate-mutants: FAIL the testbench did not build"; false; }
	@$(PYTHON) tests/gating/run_mutants.py --sim $(GATING_DIR)/obj/sim --gates $(GATING_DIR)/copy/gates.tsv \
		--extra $(GATING_DIR)/copy/extra.tsv --equivalent tests/gating/equivalent.txt --bounds tests/gating/activity.txt \
		--jobs $(GATING_JOBS) > $(GATING_DIR)/mutants.rpt 2>&1; \
	status=$$?; \
	cat $(GATING_DIR)/mutants.rpt; \
	[ $$status -eq 0 ]

# Keep the default goal of the including Makefile
.DEFAULT_GOAL := $(gating_default_goal)
