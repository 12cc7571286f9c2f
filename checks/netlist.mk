include tools/netlist_sim.mk

NETLIST ?= build/flow/main/7_place_detail.v
NETLIST_SCAN_REPORT ?= $(dir $(NETLIST))reports/scan_chains.txt
NETLIST_DIR ?= build/checks/netlist
NETLIST_TIMEOUT ?= 900
NETLIST_ARGS ?=

NETLIST_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
NETLIST_MODELS = $(abspath tb/models/sram_1rw1r_model.sv tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv \
	tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv)

.PHONY: check-netlist check-scan-shift check-four-state check-ten-switch check-ten-switch-timed check-reset-domains

# every check runs, and the target fails if any of them does
check-netlist:
	@$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) check-scan-shift check-four-state check-ten-switch

# the kit's functional cell models, without specify blocks, with a unit delay in flip-flops and latches
NETLIST_UNTIMED_DEFINES = -DFUNCTIONAL '-DUNIT_DELAY=\#1'

# run-time copy of the netlist and the file list of one check; the defines default to the untimed models
# $(call netlist_prepare,FOLDER,CHECK,FILES,DEFINES)
define netlist_prepare
	@rm -rf $(1)
	@mkdir -p $(1)
	@test -s $(NETLIST) || { echo "$(2) FAIL: no netlist $(NETLIST)"; exit 1; }
	@cp $(NETLIST) $(1)/netlist.v
	@printf '%s\n' $(if $(4),$(4),$(NETLIST_UNTIMED_DEFINES)) +incdir+$(abspath checks/netlist) \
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

# every asynchronous clear and set launches from a reset of its own domain, and no output mixes domains;
# the synthesized netlist of the run unless NETLIST is given
RESET_DOMAINS_NETLIST = $(if $(filter command line environment override,$(origin NETLIST)),$(NETLIST),$(RUN_DIR)/1_synth.v)
RESET_DOMAINS_LIBS = $(SLOW_LIB) $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_TT_1p8V_25C.lib)
RESET_DOMAINS_DIR = $(NETLIST_DIR)/reset_domains

check-reset-domains: $(if $(filter $(RUN_DIR)/1_synth.v,$(RESET_DOMAINS_NETLIST)),$(RUN_DIR)/1_synth.v)
	@mkdir -p $(RESET_DOMAINS_DIR)
	@rm -f $(RESET_DOMAINS_DIR)/report.txt
	@test -s $(RESET_DOMAINS_NETLIST) || { echo "reset-domains FAIL: no netlist $(RESET_DOMAINS_NETLIST)"; exit 1; }
	@python3 checks/netlist/reset_domains.py --netlist $(RESET_DOMAINS_NETLIST) $(addprefix --liberty ,$(RESET_DOMAINS_LIBS)) \
		--domain core=clk_e1,clk_t1 --domain host=clk_host --domain backplane=clk_bp \
		--reset core=rst_core_n --reset host=rst_host_n --reset backplane=rst_bp_n \
		--constant test_mode=0 --constant scan_en=0 --report $(RESET_DOMAINS_DIR)/report.txt

# the ten rate switches with the sign-off delays of one corner
TIMED_CORNER ?= ss
TIMED_NETLIST ?= $(RUN_DIR)/final.v
TIMED_DEF ?= $(RUN_DIR)/final.def
TIMED_SIGNOFF_DIR ?= $(SIGNOFF_OUT)
TIMED_KIT ?= $(dir $(RUN_DIR))kit
TIMED_DIR ?= $(NETLIST_DIR)/ten_switch_timed/$(TIMED_CORNER)
TIMED_SDF ?=
TIMED_TIMEOUT ?= 2400
TIMED_TIMER_THREADS ?= 4

