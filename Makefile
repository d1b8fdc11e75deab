# Verify margin grader: synthesis and layout through global placement

CORES ?= 8

# Level: vmg_1ghz is the full-width block, vmg_compact the derivative for the narrow slot. Each builds in a folder
# of its own, and vmg_1ghz keeps build/ itself, where its earlier releases built.
LEVEL ?= vmg_1ghz
LEVELS = vmg_1ghz vmg_compact
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL is $(LEVEL), not one of $(LEVELS))
endif
export LEVEL
BUILD = $(if $(filter vmg_1ghz,$(LEVEL)),build,build/$(LEVEL))
LEVEL_CONFIG = flow/levels/$(LEVEL).mk
HANDOFF_DIR = $(BUILD)/handoff

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
FILE_LIST ?= rtl/files.f

include tools/tools.mk
include tools/fourstate.mk
include model/cases.mk
include tests/unit/unit.mk

.DEFAULT_GOAL := all

# Instance prefix of the spare cells, as the flow names them
SPARE_PREFIX := $(shell sed -n 's/^set spare_prefix //p' flow/spare_plan.tcl)

SYNTH_DIR = $(BUILD)/synth
FLOW_DIR = $(BUILD)/flow
RESULTS = $(FLOW_DIR)/results/asap7/vmg/base
DEFS = $(FLOW_DIR)/def
NETLIST = $(SYNTH_DIR)/vmg_synth.v

# Layout flow, on the synthesized netlist. The flow's own synthesis never runs. Its makefile writes some files as a
# side effect of another stage's rule, so it runs one job at a time whatever make was given.
FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	PROJECT_DIR=$(CURDIR) \
	WORK_HOME=$(CURDIR)/$(FLOW_DIR) \
	NUM_CORES=$(CORES) \
	LEVEL=$(LEVEL) \
	OPENROAD_EXE=$(LAYOUT_EXE) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(NETLIST) \
	-o $(CURDIR)/$(RESULTS)/1_2_yosys.v -o $(CURDIR)/$(RESULTS)/1_2_yosys.sdc

.PHONY: all synth floorplan place check-floorplan early clean-flow bench early-signoff ci cts route eco finish \
	skew-schedule clock-tree

all: place

# Content stamps. A checkout gives every file a new date, so each stage depends on a stamp of its committed
# inputs, and the stamp's date moves only when their checksum does. A kept build folder is then reused as long as
# the sources that made it are unchanged. Each run writes its checksums to a file of its own, so that two runs of
# make side by side cannot mistake a half-written file for a change.
STAMPS = $(BUILD)/stamps
stamp_inputs_synth = $(FILE_LIST) $(shell cat $(FILE_LIST) 2>/dev/null) tools/synth.tcl constraints/vmg_func.sdc \
	constraints/vmg_ports.sdc constraints/vmg_crossings.sdc
stamp_inputs_flow_sdc = constraints/vmg_flow.sdc constraints/vmg_ports.sdc constraints/vmg_crossings.sdc
stamp_inputs_floorplan = flow/config.mk $(LEVEL_CONFIG) flow/footprint.tcl flow/pins.tcl flow/scan_swap.tcl flow/macro_place.tcl flow/pdn.tcl \
	constraints/pin_order.tcl
stamp_inputs_place = flow/spare_plan.tcl flow/spare_cells.tcl flow/scan_stitch.tcl flow/skew_schedule.tcl
stamp_inputs_cts = flow/cts_setup.tcl flow/stage_slack.tcl flow/clock_schedule.tcl flow/clock_arrivals.tcl flow/skew_schedule.tcl \
	flow/spare_plan.tcl
stamp_inputs_route = flow/route_setup.tcl flow/route_done.tcl flow/stage_slack.tcl
stamp_inputs_eco = flow/eco.tcl flow/stage_slack.tcl flow/clock_arrivals.tcl flow/skew_schedule.tcl flow/extract_wires.tcl \
	tools/tools.mk
