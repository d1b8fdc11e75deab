# Tools of the team: synthesis, the router (place and route), and the open tools for pictures

SYNTHESIS = PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(CORES) gatesyn tools/synth.tcl
LAYOUT_EXE = /usr/local/bin/laypnr
LAYOUT = $(LAYOUT_EXE) -no_init -threads $(CORES) -exit
VIEWER = QT_QPA_PLATFORM=offscreen openroad -no_init -exit

# Setting sourced by the hand-off's timing sessions in the router
VIEWS_TIMER_SETUP = tools/views_timer.tcl

# Option of the router's tree builder that builds a tree balanced without regard to the data paths, which level
# vmg_compact's settings ask for
export BALANCED_TREE_OPTION = -no_timing

# Option of the router's hold repair that adds delay only at the ends that miss the hold margin. Without it the
# repair also pads ends that meet the margin narrowly, which on the routed database of run r35 gave 1,408 of level
# vmg_compact's 2,668 hold buffers, most of them at ends that met 15 ps by 1 to 5 ps. The ECO asks for it.
export HOLD_REPAIR_OPTION = -hold_missed_only

# Every tool of the team must be on PATH; continuous integration stops here when one is missing
TEAM_TOOLS = gatesyn laypnr poppy eqcheck

.PHONY: check-tools
check-tools:
	@missing=""; \
	for tool in $(TEAM_TOOLS); do command -v $$tool > /dev/null || missing="$$missing $$tool"; done; \
	if [ -n "$$missing" ]; then echo "check-tools: not installed:$$missing (see tools/README.rst)"; exit 1; fi; \
	echo "check-tools: $(TEAM_TOOLS) found"
