# Sign-off of the final layout (make signoff)

FINAL_TARGETS ?= finish
FINAL_DB ?= $(RESULTS)/6_final.odb
FINAL_DEF = $(LAYOUT_DIR)/vmg_final.def
SIGNOFF_OUT = $(BUILD)/signoff/$(LEVEL)
SIGNOFF_LOGS = $(BUILD)/signoff/$(LEVEL)_scripts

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

# Checks of a level, run by make in turn after the sign-off command. Each entry is name:target:VAR=value:..., and a
# check passes when its target does. The command's log and each check's log stay in the level's log folder. Under
# make -n the checks only show their commands.
# $(1) sign-off command with its bars and folder, $(2) log folder, $(3) checks
define signoff_level
	@mkdir -p $(2)
	@{ $(1); echo $$? > $(2)/command.status; } 2>&1 | tee $(2)/command.log
	@passed=0; failed=0; \
	for entry in $(3); do \
		name=$${entry%%:*}; \
		rest=$${entry#*:}; \
		set -- $$(echo "$$rest" | tr ':' ' '); \
		log=$(2)/$$name.log; \
		if [ -n "$(findstring n,$(firstword -$(MAKEFLAGS)))" ]; then \
			echo "# $$name"; \
			$(MAKE) --no-print-directory "$$@"; \
			continue; \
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
	done; \
	status=$$(cat $(2)/command.status 2>/dev/null || echo 1); \
	verdict=$$(grep -E '^SIGNOFF ' $(2)/command.log | tail -1); \
	echo "$${verdict:-the sign-off command gave no verdict line, exit status $$status}"; \
	echo "signoff scripts: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$status -eq 0 ]
endef

SIGNOFF_CHECKS = \
	scan-shift:scan-shift:SCAN_DATABASE=$(FINAL_DB):SCAN_NETLIST=$(SCAN_DIR)/vmg_final.v \
	hold-share:hold-share:CHECK_LAYOUT=$(FINAL_DB) \
	slvt-share:slvt-share:CHECK_LAYOUT=$(FINAL_DB) \
	hold-classes:hold-classes:CHECK_LAYOUT=$(FINAL_DB):HOLD_SPEF=$(SIGNOFF_OUT)/parasitics/FF.spef \
	mode-paths:mode-paths \
	fourstate:fourstate \
	check-floorplan:check-floorplan-final \
	skew-schedule:skew-schedule \
	clock-tree:clock-tree \
	clock-gating:clock-gating:GATING_NETLIST=$(SIGNOFF_OUT)/layout/final.v \
	clock-gates:clock-gates:CHECK_LAYOUT=$(FINAL_DB) \
	clock-roots:clock-roots:CLOCK_ROOTS_NETLIST=$(SCAN_DIR)/vmg_final.v \
	power-classes:power-classes \
	macro-clocks:macro-clocks \
	spares:spares \
	spare-faults:spare-faults \
	equivalence-synth:equivalence:EQUIVALENCE_NETLIST=$(NETLIST):EQUIVALENCE_DIR=$(BUILD)/equivalence_synth \
	equivalence:equivalence:EQUIVALENCE_DB=$(FINAL_DB):EQUIVALENCE_DIR=$(BUILD)/equivalence_final \
	stage-slack:stage-slack

.PHONY: signoff-$(LEVEL)

# The layout is rebuilt first
signoff-$(LEVEL): $(FINAL_TARGETS)
	$(call signoff_level,$(SIGNOFF) $(SIGNOFF_BARS) --out $(SIGNOFF_OUT),$(SIGNOFF_LOGS),$(SIGNOFF_CHECKS))

signoff: signoff-$(LEVEL)
