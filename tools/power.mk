# Simulator of the workload activity run: $(call POWER_SIMULATION_BUILD,folder,sources) builds the testbench with the
# harness, and $(call POWER_SIMULATION_RUN,folder,activity file) runs it

POWER_SIMULATION_CONFIG = tools/power_monitors.vlt
POWER_SIMULATION_BUILD = poppy verilate --cc --exe --build -j 4 --timing --trace-saif --trace-underscore \
	--x-assign unique --x-initial unique --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	--top-module vmg_tb -Mdir $(1) $(POWER_SIMULATION_CONFIG) $(2)
POWER_SIMULATION_RUN = $(1)/Vvmg_tb +verilator+rand+reset+2 +verilator+seed+1 +activity=$(2)
