# Timed path ends of the flow's constraints and of the three sign-off modes, compared on the final layout with the
# slow-corner parasitics of the last sign-off run. One session a set of constraints, side by side, then the report.
MODE_PATHS_DIR = $(BUILD)/mode_paths
MODE_PATHS_LAYOUT ?= $(FINAL_DB)
MODE_PATHS_SPEF ?= $(SIGNOFF_OUT)/parasitics/SS.spef
MODE_PATHS_REASONS ?= scripts/mode_paths_reasons.txt
MODE_PATHS_SDC = flow:constraints/vmg_flow.sdc func:constraints/vmg_func.sdc shift:constraints/vmg_shift.sdc \
	capture:constraints/vmg_capture.sdc

.PHONY: mode-paths

mode-paths: scripts/report_mode_paths.tcl scripts/read_layout.tcl flow/kit_views.tcl $(HANDOFF_SEQUENTIAL_VIEWS)
	@mkdir -p $(MODE_PATHS_DIR)
	@rm -f $(MODE_PATHS_DIR)/*.ends
	@for entry in $(MODE_PATHS_SDC); do \
		session=$${entry%%:*}; \
		LAYOUT_DESIGN=$(MODE_PATHS_LAYOUT) PATHS_SESSION=$(MODE_PATHS_DIR)/$$session.ends PATHS_SDC=$${entry#*:} \
			PATHS_SPEF=$(MODE_PATHS_SPEF) SEQUENTIAL_DIR=$(HANDOFF_SEQUENTIAL) PLATFORM_DIR=$(PLATFORM_DIR) \
			$(LAYOUT) scripts/report_mode_paths.tcl > $(MODE_PATHS_DIR)/$$session.log 2>&1 & \
	done; \
	wait; \
	for entry in $(MODE_PATHS_SDC); do \
		session=$${entry%%:*}; \
		grep -E '^(FAIL|[0-9]+ timed ends)' $(MODE_PATHS_DIR)/$$session.log || tail -3 $(MODE_PATHS_DIR)/$$session.log; \
	done; \
	PATHS_DIR=$(MODE_PATHS_DIR) PATHS_REASONS=$(MODE_PATHS_REASONS) PLATFORM_DIR=$(PLATFORM_DIR) \
		$(LAYOUT) scripts/report_mode_paths.tcl > $(MODE_PATHS_DIR)/$@.log 2>&1; \
	status=$$?; \
	grep -v -E '^(OpenROAD|Features|This program|license|\[INFO)' $(MODE_PATHS_DIR)/$@.log | grep -E '^(timed in|[a-z+]+ +(setup|hold) |FAIL|PASS)'; \
	line=$$(grep -E '^(PASS|FAIL) ' $(MODE_PATHS_DIR)/$@.log | tail -1); \
	[ $$status -eq 0 ] && [ "$${line%% *}" = PASS ]
