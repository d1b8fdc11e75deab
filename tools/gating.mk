# Simulator build of the top-level testbench on the gate-mutant copy of the RTL:
# $(call GATE_MUTANT_BUILD,object folder,sources)

GATE_MUTANT_BUILD = poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
	--top-module vmg_tb --Mdir $(1) -o sim $(2)
