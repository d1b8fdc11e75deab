# Simulator for the scan shift run: $(call SCAN_SIMULATION,include folder,sources,top)

SCAN_SIMULATION = poppy sim --threads 1 --build-threads 3 --timescale 1ns/1ps --seed 1 -I $(1) $(2) --top $(3)
