# Equivalence of the placed, scan-stitched netlist with the RTL (make equivalence)

eqcheck_default_goal := $(.DEFAULT_GOAL)

# The rules below name the placed database and the synthesis netlist in their prerequisites
ifeq ($(RESULTS),)
$(error tools/equivalence.mk must be included after RESULTS and NETLIST are set)
endif

EQUIVALENCE_DIR ?= $(BUILD)/equivalence
EQUIVALENCE_DB ?= $(RESULTS)/3_place.odb
EQUIVALENCE_NETLIST ?=
PHYSICAL_CELLS = TAPCELL_ASAP7_75t_R $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt) \
	$(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))
EQUIVALENCE_INPUTS = $(EQUIVALENCE_DIR)/in
EQUIVALENCE_BUDGET ?= 300

# Slow-corner views of every cell that synthesis and repair may use, SRAM views last
LIBERTY_DIR = $(PLATFORM_DIR)/lib/NLDM
EQUIVALENCE_MACROS = fakeregfile_128x64 fakeram_256x64 fakeram7_64x256 fakeram7_256x32
EQUIVALENCE_LIBS = $(foreach vt,R L SL,$(LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
	$(foreach group,AO OA SIMPLE,$(LIBERTY_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_211120.lib.gz) \
	$(LIBERTY_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz) \
	$(foreach macro,$(EQUIVALENCE_MACROS),$(LIBERTY_DIR)/$(macro).lib)

equivalence_comma := ,
equivalence_space := $(subst x,,x x)
EQUIVALENCE_LIB_LIST = $(subst $(equivalence_space),$(equivalence_comma) ,$(strip $(EQUIVALENCE_LIBS)))

# RTL and synthesis run of the netlist under test: the block's own unless given
EQUIVALENCE_FILE_LIST ?= $(FILE_LIST)
EQUIVALENCE_SYNTH_DIR ?= $(SYNTH_DIR)
RTL_SOURCES = $(shell grep -v -e '^ *\#' -e '^ *//' -e '^ *$$' $(EQUIVALENCE_FILE_LIST) 2>/dev/null)

# Job file, with paths relative to the run folder. The checker refuses inputs in its own folder and paths through
# a symbolic link, so it runs in the resolved build folder with its inputs in in/.
# scan_mode and scan_en are held low, so scan_clk and scan_in play no part. The reset is held for 8 ticks, which
# covers the reset synchronizers and the sample FIFO's reset handshake. With four clocks control_rule must be off,
# which leaves glitches and crossings to sign-off.
define EQUIVALENCE_JOB
input_paths:
  - ['in/vmg_ref.v', 'in/vmg_ref.v.boxes']
  - ['in/vmg_placed.v', 'in/vmg_ref.v.boxes']
verilog_design1_top: 'vmg_top'
verilog_design2_top: 'vmg_top'
liberty_files: [$(EQUIVALENCE_LIB_LIST)]
mode: replace
golden_x: free
coarse_cells: true
clock: [core_clk, smp_clk, hclk, scan_clk]
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
reset: {core_rst_n: 0, smp_rst_n: 0, hresetn: 0}
reset_cycles: 8
hints: ['in/stages']
threads: $(CORES)
budget_wall_s: $(EQUIVALENCE_BUDGET)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef

.PHONY: equivalence

$(EQUIVALENCE_INPUTS):
	mkdir -p $@

# Layout netlist, written by the router from the last database of the placement, or of the routing with
# EQUIVALENCE_DB set to the final database, or the synthesis netlist with EQUIVALENCE_NETLIST set to it
$(EQUIVALENCE_INPUTS)/vmg_placed.v: $(or $(EQUIVALENCE_NETLIST),$(EQUIVALENCE_DB)) flow/netlist_for_equivalence.tcl \
		| $(EQUIVALENCE_INPUTS)
	$(if $(EQUIVALENCE_NETLIST),VERILOG,ODB)=$< NETLIST=$@ PHYSICAL_CELLS="$(PHYSICAL_CELLS)" PLATFORM_DIR=$(PLATFORM_DIR) \
		$(LAYOUT) \
		flow/netlist_for_equivalence.tcl \
		> $(EQUIVALENCE_DIR)/netlist.log 2>&1 || (tail $(EQUIVALENCE_DIR)/netlist.log; rm -f $@; false)
	test -s $@

# Reference from the RTL, with the macros as boxes
$(EQUIVALENCE_INPUTS)/vmg_ref.v: $(EQUIVALENCE_FILE_LIST) $(RTL_SOURCES) tools/equivalence.mk | $(EQUIVALENCE_INPUTS)
	gatesyn ref --top vmg_top $(addprefix --lib ,$(EQUIVALENCE_LIBS)) --remove-port scan_out \
		--findings $(EQUIVALENCE_DIR)/ref_findings.txt -o $@ $(RTL_SOURCES) \
		> $(EQUIVALENCE_DIR)/ref.log 2>&1 || (tail $(EQUIVALENCE_DIR)/ref.log; rm -f $@; false)
	test -s $@ && test -f $@.boxes

# Stages of the synthesis run that made the netlist, which guide the search
$(EQUIVALENCE_INPUTS)/stages/hints.lec: $(EQUIVALENCE_SYNTH_DIR)/vmg_synth.v | $(EQUIVALENCE_INPUTS)
	test -s $(EQUIVALENCE_SYNTH_DIR)/stages/hints.lec
	rm -rf $(EQUIVALENCE_INPUTS)/stages
	cp -r $(EQUIVALENCE_SYNTH_DIR)/stages $(EQUIVALENCE_INPUTS)/stages

# Only exit status 0 passes. A difference, no answer, a refused input or the time-out all fail.
equivalence: $(EQUIVALENCE_INPUTS)/vmg_ref.v $(EQUIVALENCE_INPUTS)/vmg_placed.v $(EQUIVALENCE_INPUTS)/stages/hints.lec
	$(file > $(EQUIVALENCE_DIR)/job.yaml,$(EQUIVALENCE_JOB))
	@cd "$$(readlink -f $(EQUIVALENCE_DIR))" && rm -f report.json eqcheck.log && \
	start=$$(date +%s); \
	timeout $$(( $(EQUIVALENCE_BUDGET) + 120 )) eqcheck --config job.yaml > run.log 2>&1; \
	status=$$?; \
	grep -h -e 'diagnosis:' run.log | head -12 | cut -c 1-400; \
	grep -h -e 'Verdict:' run.log | tail -1; \
	grep -o -e '"compare_points_compared":[0-9]*' -e '"differences_found":[0-9]*' -e '"golden":"[^"]*"' \
		report.json 2>/dev/null | head -8; \
	echo "eqcheck: exit status $$status after $$(( $$(date +%s) - start )) s, see $(EQUIVALENCE_DIR)/run.log"; \
	[ $$status -eq 0 ]

# Keep the default goal of the including Makefile
.DEFAULT_GOAL := $(eqcheck_default_goal)
