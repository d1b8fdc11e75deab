# Hand-off views of the final layout (make handoff)

FINAL_DB ?= $(RESULTS)/6_final.odb
HANDOFF_DB ?= $(FINAL_DB)
HANDOFF_GDS ?= $(LAYOUT_DIR)/vmg_final.gds
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_MODES = func shift capture
HANDOFF_TEST_MODES = shift capture
HANDOFF_CORNERS = slow fast typical
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
TIMER = sta -no_init -exit
SIGNOFF_REPORT ?= $(BUILD)/signoff/$(LEVEL)/report.json

# For each mode and corner, the block's own constraints and the clock latencies for a top that uses the model
HANDOFF_SDC = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	vmg_$(mode)_$(corner).sdc vmg_model_$(mode)_$(corner).sdc))

HANDOFF_VIEWS = $(HANDOFF_DIR)/vmg.gds $(HANDOFF_DIR)/vmg.lef $(HANDOFF_DIR)/vmg.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/vmg_$(corner).lib $(HANDOFF_DIR)/vmg_$(corner).spef \
		$(foreach mode,$(HANDOFF_TEST_MODES),$(HANDOFF_DIR)/vmg_$(mode)_$(corner).lib)) \
	$(addprefix $(HANDOFF_DIR)/constraints/,$(HANDOFF_SDC)) $(HANDOFF_DIR)/pin_order.tcl \
	$(HANDOFF_DIR)/skew_schedule.tcl

# Checks: the constraints with the netlist, and the exit test of the model and the abstract
HANDOFF_CHECKS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	$(HANDOFF_WORK)/constraints_$(mode)_$(corner).log))
EXIT_DIR = $(HANDOFF_DIR)/exit
EXIT_LEF ?= $(HANDOFF_DIR)/vmg.lef
EXIT_TESTS = $(EXIT_DIR)/$(notdir $(EXIT_LEF)).log \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(EXIT_DIR)/exit_$(mode)_$(corner).log))

# A view that is missing or empty stops the rule
handoff_written = test -s $(1) || { echo "handoff: $(1) is missing or empty"; false; }

.PHONY: handoff exit-test

handoff: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS) $(EXIT_TESTS)
	@! grep -n -E '^source |/opt/signoff|at_mean_arrival' $(addprefix $(HANDOFF_DIR)/constraints/,$(HANDOFF_SDC)) \
		|| { echo "handoff: the constraints above do not stand alone"; false; }
	@echo "handoff: views of $(HANDOFF_DB) in $(HANDOFF_DIR)"
	@for view in $(HANDOFF_VIEWS); do \
		size=$$(wc -c < $$view) || exit 1; \
		printf '%12d  %s\n' $$size $$view; \
	done

# Layout. The abstract must match the die, the pin order and the layers, or it is not kept.
HANDOFF_DIE = $(shell sed -n 's/^export DIE_AREA *= *//p' $(LEVEL_CONFIG))
LEF_CHECK = TECH_LEF=$(TECH_LEF) DIE_AREA="$(HANDOFF_DIE)" PIN_ORDER=constraints/pin_order.tcl $(VIEWER) \
	flow/check_lef.tcl

$(HANDOFF_DIR)/vmg.gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@
	@$(call handoff_written,$@)

$(HANDOFF_DIR)/vmg.lef: $(HANDOFF_DB) flow/handoff_lef.tcl flow/check_lef.tcl constraints/pin_order.tcl flow/config.mk $(LEVEL_CONFIG)
	@mkdir -p $(HANDOFF_WORK)
	rm -f $@
	ODB=$(HANDOFF_DB) LEF=$@ $(LAYOUT) flow/handoff_lef.tcl > $(HANDOFF_WORK)/lef.log 2>&1 \
		|| { tail $(HANDOFF_WORK)/lef.log; false; }
	@$(call handoff_written,$@)
	LEF=$@ $(LEF_CHECK) > $(HANDOFF_WORK)/lef_check.log 2>&1 || { tail $(HANDOFF_WORK)/lef_check.log; rm -f $@; false; }
	@grep -E '^(PASS|FAIL) ' $(HANDOFF_WORK)/lef_check.log

