# Release 1.3: the second-pass grading change, made in metal on release 1.2's routed layout (make eco1)

ECO1_DIR = build/eco1
ECO1_SOURCES = $(ECO1_DIR)/src
ECO1_PATCHES = $(sort $(wildcard eco/*.patch))

# The frozen sources are copied and every patch in eco/ is applied to the copy, in name order. The copy is made
# again whenever a patch or a frozen source changes.
stamp_inputs_eco1_sources = flow/eco1.mk $(ECO1_PATCHES) $(shell find rtl tb model tests/cases -type f | sort)

.PHONY: eco1-sources

eco1-sources: $(ECO1_SOURCES)/.patched

$(ECO1_SOURCES)/.patched: $(STAMPS)/eco1_sources.md5
	rm -rf $(ECO1_SOURCES)
	mkdir -p $(ECO1_SOURCES)/tests
	cp -r rtl tb model $(ECO1_SOURCES)/
	cp -r tests/cases $(ECO1_SOURCES)/tests/
	for patch in $(ECO1_PATCHES); do \
		patch -d $(ECO1_SOURCES) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	sed -i 's|^rtl/|$(ECO1_SOURCES)/rtl/|' $(ECO1_SOURCES)/rtl/files.f
	touch $@

# Synthesis of the changed RTL with the block's own script. The routed change is proved equal to this netlist.
ECO1_SYNTH_DIR = $(ECO1_DIR)/synth
ECO1_NETLIST = $(ECO1_SYNTH_DIR)/vmg_synth.v

.PHONY: eco1-synth

eco1-synth: $(ECO1_NETLIST)

$(ECO1_NETLIST): $(ECO1_SOURCES)/.patched $(STAMPS)/synth.md5
	mkdir -p $(ECO1_SYNTH_DIR)
	$(SYNTHESIS) $(ECO1_SOURCES)/rtl/files.f $(ECO1_SYNTH_DIR) 2>&1 | tee $(ECO1_SYNTH_DIR)/synth.log
	test -s $@

# The change on release 1.2's routed database: spare cells connected, then only the touched nets routed while every
# other wire is held, then the flow's final report and GDS on the result
ECO1_BASE_DB = $(RESULTS)/6_final.odb
ECO1_WORK = $(ECO1_DIR)/work
ECO1_RESULTS = $(FLOW_DIR)/results/asap7/vmg/eco1
ECO1_LAYOUT = $(ECO1_DIR)/layout
ECO1_DB = $(ECO1_RESULTS)/6_final.odb
stamp_inputs_eco1_change = flow/eco1_change.tcl flow/spare_plan.tcl
stamp_inputs_eco1_route = flow/eco1_route.tcl flow/eco1_splice.py flow/eco1_database.tcl flow/kit_views.tcl

.PHONY: eco1

eco1: $(ECO1_LAYOUT)/vmg_eco1_final.def $(ECO1_LAYOUT)/vmg_eco1_final.gds

# Release 1.2's scan chains, traced from its final netlist, so that the change keeps them balanced
$(ECO1_WORK)/base_chains.txt: $(RESULTS)/6_final.v tests/scan/scan_chains.py tests/scan/liberty_models.py
	@mkdir -p $(ECO1_WORK)
	$(PYTHON) tests/scan/scan_chains.py trace --netlist $< --liberty-dir $(PLATFORM_DIR)/lib/NLDM --output $@ \
		--spare-prefix $(SPARE_PREFIX) > $(ECO1_WORK)/base_chains.log 2>&1 || { cat $(ECO1_WORK)/base_chains.log; false; }

$(ECO1_WORK)/changed.def: $(ECO1_BASE_DB) $(ECO1_WORK)/base_chains.txt $(STAMPS)/eco1_change.md5
	@mkdir -p $(ECO1_WORK)
	rm -f $@ $(ECO1_WORK)/changed_nets.txt
	BASE_ODB=$(ECO1_BASE_DB) BASE_CHAINS=$(ECO1_WORK)/base_chains.txt EDITS=$(ECO1_WORK)/edits.tsv \
		CHANGED_NETS=$(ECO1_WORK)/changed_nets.txt \
		USED_SPARES=$(ECO1_WORK)/used_spares.txt \
		CHANGED_ODB=$(ECO1_WORK)/changed.odb CHANGED_DEF=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
		$(LAYOUT) flow/eco1_change.tcl > $(ECO1_WORK)/change.log 2>&1 || { tail $(ECO1_WORK)/change.log; false; }
	@grep -E 'FLW-131[12]' $(ECO1_WORK)/change.log

$(ECO1_WORK)/spliced.def: $(ECO1_WORK)/changed.def $(STAMPS)/eco1_route.md5
	rm -f $@ $(ECO1_WORK)/routed.def
	CHANGED_DEF=$< CHANGED_NETS=$(ECO1_WORK)/changed_nets.txt DRC_REPORT=$(ECO1_WORK)/route_drc.rpt \
		ROUTED_DEF=$(ECO1_WORK)/routed.def PLATFORM_DIR=$(PLATFORM_DIR) \
		$(LAYOUT) flow/eco1_route.tcl > $(ECO1_WORK)/route.log 2>&1 || { tail $(ECO1_WORK)/route.log; false; }
	@grep -E 'FLW-1321|DRT-0199.*Number of violations' $(ECO1_WORK)/route.log | tail -2
	$(PYTHON) flow/eco1_splice.py --changed $< --routed $(ECO1_WORK)/routed.def \
		--nets $(ECO1_WORK)/changed_nets.txt --output $@

$(ECO1_RESULTS)/6_1_fill.odb: $(ECO1_WORK)/spliced.def
	@mkdir -p $(ECO1_RESULTS)
	rm -f $(ECO1_RESULTS)/6_*
	DEF=$< ODB=$@ PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT) flow/eco1_database.tcl > $(ECO1_WORK)/database.log 2>&1 \
		|| { tail $(ECO1_WORK)/database.log; false; }
	cp $(RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_final.sdc

$(ECO1_DB): $(ECO1_RESULTS)/6_1_fill.odb
	$(FLOW) FLOW_VARIANT=eco1 do-6_report do-gds

$(ECO1_LAYOUT)/vmg_eco1_final.%: $(ECO1_DB)
	@mkdir -p $(ECO1_LAYOUT)
	cp $(ECO1_RESULTS)/6_final.$* $@

# Release 1.2's layout, rebuilt by the same make, must equal run r13's below its header line: its checksum is kept
# in eco/release_1_2_layout.sha256.
.PHONY: base-layout

base-layout: $(LAYOUT_DIR)/vmg_final.def
	@sha256sum --check --strict eco/release_1_2_layout.sha256 > $(ECO1_DIR)/base_layout.log 2>&1; \
	status=$$?; \
	cat $(ECO1_DIR)/base_layout.log; \
	if [ $$status -eq 0 ]; then \
		echo "base-layout: PASS, $(LAYOUT_DIR)/vmg_final.def equals release 1.2's (run r13)"; \
	else \
		echo "base-layout: FAIL, $(LAYOUT_DIR)/vmg_final.def differs from release 1.2's (run r13)"; \
	fi; \
	[ $$status -eq 0 ]

# Checks of the changed layout
ECO1_SIGNOFF_OUT = build/signoff/vmg_eco1
ECO1_SIGNOFF_LOGS = build/signoff/vmg_eco1_scripts
ECO1_FINAL_DEF = $(ECO1_LAYOUT)/vmg_eco1_final.def
ECO1_SIGNOFF = signoff run signoff/vmg_eco1.toml -j $(CORES)

$(SCAN_DIR)/vmg_eco1_final.v: $(ECO1_DB) tests/scan/netlist.tcl
	@mkdir -p $(SCAN_DIR)
	ODB=$< NETLIST=$@ $(LAYOUT) tests/scan/netlist.tcl > $(SCAN_DIR)/netlist_eco1.log 2>&1 \
		|| { tail $(SCAN_DIR)/netlist_eco1.log; rm -f $@; false; }
	test -s $@

.PHONY: check-floorplan-eco1 skew-schedule-eco1 clock-tree-eco1 change-paths

check-floorplan-eco1: $(ECO1_FINAL_DEF)
	DEF=$< NETLIST=$(NETLIST) PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT) scripts/check_floorplan.tcl

$(FLOW_DIR)/skew_schedule_eco1_final.rpt $(FLOW_DIR)/clock_tree_eco1_final.rpt: $(FLOW_DIR)/%_eco1_final.rpt: \
		$(ECO1_DB) $(STAMPS)/clock_reports.md5
	ODB=$< $(CLOCK_REPORT) scripts/report_$*.tcl > $@.tmp 2>&1 || (tail -20 $@.tmp; false)
	mv $@.tmp $@

skew-schedule-eco1: $(FLOW_DIR)/skew_schedule_eco1_final.rpt
	@tail -1 $<

clock-tree-eco1: $(FLOW_DIR)/clock_tree_eco1_final.rpt
	@tail -1 $<

# Worst setup at the slow corner and hold at the fast corner of the paths that the change made, in both modes, on
# the parasitics that sign-off extracted. Each mode and corner runs in a session of its own.
# A new path's hold must reach the margin to which the flow repairs hold.
CHANGE_SPEF_DIR ?= $(ECO1_SIGNOFF_OUT)/parasitics
CHANGE_HOLD_FLOOR = $(shell sed -n 's/^export HOLD_SLACK_MARGIN = //p' flow/config.mk)

change-paths: scripts/report_change_paths.tcl flow/kit_views.tcl $(ECO1_WORK)/edits.tsv $(ECO1_DB) \
		$(CHANGE_SPEF_DIR)/SS.spef $(CHANGE_SPEF_DIR)/FF.spef
	@mkdir -p $(ECO1_DIR)/change_paths
	@failed=0; \
	for run in func:SS func:FF shift:SS shift:FF; do \
		mode=$${run%%:*}; corner=$${run#*:}; \
		log=$(ECO1_DIR)/change_paths/$${mode}_$${corner}.log; \
		LAYOUT_DESIGN=$(ECO1_DB) CHANGE_SPEF=$(CHANGE_SPEF_DIR)/$$corner.spef CHANGE_SDC=constraints/vmg_$$mode.sdc \
			CHANGE_CORNER=$$corner CHANGE_EDITS=$(ECO1_WORK)/edits.tsv CHANGE_HOLD_FLOOR=$(CHANGE_HOLD_FLOOR) \
			PLATFORM_DIR=$(PLATFORM_DIR) \
			$(LAYOUT) scripts/report_change_paths.tcl > $$log 2>&1; \
		status=$$?; \
		line=$$(grep -E '^(PASS|FAIL) change paths' $$log | tail -1); \
		[ -n "$$line" ] || line="FAIL change paths (no result, see $$log)"; \
		echo "$$line"; \
		[ $$status -eq 0 ] && [ "$${line%% *}" = PASS ] || failed=$$((failed + 1)); \
	done; \
	echo "change-paths: $$([ $$failed -eq 0 ] && echo PASS || echo FAIL) in four runs, $$failed failed"; \
	[ $$failed -eq 0 ]

# Our equivalence run proves the changed RTL's synthesis. On the change's routed netlist, whose registers keep
# release 1.2's synthesis, it found no relation to the changed RTL within 1,800 s, so only sign-off's equiv and rtl
# checks prove that netlist.
ECO1_EQUIVALENCE = EQUIVALENCE_FILE_LIST=$(ECO1_SOURCES)/rtl/files.f EQUIVALENCE_SYNTH_DIR=$(ECO1_SYNTH_DIR)

# Standard-cell power of the changed layout, at the activity of the patched testbench's workload
ECO1_BENCH = $(addprefix $(ECO1_SOURCES)/,$(filter tb/vmg_tb%,$(shell cat tb/files.f)))

.PHONY: power-classes-eco1

power-classes-eco1: eco1-sources
	@$(MAKE) --no-print-directory power-classes POWER_NETLIST=$(ECO1_SIGNOFF_OUT)/layout/final.v \
		POWER_SPEF=$(ECO1_SIGNOFF_OUT)/parasitics/TT.spef POWER_DIR=$(ECO1_DIR)/power POWER_BENCH="$(ECO1_BENCH)"

SIGNOFF_ECO1_CHECKS = \
	base-layout:base-layout \
	scan-shift:scan-shift:SCAN_DATABASE=$(ECO1_DB):SCAN_NETLIST=$(SCAN_DIR)/vmg_eco1_final.v \
	hold-share:hold-share:CHECK_LAYOUT=$(ECO1_DB) \
	slvt-share:slvt-share:CHECK_LAYOUT=$(ECO1_DB) \
	hold-classes:hold-classes:CHECK_LAYOUT=$(ECO1_DB):HOLD_SPEF=$(ECO1_SIGNOFF_OUT)/parasitics/FF.spef:HOLD_CLASSES_DIR=$(ECO1_DIR)/hold_classes \
	fourstate:fourstate:FOURSTATE_RTL=$(ECO1_SOURCES)/rtl/files.f:FOURSTATE_DIR=$(ECO1_DIR)/fourstate \
	check-floorplan:check-floorplan-eco1 \
	skew-schedule:skew-schedule-eco1 \
	clock-tree:clock-tree-eco1 \
	clock-gating:clock-gating:GATING_NETLIST=$(ECO1_SIGNOFF_OUT)/layout/final.v:CHECKS_DIR=$(ECO1_DIR)/checks \
	clock-gates:clock-gates:CHECK_LAYOUT=$(ECO1_DB):CHECKS_DIR=$(ECO1_DIR)/checks \
	spares:spares:SPARE_DEF=$(ECO1_FINAL_DEF):SPARE_NETLIST=$(ECO1_RESULTS)/6_final.v:SPARE_USED=$(ECO1_WORK)/used_spares.txt:SPARES_DIR=$(ECO1_DIR)/spares \
	change-paths:change-paths \
	power-classes:power-classes-eco1 \
	equivalence-synth:equivalence:EQUIVALENCE_NETLIST=$(ECO1_NETLIST):EQUIVALENCE_DIR=build/equivalence_eco1_synth:$(subst $(equivalence_space),:,$(ECO1_EQUIVALENCE)) \
	bench-release-1.2:eco1-bench-base \
	masks:eco1-masks

.PHONY: signoff-eco1

# The change's level: release 1.2's layout, the patched sources and their synthesis, then the change
signoff-eco1: eco1 eco1-synth eco1-sources
	$(call signoff_level,$(ECO1_SIGNOFF) $(SIGNOFF_BARS) --out $(ECO1_SIGNOFF_OUT),$(ECO1_SIGNOFF_LOGS),$(SIGNOFF_ECO1_CHECKS))

# The patched testbench on the final netlists of both releases, with the kit's cells written from Liberty. Every
# run passes on release 1.3's netlist. On release 1.2's, a run that does not touch the new bit passes, and at least
# one of the runs that test the bit fails, so the bench is seen to tell the two releases apart.
ECO1_BENCH_CONTROL ?= +test=offset
ECO1_BENCH_TESTS ?= +test=registers +test=second_pass_marginal +test=marginal_resets +test=workload
ECO1_BENCH_TIMEOUT ?= 600
ECO1_BENCH_DIR = $(ECO1_DIR)/bench_netlists

.PHONY: eco1-bench-base

eco1-bench-base: eco1-sources $(RESULTS)/6_final.v $(ECO1_RESULTS)/6_final.v tests/scan/liberty_models.py
	@rm -rf $(ECO1_BENCH_DIR)
	@mkdir -p $(ECO1_BENCH_DIR)
	@test -n "$(ECO1_BENCH_TESTS)" || { echo "eco1-bench-base: FAIL, the patched bench has no new run"; false; }
	@result=PASS; \
	for release in 1.3:$(ECO1_RESULTS)/6_final.v 1.2:$(RESULTS)/6_final.v; do \
		name=$${release%%:*}; netlist=$${release#*:}; \
		folder=$(ECO1_BENCH_DIR)/release_$$name; \
		mkdir -p $$folder; \
		$(PYTHON) tests/scan/liberty_models.py --netlist $$netlist --liberty-dir $(PLATFORM_DIR)/lib/NLDM \
			--macros $(POWER_MACROS) ICGx1_ASAP7_75t_R --output $$folder/cells.v > $$folder/cells.log 2>&1 \
			|| { echo "release $$name: FAIL (no cell models, see $$folder/cells.log)"; result=FAIL; continue; }; \
		$(call NETLIST_BENCH_BUILD,$$folder/sim,$(shell cat macros/files.f) tb/cells/ICGx1_ASAP7_75t_R.sv \
			$$folder/cells.v $$netlist $(ECO1_BENCH)) > $$folder/build.log 2>&1 \
			|| { echo "release $$name: FAIL (build, see $$folder/build.log)"; result=FAIL; continue; }; \
		failed=""; \
		for run in $(ECO1_BENCH_CONTROL) $(ECO1_BENCH_TESTS); do \
			log=$$folder/$$(echo $$run | tr -c 'a-z0-9_\n' '_').log; \
			timeout $(ECO1_BENCH_TIMEOUT) $(call NETLIST_BENCH_RUN,$$folder/sim) $$(echo $$run | tr ',' ' ') \
				+period_ns=1.111 > $$log 2>&1; \
			if [ $$? -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
				echo "release $$name: $$run passes"; \
			else \
				echo "release $$name: $$run fails: $$(grep -m1 -E 'ERROR|BENCH FAIL|Error' $$log | cut -c1-160)"; \
				failed="$$failed $$run"; \
			fi; \
		done; \
		if [ $$name = 1.3 ] && [ -n "$$failed" ]; then result=FAIL; fi; \
		if [ $$name = 1.2 ]; then \
			case " $$failed " in *" $(ECO1_BENCH_CONTROL) "*) result=FAIL;; esac; \
			[ -n "$$failed" ] || result=FAIL; \
		fi; \
	done; \
	echo "eco1-bench-base: $$result (every run passes on release 1.3's netlist, and the new runs tell release 1.2's apart)"; \
	[ $$result = PASS ]

# Spare list of the hand-off, from the changed layout, with the spares that the change used marked
.PHONY: spare-list-eco1

spare-list-eco1: $(ECO1_FINAL_DEF) $(ECO1_WORK)/used_spares.txt
	@$(MAKE) --no-print-directory spare-list SPARE_DEF=$(ECO1_FINAL_DEF) SPARE_NETLIST=$(ECO1_RESULTS)/6_final.v \
		SPARE_USED=$(ECO1_WORK)/used_spares.txt SPARES_DIR=$(ECO1_DIR)/spares

# Masks that the change altered, read from the sign-off command's frozen check run with every layer listed. That run
# fails on each layer whose shapes changed, which is what it is for. The target fails only when a layer has no item.
ECO1_MASK_LAYERS = V0 M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9
ECO1_MASKS_OUT = build/signoff/eco1_masks

.PHONY: eco1-masks

eco1-masks: $(ECO1_FINAL_DEF) $(LAYOUT_DIR)/vmg_final.def signoff/vmg_eco1.toml flow/report_masks.py
	@mkdir -p $(ECO1_DIR)
	@sed -e 's|^include = "signoff/vmg_eco1.limits.toml"$$|include = "signoff/vmg.limits.toml"|' \
		-e 's|^\[frozen\]$$|[frozen]\nlayers = [$(subst $(equivalence_space),$(equivalence_comma),$(foreach layer,$(ECO1_MASK_LAYERS),"$(layer)"))]|' \
		signoff/vmg_eco1.toml > $(ECO1_DIR)/vmg_eco1_masks.toml
	@grep -q '^layers = \["V0",' $(ECO1_DIR)/vmg_eco1_masks.toml || { echo "eco1-masks: FAIL, no layer list written"; false; }
	@signoff run $(ECO1_DIR)/vmg_eco1_masks.toml --only frozen --out $(ECO1_MASKS_OUT) > $(ECO1_DIR)/masks.log 2>&1; \
	$(PYTHON) flow/report_masks.py $(ECO1_MASKS_OUT)/report.json $(ECO1_MASK_LAYERS) > $(ECO1_DIR)/masks.txt; \
	status=$$?; \
	cat $(ECO1_DIR)/masks.txt; \
	[ $$status -eq 0 ]

# Picture of the change: used spares, free spares and the rerouted nets' wires, cut to 64 colours
.PHONY: change-picture

change-picture: $(PICTURE_DIR)/vmg_eco1_change.png

$(PICTURE_DIR)/vmg_eco1_change.png: $(ECO1_FINAL_DEF) $(ECO1_WORK)/changed_nets.txt $(ECO1_WORK)/used_spares.txt \
		flow/change_picture.tcl flow/picture_setup.tcl flow/spare_plan.tcl
	mkdir -p $(PICTURE_DIR)
	DEF=$< CHANGED_NETS=$(ECO1_WORK)/changed_nets.txt USED_SPARES=$(ECO1_WORK)/used_spares.txt \
		IMAGE=$(PICTURE_DIR)/vmg_eco1_change_full.png PLATFORM_DIR=$(PLATFORM_DIR) $(VIEWER) -gui flow/change_picture.tcl
	magick $(PICTURE_DIR)/vmg_eco1_change_full.png -alpha off +dither -colors 64 -strip $@
