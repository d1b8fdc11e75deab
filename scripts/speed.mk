# Timing of a final layout by class of path (make speed-look): setup at SS and hold at FF on the parasitics that
# sign-off extracted, with the sign-off constraints unless SPEED_SDC names others. Figures only; nothing here is a
# sign-off check.

SPEED_DIR ?= $(BUILD)/speed_look
SPEED_DEF ?= $(LAYOUT_DIR)/vmg_final.def
SPEED_NETLIST ?= $(RESULTS)/6_final.v
SPEED_PARASITICS ?= $(BUILD)/signoff/$(LEVEL)/parasitics
SPEED_SDC ?= constraints/vmg_func.sdc
SPEED_CORNERS ?= SS FF

.PHONY: speed-look

# The layout files are not prerequisites, so that a missing one gives the script's FAIL line. Setup is timed at SS
# and hold at FF, each corner in a session of its own as in sign-off. The full path reports stay in the logs.
speed-look: scripts/report_speed_look.tcl scripts/inputs.tcl flow/kit_views.tcl flow/skew_schedule.tcl $(SPEED_SDC) \
		constraints/vmg_ports.sdc constraints/vmg_crossings.sdc
	@mkdir -p $(SPEED_DIR)
	@failed=0; \
	for corner in $(SPEED_CORNERS); do \
		log=$(SPEED_DIR)/look_$$corner.log; \
		LOOK_NETLIST=$(SPEED_NETLIST) LOOK_DEF=$(SPEED_DEF) LOOK_SPEF=$(SPEED_PARASITICS)/$$corner.spef \
			LOOK_SDC=$(SPEED_SDC) LOOK_CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) \
			$(LAYOUT) scripts/report_speed_look.tcl > $$log 2>&1; \
		status=$$?; \
		awk '/^(setup|hold) at /{show=1} /^(== |RESULT |FAIL )/{show=0} show' $$log; \
		line=$$(grep -E '^(RESULT|FAIL) speed look' $$log | tail -1); \
		[ -n "$$line" ] || line="FAIL speed look at $$corner (no result, see $$log)"; \
		echo "$$line"; \
		echo; \
		[ $$status -eq 0 ] && [ "$${line%% *}" = RESULT ] || failed=$$((failed + 1)); \
	done; \
	echo "speed-look: $$([ $$failed -eq 0 ] && echo "done, paths in $(SPEED_DIR)" || \
		echo "FAIL, $$failed of $(words $(SPEED_CORNERS)) runs failed")"; \
	[ $$failed -eq 0 ]
