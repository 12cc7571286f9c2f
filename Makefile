SHELL := /bin/bash
BUILD ?= build
JOBS ?= 8
CONFIG := signoff/tulcan_slc.toml

.PHONY: test function model ci signoff signoff-run signoff-checks clean

# testbench, design description and lock, with mutants and coverage
test:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/function

# the same without mutants, for quick work
function:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench --out $(BUILD)/signoff/bench

# protocol and pipeline models, outside CI
model:
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model

-include tools/tools.mk
-include flow/flow.mk
-include checks/netlist.mk
-include checks/timing.mk
-include tests/tests.mk
-include flow/handoff.mk

# the whole sign-off: layout to GDS, the sign-off command on every mode and corner, then the project's
# own checks; every part runs even where an earlier one fails, and the target fails if any did
SIGNOFF_OUT = $(BUILD)/signoff/full
signoff:
	@status=0; \
	$(MAKE) layout || status=1; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) -k signoff-checks || status=1; \
	exit $$status

signoff-run:
	signoff run $(CONFIG) -j $(JOBS) -D run=$(FLOW_RUN) --out $(SIGNOFF_OUT)

signoff-checks:
	@status=0; \
	$(MAKE) check-netlist NETLIST=$(RUN_DIR)/final.v || status=1; \
	$(MAKE) check-reset-domains NETLIST=$(RUN_DIR)/final.v || status=1; \
	$(MAKE) check-timing TIMING_DEF=$(RUN_DIR)/final.def TIMING_SIGNOFF_DIR=$(SIGNOFF_OUT) || status=1; \
	$(MAKE) check-pin-order || status=1; \
	$(MAKE) check-ten-switch-timed TIMED_CORNER=ss NETLIST=$(RUN_DIR)/final.v || status=1; \
	$(MAKE) check-ten-switch-timed TIMED_CORNER=tt NETLIST=$(RUN_DIR)/final.v || status=1; \
	$(MAKE) check-ten-switch-timed TIMED_CORNER=ff NETLIST=$(RUN_DIR)/final.v || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
