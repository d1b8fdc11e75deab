# Tools of the team: synthesis, the router (place and route), and the open tools for pictures

SYNTHESIS = PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(CORES) gatesyn tools/synth.tcl
LAYOUT_EXE = /usr/local/bin/laypnr
LAYOUT = $(LAYOUT_EXE) -no_init -threads $(CORES) -exit
VIEWER = QT_QPA_PLATFORM=offscreen openroad -no_init -exit
