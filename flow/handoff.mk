# Hand-off views of the final layout (make handoff)

FINAL_DB ?= $(RESULTS)/6_final.odb
HANDOFF_DB ?= $(FINAL_DB)
HANDOFF_GDS ?= $(LAYOUT_DIR)/vmg_final.gds
HANDOFF_DIR = build/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_CORNERS = slow fast typical
HANDOFF_SDC = vmg_func.sdc vmg_shift.sdc vmg_ports.sdc vmg_crossings.sdc
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
TIMER = sta -no_init -exit

HANDOFF_VIEWS = $(HANDOFF_DIR)/vmg.gds $(HANDOFF_DIR)/vmg.lef $(HANDOFF_DIR)/vmg.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/vmg_$(corner).lib $(HANDOFF_DIR)/vmg_$(corner).spef) \
	$(addprefix $(HANDOFF_DIR)/constraints/,$(HANDOFF_SDC)) $(HANDOFF_DIR)/pin_order.tcl \
	$(HANDOFF_DIR)/skew_schedule.tcl

# A view that is missing or empty stops the rule
handoff_written = test -s $(1) || { echo "handoff: $(1) is missing or empty"; false; }

.PHONY: handoff

handoff: $(HANDOFF_VIEWS)
	@for sdc in $(addprefix $(HANDOFF_DIR)/constraints/,$(HANDOFF_SDC)); do \
		for sourced in $$(sed -n 's|^source constraints/||p' $$sdc); do \
			test -s $(HANDOFF_DIR)/constraints/$$sourced \
				|| { echo "handoff: $$sdc sources $$sourced, which is not handed off"; exit 1; }; \
		done; \
	done
	@echo "handoff: views of $(HANDOFF_DB) in $(HANDOFF_DIR)"
	@for view in $(HANDOFF_VIEWS); do \
		size=$$(wc -c < $$view) || exit 1; \
		printf '%12d  %s\n' $$size $$view; \
	done

# Layout
$(HANDOFF_DIR)/vmg.gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@
	@$(call handoff_written,$@)

$(HANDOFF_DIR)/vmg.lef: $(HANDOFF_DB) flow/handoff_lef.tcl flow/check_lef.tcl
	@mkdir -p $(HANDOFF_WORK)
	rm -f $@
	ODB=$(HANDOFF_DB) LEF=$@ $(LAYOUT) flow/handoff_lef.tcl > $(HANDOFF_WORK)/lef.log 2>&1 \
		|| { tail $(HANDOFF_WORK)/lef.log; false; }
	@$(call handoff_written,$@)
	TECH_LEF=$(TECH_LEF) LEF=$@ $(VIEWER) flow/check_lef.tcl > $(HANDOFF_WORK)/lef_check.log 2>&1 \
		|| { tail $(HANDOFF_WORK)/lef_check.log; rm -f $@; false; }
	@grep -E '^(PASS|FAIL) ' $(HANDOFF_WORK)/lef_check.log

# Netlist
$(HANDOFF_DIR)/vmg.v: $(HANDOFF_DB) flow/handoff_netlist.tcl
	@mkdir -p $(HANDOFF_WORK)
	rm -f $@
	ODB=$(HANDOFF_DB) NETLIST=$@ $(LAYOUT) flow/handoff_netlist.tcl > $(HANDOFF_WORK)/netlist.log 2>&1 \
		|| { tail $(HANDOFF_WORK)/netlist.log; false; }
	@$(call handoff_written,$@)

# Timing views take the functional constraints without the port drivers, because the model would count a clock port's
# driving cell into every arc of that clock.
$(HANDOFF_WORK)/vmg_views.sdc: constraints/vmg_func.sdc constraints/vmg_ports.sdc constraints/vmg_crossings.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell /d' constraints/vmg_ports.sdc > $(@D)/vmg_views_ports.sdc
	sed 's|^source constraints/vmg_ports.sdc$$|source $(@D)/vmg_views_ports.sdc|' constraints/vmg_func.sdc > $@
	@grep -q '^source $(@D)/vmg_views_ports.sdc$$' $@ \
		|| { echo "handoff: constraints/vmg_func.sdc no longer sources constraints/vmg_ports.sdc"; rm -f $@; false; }
	@! grep -n set_driving_cell $@ $(@D)/vmg_views_ports.sdc constraints/vmg_crossings.sdc \
		|| { echo "handoff: a driving cell is left in the constraints of the timing views"; rm -f $@; false; }