stamp_inputs_final = flow/final_setup.tcl
stamp_inputs_clock_reports = scripts/report_clock_tree.tcl scripts/report_skew_schedule.tcl flow/timing_session.tcl \
	flow/kit_views.tcl flow/extract_wires.tcl flow/clock_arrivals.tcl flow/skew_schedule.tcl constraints/vmg_flow.sdc \
	constraints/vmg_ports.sdc constraints/vmg_crossings.sdc

$(STAMPS)/%.md5: FORCE
	@mkdir -p $(@D)
	$(if $(stamp_inputs_$*),,$(error no inputs are listed for the stamp $*))
	@new=$@.$$$$.new; md5sum $(stamp_inputs_$*) > $$new && if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

.PHONY: FORCE
FORCE:

# Synthesis
synth: $(NETLIST)

$(NETLIST): $(STAMPS)/synth.md5
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIS) $(FILE_LIST) $(SYNTH_DIR) 2>&1 | tee $(SYNTH_DIR)/synth.log
	test -s $@

$(RESULTS)/1_2_yosys.v: $(NETLIST)
	mkdir -p $(RESULTS)
	cp $< $@

$(RESULTS)/1_2_yosys.sdc: $(STAMPS)/flow_sdc.md5
	mkdir -p $(RESULTS)
	cp constraints/vmg_flow.sdc $@

# Floorplan: outline, pins, scan swap, macros, taps and power grid
floorplan: $(DEFS)/2_floorplan.def

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(STAMPS)/floorplan.md5
	rm -f $(RESULTS)/1_synth.* $(RESULTS)/2_*
	$(FLOW) floorplan

# Placement: first placement, scan stitching, timing-driven placement, repair and legalization
place: $(FLOW_DIR)/place_checks.log $(DEFS)/2_floorplan.def $(DEFS)/3_place.def $(FLOW_DIR)/place.rpt $(FLOW_DIR)/vmg_placed.png

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.md5
	rm -f $(RESULTS)/3_*
	$(FLOW) place

# Constraints that name nothing, unconstrained endpoints, illegal macros and open supplies stop the flow here.
$(FLOW_DIR)/place_checks.log: $(RESULTS)/3_place.odb flow/place_checks.tcl constraints/vmg_flow.sdc
	ODB=$< SDC=constraints/vmg_flow.sdc PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT) flow/place_checks.tcl > $@.tmp 2>&1 \
		|| (grep FAIL $@.tmp; false)
	mv $@.tmp $@

$(DEFS)/%.def: $(RESULTS)/%.odb
	mkdir -p $(DEFS)
	ODB=$< DEF=$@ $(LAYOUT) flow/write_def.tcl

$(FLOW_DIR)/place.rpt: $(RESULTS)/3_place.odb flow/report_place.tcl
	ODB=$< SDC=$(RESULTS)/3_place.sdc CONGESTION=$(FLOW_DIR)/congestion.rpt PLATFORM_DIR=$(PLATFORM_DIR) \
		$(LAYOUT) flow/report_place.tcl > $@ 2>&1 || (tail $@; false)

$(FLOW_DIR)/vmg_placed.png: $(DEFS)/3_place.def flow/picture.tcl
	DEF=$< IMAGE=$@ PLATFORM_DIR=$(PLATFORM_DIR) $(VIEWER) flow/picture.tcl

# Checks of the placed design against the floorplan and scan targets
check-floorplan: $(DEFS)/3_place.def
	DEF=$< NETLIST=$(NETLIST) PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT) scripts/check_floorplan.tcl

# Placed DEF for the early sign-off run
early: $(DEFS)/3_place.def
	cp $< $(FLOW_DIR)/vmg_placed.def

# Clock tree, skew schedule and timing repair at both corners
CLOCK_REPORT = SDC=constraints/vmg_flow.sdc PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT)

cts: $(DEFS)/4_cts.def $(FLOW_DIR)/clock_tree_4_cts.rpt $(FLOW_DIR)/skew_schedule_4_cts.rpt

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.md5
	rm -f $(RESULTS)/4_*
	$(FLOW) cts

$(FLOW_DIR)/clock_tree_%.rpt: $(RESULTS)/%.odb $(STAMPS)/clock_reports.md5
	ODB=$< $(CLOCK_REPORT) scripts/report_clock_tree.tcl > $@.tmp 2>&1 || (tail $@.tmp; false)
	mv $@.tmp $@

