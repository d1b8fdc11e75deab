# Spare cells of the final layout, the spare list of the hand-off, and the check run on faulty copies

PYTHON ?= python3
SPARES_DIR = $(BUILD)/spares
SPARE_FAULTS_DIR = $(SPARES_DIR)/faults
SPARE_DEF ?= $(LAYOUT_DIR)/vmg_final.def
SPARE_NETLIST ?= $(RESULTS)/6_final.v
SPARE_RECORD ?= $(RESULTS)/spare_cells.txt
SPARE_USED ?=
SPARE_LIST_FILE = $(HANDOFF_DIR)/vmg_spare_cells.txt
SPARE_SOURCES = scripts/check_spares.tcl flow/spare_plan.tcl flow/kit_views.tcl

.PHONY: spares spare-list spare-faults

# One run of the check: log, DEF, netlist, record and spare list, which may be empty. It leaves the exit status and
# the result line in the shell variables status and line. The layout files are no prerequisites, so that a missing
# one gives the check's FAIL line and never starts the flow.
spare_check = SPARE_DEF=$(2) SPARE_NETLIST=$(3) SPARE_RECORD=$(4) SPARE_LIST=$(5) SPARE_USED=$(6) PLATFORM_DIR=$(PLATFORM_DIR) \
		$(LAYOUT) scripts/check_spares.tcl > $(1) 2>&1; \
	status=$$?; \
	line=$$(grep -E '^(PASS|FAIL) spare cells' $(1) | tail -1); \
	if [ -z "$$line" ]; then \
		tail -5 $(1); \
		line="FAIL spare cells (no result, see $(1))"; \
	fi

spares spare-list: spare_list = $(if $(filter spare-list,$@),$(SPARE_LIST_FILE))
spares spare-list: $(SPARE_SOURCES)
	@mkdir -p $(SPARES_DIR) $(dir $(spare_list))
	@start=$$(date +%s); \
	log=$(SPARES_DIR)/$@.log; \
	$(call spare_check,$$log,$(SPARE_DEF),$(SPARE_NETLIST),$(SPARE_RECORD),$(spare_list),$(SPARE_USED)); \
	sed -n '/^kind /,/^total /{p;/^total /q}' $$log; \
	grep -E '^(spare area|worst reach|spare list|used|left) ' $$log; \
	sed -n '/^reach by kind/,/^$$/{/^$$/!p}' $$log; \
	grep '^fault ' $$log | head -20; \
	echo "$@: $$line on $(SPARE_DEF), $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] && [ "$${line%% *}" = PASS ]
	@$(if $(spare_list),test -s $(spare_list) || { echo "$@: $(spare_list) not written"; false; })

# Faulty copies of the layout under test, each of which must fail for its own reason, while the layout itself
# passes. The list of cases gives name, expected rule, DEF, netlist and record. The copies are deleted once every
# case went as expected, and the logs are kept.
spare-faults: tests/spares/make_faults.py $(SPARE_SOURCES)
	@rm -rf $(SPARE_FAULTS_DIR)
	@mkdir -p $(SPARE_FAULTS_DIR)
	@$(PYTHON) tests/spares/make_faults.py --def $(SPARE_DEF) --netlist $(SPARE_NETLIST) --record $(SPARE_RECORD) \
		--output $(SPARE_FAULTS_DIR) > $(SPARE_FAULTS_DIR)/make_faults.log 2>&1 \
		|| { cat $(SPARE_FAULTS_DIR)/make_faults.log; echo "spare-faults: FAIL (no faulty copies)"; false; }
	@start=$$(date +%s); \
	summary=$(SPARE_FAULTS_DIR)/summary.txt; \
	missed=0; \
	cases=0; \
	while read name rule def netlist record; do \
		cases=$$((cases + 1)); \
		log=$(SPARE_FAULTS_DIR)/$$name.log; \
		$(call spare_check,$$log,$$def,$$netlist,$$record,); \
		if [ $$rule = pass ]; then \
			[ $$status -eq 0 ] && [ "$${line%% *}" = PASS ]; \
		else \
			[ $$status -eq 1 ] && echo "$$line" | grep -qE "^FAIL spare cells: .*, $$rule [0-9]+ \("; \
		fi; \
		if [ $$? -eq 0 ]; then verdict=expected; else verdict=UNEXPECTED; missed=$$((missed + 1)); fi; \
		echo "$$name ($$rule): $$verdict"; \
		echo "  $$line"; \
	done < $(SPARE_FAULTS_DIR)/cases.txt > $$summary; \
	cat $$summary; \
	if [ $$cases -lt 2 ]; then \
		result="FAIL (no cases run)"; \
	elif [ $$missed -ne 0 ]; then \
		result="FAIL ($$missed of $$cases cases gave an unexpected result)"; \
	else \
		result="PASS ($$((cases - 1)) faults caught, the layout itself passes)"; \
	fi; \
	echo "spare-faults: $$result on $(SPARE_DEF), $$(( $$(date +%s) - start )) s"; \
	[ "$${result%% *}" = PASS ] && rm -f $(SPARE_FAULTS_DIR)/*.def $(SPARE_FAULTS_DIR)/*.v
