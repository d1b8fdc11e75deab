# Verify margin grader: synthesis and layout through global placement

CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
FILE_LIST ?= rtl/files.f

include tools/tools.mk
-include model/cases.mk

SYNTH_DIR = build/synth
FLOW_DIR = build/flow
RESULTS = $(FLOW_DIR)/results/asap7/vmg/base
DEFS = $(FLOW_DIR)/def
NETLIST = $(SYNTH_DIR)/vmg_synth.v

# Layout flow, on the synthesized netlist. The flow's own synthesis never runs.
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	PROJECT_DIR=$(CURDIR) \
	WORK_HOME=$(CURDIR)/$(FLOW_DIR) \
	NUM_CORES=$(CORES) \
	OPENROAD_EXE=$(LAYOUT_EXE) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(NETLIST) \
	-o $(CURDIR)/$(RESULTS)/1_2_yosys.v -o $(CURDIR)/$(RESULTS)/1_2_yosys.sdc

.PHONY: all synth floorplan place check-floorplan early clean-flow

all: place

# Synthesis
synth: $(NETLIST)

$(NETLIST): $(FILE_LIST) $(shell cat $(FILE_LIST) 2>/dev/null) tools/synth.tcl constraints/vmg_func.sdc \
		constraints/vmg_ports.sdc constraints/vmg_crossings.sdc
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIS) $(FILE_LIST) $(SYNTH_DIR) 2>&1 | tee $(SYNTH_DIR)/synth.log
	test -s $@

$(RESULTS)/1_2_yosys.v: $(NETLIST)
	mkdir -p $(RESULTS)
	cp $< $@

$(RESULTS)/1_2_yosys.sdc: constraints/vmg_flow.sdc constraints/vmg_ports.sdc constraints/vmg_crossings.sdc
	mkdir -p $(RESULTS)
	cp $< $@

# Floorplan: outline, pins, scan swap, macros, taps and power grid
floorplan: $(DEFS)/2_floorplan.def

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc flow/config.mk flow/pins.tcl \
		flow/scan_swap.tcl flow/macro_place.tcl flow/pdn.tcl constraints/pin_order.tcl
	rm -f $(RESULTS)/1_synth.* $(RESULTS)/2_*
	$(FLOW) floorplan

# Placement: first placement, scan stitching, timing-driven placement, repair and legalization
place: $(FLOW_DIR)/place_checks.log $(DEFS)/2_floorplan.def $(DEFS)/3_place.def $(FLOW_DIR)/place.rpt $(FLOW_DIR)/vmg_placed.png

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb flow/scan_stitch.tcl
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

clean-flow:
	rm -rf $(FLOW_DIR)/results $(FLOW_DIR)/logs $(FLOW_DIR)/reports $(FLOW_DIR)/objects $(DEFS)