# Release 2.0 drops in for release 1.4, and releases 2.1 and 3.1 for 2.0: at level vmg_1ghz the abstract's outline
# and pins are those of release 1.4's, kept as a pin table written from its abstract. At level vmg_compact the
# outline is the level's, each pin keeps release 2.1's layer, shape, edge and place in the order, and from release
# 3.1 the abstract drops in for release 3.0's, kept as a pin table too. At both, the model times the two port bits
# that release 1.4 connected.
HANDOFF_LEF_CHECK_vmg_1ghz = lef_release_1_4
HANDOFF_LEF_CHECK_vmg_compact = lef_outline lef_release_3_0
HANDOFF_RELEASE_CHECKS = $(foreach check,$(HANDOFF_LEF_CHECK_$(LEVEL)),$(HANDOFF_WORK)/$(check).log) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/liberty_pins_$(corner).log)
HANDOFF_CHANGED_PINS = hwdata[31]:hclk:setup_rising,hold_rising hrdata[31]:hclk:rising_edge
RELEASE_1_4_PINS = flow/release_1_4_pins.json
RELEASE_3_0_PINS = flow/release_3_0_pins.json

handoff: $(HANDOFF_RELEASE_CHECKS)

$(HANDOFF_WORK)/lef_release_1_4.log: $(RELEASE_1_4_PINS) $(HANDOFF_DIR)/vmg.lef flow/compare_lef.py
	@mkdir -p $(@D)
	$(PYTHON) flow/compare_lef.py $(RELEASE_1_4_PINS) $(HANDOFF_DIR)/vmg.lef > $@.tmp 2>&1 \
		|| { tail $@.tmp; false; }
	mv $@.tmp $@
	@tail -1 $@

$(HANDOFF_WORK)/lef_release_3_0.log: $(RELEASE_3_0_PINS) $(HANDOFF_DIR)/vmg.lef flow/compare_lef.py
	@mkdir -p $(@D)
	$(PYTHON) flow/compare_lef.py $(RELEASE_3_0_PINS) $(HANDOFF_DIR)/vmg.lef > $@.tmp 2>&1 \
		|| { tail $@.tmp; false; }
	mv $@.tmp $@
	@tail -1 $@

$(HANDOFF_WORK)/lef_outline.log: $(RELEASE_1_4_PINS) $(HANDOFF_DIR)/vmg.lef flow/compare_lef.py $(LEVEL_CONFIG)
	@mkdir -p $(@D)
	$(PYTHON) flow/compare_lef.py $(RELEASE_1_4_PINS) $(HANDOFF_DIR)/vmg.lef \
		--outline "$(word 3,$(HANDOFF_DIE)) BY $(word 4,$(HANDOFF_DIE))" > $@.tmp 2>&1 || { tail $@.tmp; false; }
	mv $@.tmp $@
	@tail -1 $@

$(HANDOFF_WORK)/liberty_pins_%.log: $(HANDOFF_DIR)/vmg_%.lib flow/check_liberty_pins.py
	$(PYTHON) flow/check_liberty_pins.py $< $(HANDOFF_CHANGED_PINS) > $@.tmp 2>&1 || { tail -3 $@.tmp; false; }
	mv $@.tmp $@
	@tail -1 $@

# Netlist
$(HANDOFF_DIR)/vmg.v: $(HANDOFF_DB) flow/handoff_netlist.tcl
	@mkdir -p $(HANDOFF_WORK)
	rm -f $@
	ODB=$(HANDOFF_DB) NETLIST=$@ $(LAYOUT) flow/handoff_netlist.tcl > $(HANDOFF_WORK)/netlist.log 2>&1 \
		|| { tail $(HANDOFF_WORK)/netlist.log; false; }
	@$(call handoff_written,$@)

# Timing views take each mode's constraints without the port drivers, because the model would count a clock port's
# driving cell into every arc of that clock.
$(HANDOFF_WORK)/vmg_views_ports.sdc: constraints/vmg_ports.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell /d' $< > $@
	@! grep -n set_driving_cell $@ || { echo "handoff: a driving cell is left in $@"; rm -f $@; false; }

$(HANDOFF_WORK)/vmg_views_%.sdc: constraints/vmg_%.sdc $(HANDOFF_WORK)/vmg_views_ports.sdc constraints/vmg_crossings.sdc
	sed 's|^source constraints/vmg_ports.sdc$$|source $(HANDOFF_WORK)/vmg_views_ports.sdc|' $< > $@
	@grep -q '^source $(HANDOFF_WORK)/vmg_views_ports.sdc$$' $@ \
		|| { echo "handoff: $< no longer sources constraints/vmg_ports.sdc"; rm -f $@; false; }
	@! grep -n set_driving_cell $@ constraints/vmg_crossings.sdc \
		|| { echo "handoff: a driving cell is left in the constraints of the timing views"; rm -f $@; false; }