# After the tree the schedule rests on estimated wires, and a miss there is only reported. The ECO trims it on
# extracted wires, and the report of the final layout is the check.
$(FLOW_DIR)/skew_schedule_4_cts.rpt: $(RESULTS)/4_cts.odb $(STAMPS)/clock_reports.md5
	ODB=$< $(CLOCK_REPORT) scripts/report_skew_schedule.tcl > $@ 2>&1 || grep FAIL $@

$(FLOW_DIR)/skew_schedule_%.rpt: $(RESULTS)/%.odb $(STAMPS)/clock_reports.md5
	ODB=$< $(CLOCK_REPORT) scripts/report_skew_schedule.tcl > $@.tmp 2>&1 || (tail -20 $@.tmp; false)
	mv $@.tmp $@

# Global route with repair, detailed route with antenna repair, fill cells
route: $(DEFS)/5_route.def

# Global route with its repair alone, to judge a floorplan before detailed routing. The route stage above does it
# again.
.PHONY: global-route
global-route: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route.md5
	rm -f $(RESULTS)/5_*
	$(FLOW) grt

# Figures of a floorplan trial at placement and at global route
.PHONY: floorplan-trial
TRIAL_REPORT = SDC=constraints/vmg_flow.sdc PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT) scripts/report_floorplan_trial.tcl

floorplan-trial: $(RESULTS)/5_1_grt.odb scripts/report_floorplan_trial.tcl scripts/inputs.tcl
	ODB=$(RESULTS)/3_place.odb TRIAL_STAGE=placed $(TRIAL_REPORT) > $(FLOW_DIR)/trial_placed.rpt 2>&1 \
		|| { tail -5 $(FLOW_DIR)/trial_placed.rpt; false; }
	ODB=$< TRIAL_STAGE=routed ROUTE_LOG=$(FLOW_LOGS)/5_1_grt.log $(TRIAL_REPORT) > $(FLOW_DIR)/trial_routed.rpt 2>&1 \
		|| { tail -5 $(FLOW_DIR)/trial_routed.rpt; false; }
	@sed -n '/^== /,$$p' $(FLOW_DIR)/trial_placed.rpt $(FLOW_DIR)/trial_routed.rpt | grep -v '^\[\|^read \|^wrote '

$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route.md5
	rm -f $(RESULTS)/5_*
	$(FLOW) route

# Timing ECO on the routed database, in the first finishing step
eco: $(DEFS)/6_1_fill.def

$(RESULTS)/6_1_fill.odb: $(RESULTS)/5_route.odb $(STAMPS)/eco.md5
	rm -f $(RESULTS)/6_*
	$(FLOW) do-6_1_fill do-6_1_fill.sdc

# Final database, DEF and GDS for sign-off, with the clock reports and a picture of the routed block
LAYOUT_DIR = $(BUILD)/layout

finish: $(LAYOUT_DIR)/vmg_final.def $(LAYOUT_DIR)/vmg_final.gds $(LAYOUT_DIR)/vmg_routed.png \
	$(FLOW_DIR)/clock_tree_6_final.rpt $(FLOW_DIR)/skew_schedule_6_final.rpt

$(RESULTS)/6_final.odb: $(RESULTS)/6_1_fill.odb $(STAMPS)/final.md5
	$(FLOW) do-6_final.sdc do-6_report do-gds

$(LAYOUT_DIR)/vmg_final.%: $(RESULTS)/6_final.odb
	mkdir -p $(LAYOUT_DIR)
	cp $(RESULTS)/6_final.$* $@

$(LAYOUT_DIR)/vmg_routed.png: $(LAYOUT_DIR)/vmg_final.def flow/picture.tcl
	DEF=$< IMAGE=$@ WIRES=1 PLATFORM_DIR=$(PLATFORM_DIR) $(VIEWER) flow/picture.tcl

