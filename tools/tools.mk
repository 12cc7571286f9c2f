TOOLS_MK = included

# commands
LAYOUT = laypnr -exit
SYNTHESIS = gatesyn tools/synth.tcl
REFERENCE = gatesyn ref
EQUIVALENCE = eqcheck

# synthesis, with the stages that guide the equivalence check
define synthesis_recipe
$(call stage,1_synth,$(FLOW_ENV) SYNTH_OUT=$(RUN_DIR) SYNTH_SDC=$(FLOW_SDC) \
		MACRO_LIBS="$(KIT_LIBS)" MACRO_LEFS="$(KIT_LEFS)" TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
		DONT_USE_CELLS="$(SYNTH_DONT_USE)" DESIGN_PARAMETERS="$(DESIGN_PARAMETERS)" RTL_FILES="$(RTL_FILES)" \
		$(SYNTHESIS))
endef

# equivalence of the flow's last netlist with the rtl, scan_en held low and the scan outputs left out of both;
# the checker refuses paths through links and inputs in its own folder, so it runs in the real folder with inputs below
EQUIVALENCE_WALL ?= 900
define equivalence_recipe
	@echo "flow: equivalence"
	@rm -rf $(EQUIVALENCE_DIR)
	@mkdir -p $(EQUIVALENCE_DIR)/in
	@cp -r $(RUN_DIR)/stages $(EQUIVALENCE_DIR)/in/stages
	@$(REFERENCE) --top $(DESIGN_TOP) --lib $(SLOW_LIB) $(addprefix --lib ,$(KIT_LIBS)) --remove-port scan_out \
		$(addprefix -G ,$(DESIGN_PARAMETERS)) --findings $(EQUIVALENCE_DIR)/in/findings.txt \
		-o $(EQUIVALENCE_DIR)/in/ref.v $(RTL_FILES) > $(EQUIVALENCE_DIR)/reference.log 2>&1
	@perl -0pe 's{^(module\s+\S+\s*\()(.*?)(\);)}{my ($$h, $$p, $$t) = ($$1, $$2, $$3); $$p = join(",", grep { !/^\s*scan_out\s*$$/ } split(/,/, $$p)); "$$h$$p$$t"}mse; s{^(\s*)output\s+(\[\d+:\d+\]\s*)?scan_out\s*;}{$$1wire $$2scan_out;}m' \
		$(RUN_DIR)/7_place_detail.v > $(EQUIVALENCE_DIR)/in/net.v
	@printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: '$(DESIGN_TOP)'" \
		"verilog_design2_top: '$(DESIGN_TOP)'" \
		"liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(SLOW_LIB) $(KIT_LIBS),'$(realpath $(lib))'))]" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: [clk_e1, clk_t1, clk_host, clk_bp, scan_clk]" \
		"hints: ['in/stages']" \
		"control_rule: off" \
		"constants: {scan_en: 0}" \
		"threads: $(FLOW_THREADS)" \
		"budget_wall_s: $(EQUIVALENCE_WALL)" \
		"report_json: report.json" \
		"log_file: equivalence.log" > $(EQUIVALENCE_DIR)/job.yaml
	@cd "$$(realpath $(EQUIVALENCE_DIR))" && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; \
		status=$$?; tail -1 run.log > verdict.txt; \
		if [ $$status -ne 0 ]; then tail -20 run.log; rm verdict.txt; exit 1; fi
endef

# options of the layout tool that the flow's scripts take through hooks
TOOL_HOOKS = tools/hooks.tcl
TOOL_ENV = FLOW_HOOKS=$(TOOL_HOOKS)
