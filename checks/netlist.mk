include tools/netlist_sim.mk

NETLIST ?= build/flow/main/7_place_detail.v
NETLIST_SCAN_REPORT ?= $(dir $(NETLIST))reports/scan_chains.txt
NETLIST_DIR ?= build/checks/netlist
NETLIST_TIMEOUT ?= 900
NETLIST_ARGS ?=

NETLIST_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
NETLIST_MODELS = $(abspath tb/models/sram_1rw1r_model.sv tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv \
	tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv)

.PHONY: check-netlist check-scan-shift check-four-state check-ten-switch

# every check runs, and the target fails if any of them does
check-netlist:
	@$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) check-scan-shift check-four-state check-ten-switch

# run-time copy of the netlist and the file list of one check
define netlist_prepare
	@rm -rf $(1)
	@mkdir -p $(1)
	@test -s $(NETLIST) || { echo "$(2) FAIL: no netlist $(NETLIST)"; exit 1; }
	@cp $(NETLIST) $(1)/netlist.v
	@printf '%s\n' -DFUNCTIONAL '-DUNIT_DELAY=#1' +incdir+$(abspath checks/netlist) \
		$(NETLIST_CELLS)/primitives.v $(NETLIST_CELLS)/sky130_fd_sc_hd.v $(NETLIST_MODELS) netlist.v $(3) > $(1)/files.f
endef

# run one check; it passes only on a clean exit with its PASS line
define netlist_run
	@cd $(1) && start=$$(date +%s); \
	timeout $(NETLIST_TIMEOUT) $(call netlist_sim,files.f,$(3),$(4) $(NETLIST_ARGS)) > sim.log 2>&1; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	line=$$(grep -oE '$(2) (PASS|FAIL).*' sim.log | tail -1); \
	if [ $$status -eq 0 ] && [ "$${line%%:*}" = "$(2) PASS" ]; then echo "$$line ($$seconds s)"; exit 0; fi; \
	grep -E '^$(2):|^ERROR|error:' sim.log | head -20; \
	if [ $$status -eq 124 ]; then line="$(2) FAIL: timed out after $(NETLIST_TIMEOUT) s"; fi; \
	echo "$${line:-$(2) FAIL: no result, exit status $$status} ($$seconds s, log $(1)/sim.log)"; \
	exit 1
endef

# chain lengths come from the simulation and are compared with the scan report and the netlist's scan flops
check-scan-shift:
	$(call netlist_prepare,$(NETLIST_DIR)/scan_shift,scan-shift,$(abspath checks/netlist/scan_shift_top.sv))
	@awk '/^chain [0-9]+ length [0-9]+ / { printf "+length%s=%s\n", $$2, $$4; chains++; next } \
		/^lockups [0-9]+$$/ { next } { print "unparsed line: " $$0 > "/dev/stderr"; bad = 1 } \
		END { exit bad || chains != 8 }' $(NETLIST_SCAN_REPORT) > $(NETLIST_DIR)/scan_shift/lengths.txt \
		|| { echo "scan-shift FAIL: no eight chains in $(NETLIST_SCAN_REPORT)"; exit 1; }
	@echo "+scan_flops=$$(grep -cE '^\s*sky130_fd_sc_hd__sdf[a-z0-9_]*\s' $(NETLIST_DIR)/scan_shift/netlist.v)" \
		>> $(NETLIST_DIR)/scan_shift/lengths.txt
	$(call netlist_run,$(NETLIST_DIR)/scan_shift,scan-shift,scan_shift_top,$$(cat lengths.txt))

check-four-state:
	$(call netlist_prepare,$(NETLIST_DIR)/four_state,four-state,$(abspath checks/netlist/four_state_top.sv))
	$(call netlist_run,$(NETLIST_DIR)/four_state,four-state,four_state_top,)

# the testbench's rate switch test, with its sequence replaced by the one of this check
check-ten-switch:
	$(call netlist_prepare,$(NETLIST_DIR)/ten_switch,ten-switch,$(abspath tb/tulcan_ref.sv) tulcan_tb.sv \
		$(abspath checks/netlist/ten_switch_top.sv))
	@perl -0777 -pe '$$count = s/(\n  task automatic test_rate_switch\(\);\n).*?(\n  endtask\n)/$$1`include "ten_switch_sequence.svh"$$2/s; die "ten-switch FAIL: no test_rate_switch task in the testbench\n" unless $$count == 1' \
		tb/tulcan_tb.sv > $(NETLIST_DIR)/ten_switch/tulcan_tb.sv
	$(call netlist_run,$(NETLIST_DIR)/ten_switch,ten-switch,ten_switch_top,+test=rate_switch)
