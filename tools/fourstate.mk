# Four-state simulation of vmg_top in Poppy (make fourstate)

fourstate_default_goal := $(.DEFAULT_GOAL)

FOURSTATE_DIR = build/fourstate
FOURSTATE_RTL ?= rtl/files.f
FOURSTATE_SEED ?= 1
FOURSTATE_TIMEOUT ?= 120

FOURSTATE_SIM = poppy sim --threads 1 --build-threads 4 --timescale 1ps/1ps --seed $(FOURSTATE_SEED)

.PHONY: fourstate

# Passes only on exit status 0 and the pass line, so a crash, a time-out or a failed assertion fails it
fourstate:
	@mkdir -p $(FOURSTATE_DIR)
	@start=$$(date +%s%N); \
	log=$(FOURSTATE_DIR)/fourstate.log; \
	timeout $(FOURSTATE_TIMEOUT) $(FOURSTATE_SIM) -f $(FOURSTATE_RTL) -f macros/files.f -f tb/cells/files.f \
		tests/fourstate/vmg_fourstate_tb.sv --top vmg_fourstate_tb > $$log 2>&1; \
	status=$$?; \
	if [ $$status -eq 124 ]; then \
		result="FAIL (time-out after $(FOURSTATE_TIMEOUT) s, see $$log)"; \
	elif [ $$status -ne 0 ]; then \
		result="FAIL (exit status $$status, see $$log)"; \
	elif ! grep -qxF 'PASS vmg_fourstate_tb' $$log; then \
		result="FAIL (no pass line, see $$log)"; \
	else \
		result=PASS; \
	fi; \
	grep -E '^(UNKNOWN|ERROR|[0-9]+ core cycles)' $$log | head -20; \
	echo "fourstate: $$result, $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	[ "$$result" = PASS ]

# Keep the default goal of the including Makefile
.DEFAULT_GOAL := $(fourstate_default_goal)