# Liberty and SPEF at each corner, each in a session of its own, because with several corners loaded every view
# gets the slow clock-to-output. The kit's extraction rules hold one RC set, so the three SPEF files agree. The
# functional session extracts, and the sessions of the test modes read its SPEF. Each session also writes the latencies that
# put the model's clock pins where the block's mean register arrival meets the neighbours' clock edge, times the
# model's reset checks again and derates its delay arcs.
# $(1) mode, $(2) corner, $(3) Liberty
handoff_timing = CORNER=$(2) MODE=$(1) ODB=$(HANDOFF_DB) SDC=$(HANDOFF_WORK)/vmg_views_$(1).sdc LIBERTY=$(3) \
		PORTS_SDC=$(HANDOFF_WORK)/vmg_views_ports.sdc SPEF=$(HANDOFF_DIR)/vmg_$(2).spef \
		LATENCY=$(HANDOFF_DIR)/constraints/vmg_model_$(1)_$(2).sdc TIMER_SETUP=$(VIEWS_TIMER_SETUP) \
		PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT) flow/handoff_timing.tcl > $(HANDOFF_WORK)/timing_$(1)_$(2).log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/timing_$(1)_$(2).log; false; }; \
	grep -E '^(worst slack|mean insertion|reset check|derated|WARNING)' $(HANDOFF_WORK)/timing_$(1)_$(2).log \
		| sed 's/^/$(1) $(2): /'; \
	$(call handoff_written,$(3)); \
	LIBERTY=$(3) $(TIMER) flow/check_liberty.tcl > $(HANDOFF_WORK)/liberty_check_$(1)_$(2).log 2>&1 \
		|| { tail $(HANDOFF_WORK)/liberty_check_$(1)_$(2).log; rm -f $(3); false; }; \
	grep -E '^(PASS|FAIL) ' $(HANDOFF_WORK)/liberty_check_$(1)_$(2).log; \
	$(call handoff_written,$(HANDOFF_DIR)/constraints/vmg_model_$(1)_$(2).sdc) || { rm -f $(3); false; }

HANDOFF_FUNCTIONAL = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/vmg_$(corner).lib)

$(HANDOFF_FUNCTIONAL): $(HANDOFF_DIR)/vmg_%.lib: $(HANDOFF_DB) $(HANDOFF_WORK)/vmg_views_func.sdc \
		flow/handoff_timing.tcl flow/model_liberty.tcl flow/check_liberty.tcl $(VIEWS_TIMER_SETUP)
	@mkdir -p $(HANDOFF_WORK) $(HANDOFF_DIR)/constraints
	rm -f $@ $(HANDOFF_DIR)/vmg_$*.spef
	@EXTRACT=1 $(call handoff_timing,func,$*,$@)
	@$(call handoff_written,$(HANDOFF_DIR)/vmg_$*.spef) || { rm -f $@; false; }

# Scan shift and capture, one rule for each test mode
define handoff_test_mode
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/vmg_$(1)_$(corner).lib): $(HANDOFF_DIR)/vmg_$(1)_%.lib: \
		$(HANDOFF_DB) $(HANDOFF_DIR)/vmg_%.lib $(HANDOFF_WORK)/vmg_views_$(1).sdc flow/handoff_timing.tcl \
		flow/model_liberty.tcl flow/check_liberty.tcl $(VIEWS_TIMER_SETUP)
	rm -f $$@
	@$$(call handoff_timing,$(1),$$*,$$@)

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/constraints/vmg_model_$(1)_$(corner).sdc): \
	$(HANDOFF_DIR)/constraints/vmg_model_$(1)_%.sdc: $(HANDOFF_DIR)/vmg_$(1)_%.lib ;

$(HANDOFF_DIR)/constraints/vmg_$(1)_%.sdc: $(HANDOFF_WORK)/vmg.def $(HANDOFF_DIR)/vmg_%.spef \
		$(HANDOFF_SEQUENTIAL_VIEWS) flow/handoff_constraints.tcl constraints/vmg_$(1).sdc constraints/vmg_ports.sdc
	@mkdir -p $$(@D)
	@$$(call handoff_constraints,$(1),$$*)

$(EXIT_DIR)/exit_$(1)_%.log: $(HANDOFF_DIR)/vmg_$(1)_%.lib $(HANDOFF_DIR)/constraints/vmg_model_$(1)_%.sdc \
		$(HANDOFF_WORK)/constraints_$(1)_%.log flow/exit_test.tcl flow/reset_arcs.tcl
	@mkdir -p $$(@D)
	@$$(call exit_test,$(1),$$*,$(HANDOFF_DIR)/vmg_$(1)_$$*.lib)
