# Scan shift through every chain, hold-buffer share and SLVT share of a layout, hold buffers by class, and
# registers behind clock gates

checks_default_goal := $(.DEFAULT_GOAL)

include tools/scan.mk

PYTHON ?= python3
SCAN_DIR = $(BUILD)/scan
SCAN_TIMEOUT ?= 110

# Layout under test. The defaults are the placed design, and the routed netlist and DEF replace them once they exist.
SCAN_DATABASE ?= $(RESULTS)/3_place.odb
SCAN_NETLIST ?= $(SCAN_DIR)/vmg_placed.v
CHECK_LAYOUT ?= $(RESULTS)/3_place.odb

# Chain description that the run holds the netlist to. The netlist of the hand-off's layout (HANDOFF_SCAN_NETLIST)
# is held to the hand-off description, and any other netlist to a description traced from it here.
SCAN_TRACED = $(SCAN_DIR)/$(basename $(notdir $(SCAN_NETLIST)))_chains.txt
SCAN_CHAINS ?= $(if $(filter $(SCAN_DIR)/$(HANDOFF_SCAN_NETLIST),$(SCAN_NETLIST)),$(HANDOFF_DIR)/vmg_scan_chains.txt,$(SCAN_TRACED))

.PHONY: scan-shift hold-share slvt-share hold-classes clock-gating

$(SCAN_DIR)/vmg_placed.v: $(SCAN_DATABASE) tests/scan/netlist.tcl
	@mkdir -p $(SCAN_DIR)
	ODB=$< NETLIST=$@ $(LAYOUT) tests/scan/netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 \
		|| (tail $(SCAN_DIR)/netlist.log; rm -f $@; false)
	test -s $@

$(SCAN_TRACED): $(SCAN_NETLIST) tests/scan/scan_chains.py tests/scan/liberty_models.py constraints/vmg_shift.sdc \
		constraints/vmg_capture.sdc
	@mkdir -p $(@D)
	rm -f $@
	$(PYTHON) tests/scan/scan_chains.py trace --netlist $< --liberty-dir $(PLATFORM_DIR)/lib/NLDM --output $@ \
		--spare-prefix $(SPARE_PREFIX) --shift-sdc constraints/vmg_shift.sdc --capture-sdc constraints/vmg_capture.sdc

# Cell models and the testbench header are written again on every run, so that they always match the netlist and
# the description given. The header is written from the description alone, and the simulation reads every flop and
# latch that it lists.
scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS) tests/scan/vmg_scan_tb.sv tests/scan/liberty_models.py \
		tests/scan/scan_chains.py
	@mkdir -p $(SCAN_DIR)
	@rm -f $(SCAN_DIR)/cells.v $(SCAN_DIR)/chains.svh $(SCAN_DIR)/scan_shift.log
	@start=$$(date +%s); \
	log=$(SCAN_DIR)/scan_shift.log; \
	if ! $(PYTHON) tests/scan/liberty_models.py --netlist $(SCAN_NETLIST) --liberty-dir $(PLATFORM_DIR)/lib/NLDM \
			--macros $(basename $(notdir $(shell cat macros/files.f))) --output $(SCAN_DIR)/cells.v; then \
		result="FAIL (no cell models)"; \
	elif ! $(PYTHON) tests/scan/scan_chains.py header --chains $(SCAN_CHAINS) \
			--liberty-dir $(PLATFORM_DIR)/lib/NLDM --output $(SCAN_DIR)/chains.svh; then \
		result="FAIL (chain description $(SCAN_CHAINS) not valid)"; \
	else \
		timeout $(SCAN_TIMEOUT) $(call SCAN_SIMULATION,$(SCAN_DIR),$(shell cat macros/files.f) $(SCAN_DIR)/cells.v \
			$(SCAN_NETLIST) tests/scan/vmg_scan_tb.sv,vmg_scan_tb) > $$log 2>&1; \
		status=$$?; \
		grep -E '^(chain|FAIL)' $$log; \
		if [ $$status -eq 124 ]; then \
			result="FAIL (time-out after $(SCAN_TIMEOUT) s, see $$log)"; \
		elif [ $$status -ne 0 ]; then \
			result="FAIL (exit status $$status, see $$log)"; \
		elif ! grep -qxF 'PASS vmg_scan_tb' $$log; then \
			result="FAIL (no pass line, see $$log)"; \
		else \
			result=PASS; \
		fi; \
	fi; \
	echo "scan-shift: $$result on $(SCAN_NETLIST) with $(SCAN_CHAINS), $$(( $$(date +%s) - start )) s"; \
	[ "$$result" = PASS ]

