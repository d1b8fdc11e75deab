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

# Floorplan: core of 216.864 x 135.540 um (1.6:1, 53% of the synthesis at RELIABILITY_WINDOW 24, scan flops
# included) inside a 2.16 um margin
export DIE_AREA = 0 0 221.184 139.860
export CORE_AREA = 2.160 2.160 219.024 137.700
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macro_place.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# Routing layers: signals on M2 to M7, clocks from M4
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Cells kept out of repair. DFFHQx4 has no scan twin, and no new clock gate or latch may appear. The platform
# sets this list after the design does, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* ICG* DHL* DLL*
