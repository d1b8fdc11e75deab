# Simulator for the testbench on a netlist: $(call NETLIST_BENCH_BUILD,folder,sources) builds it, and
# $(call NETLIST_BENCH_RUN,folder) followed by the run's plusargs runs it

NETLIST_BENCH_BUILD = poppy verilate --binary -j 4 --timing --x-assign unique --x-initial unique --timescale 1ns/1ps \
	-Wno-fatal -Wno-lint -Wno-style --top-module vmg_tb -Mdir $(1) $(2)
NETLIST_BENCH_RUN = $(1)/Vvmg_tb +verilator+rand+reset+2 +verilator+seed+1