# Pictures of a floorplan trial: the placed cells, and the routing heat map of the placed and clocked design from
# a separate global route in the open layout tool, cut to a few colours to keep the files small
.PHONY: floorplan-trial-pictures
TRIAL_MACROS = $(foreach m,$(TRIAL_MACRO_NAMES),--macro $(m):$(shell sed -n 's/^ *SIZE \([0-9.]*\) BY \([0-9.]*\) ;/\1:\2/p' \
	$(PLATFORM_DIR)/lef/$(m).lef))
TRIAL_MACRO_NAMES = fakeregfile_128x64 fakeram_256x64 fakeram7_64x256 fakeram7_256x32

floorplan-trial-pictures: $(DEFS)/3_place.def $(DEFS)/4_cts.def flow/picture.tcl flow/congestion_picture.tcl \
		flow/congestion_picture.py
	mkdir -p $(PICTURE_DIR)
	DEF=$(DEFS)/3_place.def IMAGE=$(PICTURE_DIR)/trial_placed_full.png PLATFORM_DIR=$(PLATFORM_DIR) $(VIEWER) \
		flow/picture.tcl
	magick $(PICTURE_DIR)/trial_placed_full.png -resize 60% -alpha off +dither -colors 16 -strip \
		$(PICTURE_DIR)/trial_placed.png
	DEF=$(DEFS)/4_cts.def HEATMAP=$(PICTURE_DIR)/trial_heatmap.csv PLATFORM_DIR=$(PLATFORM_DIR) $(VIEWER) -gui \
		flow/congestion_picture.tcl
	$(PYTHON) flow/congestion_picture.py $(PICTURE_DIR)/trial_heatmap.csv $(DEFS)/4_cts.def \
		$(PICTURE_DIR)/trial_congestion_full.png --scale 3 $(TRIAL_MACROS)
	magick $(PICTURE_DIR)/trial_congestion_full.png -alpha off +dither -colors 32 -strip \
		$(PICTURE_DIR)/trial_congestion.png

# Floorplan picture of the final layout for the README: macros by role, placed cells and the north pins. The
# labels need the viewer's GUI, run offscreen. The render has thousands of grey shades, so it is cut to 64 colours
# to keep the file small.
PICTURE_DIR = $(BUILD)/picture

.PHONY: floorplan-picture
floorplan-picture: $(PICTURE_DIR)/vmg_floorplan.png

$(PICTURE_DIR)/vmg_floorplan.png: $(LAYOUT_DIR)/vmg_final.def flow/floorplan_picture.tcl flow/picture_setup.tcl
	mkdir -p $(PICTURE_DIR)
	DEF=$< IMAGE=$(PICTURE_DIR)/vmg_floorplan_full.png PLATFORM_DIR=$(PLATFORM_DIR) $(VIEWER) -gui \
		flow/floorplan_picture.tcl
	magick $(PICTURE_DIR)/vmg_floorplan_full.png -alpha off +dither -colors 64 -strip $@

# Picture of the final layout with the spare cells marked, cut to 64 colours like the floorplan picture
.PHONY: spare-picture
spare-picture: $(PICTURE_DIR)/vmg_spares.png

$(PICTURE_DIR)/vmg_spares.png: $(LAYOUT_DIR)/vmg_final.def flow/spare_picture.tcl flow/spare_plan.tcl \
		flow/picture_setup.tcl
	mkdir -p $(PICTURE_DIR)
	DEF=$< IMAGE=$(PICTURE_DIR)/vmg_spares_full.png PLATFORM_DIR=$(PLATFORM_DIR) $(VIEWER) -gui flow/spare_picture.tcl
	magick $(PICTURE_DIR)/vmg_spares_full.png -alpha off +dither -colors 64 -strip $@

# Clock checks of the final layout: the skew schedule, and insertion delay and skew outside the scheduled groups
skew-schedule: $(FLOW_DIR)/skew_schedule_6_final.rpt
	@tail -1 $<

clock-tree: $(FLOW_DIR)/clock_tree_6_final.rpt
	@tail -1 $<

