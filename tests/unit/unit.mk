# Unit testbenches in Verilator (make -j4 unit)

unit_default_goal := $(.DEFAULT_GOAL)

UNIT_DIR = build/unit
UNIT_TIMEOUT ?= 600
UNIT_SOURCES := $(shell cat rtl/files.f macros/files.f tb/cells/files.f)

# One compile job each, so that make -j4 keeps to four cores
UNIT_VERILATOR = verilator --binary --timing --assert -j 1 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style

# Builds
UNIT_TOP_sova12 = sova_detector_tb
UNIT_TOP_sova16 = sova_detector_tb
UNIT_TOP_sova24 = sova_detector_tb
UNIT_TOP_ldpc = ldpc_decoder_tb
UNIT_TOP_fifo = smp_fifo_tb
UNIT_TOP_slot = slot_control_tb
UNIT_TOP_config = vmg_config_tb
UNIT_TOP_grade = grade_unit_tb
UNIT_TOP_scanmode = vmg_scan_mode_tb

UNIT_FLAGS_sova12 = -GWINDOW=12
UNIT_FLAGS_sova16 = -GWINDOW=16
UNIT_FLAGS_sova24 = -GWINDOW=24

# A failed build leaves no binary and is reported by the run that needs it, so the other benches still run. The
# binary is touched because the compiler leaves it alone when nothing changed.
$(UNIT_DIR)/%/obj/sim: $(UNIT_SOURCES) $(wildcard tests/unit/*.sv) tests/unit/unit.mk
	@mkdir -p $(@D)
	@echo "unit: building $*"
	@$(UNIT_VERILATOR) --top-module $(UNIT_TOP_$*) $(UNIT_FLAGS_$*) --Mdir $(@D) -o sim \
		$(UNIT_SOURCES) tests/unit/$(UNIT_TOP_$*).sv > $(UNIT_DIR)/$*/build.log 2>&1 && touch $@ || rm -f $@

# Reference vectors
$(UNIT_DIR)/sova%/vectors/settings.txt: tests/unit/sova_reference.py
	@rm -rf $(@D)
	@python3 $< --window $* --out $(@D) > $(UNIT_DIR)/sova$*/vectors.log 2>&1 || rm -rf $(@D)

$(UNIT_DIR)/ldpc/vectors/vectors.txt: tests/unit/ldpc_reference.py
	@rm -rf $(@D)
	@OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 python3 $< --out $(@D) > $(UNIT_DIR)/ldpc/vectors.log 2>&1 \
		|| rm -rf $(@D)

# Runs: name, build, plusargs and pass line
UNIT_BUILD_sova12 = sova12
UNIT_BUILD_sova16 = sova16
UNIT_BUILD_sova24 = sova24
UNIT_BUILD_ldpc = ldpc
UNIT_BUILD_fifo = fifo
UNIT_BUILD_fifo-reset-skew = fifo
UNIT_BUILD_fifo-stale-acknowledge = fifo
UNIT_BUILD_slot-workload = slot
UNIT_BUILD_slot-burst = slot
UNIT_BUILD_slot-hold = slot
UNIT_BUILD_slot-framing = slot
UNIT_BUILD_slot-lone = slot
UNIT_BUILD_slot-stalled-partial = slot
UNIT_BUILD_slot-double-framing = slot
UNIT_BUILD_slot-stopped-reset = slot
UNIT_BUILD_config = config
UNIT_BUILD_grade = grade
UNIT_BUILD_scan-mode = scanmode
UNIT_BUILD_scan-mode-high = scanmode

UNIT_ARGS_sova12 = +vectors=$(UNIT_DIR)/sova12/vectors
UNIT_ARGS_sova16 = +vectors=$(UNIT_DIR)/sova16/vectors
UNIT_ARGS_sova24 = +vectors=$(UNIT_DIR)/sova24/vectors
UNIT_ARGS_ldpc = +vectors=$(UNIT_DIR)/ldpc/vectors/vectors.txt +verilator+error+limit+20
UNIT_ARGS_fifo-reset-skew = +test=reset-skew
UNIT_ARGS_fifo-stale-acknowledge = +test=stale-acknowledge
UNIT_ARGS_slot-workload = +test=workload
UNIT_ARGS_slot-burst = +test=burst
UNIT_ARGS_slot-hold = +test=hold
UNIT_ARGS_slot-framing = +test=framing
UNIT_ARGS_slot-lone = +test=lone
UNIT_ARGS_slot-stalled-partial = +test=stalled-partial
UNIT_ARGS_slot-double-framing = +test=double-framing
UNIT_ARGS_slot-stopped-reset = +test=stopped-reset
UNIT_ARGS_scan-mode-high = +functional_high

UNIT_PASS_sova12 = PASS
UNIT_PASS_sova16 = PASS
UNIT_PASS_sova24 = PASS
UNIT_PASS_ldpc = PASS ldpc_decoder_tb
UNIT_PASS_fifo = PASS smp_fifo_tb
UNIT_PASS_fifo-reset-skew = PASS smp_fifo_tb reset-skew
UNIT_PASS_fifo-stale-acknowledge = PASS smp_fifo_tb stale-acknowledge
UNIT_PASS_slot-workload = PASS slot_control_tb workload
UNIT_PASS_slot-burst = PASS slot_control_tb burst
UNIT_PASS_slot-hold = PASS slot_control_tb hold
UNIT_PASS_slot-framing = PASS slot_control_tb framing
UNIT_PASS_slot-lone = PASS slot_control_tb lone
UNIT_PASS_slot-stalled-partial = PASS slot_control_tb stalled-partial
UNIT_PASS_slot-double-framing = PASS slot_control_tb double-framing
UNIT_PASS_slot-stopped-reset = PASS slot_control_tb stopped-reset
UNIT_PASS_config = vmg_config_tb PASS
UNIT_PASS_grade = grade_unit_tb PASS
UNIT_PASS_scan-mode = PASS vmg_scan_mode_tb
UNIT_PASS_scan-mode-high = PASS vmg_scan_mode_tb functional_high

UNIT_RUNS_sova = sova16 sova12 sova24
UNIT_RUNS_fifo = fifo fifo-reset-skew fifo-stale-acknowledge
UNIT_RUNS_slot = slot-workload slot-burst slot-hold slot-framing slot-lone slot-stalled-partial slot-double-framing \
	slot-stopped-reset
UNIT_RUNS = $(UNIT_RUNS_sova) ldpc $(UNIT_RUNS_fifo) $(UNIT_RUNS_slot) config grade scan-mode scan-mode-high

unit-run-sova12: $(UNIT_DIR)/sova12/obj/sim $(UNIT_DIR)/sova12/vectors/settings.txt
unit-run-sova16: $(UNIT_DIR)/sova16/obj/sim $(UNIT_DIR)/sova16/vectors/settings.txt
unit-run-sova24: $(UNIT_DIR)/sova24/obj/sim $(UNIT_DIR)/sova24/vectors/settings.txt
unit-run-ldpc: $(UNIT_DIR)/ldpc/obj/sim $(UNIT_DIR)/ldpc/vectors/vectors.txt
$(addprefix unit-run-,$(UNIT_RUNS_fifo)): $(UNIT_DIR)/fifo/obj/sim
$(addprefix unit-run-,$(UNIT_RUNS_slot)): $(UNIT_DIR)/slot/obj/sim
unit-run-config: $(UNIT_DIR)/config/obj/sim
unit-run-grade: $(UNIT_DIR)/grade/obj/sim
unit-run-scan-mode unit-run-scan-mode-high: $(UNIT_DIR)/scanmode/obj/sim

# A run passes only when the simulation ends by itself with exit status 0 and prints its pass line
$(addprefix unit-run-,$(UNIT_RUNS)): unit-run-%:
	@rm -f $(UNIT_DIR)/$*.result
	@start=$$(date +%s%N); \
	binary=$(UNIT_DIR)/$(UNIT_BUILD_$*)/obj/sim; \
	log=$(UNIT_DIR)/$*.log; \
	if [ ! -x $$binary ]; then \
		result="FAIL (no binary, see $(UNIT_DIR)/$(UNIT_BUILD_$*)/build.log)"; \
	else \
		timeout $(UNIT_TIMEOUT) $$binary $(UNIT_ARGS_$*) > $$log 2>&1; \
		status=$$?; \
		if [ $$status -eq 124 ]; then \
			result="FAIL (time-out after $(UNIT_TIMEOUT) s, see $$log)"; \
		elif [ $$status -ne 0 ]; then \
			result="FAIL (exit status $$status, see $$log)"; \
		elif ! grep -qxF '$(UNIT_PASS_$*)' $$log; then \
			result="FAIL (no pass line, see $$log)"; \
		else \
			result=PASS; \
		fi; \
	fi; \
	echo "$$result" > $(UNIT_DIR)/$*.result; \
	echo "unit-$*: $$result, $$(( ($$(date +%s%N) - start) / 1000000 )) ms"

# Summary line, and a failure if any run failed
define unit_summary
	@passed=0; \
	failed=0; \
	for run in $(2); do \
		if grep -qx PASS $(UNIT_DIR)/$$run.result 2>/dev/null; then \
			passed=$$((passed + 1)); \
		else \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "$(1): $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

.PHONY: unit unit-sova unit-ldpc unit-fifo unit-slot unit-config unit-grade unit-scan-mode \
	$(addprefix unit-run-,$(UNIT_RUNS))

unit: $(addprefix unit-run-,$(UNIT_RUNS))
	$(call unit_summary,unit,$(UNIT_RUNS))

unit-sova: $(addprefix unit-run-,$(UNIT_RUNS_sova))
	$(call unit_summary,unit-sova,$(UNIT_RUNS_sova))

unit-fifo: $(addprefix unit-run-,$(UNIT_RUNS_fifo))
	$(call unit_summary,unit-fifo,$(UNIT_RUNS_fifo))

unit-slot: $(addprefix unit-run-,$(UNIT_RUNS_slot))
	$(call unit_summary,unit-slot,$(UNIT_RUNS_slot))

unit-ldpc unit-config unit-grade unit-scan-mode: unit-%: unit-run-%
	$(call unit_summary,$@,$*)

# Keep the default goal of the including Makefile
.DEFAULT_GOAL := $(unit_default_goal)