# Each script prints one PASS or FAIL line. A missing line counts as a failure.
hold-share slvt-share: check_script = $(if $(filter hold-share,$@),report_hold_buffers,report_slvt_share)
hold-share slvt-share: $(CHECK_LAYOUT) scripts/report_hold_buffers.tcl scripts/report_slvt_share.tcl
	@mkdir -p $(SCAN_DIR)
	@LAYOUT_DESIGN=$(CHECK_LAYOUT) PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT) scripts/$(check_script).tcl \
		> $(SCAN_DIR)/$@.log 2>&1; \
	status=$$?; \
	line=$$(grep -E '^(PASS|FAIL) ' $(SCAN_DIR)/$@.log | tail -1); \
	if [ -z "$$line" ]; then \
		tail -5 $(SCAN_DIR)/$@.log; \
		line="FAIL (no result, see $(SCAN_DIR)/$@.log)"; \
	fi; \
	echo "$@: $$line on $(CHECK_LAYOUT)"; \
	[ $$status -eq 0 ] && [ "$${line%% *}" = PASS ]

# Hold buffers by class of path. With HOLD_SPEF, the parasitics of the same layout, each class also gets its worst
# hold slack at the fast corner in the mode of HOLD_SDC. The buffers that this mode leaves untimed are split with
# a session in shift mode, one in capture mode and one under the flow's own constraints, each at the fast corner
# alone; the three sessions run side by side.
HOLD_CLASSES_DIR = $(BUILD)/hold_classes
HOLD_SPEF ?=
HOLD_SDC ?= constraints/vmg_func.sdc
HOLD_SHIFT_SDC ?= constraints/vmg_shift.sdc
HOLD_SHIFT_SPEF ?= $(HOLD_SPEF)
HOLD_CAPTURE_SDC ?= constraints/vmg_capture.sdc
HOLD_FLOW_SDC ?= constraints/vmg_flow.sdc
HOLD_UNTIMED ?=
# Release 1.3's 150.3 um2 of hold buffers plus 5%
HOLD_AREA_LIMIT ?= 157.8

# $(1) session, $(2) constraints, $(3) parasitics. A session that fails leaves no timing file, so the report fails.
hold_session = LAYOUT_DESIGN=$(CHECK_LAYOUT) HOLD_SDC=$(2) HOLD_SPEF=$(3) HOLD_SESSION=$(HOLD_CLASSES_DIR)/$(1).timing \
		PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT) scripts/report_hold_classes.tcl > $(HOLD_CLASSES_DIR)/$(1).log 2>&1 \
		|| sed -n 's/^FAIL /$(1) session: FAIL /p' $(HOLD_CLASSES_DIR)/$(1).log | grep . \
		|| tail -5 $(HOLD_CLASSES_DIR)/$(1).log

hold-classes: $(CHECK_LAYOUT) scripts/report_hold_classes.tcl scripts/read_layout.tcl flow/kit_views.tcl \
		flow/skew_schedule.tcl
	@mkdir -p $(HOLD_CLASSES_DIR)
	@rm -f $(HOLD_CLASSES_DIR)/shift.timing $(HOLD_CLASSES_DIR)/capture.timing $(HOLD_CLASSES_DIR)/flow.timing
	@{ $(call hold_session,shift,$(HOLD_SHIFT_SDC),$(HOLD_SHIFT_SPEF)); } & \
	{ $(call hold_session,capture,$(HOLD_CAPTURE_SDC),$(HOLD_SHIFT_SPEF)); } & \
	{ $(call hold_session,flow,$(HOLD_FLOW_SDC),$(HOLD_SPEF)); } & \
	wait; \
	LAYOUT_DESIGN=$(CHECK_LAYOUT) HOLD_SPEF=$(HOLD_SPEF) HOLD_SDC=$(HOLD_SDC) HOLD_UNTIMED=$(HOLD_UNTIMED) \
		HOLD_SHIFT_TIMING=$(HOLD_CLASSES_DIR)/shift.timing HOLD_CAPTURE_TIMING=$(HOLD_CLASSES_DIR)/capture.timing \
		HOLD_FLOW_TIMING=$(HOLD_CLASSES_DIR)/flow.timing \
		HOLD_AREA_LIMIT=$(HOLD_AREA_LIMIT) PLATFORM_DIR=$(PLATFORM_DIR) \
		$(LAYOUT) scripts/report_hold_classes.tcl > $(HOLD_CLASSES_DIR)/$@.log 2>&1; \
	status=$$?; \
	sed -n '/^class /,/^total /p' $(HOLD_CLASSES_DIR)/$@.log; \
	grep -E '^(hold slack|hold checks|untimed|shift mode|capture mode|no sign-off mode|scan_en tree|hold buffer area)[ :]' \
		$(HOLD_CLASSES_DIR)/$@.log; \
	line=$$(grep -E '^(PASS|FAIL) ' $(HOLD_CLASSES_DIR)/$@.log | tail -1); \
	if [ -z "$$line" ]; then \
		tail -5 $(HOLD_CLASSES_DIR)/$@.log; \
		line="FAIL (no result, see $(HOLD_CLASSES_DIR)/$@.log)"; \
	fi; \
	echo "$@: $$line on $(CHECK_LAYOUT)"; \
	[ $$status -eq 0 ] && [ "$${line%% *}" = PASS ]