TIMED_CORNERS = ss:ss_100C_1v60 tt:tt_025C_1v80 ff:ff_n40C_1v95
timed_corner = $(patsubst $(TIMED_CORNER):%,%,$(filter $(TIMED_CORNER):%,$(TIMED_CORNERS)))
TIMED_PLATFORM = $(FLOW_HOME)/platforms/sky130hd
TIMED_SRAMS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
TIMED_LEFS = $(TIMED_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(TIMED_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	$(foreach sram,$(TIMED_SRAMS),$(TIMED_KIT)/$(sram).lef)
TIMED_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(timed_corner).lib \
	$(foreach sram,$(TIMED_SRAMS),$(TIMED_KIT)/$(sram)_TT_1p8V_25C.lib)
TIMED_SPEF = $(TIMED_SIGNOFF_DIR)/parasitics/$(timed_corner).spef
TIMED_SCOPE = ten_switch_top.u_bench.dut
# ns per time unit of the simulator's violation report, its precision in the timed run (1 fs)
TIMED_REPORT_UNIT = 0.000001

# every synchronizer's first stage samples an asynchronous input, so the flops of these stages are found
# in the rtl and the netlist, and their checks are left out of the SDF
TIMED_RTL_FILES ?= $(RTL_FILES)
TIMED_TOP ?= $(DESIGN_TOP)
TIMED_CROSSINGS ?= $(CONFIG)

# clock mux cells, which must be timed; the output stays u_clk_rst.u_core_clock_mux.u_combine/Y
TIMED_REQUIRED = u_clk_rst.u_core_clock_mux.u_hold_e1 u_clk_rst.u_core_clock_mux.u_hold_t1 \
	u_clk_rst.u_core_clock_mux.u_gate_e1 u_clk_rst.u_core_clock_mux.u_gate_t1 u_clk_rst.u_core_clock_mux.u_combine

timed_timer = CHECK_MODE=$(1) CHECK_FOLDER=$(TIMED_DIR)/timer CHECK_PARASITICS=$(TIMED_SPEF) CHECK_MUX_CELLS="$(TIMED_REQUIRED)" \
	CHECK_THREADS=$(TIMED_TIMER_THREADS) CHECK_DEF=$(TIMED_DEF) CHECK_LEFS="$(TIMED_LEFS)" CHECK_LIBS="$(TIMED_LIBS)" \
	$(2) $(LAYOUT) checks/netlist/ten_switch_timer.tcl > $(TIMED_DIR)/timer/$(1).log 2>&1 \
	|| { grep -v '^ ' $(TIMED_DIR)/timer/$(1).log | tail -5; echo "ten-switch-timed FAIL: timer session $(1) failed"; exit 1; }

# the first stages are found, the timer writes the delays and names the sinks, then the simulator runs
# the switches; the result line joins the simulation's figures with the timing-check violations
check-ten-switch-timed: override NETLIST = $(TIMED_NETLIST)
check-ten-switch-timed:
	@test -n "$(timed_corner)" || { echo "ten-switch-timed FAIL: TIMED_CORNER is $(TIMED_CORNER), not ss, tt or ff"; exit 1; }
	@for file in $(TIMED_NETLIST) $(TIMED_DEF) $(TIMED_LEFS) $(TIMED_LIBS) $(TIMED_SPEF) $(TIMED_SDF); do \
		test -s $$file || { echo "ten-switch-timed FAIL: $$file is missing"; exit 1; }; done
	@cmp -s $(TIMED_DEF) $(TIMED_SIGNOFF_DIR)/layout/final.def \
		|| { echo "ten-switch-timed FAIL: $(TIMED_SIGNOFF_DIR) holds the parasitics of another layout"; exit 1; }
	$(call netlist_prepare,$(TIMED_DIR),ten-switch-timed,$(abspath tb/tulcan_ref.sv) tulcan_tb.sv \
		$(abspath checks/netlist/ten_switch_top.sv),-DTEN_SWITCH_TIMED +incdir+.)
	@python3 checks/netlist/ten_switch_timed.py stages --top $(TIMED_TOP) --netlist $(TIMED_NETLIST) \
		--crossings $(TIMED_CROSSINGS) --table $(TIMED_DIR)/first_stages.tsv --flops $(TIMED_DIR)/first_stage_flops.tsv \
		$(TIMED_RTL_FILES)
	@mkdir -p $(TIMED_DIR)/timer
	@echo "ten-switch-timed: timer at $(timed_corner)"
	@$(call timed_timer,func_e1,CHECK_SDF=$(abspath $(TIMED_DIR))/timer/written.sdf CHECK_SDF_OPTIONS="$(NETLIST_SDF_OPTIONS)")
	@$(call timed_timer,func_t1,)
	@python3 checks/netlist/ten_switch_timed.py prepare --sdf $(if $(TIMED_SDF),$(TIMED_SDF),$(TIMED_DIR)/timer/written.sdf) \
		--out $(TIMED_DIR)/timed.sdf --first-stages $(TIMED_DIR)/first_stage_flops.tsv \
		$(foreach name,$(TIMED_REQUIRED),--required $(name)) --sinks $(TIMED_DIR)/timer/sinks.tsv \
		--include $(TIMED_DIR)/sinks.svh --summary $(TIMED_DIR)/sdf.tsv
	@perl -0777 -pe '$$count = s/(\n  task automatic test_rate_switch\(\);\n).*?(\n  endtask\n)/$$1`include "ten_switch_timed_sequence.svh"$$2/s; die "ten-switch-timed FAIL: no test_rate_switch task in the testbench\n" unless $$count == 1' \
		tb/tulcan_tb.sv > $(TIMED_DIR)/tulcan_tb.sv
	@echo "ten-switch-timed: simulation at $(timed_corner)"
	@cd $(TIMED_DIR) && start=$$(date +%s); \
	timeout $(TIMED_TIMEOUT) $(call netlist_sim_timed,files.f,ten_switch_top,+test=rate_switch $(NETLIST_ARGS),timed.sdf,$(TIMED_SCOPE),violations.tsv) \
		> sim.log 2>&1; \
	status=$$?; echo "$$status $$(( $$(date +%s) - start ))" > status.txt
	@cd $(TIMED_DIR) && { $(call netlist_sim_timed_log,sim.log,violation_total.txt); } 2> log_check.txt \
		|| rm -f violation_total.txt
	@cd $(TIMED_DIR) && read status seconds < status.txt && \
	python3 $(abspath checks/netlist/ten_switch_timed.py) verdict --log sim.log --status $$status --timeout $(TIMED_TIMEOUT) \
		--total violation_total.txt --total-reason log_check.txt --violations violations.tsv --scope $(TIMED_SCOPE) \
		--first-stages first_stage_flops.tsv --phases phases.tsv --powered-up powered_up.txt \
		--report-unit $(TIMED_REPORT_UNIT) --report violations_by_instance.tsv \
		--corner $(timed_corner) > result.txt; \
	verdict=$$?; grep -E '^ten-switch-timed:' sim.log | head -20; echo "$$(cat result.txt) ($$seconds s, log $(TIMED_DIR)/sim.log)"; exit $$verdict