endef
$(foreach mode,$(HANDOFF_TEST_MODES),$(eval $(call handoff_test_mode,$(mode))))

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/vmg_$(corner).spef): $(HANDOFF_DIR)/vmg_%.spef: \
	$(HANDOFF_DIR)/vmg_%.lib ;
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/constraints/vmg_model_func_$(corner).sdc): \
	$(HANDOFF_DIR)/constraints/vmg_model_func_%.sdc: $(HANDOFF_DIR)/vmg_%.lib ;

# OpenSTA times no register behind a clock gate whose test enable is held at 1 (scan shift) while the gate's
# falling clock arc carries its condition. The constraints are measured and checked with a run-time copy of the
# kit's sequential views without that condition, one line in each ICG cell.
HANDOFF_SEQUENTIAL = $(HANDOFF_WORK)/liberty
HANDOFF_SEQUENTIAL_VIEWS = $(foreach vt,R L SL,$(foreach kind,SS FF TT, \
	$(HANDOFF_SEQUENTIAL)/asap7sc7p5t_SEQ_$(vt)VT_$(kind)_nldm_220123.lib))

$(HANDOFF_SEQUENTIAL)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d;}' $< > $@
	@test $$(grep -c 'cell (ICG' $<) -eq $$(($$(wc -l < $<) - $$(wc -l < $@))) \
		|| { echo "handoff: the clock gates of $< no longer have the expected condition"; rm -f $@; false; }

# Constraints that stand alone, one file for each mode and corner, with the mean clock arrivals measured on the
# final layout and its hand-off SPEF, in the timer that sign-off uses
$(HANDOFF_WORK)/vmg.def: $(HANDOFF_DB) flow/write_def.tcl
	@mkdir -p $(@D)
	ODB=$< DEF=$@ $(LAYOUT) flow/write_def.tcl > $(HANDOFF_WORK)/def.log 2>&1 || { tail $(HANDOFF_WORK)/def.log; false; }

# $(1) mode, $(2) corner
handoff_constraints = MODE=$(1) CORNER=$(2) DATABASE=$(HANDOFF_DB) DEF=$(HANDOFF_WORK)/vmg.def \
		SPEF=$(HANDOFF_DIR)/vmg_$(2).spef OUTPUT=$@ \
		SEQUENTIAL_DIR=$(HANDOFF_SEQUENTIAL) PLATFORM_DIR=$(PLATFORM_DIR) $(VIEWER) flow/handoff_constraints.tcl \
		> $(HANDOFF_WORK)/constraints_$(1)_$(2).gen.log 2>&1 \
		|| { tail $(HANDOFF_WORK)/constraints_$(1)_$(2).gen.log; rm -f $@; false; }; \
	grep '^mean arrival' $(HANDOFF_WORK)/constraints_$(1)_$(2).gen.log | sed 's/^/$(1) $(2): /'; \
	$(call handoff_written,$@)

$(HANDOFF_DIR)/constraints/vmg_func_%.sdc: $(HANDOFF_WORK)/vmg.def $(HANDOFF_DIR)/vmg_%.spef \
		$(HANDOFF_SEQUENTIAL_VIEWS) flow/handoff_constraints.tcl constraints/vmg_func.sdc constraints/vmg_ports.sdc \
		constraints/vmg_crossings.sdc
	@mkdir -p $(@D)
	@$(call handoff_constraints,func,$*)


# Each set of constraints with the hand-off netlist and SPEF: nothing unconstrained, slack against sign-off. The
# check also times the reset paths that the exit test holds the model to.
$(HANDOFF_WORK)/constraints_%.log: $(HANDOFF_DIR)/constraints/vmg_%.sdc $(HANDOFF_DIR)/vmg.v \
		$(HANDOFF_SEQUENTIAL_VIEWS) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/vmg_$(corner).spef) \
		flow/check_handoff_constraints.tcl flow/reset_arcs.tcl $(wildcard $(SIGNOFF_REPORT))
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) NETLIST=$(HANDOFF_DIR)/vmg.v \
		SPEF=$(HANDOFF_DIR)/vmg_$(word 2,$(subst _, ,$*)).spef SDC=$< SEQUENTIAL_DIR=$(HANDOFF_SEQUENTIAL) \
		SIGNOFF_REPORT=$(SIGNOFF_REPORT) UNTIMED=$(HANDOFF_WORK)/untimed_$*.txt \
		RESETS=$(HANDOFF_WORK)/resets_$*.txt PLATFORM_DIR=$(PLATFORM_DIR) \
		$(TIMER) flow/check_handoff_constraints.tcl > $@.tmp 2>&1 || { grep -E '^(FAIL|Error)' $@.tmp; false; }
	mv $@.tmp $@
	@grep -E '^(PASS|worst)' $@

