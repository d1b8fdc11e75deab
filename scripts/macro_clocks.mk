# Macro clock pins behind their own gates, clocked in exactly their accesses on the workload run (make
# macro-clocks), and the accesses per slot on the RTL (make macro-clock-count)

MACRO_CLOCKS_DIR = $(BUILD)/macro_clocks
MACRO_CLOCKS_NETLIST ?= $(POWER_NETLIST)
MACRO_CLOCKS_LOG ?= $(POWER_DIR)/workload.log
MACRO_CLOCKS_EXCEPTIONS ?= scripts/macro_clock_exceptions.txt
MACRO_CLOCKS_PINS ?= 26
MACRO_CLOCKS_TIMEOUT ?= 600

.PHONY: macro-clocks macro-clock-count

# The log is the workload run's, so a stale or missing one runs it again
macro-clocks: $(POWER_WORKLOAD) scripts/check_macro_clocks.py scripts/check_clock_gating.py $(MACRO_CLOCKS_EXCEPTIONS)
	@mkdir -p $(MACRO_CLOCKS_DIR)
	@$(PYTHON) scripts/check_macro_clocks.py check --netlist $(MACRO_CLOCKS_NETLIST) --log $(MACRO_CLOCKS_LOG) \
		--exceptions $(MACRO_CLOCKS_EXCEPTIONS) --pins $(MACRO_CLOCKS_PINS) > $(MACRO_CLOCKS_DIR)/macro_clocks.rpt 2>&1; \
	status=$$?; \
	sed -n '/^pin /,$$p' $(MACRO_CLOCKS_DIR)/macro_clocks.rpt | grep -v -E '^(PASS|FAIL) '; \
	line=$$(grep -E '^(PASS|FAIL) ' $(MACRO_CLOCKS_DIR)/macro_clocks.rpt | tail -1); \
	if [ -z "$$line" ]; then \
		tail -5 $(MACRO_CLOCKS_DIR)/macro_clocks.rpt; \
		line="FAIL (no result, see $(MACRO_CLOCKS_DIR)/macro_clocks.rpt)"; \
	fi; \
	echo "macro-clocks: $$line on $(MACRO_CLOCKS_NETLIST)"; \
	[ $$status -eq 0 ] && [ "$${line%% *}" = PASS ]

# The workload run on the RTL at 1.0 ns with the monitors bound in
macro-clock-count: tests/power/vmg_macro_clock_monitor.sv scripts/check_macro_clocks.py $(MACRO_CLOCKS_EXCEPTIONS)
	@rm -rf $(MACRO_CLOCKS_DIR)/rtl_sim $(MACRO_CLOCKS_DIR)/rtl_count.rpt
	@mkdir -p $(MACRO_CLOCKS_DIR)
	@start=$$(date +%s); \
	$(call NETLIST_BENCH_BUILD,$(MACRO_CLOCKS_DIR)/rtl_sim,-f tb/files.f tests/power/vmg_macro_clock_monitor.sv) \
		> $(MACRO_CLOCKS_DIR)/rtl_build.log 2>&1 \
		|| { tail -20 $(MACRO_CLOCKS_DIR)/rtl_build.log; \
		echo "macro-clock-count: FAIL (build, see $(MACRO_CLOCKS_DIR)/rtl_build.log)"; exit 1; }; \
	echo "macro-clock-count: built the testbench on the RTL in $$(( $$(date +%s) - start )) s"
	@log=$(MACRO_CLOCKS_DIR)/rtl_workload.log; \
	timeout $(MACRO_CLOCKS_TIMEOUT) $(call NETLIST_BENCH_RUN,$(MACRO_CLOCKS_DIR)/rtl_sim) +test=workload +period_ns=1.0 \
		> $$log 2>&1; \
	status=$$?; \
	if [ $$status -eq 124 ]; then \
		echo "macro-clock-count: FAIL (time-out after $(MACRO_CLOCKS_TIMEOUT) s, see $$log)"; \
		exit 1; \
	elif [ $$status -ne 0 ]; then \
		echo "macro-clock-count: FAIL (exit status $$status, see $$log)"; \
		exit 1; \
	fi; \
	$(PYTHON) scripts/check_macro_clocks.py count --log $$log --exceptions $(MACRO_CLOCKS_EXCEPTIONS) \
		--pins $(MACRO_CLOCKS_PINS) --output $(MACRO_CLOCKS_DIR)/rtl_count.rpt.tmp > $(MACRO_CLOCKS_DIR)/rtl_count.log 2>&1; \
	status=$$?; \
	line=$$(grep -E '^(PASS|FAIL) ' $(MACRO_CLOCKS_DIR)/rtl_count.log | tail -1); \
	if [ -z "$$line" ]; then \
		tail -5 $(MACRO_CLOCKS_DIR)/rtl_count.log; \
		line="FAIL (no result, see $(MACRO_CLOCKS_DIR)/rtl_count.log)"; \
	fi; \
	cat $(MACRO_CLOCKS_DIR)/rtl_count.rpt.tmp 2>/dev/null | grep -v -E '^(PASS|FAIL) '; \
	echo "macro-clock-count: $$line"; \
	[ $$status -eq 0 ] && [ "$${line%% *}" = PASS ] || exit 1; \
	mv $(MACRO_CLOCKS_DIR)/rtl_count.rpt.tmp $(MACRO_CLOCKS_DIR)/rtl_count.rpt