# Worst slack as each stage of the layout left it, from the stages' logs. Every stage must have reported, and the
# ECO must leave setup at or above its own margin and hold at or above the flow's (the ECO aims 2 ps higher).
STAGE_SLACK = placed:4 tree:4 "tree repaired":4 "global route":5 routed:6 ECO:6
ECO_SETUP_FLOOR = $(shell sed -n 's/^export ECO_SETUP_MARGIN ?= //p' flow/config.mk)
ECO_HOLD_FLOOR = $(shell sed -n 's/^export HOLD_SLACK_MARGIN = //p' flow/config.mk)
FLOW_LOGS = $(FLOW_DIR)/logs/asap7/vmg/base

.PHONY: stage-slack
stage-slack: $(RESULTS)/6_1_fill.odb
	@printf '%-16s %9s %10s %9s\n' stage "setup ps" "TNS ps" "hold ps" > $(FLOW_DIR)/stage_slack.rpt.tmp
	@missing=0; \
	for entry in $(STAGE_SLACK); do \
		stage=$${entry%:*}; \
		line=$$(cat $(FLOW_LOGS)/$${entry##*:}_*.log 2>/dev/null | grep -F "stage slack $$stage:" | tail -1); \
		if [ -z "$$line" ]; then \
			echo "stage-slack: FAIL, no slack reported for the stage '$$stage'"; \
			missing=$$((missing + 1)); \
			continue; \
		fi; \
		echo "$$line" | sed 's/.*stage slack [^:]*: //' | \
			awk -v stage="$$stage" '{ printf "%-16s %9s %10s %9s\n", stage, $$2, $$4, $$6 }' >> $(FLOW_DIR)/stage_slack.rpt.tmp; \
	done; \
	[ $$missing -eq 0 ] || { rm -f $(FLOW_DIR)/stage_slack.rpt.tmp; exit 1; }
	@mv $(FLOW_DIR)/stage_slack.rpt.tmp $(FLOW_DIR)/stage_slack.rpt
	@cat $(FLOW_DIR)/stage_slack.rpt
	@awk -v setup=$(ECO_SETUP_FLOOR) -v hold=$(ECO_HOLD_FLOOR) '$$1 == "ECO" { found = 1; \
		low = ($$2 + 0 < setup || $$4 + 0 < hold); worst = $$2; hold_worst = $$4 } \
		END { if (setup == "" || hold == "") { print "stage-slack: FAIL, no margins read from flow/config.mk"; exit 1 } \
			if (!found) { print "stage-slack: FAIL, no ECO row"; exit 1 } \
			if (low) { printf "stage-slack: FAIL, the ECO left setup %s and hold %s ps, below the floors of %s and %s ps\n", \
				worst, hold_worst, setup, hold; exit 1 } \
			printf "stage-slack: PASS, the ECO left setup and hold at or above the floors of %s and %s ps\n", setup, hold }' \
		$(FLOW_DIR)/stage_slack.rpt

clean-flow:
	rm -rf $(FLOW_DIR)/results $(FLOW_DIR)/logs $(FLOW_DIR)/reports $(FLOW_DIR)/objects $(DEFS)

# Sign-off checks that need only the sources, and the early run on the placed design
SIGNOFF = signoff run signoff/$(LEVEL).toml -j $(CORES)
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants

bench:
	$(SIGNOFF) --only $(SIGNOFF_FUNCTION) --out build/signoff/function

early-signoff: early
	$(SIGNOFF) --early $(FLOW_DIR)/vmg_placed.def --out $(BUILD)/signoff/early

# Continuous integration: the tools, unit benches, model tests and sign-off's source checks once, since the RTL is
# shared, then for each level the flow through placement with its checks, equivalence of the placed netlist and
# the early sign-off run. The two levels build side by side in folders of their own.
CI_CORES ?= 6

ci:
	$(MAKE) check-tools
	$(MAKE) -j4 unit
	$(PYTHON) -m pytest model -q
	$(MAKE) fourstate
	$(MAKE) bench
	$(MAKE) bench-period
	$(MAKE) powerup
	$(MAKE) gate-mutants
	$(MAKE) synth
	$(MAKE) clock-roots CLOCK_ROOTS_NETLIST=$(NETLIST)
	$(MAKE) clock-roots-fault
	$(MAKE) clock-gating GATING_NETLIST=$(NETLIST)
	$(MAKE) equivalence EQUIVALENCE_NETLIST=$(NETLIST) EQUIVALENCE_DIR=$(BUILD)/equivalence_synth
	$(MAKE) -j2 --output-sync=recurse $(addprefix ci-level-,$(LEVELS)) CORES=$(CI_CORES)
	@echo "ci: every step passed, layout at $(LEVELS)"

# Layout steps of one level in CI
.PHONY: ci-level $(addprefix ci-level-,$(LEVELS))
$(addprefix ci-level-,$(LEVELS)): ci-level-%:
	$(MAKE) ci-level LEVEL=$*

ci-level:
	$(MAKE) synth
	$(MAKE) place check-floorplan
	$(MAKE) equivalence
	$(MAKE) scan-shift slvt-share
	$(MAKE) early-signoff
	@echo "ci-level: $(LEVEL) passed"

# Equivalence of the placed netlist with the RTL
include tools/equivalence.mk

# Own checks of a layout: scan shift through every chain, hold-buffer and SLVT shares. The netlist of the final layout,
# which the hand-off is written from, is held to the hand-off's chain description, and any other to a description
# traced from it.
HANDOFF_SCAN_NETLIST = vmg_final.v
include scripts/checks.mk
include scripts/spares.mk
include scripts/speed.mk
include tools/gating.mk
include tests/gating/gating.mk
include tests/powerup/powerup.mk

# Standard-cell power of a layout by class, at the activity of the testbench's workload run. The netlist is simulated
# with cell models written from Liberty, and switching activity is recorded over the steady-traffic window.
include tools/power.mk
include tools/bench.mk

POWER_DIR ?= $(BUILD)/power
POWER_NETLIST ?= $(BUILD)/signoff/$(LEVEL)/layout/final.v
POWER_SPEF ?= $(BUILD)/signoff/$(LEVEL)/parasitics/TT.spef
POWER_SDC ?= constraints/vmg_func.sdc
POWER_WORKLOAD = $(POWER_DIR)/vmg_workload.saif
POWER_ACTIVITY ?= $(POWER_WORKLOAD)
POWER_SCOPE ?= TOP/vmg_tb/dut
POWER_MIN_ANNOTATED ?= 0.99
POWER_REPORT = $(POWER_DIR)/power_classes.rpt
POWER_TIMEOUT ?= 3600
# Release 1.4's 16.874 mW of standard-cell power at 900 MHz, scaled to 1.0 GHz (18.75 mW), plus 3%
POWER_STANDARD_LIMIT ?= 19.3
# The macros' power on the workload with their clocks gated, from the enabled edges of the workload run (plan,
# section Release 3.1)
POWER_MACRO_LIMIT ?= 25.0
POWER_MACROS = $(basename $(notdir $(shell cat macros/files.f)))
POWER_BENCH ?= $(filter tb/vmg_tb%,$(shell cat tb/files.f))
POWER_SOURCES = $(shell cat macros/files.f) tb/cells/ICGx1_ASAP7_75t_R.sv $(POWER_DIR)/cells.v $(POWER_NETLIST) \
	$(POWER_BENCH) tests/power/vmg_power_window.sv tests/power/vmg_macro_clock_monitor.sv \
	$(CURDIR)/tests/power/vmg_power_harness.cpp
stamp_inputs_power_activity = $(POWER_NETLIST) $(filter-out $(POWER_DIR)/cells.v $(POWER_NETLIST),$(POWER_SOURCES)) \
	tests/scan/liberty_models.py tools/power.mk $(POWER_SIMULATION_CONFIG) tests/cases/workload_samples.hex \
	tests/cases/workload_meta.hex tests/cases/workload_expect.hex tests/cases/settings.hex

.PHONY: power-classes

# The clock gate keeps its own model from the testbench's folder, so the one written from Liberty is left out.
$(POWER_DIR)/cells.v: $(STAMPS)/power_activity.md5
	@mkdir -p $(@D)
	$(PYTHON) tests/scan/liberty_models.py --netlist $(POWER_NETLIST) --liberty-dir $(PLATFORM_DIR)/lib/NLDM \
		--macros $(POWER_MACROS) ICGx1_ASAP7_75t_R --output $@

# The activity file is kept only when the run printed its pass line
$(POWER_WORKLOAD): $(STAMPS)/power_activity.md5 $(POWER_DIR)/cells.v
	@rm -rf $(POWER_DIR)/sim $@
	@mkdir -p $(POWER_DIR)/sim
	@start=$$(date +%s); \
	$(call POWER_SIMULATION_BUILD,$(POWER_DIR)/sim,$(POWER_SOURCES)) > $(POWER_DIR)/build.log 2>&1 \
		|| { tail -20 $(POWER_DIR)/build.log; echo "power activity: FAIL (build, see $(POWER_DIR)/build.log)"; exit 1; }; \
	echo "power activity: built $(POWER_NETLIST) in $$(( $$(date +%s) - start )) s"
	@start=$$(date +%s); \
	log=$(POWER_DIR)/workload.log; \
	timeout $(POWER_TIMEOUT) $(call POWER_SIMULATION_RUN,$(POWER_DIR)/sim,$@.tmp) +test=workload +period_ns=1.0 \
		> $$log 2>&1; \
	status=$$?; \
	grep -E '^(power harness|FIGURE|ERROR|BENCH)' $$log | head -20; \
	if [ $$status -eq 124 ]; then \
		result="FAIL (time-out after $(POWER_TIMEOUT) s, see $$log)"; \
	elif [ $$status -ne 0 ]; then \
		result="FAIL (exit status $$status, see $$log)"; \
	elif ! grep -qxF 'BENCH PASS' $$log; then \
		result="FAIL (no BENCH PASS line, see $$log)"; \
	elif [ ! -s $@.tmp ]; then \
		result="FAIL (no activity written)"; \
	else \
		result=PASS; \
	fi; \
	echo "power activity: $$result, $$(( $$(date +%s) - start )) s"; \
	[ "$$result" = PASS ] || { rm -f $@.tmp; exit 1; }; \
	mv $@.tmp $@

# Power by class at the typical corner. An activity file given in POWER_ACTIVITY is taken as it is.
power-classes: $(filter $(POWER_WORKLOAD),$(POWER_ACTIVITY)) scripts/report_power_classes.tcl scripts/inputs.tcl \
		flow/kit_views.tcl
	@mkdir -p $(POWER_DIR)
	@rm -f $(POWER_REPORT) $(POWER_REPORT).tmp
	@start=$$(date +%s); \
	log=$(POWER_DIR)/power_classes.log; \
	POWER_NETLIST=$(POWER_NETLIST) POWER_SPEF=$(POWER_SPEF) POWER_SDC=$(POWER_SDC) POWER_ACTIVITY=$(POWER_ACTIVITY) \
		POWER_SCOPE=$(POWER_SCOPE) POWER_MIN_ANNOTATED=$(POWER_MIN_ANNOTATED) POWER_REPORT=$(POWER_REPORT).tmp \
		POWER_STANDARD_LIMIT=$(POWER_STANDARD_LIMIT) POWER_MACRO_LIMIT=$(POWER_MACRO_LIMIT) \
		PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT) scripts/report_power_classes.tcl > $$log 2>&1; \
	status=$$?; \
	line=$$(grep -E '^(PASS|FAIL) ' $$log | tail -1); \
	grep -E '^(annotated |standard-cell power |\[ERROR)' $$log; \
	if [ -z "$$line" ]; then \
		tail -5 $$log; \
		line="FAIL (no result, see $$log)"; \
	elif [ $$status -eq 0 ] && [ "$${line%% *}" = PASS ]; then \
		mv $(POWER_REPORT).tmp $(POWER_REPORT); \
		cat $(POWER_REPORT); \
	fi; \
	echo "power-classes: $$line on $(POWER_NETLIST), $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] && [ "$${line%% *}" = PASS ]

# Hand-off views and the whole sign-off sequence
include flow/handoff.mk
include flow/signoff.mk
include scripts/modes.mk
include scripts/macro_clocks.mk