# Registers behind clock gates by unit, and banks of 8 bits or more with a load enable on an ungated clock. The
# netlist is not a prerequisite, so that a missing one gives the script's FAIL line.
CHECKS_DIR = $(BUILD)/checks
GATING_NETLIST ?= $(BUILD)/signoff/$(LEVEL)/layout/final.v
GATING_EXCEPTIONS ?= scripts/clock_gating_exceptions.txt

clock-gating: scripts/check_clock_gating.py $(GATING_EXCEPTIONS)
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/check_clock_gating.py --netlist $(GATING_NETLIST) --exceptions $(GATING_EXCEPTIONS) \
		--spare-prefix $(SPARE_PREFIX) > $(CHECKS_DIR)/clock_gating.rpt 2>&1; \
	status=$$?; \
	sed -n '/^unit /,/^total /p' $(CHECKS_DIR)/clock_gating.rpt; \
	line=$$(grep -E '^clock-gating: (PASS|FAIL) ' $(CHECKS_DIR)/clock_gating.rpt | tail -1); \
	if [ -z "$$line" ]; then \
		tail -5 $(CHECKS_DIR)/clock_gating.rpt; \
		line="clock-gating: FAIL (no result, see $(CHECKS_DIR)/clock_gating.rpt)"; \
	fi; \
	echo "$$line on $(GATING_NETLIST)"; \
	[ $$status -eq 0 ] && [ "$${line#clock-gating: PASS}" != "$$line" ]

# Clock gates of a layout: each within GATE_MARGIN_UM of the registers it drives, and its enable's slack at the slow
# and fast corners on extracted wires
GATE_MARGIN_UM ?= 10

.PHONY: clock-gates

clock-gates: $(CHECK_LAYOUT) scripts/report_clock_gates.tcl flow/timing_session.tcl flow/kit_views.tcl \
		flow/extract_wires.tcl constraints/vmg_flow.sdc
	@mkdir -p $(CHECKS_DIR)
	@ODB=$(CHECK_LAYOUT) SDC=constraints/vmg_flow.sdc GATE_MARGIN_UM=$(GATE_MARGIN_UM) PLATFORM_DIR=$(PLATFORM_DIR) \
		$(LAYOUT) scripts/report_clock_gates.tcl > $(CHECKS_DIR)/clock_gates.rpt 2>&1; \
	status=$$?; \
	grep -E '^[0-9]+ gates: ' $(CHECKS_DIR)/clock_gates.rpt; \
	line=$$(grep -E '^(PASS|FAIL) clock gates' $(CHECKS_DIR)/clock_gates.rpt | tail -1); \
	if [ -z "$$line" ]; then \
		tail -5 $(CHECKS_DIR)/clock_gates.rpt; \
		line="FAIL clock gates (no result, see $(CHECKS_DIR)/clock_gates.rpt)"; \
	fi; \
	echo "$$line on $(CHECK_LAYOUT)"; \
	[ $$status -eq 0 ] && [ "$${line%% *}" = PASS ]

# Clock root multiplexers of a netlist: each clock port reaches its root's AO22x2 LVT through buffers alone, with
# the select's complement from the LVT inverter
CLOCK_ROOTS_NETLIST ?= $(SCAN_DIR)/vmg_final.v
CLOCK_ROOTS_FAULT_DIR = $(CHECKS_DIR)/clock_roots_fault

.PHONY: clock-roots clock-roots-fault

clock-roots: $(CLOCK_ROOTS_NETLIST) scripts/check_clock_roots.py tests/scan/liberty_models.py
	@mkdir -p $(CHECKS_DIR)
	@$(call clock_roots_check,$(CLOCK_ROOTS_NETLIST),$(CHECKS_DIR)/clock_roots.rpt); \
	echo "clock-roots: $$line"; \
	[ $$status -eq 0 ] && [ "$${line%% *}" = PASS ]

