# Simulator for the top-level testbench: $(call NETLIST_BENCH_BUILD,folder,sources) builds it on a netlist or on the
# RTL, and $(call NETLIST_BENCH_RUN,folder) followed by the run's plusargs runs it

NETLIST_BENCH_BUILD = poppy verilate --binary -j 4 --timing --x-assign unique --x-initial unique --timescale 1ns/1ps \
	-Wno-fatal -Wno-lint -Wno-style --top-module vmg_tb -Mdir $(1) $(2)
NETLIST_BENCH_RUN = $(1)/Vvmg_tb +verilator+rand+reset+2 +verilator+seed+1
# $(call NETLIST_BENCH_SEED_RUN,folder,seed) runs it from the random power-up state that the seed gives
NETLIST_BENCH_SEED_RUN = $(1)/Vvmg_tb +verilator+rand+reset+2 +verilator+seed+$(2)

# Every run of design.json on the RTL at each core period of BENCH_PERIODS (make bench-period): the grade's own
# period and release 1.4's. A run passes only with exit status 0 and the line BENCH PASS, and the workload run must
# print the goal's figure as well.
BENCH_PERIODS ?= 1.0 1.111
BENCH_PERIOD ?= 1.0
BENCH_PERIOD_DESIGN ?= design.json
BENCH_PERIOD_FIGURE ?= FIGURE cycles_per_pair 2048
BENCH_PERIOD_DIR ?= build/bench_period/$(BENCH_PERIOD)
BENCH_PERIOD_TIMEOUT ?= 600
BENCH_PERIOD_JOBS ?= 4

.PHONY: bench-period bench-period-one

bench-period:
	@failed=""; \
	for period in $(BENCH_PERIODS); do \
		$(MAKE) --no-print-directory bench-period-one BENCH_PERIOD=$$period || failed="$$failed $$period"; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-period: FAIL at +period_ns=$${failed# }"; exit 1; fi; \
	echo "bench-period: PASS at every period ($(BENCH_PERIODS) ns)"

bench-period-one:
	@rm -rf $(BENCH_PERIOD_DIR)
	@mkdir -p $(BENCH_PERIOD_DIR)/logs
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(BENCH_PERIOD_DESIGN)"))["bench"]["plusargs"]))' \
		> $(BENCH_PERIOD_DIR)/runs.txt 2> $(BENCH_PERIOD_DIR)/runs.log && test -s $(BENCH_PERIOD_DIR)/runs.txt \
		|| { cat $(BENCH_PERIOD_DIR)/runs.log; echo "bench-period: FAIL (no runs read from $(BENCH_PERIOD_DESIGN))"; exit 1; }
	@start=$$(date +%s); \
	$(call NETLIST_BENCH_BUILD,$(BENCH_PERIOD_DIR)/sim,-f tb/files.f) > $(BENCH_PERIOD_DIR)/build.log 2>&1 \
		|| { tail -20 $(BENCH_PERIOD_DIR)/build.log; echo "bench-period: FAIL (build, see $(BENCH_PERIOD_DIR)/build.log)"; \
		exit 1; }; \
	echo "bench-period: built the testbench on the RTL in $$(( $$(date +%s) - start )) s, running at +period_ns=$(BENCH_PERIOD)"
	@tr -d '\r' < $(BENCH_PERIOD_DIR)/runs.txt | xargs -d '\n' -P $(BENCH_PERIOD_JOBS) -I RUN sh -c ' \
		name=$$(echo "RUN" | sed "s/^+//; s/ +/,/g"); \
		log=$(BENCH_PERIOD_DIR)/logs/$$name.log; \
		start=$$(date +%s); \
		timeout $(BENCH_PERIOD_TIMEOUT) $(call NETLIST_BENCH_RUN,$(BENCH_PERIOD_DIR)/sim) RUN +period_ns=$(BENCH_PERIOD) \
			> $$log 2>&1; \
		status=$$?; \
		if [ $$status -eq 124 ]; then \
			result="FAIL (time-out after $(BENCH_PERIOD_TIMEOUT) s, see $$log)"; \
		elif [ $$status -ne 0 ]; then \
			result="FAIL (exit status $$status, see $$log)"; \
		elif grep -q "BENCH FAIL" $$log || ! grep -qxF "BENCH PASS" $$log; then \
			result="FAIL (no BENCH PASS line: $$(grep -m1 -E "^ERROR|BENCH FAIL" $$log | cut -c1-120))"; \
		else \
			result=PASS; \
		fi; \
		echo "$$name: $$result, $$(( $$(date +%s) - start )) s" > $(BENCH_PERIOD_DIR)/logs/$$name.result'
	@passed=0; \
	failed=0; \
	while read -r run; do \
		name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g'); \
		line=$$(cat $(BENCH_PERIOD_DIR)/logs/$$name.result 2>/dev/null || echo "$$name: FAIL (did not run)"); \
		echo "bench-period: $$line"; \
		case "$$line" in \
			"$$name: PASS,"*) passed=$$((passed + 1));; \
			*) failed=$$((failed + 1));; \
		esac; \
	done < $(BENCH_PERIOD_DIR)/runs.txt; \
	figure=$$(grep -h '^FIGURE cycles_per_pair' $(BENCH_PERIOD_DIR)/logs/test=workload.log 2>/dev/null | head -1); \
	if ! grep -qx '+test=workload' $(BENCH_PERIOD_DIR)/runs.txt; then \
		figure_result="FAIL ($(BENCH_PERIOD_DESIGN) has no +test=workload run)"; \
	elif [ "$$figure" != "$(BENCH_PERIOD_FIGURE)" ]; then \
		figure_result="FAIL ($${figure:-no figure} where $(BENCH_PERIOD_FIGURE) is due)"; \
	else \
		figure_result="PASS ($$figure)"; \
	fi; \
	echo "bench-period: workload figure $$figure_result"; \
	if [ $$failed -eq 0 ] && [ "$${figure_result%% *}" = PASS ]; then result=PASS; else result=FAIL; fi; \
	echo "bench-period: $$result, $$passed of $$((passed + failed)) runs passed at +period_ns=$(BENCH_PERIOD)"; \
	[ $$result = PASS ]