# Exit test: the abstract read back against the die, the pin order and the model's pins, and the model in a small
# top at each corner, with every neighbour at its budget and its reset arcs held to flat timing
exit-test: $(EXIT_TESTS)
	@cat $(EXIT_TESTS) | grep -E '^PASS'

$(EXIT_DIR)/$(notdir $(EXIT_LEF)).log: $(EXIT_LEF) $(HANDOFF_DIR)/vmg_slow.lib flow/check_lef.tcl \
		constraints/pin_order.tcl flow/config.mk $(LEVEL_CONFIG)
	@mkdir -p $(@D)
	LEF=$(EXIT_LEF) LIBERTY=$(HANDOFF_DIR)/vmg_slow.lib $(LEF_CHECK) > $@.tmp 2>&1 \
		|| { grep -E '^(FAIL|Error)' $@.tmp; false; }
	mv $@.tmp $@
	@grep -E '^PASS' $@

# $(1) mode, $(2) corner, $(3) Liberty
exit_test = MODE=$(1) CORNER=$(2) LIBERTY=$(3) LATENCY=$(HANDOFF_DIR)/constraints/vmg_model_$(1)_$(2).sdc \
		UNTIMED=$(HANDOFF_WORK)/untimed_$(1)_$(2).txt RESET_FLAT=$(HANDOFF_WORK)/resets_$(1)_$(2).txt \
		WORK=$(EXIT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
		$(TIMER) flow/exit_test.tcl > $@.tmp 2>&1 || { grep -E '^(FAIL|Error)' $@.tmp; false; }; \
	mv $@.tmp $@; \
	grep -E '^PASS' $@

$(EXIT_DIR)/exit_func_%.log: $(HANDOFF_DIR)/vmg_%.lib $(HANDOFF_DIR)/constraints/vmg_model_func_%.sdc \
		$(HANDOFF_WORK)/constraints_func_%.log flow/exit_test.tcl flow/reset_arcs.tcl
	@mkdir -p $(@D)
	@$(call exit_test,func,$*,$(HANDOFF_DIR)/vmg_$*.lib)


$(HANDOFF_DIR)/pin_order.tcl: constraints/pin_order.tcl
	@mkdir -p $(@D)
	cp $< $@
	@$(call handoff_written,$@)

# The skew schedule belongs to the clock scripts, so a missing one is named here rather than left to make.
$(HANDOFF_DIR)/skew_schedule.tcl: $(wildcard flow/skew_schedule.tcl)
	@test -s flow/skew_schedule.tcl || { echo "handoff: the skew schedule flow/skew_schedule.tcl is missing"; false; }
	@mkdir -p $(@D)
	cp flow/skew_schedule.tcl $@

# Scan chain description of the final netlist, for the test controller and a pattern generator, with the test setup
# that the constraints of shift and capture hold. The scan shift run of the final netlist writes its testbench
# header from the same kind of file, so a description that the netlist does not shift fails that run.
# Spare cells for metal-only changes: instance, kind, place and the net of each input
handoff: spare-list

HANDOFF_CHAINS = $(HANDOFF_DIR)/vmg_scan_chains.txt
HANDOFF_VIEWS += $(HANDOFF_CHAINS)

handoff: $(HANDOFF_CHAINS)

$(HANDOFF_CHAINS): $(HANDOFF_DIR)/vmg.v tests/scan/scan_chains.py tests/scan/liberty_models.py \
		constraints/vmg_shift.sdc constraints/vmg_capture.sdc
	@mkdir -p $(HANDOFF_WORK)
	rm -f $@
	$(PYTHON) tests/scan/scan_chains.py trace --netlist $< --liberty-dir $(PLATFORM_DIR)/lib/NLDM --output $@ \
		--spare-prefix $(SPARE_PREFIX) --shift-sdc constraints/vmg_shift.sdc --capture-sdc constraints/vmg_capture.sdc \
		> $(HANDOFF_WORK)/scan_chains.log 2>&1 || { cat $(HANDOFF_WORK)/scan_chains.log; rm -f $@; false; }
	@tail -1 $(HANDOFF_WORK)/scan_chains.log
	@$(call handoff_written,$@)