# The check must fail on two faulty netlists: one synthesized from a behavioural multiplexer, where synthesis
# chooses the cell, and a copy of the synthesis netlist with one macro clocked from the port ahead of the root
clock-roots-fault: $(NETLIST) scripts/check_clock_roots.py tests/clock_roots/vmg_clock_mux.sv \
		tests/clock_roots/bypass_macro_clock.py
	@rm -rf $(CLOCK_ROOTS_FAULT_DIR)
	@mkdir -p $(CLOCK_ROOTS_FAULT_DIR)
	@sed 's|^rtl/vmg_clock_mux.sv$$|tests/clock_roots/vmg_clock_mux.sv|' $(FILE_LIST) > $(CLOCK_ROOTS_FAULT_DIR)/files.f
	@grep -qx tests/clock_roots/vmg_clock_mux.sv $(CLOCK_ROOTS_FAULT_DIR)/files.f \
		|| { echo "clock-roots-fault: FAIL ($(FILE_LIST) no longer lists rtl/vmg_clock_mux.sv)"; false; }
	@$(SYNTHESIS) $(CLOCK_ROOTS_FAULT_DIR)/files.f $(CLOCK_ROOTS_FAULT_DIR) > $(CLOCK_ROOTS_FAULT_DIR)/synth.log 2>&1 \
		|| { tail -5 $(CLOCK_ROOTS_FAULT_DIR)/synth.log; echo "clock-roots-fault: FAIL (no netlist)"; false; }
	@$(PYTHON) tests/clock_roots/bypass_macro_clock.py --netlist $(NETLIST) \
		--output $(CLOCK_ROOTS_FAULT_DIR)/bypass.v || { echo "clock-roots-fault: FAIL (no bypass copy)"; false; }
	@missed=0; \
	for case in vmg_synth bypass; do \
		$(call clock_roots_check,$(CLOCK_ROOTS_FAULT_DIR)/$$case.v,$(CLOCK_ROOTS_FAULT_DIR)/$$case.rpt); \
		grep '^fault: ' $(CLOCK_ROOTS_FAULT_DIR)/$$case.rpt | head -2; \
		if [ $$status -eq 1 ] && [ "$${line%% *}" = FAIL ]; then \
			echo "clock-roots-fault: $$case failed as it must"; \
		else \
			echo "clock-roots-fault: $$case gave '$$line', exit status $$status"; missed=$$((missed + 1)); \
		fi; \
	done; \
	[ $$missed -eq 0 ] && echo "clock-roots-fault: PASS (the check failed on both faulty netlists)"; \
	[ $$missed -eq 0 ]

# $(1) netlist, $(2) report. It leaves the exit status and the result line in status and line.
clock_roots_check = $(PYTHON) scripts/check_clock_roots.py --netlist $(1) --liberty-dir $(PLATFORM_DIR)/lib/NLDM \
		--macros $(basename $(notdir $(shell cat macros/files.f))) > $(2) 2>&1; \
	status=$$?; \
	line=$$(grep -E '^(PASS|FAIL) clock roots' $(2) | tail -1); \
	if [ -z "$$line" ]; then \
		tail -5 $(2); \
		line="FAIL clock roots (no result, see $(2))"; \
	fi

# Masks of the final layout against those of another build, such as the release before (MASK_BASE: that build's
# layout folder). The Python with the layout viewer's module is PYTHON_EXE where the machine sets it.
MASK_BASE ?=
MASK_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: mask-compare

mask-compare: $(LAYOUT_DIR)/vmg_final.gds $(LAYOUT_DIR)/vmg_final.def scripts/compare_masks.py
	@test -n "$(MASK_BASE)" || { echo "mask-compare: set MASK_BASE to the layout folder of the build to compare with"; false; }
	@mkdir -p $(CHECKS_DIR)
	$(MASK_PYTHON) scripts/compare_masks.py --base-gds $(MASK_BASE)/vmg_final.gds --gds $(LAYOUT_DIR)/vmg_final.gds \
		--base-def $(MASK_BASE)/vmg_final.def --def $(LAYOUT_DIR)/vmg_final.def > $(CHECKS_DIR)/mask_compare.log 2>&1; \
	status=$$?; \
	grep -E '^(DEF|FAIL|PASS)' $(CHECKS_DIR)/mask_compare.log || tail -3 $(CHECKS_DIR)/mask_compare.log; \
	[ $$status -eq 0 ]

# Keep the default goal of the including Makefile
.DEFAULT_GOAL := $(checks_default_goal)

