export DESIGN_NAME = vmg_top
export DESIGN_NICKNAME = vmg
export PLATFORM = asap7

# Synthesis: the netlist and its constraints come from the project's own synthesis
export SDC_FILE = $(PROJECT_DIR)/constraints/vmg_flow.sdc
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC

# SRAM views, used in place
export ADDITIONAL_LEFS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
MACROS = fakeregfile_128x64 fakeram_256x64 fakeram7_64x256 fakeram7_256x32

# Floorplan: the level's outline and macro arrangement
include $(PROJECT_DIR)/flow/levels/$(LEVEL).mk
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/footprint.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macro_place.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# Routing layers: signals on M2 to M7, clocks from M4
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# Placement: spare cell clusters first, then scan stitching after a first global placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/spare_cells.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export PLACE_DENSITY ?= 0.70
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Cells kept out of repair. DFFHQx4 has no scan twin, and no new clock gate or latch may appear. Of the
# fractional-drive cells only the delay cells HB1xp67 to HB4xp67 are left free, for hold repair: they give about
# twice the delay of a buffer for the same area. The platform sets this list after the design does, hence the
# override.
override export DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* \
	X*xp*_ASAP7* HAxp5_ASAP7* DFFHQx4_* DFFLQ* ICG* DHL* DLL*

# Timing at the slow and fast corners from the floorplan on, SRAM views in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export CONSTRAINTS_SDC = $(PROJECT_DIR)/constraints/vmg_flow.sdc

# Clock tree: low-Vt buffers on M5-priced wires. Repair waits for the skew schedule and the port budgets of the
# built tree, both in the post-tree hook.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_setup.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/clock_schedule.tcl

# Timing repair margins in ps. Setup has one for each stage that repairs it: the floorplan's repair on wire-load
# estimates, the repair after the tree on placement estimates, the one on global-route estimates, and the ECO on
# extracted wires. Hold is repaired to 15 ps, so that the worst hold at the fast corner stays above the 11.8 ps of
# release 1.1 after sign-off's own extraction.
export SETUP_SLACK_MARGIN = 0
export CTS_SETUP_MARGIN ?= 20
export GRT_SETUP_MARGIN ?= 10
export ECO_SETUP_MARGIN ?= 10
export HOLD_SLACK_MARGIN = 15

# Routing: blockages that keep vias off the macro pins. Finishing: the fakeregfile views have no layout, like
# the fakerams.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_done.tcl
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_setup.tcl
export SKIP_REPORT_METRICS = 1

# Timing ECO on the routed database, in the first finishing step. That step drops the fill cell list.
export POST_DENSITY_FILL_TCL = $(PROJECT_DIR)/flow/eco.tcl
export ECO_FILL_CELLS = $(FILL_CELLS)
# The ECO repairs hold 2 ps above the flow's margin. Its hold repair adds delay only where an end misses the margin,
# so the worst ends sit at it, and sign-off's extraction read hold on the ends between 14 and 20 ps up to 2.7 ps
# lower than the flow's (1.6 ps at the 99th percentile), which left sign-off's worst hold at FF at 14.3 ps (run
# r36).
export ECO_HOLD_MARGIN = 17
