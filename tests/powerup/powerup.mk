# Every run of the top-level testbench from random power-up states (make powerup)

powerup_default_goal := $(.DEFAULT_GOAL)

POWERUP_DIR = build/powerup
POWERUP_SEEDS ?= 2 3 4 5 6 7 8 9
POWERUP_JOBS ?= 4
POWERUP_TIMEOUT ?= 600

.PHONY: powerup

# The testbench is built on the RTL with the power-up monitor bound into the slot controller. Seed 1 is left out, since
# the runs at each core period start from its state (make bench-period).
powerup:
	@rm -rf $(POWERUP_DIR)
	@mkdir -p $(POWERUP_DIR)
	@start=$$(date +%s); \
	$(call NETLIST_BENCH_BUILD,$(POWERUP_DIR)/sim,-f tb/files.f tests/powerup/vmg_powerup_monitor.sv) \
		> $(POWERUP_DIR)/build.log 2>&1 \
		|| { tail -20 $(POWERUP_DIR)/build.log; echo "powerup: FAIL (build, see $(POWERUP_DIR)/build.log)"; exit 1; }; \
	echo "powerup: built the testbench on the RTL in $$(( $$(date +%s) - start )) s"
	@start=$$(date +%s); \
	$(PYTHON) tests/powerup/run_powerup.py --command '$(call NETLIST_BENCH_SEED_RUN,$(POWERUP_DIR)/sim,{seed})' \
		--seeds '$(POWERUP_SEEDS)' --out $(POWERUP_DIR)/logs --jobs $(POWERUP_JOBS) --timeout $(POWERUP_TIMEOUT) \
		> $(POWERUP_DIR)/powerup.rpt 2>&1; \
	status=$$?; \
	cat $(POWERUP_DIR)/powerup.rpt; \
	echo "powerup: $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ]

# Keep the default goal of the including Makefile
.DEFAULT_GOAL := $(powerup_default_goal)
