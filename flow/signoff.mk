# Sign-off of the final layout (make signoff)

FINAL_TARGETS ?= finish
FINAL_DB ?= $(RESULTS)/6_final.odb
FINAL_DEF = $(LAYOUT_DIR)/vmg_final.def
SIGNOFF_OUT = build/signoff/vmg
SIGNOFF_LOGS = build/signoff/vmg_scripts

# The release bars: nothing may be pending, and the figures must agree with runs/signoff.csv. SIGNOFF_BARS= gives a
# working run in which pending items only leave the verdict open.
SIGNOFF_BARS ?= --release

.PHONY: signoff check-floorplan-final

# Netlist of the final layout for the scan shift run
$(SCAN_DIR)/vmg_final.v: $(FINAL_DB) tests/scan/netlist.tcl
	@mkdir -p $(SCAN_DIR)
	ODB=$< NETLIST=$@ $(LAYOUT) tests/scan/netlist.tcl > $(SCAN_DIR)/netlist_final.log 2>&1 \
		|| { tail $(SCAN_DIR)/netlist_final.log; rm -f $@; false; }
	test -s $@

# Floorplan and scan targets on the final layout, with the tree, repair and hold buffers in place
check-floorplan-final: $(FINAL_DEF)
	DEF=$< NETLIST=$(NETLIST) PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT) scripts/check_floorplan.tcl

# The layout is rebuilt first. The sign-off command and each check of our own then run even when one before them
# fails, and the logs stay in $(SIGNOFF_LOGS). Under make -n the checks only show their commands.
signoff: $(FINAL_TARGETS)
	@mkdir -p $(SIGNOFF_LOGS)
	@{ $(SIGNOFF) $(SIGNOFF_BARS) --out $(SIGNOFF_OUT); echo $$? > $(SIGNOFF_LOGS)/command.status; } 2>&1 \
		| tee $(SIGNOFF_LOGS)/command.log
	@passed=0; failed=0; \
	check() { \
		name=$$1; \
		shift; \
		log=$(SIGNOFF_LOGS)/$$name.log; \
		mkdir -p $(SIGNOFF_LOGS); \
		if [ -n "$(findstring n,$(firstword -$(MAKEFLAGS)))" ]; then \
			echo "# $$name"; \
			$(MAKE) --no-print-directory "$$@"; \
			return; \
		fi; \
		if $(MAKE) --no-print-directory "$$@" > $$log 2>&1; then \
			passed=$$((passed + 1)); \
			printf '%-22s PASS  %s\n' $$name "$$(grep -v '^make' $$log | tail -1)"; \
		elif grep -q "No rule to make target '$$1'" $$log; then \
			failed=$$((failed + 1)); \
			printf '%-22s FAIL  there is no make target %s\n' $$name $$1; \
		else \
			failed=$$((failed + 1)); \
			printf '%-22s FAIL  see %s\n' $$name $$log; \
			grep -v '^make' $$log | tail -5 | sed 's/^/    /'; \
		fi; \
	}; \
	check scan-shift scan-shift SCAN_DATABASE=$(FINAL_DB) SCAN_NETLIST=$(SCAN_DIR)/vmg_final.v; \
	check hold-share hold-share CHECK_LAYOUT=$(FINAL_DB); \
	check slvt-share slvt-share CHECK_LAYOUT=$(FINAL_DB); \
	check hold-classes hold-classes CHECK_LAYOUT=$(FINAL_DB) HOLD_SPEF=$(SIGNOFF_OUT)/parasitics/FF.spef; \
	check fourstate fourstate; \
	check check-floorplan check-floorplan-final; \
	check skew-schedule skew-schedule; \
	check clock-tree clock-tree; \
	check clock-gating clock-gating GATING_NETLIST=$(SIGNOFF_OUT)/layout/final.v; \
	check clock-gates clock-gates CHECK_LAYOUT=$(FINAL_DB); \
	check spares spares; \
	check spare-faults spare-faults; \
	check equivalence-synth equivalence EQUIVALENCE_NETLIST=$(NETLIST) EQUIVALENCE_DIR=build/equivalence_synth; \
	check equivalence equivalence EQUIVALENCE_DB=$(FINAL_DB) EQUIVALENCE_DIR=build/equivalence_final; \
	status=$$(cat $(SIGNOFF_LOGS)/command.status 2>/dev/null || echo 1); \
	verdict=$$(grep -E '^SIGNOFF ' $(SIGNOFF_LOGS)/command.log | tail -1); \
	echo "$${verdict:-the sign-off command gave no verdict line, exit status $$status}"; \
	echo "signoff scripts: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$status -eq 0 ]