# Liberty and SPEF at each corner, each in a session of its own, because with several corners loaded every view
# gets the slow clock-to-output. The kit's extraction rules hold one RC set, so the three SPEF files agree.
$(HANDOFF_DIR)/vmg_%.lib $(HANDOFF_DIR)/vmg_%.spef: $(HANDOFF_DB) $(HANDOFF_WORK)/vmg_views.sdc \
		flow/handoff_timing.tcl flow/check_liberty.tcl
	@mkdir -p $(HANDOFF_WORK)
	rm -f $(HANDOFF_DIR)/vmg_$*.lib $(HANDOFF_DIR)/vmg_$*.spef
	CORNER=$* ODB=$(HANDOFF_DB) SDC=$(HANDOFF_WORK)/vmg_views.sdc LIBERTY=$(HANDOFF_DIR)/vmg_$*.lib \
		SPEF=$(HANDOFF_DIR)/vmg_$*.spef PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT) flow/handoff_timing.tcl \
		> $(HANDOFF_WORK)/timing_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/timing_$*.log; false; }
	@grep -E '^(worst slack|WARNING)' $(HANDOFF_WORK)/timing_$*.log | sed 's/^/$*: /'
	@$(call handoff_written,$(HANDOFF_DIR)/vmg_$*.lib)
	LIBERTY=$(HANDOFF_DIR)/vmg_$*.lib $(TIMER) flow/check_liberty.tcl > $(HANDOFF_WORK)/liberty_check_$*.log 2>&1 \
		|| { tail $(HANDOFF_WORK)/liberty_check_$*.log; rm -f $(HANDOFF_DIR)/vmg_$*.lib; false; }
	@grep -E '^(PASS|FAIL) ' $(HANDOFF_WORK)/liberty_check_$*.log
	@$(call handoff_written,$(HANDOFF_DIR)/vmg_$*.spef) || { rm -f $(HANDOFF_DIR)/vmg_$*.lib; false; }

# Constraints by mode, with the files that they source
$(HANDOFF_DIR)/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@
	@$(call handoff_written,$@)

$(HANDOFF_DIR)/pin_order.tcl: constraints/pin_order.tcl
	@mkdir -p $(@D)
	cp $< $@
	@$(call handoff_written,$@)

# The skew schedule belongs to the clock scripts, so a missing one is named here rather than left to make.
$(HANDOFF_DIR)/skew_schedule.tcl: $(wildcard flow/skew_schedule.tcl)
	@test -s flow/skew_schedule.tcl || { echo "handoff: the skew schedule flow/skew_schedule.tcl is missing"; false; }
	@mkdir -p $(@D)
	cp flow/skew_schedule.tcl $@

# Scan chain description of the final netlist, for the test controller. The scan shift run of the final netlist
# writes its testbench header from this file, so a description that the netlist does not shift fails that run.
HANDOFF_CHAINS = $(HANDOFF_DIR)/vmg_scan_chains.txt
HANDOFF_VIEWS += $(HANDOFF_CHAINS)

handoff: $(HANDOFF_CHAINS)

$(HANDOFF_CHAINS): $(HANDOFF_DIR)/vmg.v tests/scan/scan_chains.py tests/scan/liberty_models.py
	@mkdir -p $(HANDOFF_WORK)
	rm -f $@
	$(PYTHON) tests/scan/scan_chains.py trace --netlist $< --liberty-dir $(PLATFORM_DIR)/lib/NLDM --output $@ \
		> $(HANDOFF_WORK)/scan_chains.log 2>&1 || { cat $(HANDOFF_WORK)/scan_chains.log; rm -f $@; false; }
	@tail -1 $(HANDOFF_WORK)/scan_chains.log
	@$(call handoff_written,$@)
