FLOW_RUN ?= main
FLOW_THREADS ?= 8
DESIGN_TOP = tulcan_slc
DESIGN_PARAMETERS = $(if $(HOST_FIFO_DEPTH),HOST_FIFO_DEPTH=$(HOST_FIFO_DEPTH))
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIGNOFF_CONFIG ?= signoff/tulcan_slc.toml

RUN_DIR = build/flow/$(FLOW_RUN)
KIT_DIR = build/flow/kit
PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
KIT_CELL_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
CELL_LEF = $(KIT_DIR)/sky130_fd_sc_hd_merged.lef
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SLOW_LIB = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib
SRAM_VIEWS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
KIT_LIBS = $(foreach sram,$(SRAMS),$(KIT_DIR)/$(sram)_TT_1p8V_25C.lib)
KIT_LEFS = $(foreach sram,$(SRAMS),$(KIT_DIR)/$(sram).lef)
# synthesis bars the layout's cells, and the scan flip-flops, which the layout swaps in itself
FLOW_DONT_USE = $(shell sed -n 's/^set dont_use {\(.*\)}$$/\1/p' flow/settings.tcl)
SYNTH_DONT_USE = $(FLOW_DONT_USE) *sdf*

FLOW_SDC = constraints/flow.sdc
FLOW_SDC_FILES = $(FLOW_SDC) $(addprefix constraints/,clocks.tcl clock_mux.tcl ports.tcl crossings.tcl)
MODE_SDC_FILES = $(wildcard constraints/*.sdc constraints/*.tcl)
FLOW_SCRIPTS = flow/common.tcl flow/settings.tcl $(FLOW_SDC_FILES) $(TOOL_HOOKS)
# the core_clk tree's structure, trunk (release 1.4) or star (releases 1.0 to 1.3; flow/settings.tcl), and the
# mode of the last repair round, scan_capture (release 1.2) or scan_shift (release 1.1; both give the same layout)
CORE_TREE ?= trunk
LIMITS_MODE ?= scan_capture
FLOW_ENV = CORE_TREE=$(CORE_TREE) PLATFORM_DIR=$(PLATFORM_DIR) KIT_DIR=$(KIT_DIR) SLOW_LIB=$(SLOW_LIB) FAST_LIB=$(FAST_LIB) FLOW_THREADS=$(FLOW_THREADS) \
	RUN_DIR=$(RUN_DIR) FLOW_SDC=$(FLOW_SDC) NETLIST=$(RUN_DIR)/1_synth.v DESIGN_TOP=$(DESIGN_TOP) THREADS=$(FLOW_THREADS) \
	$(TOOL_ENV)

comma := ,
empty :=
space := $(empty) $(empty)

# a stage writes its log and its wall time, and shows the log's end when it fails
define stage
	@mkdir -p $(RUN_DIR)/logs
	@echo "flow: $(1)"
	@start=$$(date +%s); $(2) > $(RUN_DIR)/logs/$(1).log 2>&1 || { tail -25 $(RUN_DIR)/logs/$(1).log; exit 1; }; \
		echo "$(1) $$(( $$(date +%s) - start )) s" >> $(RUN_DIR)/stage_times.txt
endef

ifndef TOOLS_MK
include tools/tools.mk
endif


# a stage's stamp holds the hash of its inputs and is rewritten only when that changes,
# so stages are redone when the content of an input changes, not its date
define content_stamp
$$(RUN_DIR)/stamps/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) | sed 's|  $$(RUN_DIR)/|  |' > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
FORCE:

.PHONY: flow-readme-picture flow-layout-picture flow-tree-picture
.PHONY: flow-mux-forecast flow-spare-table flow-spare-report flow-spare-picture
.PHONY: FORCE flow layout flow-ci flow-check flow-equivalence flow-early flow-congestion flow-picture flow-clean

flow: $(RUN_DIR)/reports/timing_func_e1.txt $(RUN_DIR)/reports/timing_func_t1.txt

# the whole layout, to GDS
layout: $(RUN_DIR)/final.gds

flow-ci: check-reset-domains flow flow-check flow-equivalence flow-early

# the barred cells as a file, rewritten only when the list changes, so that synthesis follows the list
$(RUN_DIR)/stamps/synth_dont_use.txt: FORCE
	@test -n '$(FLOW_DONT_USE)' || { echo "flow: no dont_use list in flow/settings.tcl"; exit 1; }
	@mkdir -p $(@D)
	@echo '$(SYNTH_DONT_USE)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call content_stamp,1_synth,$(RTL_FILES) $(FLOW_SDC_FILES) tools/synth.tcl $(KIT_LIBS) $(KIT_LEFS) $(CELL_LEF) $(RUN_DIR)/stamps/synth_dont_use.txt))
$(RUN_DIR)/1_synth.v: $(RUN_DIR)/stamps/1_synth.sha
	$(synthesis_recipe)

# run-time copies of the sram views: the liberty with the plan's slew limit at the inputs in place of the
# 0.04 ns of address and mask pins, which no cell meets; the LEF with a gate area on each input so that
# antenna repair sees the nets into the macros
SRAM_INPUT_SLEW = 0.15
$(KIT_DIR)/%_TT_1p8V_25C.lib: $(SRAM_VIEWS)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(KIT_DIR)
	sed 's/max_transition *: *0.04 *;/max_transition : $(SRAM_INPUT_SLEW) ;/' $< > $@

# the cell LEF, with the SET_B pin of the scan set flops as one port with both of its cuts
$(CELL_LEF): $(KIT_CELL_LEF) scripts/patch_cell_lef.py
	@mkdir -p $(KIT_DIR)
	python3 scripts/patch_cell_lef.py $< $@

$(KIT_DIR)/sky130_sram_%.lef: $(SRAM_VIEWS)/lef/sky130_sram_%.lef
	@mkdir -p $(KIT_DIR)
	awk '{ print } /^ *DIRECTION INPUT *;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

# layout stages, each from the database of the one before
$(eval $(call content_stamp,2_floorplan,$(RUN_DIR)/1_synth.v flow/floorplan.tcl flow/pins.tsv $(FLOW_SCRIPTS) $(KIT_LEFS) $(CELL_LEF)))
$(RUN_DIR)/2_floorplan.odb: $(RUN_DIR)/stamps/2_floorplan.sha
	$(call stage,2_floorplan,$(FLOW_ENV) $(LAYOUT) flow/floorplan.tcl)

$(eval $(call content_stamp,3_scan_swap,$(RUN_DIR)/2_floorplan.odb flow/scan_swap.tcl $(FLOW_SCRIPTS)))
$(RUN_DIR)/3_scan_swap.odb: $(RUN_DIR)/stamps/3_scan_swap.sha
	$(call stage,3_scan_swap,$(FLOW_ENV) $(LAYOUT) flow/scan_swap.tcl)

$(eval $(call content_stamp,4_pdn,$(RUN_DIR)/3_scan_swap.odb flow/pdn.tcl $(FLOW_SCRIPTS)))
$(RUN_DIR)/4_pdn.odb: $(RUN_DIR)/stamps/4_pdn.sha
	$(call stage,4_pdn,$(FLOW_ENV) $(LAYOUT) flow/pdn.tcl)

$(eval $(call content_stamp,5_place_global,$(RUN_DIR)/4_pdn.odb flow/place_global.tcl $(FLOW_SCRIPTS)))
$(RUN_DIR)/5_place_global.odb: $(RUN_DIR)/stamps/5_place_global.sha
	$(call stage,5_place_global,$(FLOW_ENV) $(LAYOUT) flow/place_global.tcl)

$(eval $(call content_stamp,6_scan_stitch,$(RUN_DIR)/5_place_global.odb flow/scan_stitch.tcl $(FLOW_SCRIPTS)))
$(RUN_DIR)/6_scan_stitch.odb: $(RUN_DIR)/stamps/6_scan_stitch.sha
	$(call stage,6_scan_stitch,$(FLOW_ENV) $(LAYOUT) flow/scan_stitch.tcl)

# spare-cell islands from the committed table, after the chains are stitched, so that no spare flop
# joins a chain (the plan, Spare cells)
$(eval $(call content_stamp,6_spare_cells,$(RUN_DIR)/6_scan_stitch.odb flow/spare_cells.tcl flow/spares.tsv $(FLOW_SCRIPTS)))
$(RUN_DIR)/6_spare_cells.odb: $(RUN_DIR)/stamps/6_spare_cells.sha
	$(call stage,6_spare_cells,$(FLOW_ENV) $(LAYOUT) flow/spare_cells.tcl)

$(eval $(call content_stamp,7_place_detail,$(RUN_DIR)/6_spare_cells.odb flow/place_detail.tcl $(FLOW_SCRIPTS)))
$(RUN_DIR)/7_place_detail.odb $(RUN_DIR)/7_place_detail.def $(RUN_DIR)/7_place_detail.v &: $(RUN_DIR)/stamps/7_place_detail.sha
	$(call stage,7_place_detail,$(FLOW_ENV) $(LAYOUT) flow/place_detail.tcl)

# a make variable as a file, rewritten only when its value changes, so that the stages that read it follow it
$(RUN_DIR)/stamps/variable_%.txt: FORCE
	@mkdir -p $(@D)
	@echo '$($*)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call content_stamp,8_cts,$(RUN_DIR)/stamps/variable_CORE_TREE.txt $(RUN_DIR)/7_place_detail.odb flow/cts.tcl flow/core_tree.tcl scripts/clock_tree_plan.py scripts/clock_tree_balance.py $(FLOW_SCRIPTS)))
$(RUN_DIR)/8_cts.odb $(RUN_DIR)/8_cts.def &: $(RUN_DIR)/stamps/8_cts.sha
	$(call stage,8_cts,$(FLOW_ENV) $(LAYOUT) flow/cts.tcl)

$(eval $(call content_stamp,9_route_global,$(RUN_DIR)/8_cts.odb flow/route_global.tcl $(FLOW_SCRIPTS)))
$(RUN_DIR)/9_route_global.odb $(RUN_DIR)/9_route_global.guide &: $(RUN_DIR)/stamps/9_route_global.sha
	$(call stage,9_route_global,$(FLOW_ENV) $(LAYOUT) flow/route_global.tcl)

$(eval $(call content_stamp,10_route_detail,$(RUN_DIR)/9_route_global.odb $(RUN_DIR)/9_route_global.guide flow/route_detail.tcl $(FLOW_SCRIPTS)))
$(RUN_DIR)/10_route_detail.odb: $(RUN_DIR)/stamps/10_route_detail.sha
	$(call stage,10_route_detail,$(FLOW_ENV) $(LAYOUT) flow/route_detail.tcl)

# the slow corner's wires of a routed stage as the sign-off command extracts them, for the tree's balance
$(RUN_DIR)/%_signoff_slow.spef: $(RUN_DIR)/%.odb flow/extract.tcl flow/settings.tcl
	$(call stage,extract_$*,$(FLOW_ENV) EXTRACT_DEF=$(RUN_DIR)/$*.def EXTRACT_SPEF=$@ openroad -no_splash -exit flow/extract.tcl)

# the core tree balanced again on extracted wires in three rounds, each on the routing of the one before,
# their changes routed incrementally; a third round followed run a1, whose skew came out 0.636 ns after two
TREE_ECO_INPUTS = $(RUN_DIR)/core_tree_balance_1.tsv flow/eco_tree.tcl flow/core_tree.tcl scripts/clock_tree_balance.py $(FLOW_SCRIPTS)
$(eval $(call content_stamp,11_eco_tree,$(RUN_DIR)/10_route_detail.odb $(RUN_DIR)/10_route_detail_signoff_slow.spef $(TREE_ECO_INPUTS)))
$(RUN_DIR)/11_eco_tree.odb: $(RUN_DIR)/stamps/11_eco_tree.sha
	$(call stage,11_eco_tree,$(FLOW_ENV) ECO_FROM=10_route_detail ECO_STAGE=11_eco_tree $(LAYOUT) flow/eco_tree.tcl)

$(eval $(call content_stamp,12_eco_tree,$(RUN_DIR)/11_eco_tree.odb $(RUN_DIR)/11_eco_tree_signoff_slow.spef $(TREE_ECO_INPUTS)))
$(RUN_DIR)/12_eco_tree.odb: $(RUN_DIR)/stamps/12_eco_tree.sha
	$(call stage,12_eco_tree,$(FLOW_ENV) ECO_FROM=11_eco_tree ECO_STAGE=12_eco_tree $(LAYOUT) flow/eco_tree.tcl)

$(eval $(call content_stamp,13_eco_tree,$(RUN_DIR)/12_eco_tree.odb $(RUN_DIR)/12_eco_tree_signoff_slow.spef $(TREE_ECO_INPUTS)))
$(RUN_DIR)/13_eco_tree.odb: $(RUN_DIR)/stamps/13_eco_tree.sha
	$(call stage,13_eco_tree,$(FLOW_ENV) ECO_FROM=12_eco_tree ECO_STAGE=13_eco_tree $(LAYOUT) flow/eco_tree.tcl)

# repairs on extracted wires, one round a sign-off mode, each routed incrementally
$(eval $(call content_stamp,14_eco_func_e1,$(RUN_DIR)/13_eco_tree.odb flow/eco.tcl $(FLOW_SCRIPTS) $(MODE_SDC_FILES)))
$(RUN_DIR)/14_eco_func_e1.odb: $(RUN_DIR)/stamps/14_eco_func_e1.sha
	$(call stage,14_eco_func_e1,$(FLOW_ENV) ECO_MODE=func_e1 ECO_FROM=13_eco_tree ECO_STAGE=14_eco_func_e1 $(LAYOUT) flow/eco.tcl)

$(eval $(call content_stamp,15_eco_func_t1,$(RUN_DIR)/14_eco_func_e1.odb flow/eco.tcl $(FLOW_SCRIPTS) $(MODE_SDC_FILES)))
$(RUN_DIR)/15_eco_func_t1.odb: $(RUN_DIR)/stamps/15_eco_func_t1.sha
	$(call stage,15_eco_func_t1,$(FLOW_ENV) ECO_MODE=func_t1 ECO_FROM=14_eco_func_e1 ECO_STAGE=15_eco_func_t1 $(LAYOUT) flow/eco.tcl)

$(eval $(call content_stamp,16_eco_scan_shift,$(RUN_DIR)/15_eco_func_t1.odb flow/eco.tcl $(FLOW_SCRIPTS) $(MODE_SDC_FILES)))
$(RUN_DIR)/16_eco_scan_shift.odb: $(RUN_DIR)/stamps/16_eco_scan_shift.sha
	$(call stage,16_eco_scan_shift,$(FLOW_ENV) ECO_MODE=scan_shift ECO_FROM=15_eco_func_t1 ECO_STAGE=16_eco_scan_shift $(LAYOUT) flow/eco.tcl)

# a last round, on the wires that the rounds before routed: their hold buffers were sized on estimates,
# and some drive long wires over the limits; in scan_capture, it also repairs the paths between the trees
$(eval $(call content_stamp,17_eco_limits,$(RUN_DIR)/stamps/variable_LIMITS_MODE.txt $(RUN_DIR)/16_eco_scan_shift.odb flow/eco.tcl $(FLOW_SCRIPTS) $(MODE_SDC_FILES)))
$(RUN_DIR)/17_eco_limits.odb: $(RUN_DIR)/stamps/17_eco_limits.sha
	$(call stage,17_eco_limits,$(FLOW_ENV) ECO_MODE=$(LIMITS_MODE) ECO_FROM=16_eco_scan_shift ECO_STAGE=17_eco_limits $(LAYOUT) flow/eco.tcl)

# the core tree's early clock gates brought into the window on the sign-off extraction, after the repairs
$(eval $(call content_stamp,17_eco_skew,$(RUN_DIR)/17_eco_limits.odb $(RUN_DIR)/17_eco_limits_signoff_slow.spef flow/eco_skew.tcl flow/core_tree.tcl $(FLOW_SCRIPTS)))
$(RUN_DIR)/17_eco_skew.odb: $(RUN_DIR)/stamps/17_eco_skew.sha
	$(call stage,17_eco_skew,$(FLOW_ENV) ECO_FROM=17_eco_limits ECO_STAGE=17_eco_skew $(LAYOUT) flow/eco_skew.tcl)

$(eval $(call content_stamp,18_finish,$(RUN_DIR)/17_eco_skew.odb flow/finish.tcl $(FLOW_SCRIPTS)))
$(RUN_DIR)/final.def $(RUN_DIR)/final.v &: $(RUN_DIR)/stamps/18_finish.sha
	$(call stage,18_finish,$(FLOW_ENV) $(LAYOUT) flow/finish.tcl)

# the layout with the kit's cell and macro layouts, streamed by KLayout
CELL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/gds/$(sram).gds)
$(RUN_DIR)/final.gds: $(RUN_DIR)/final.def scripts/def_to_gds.py
	$(call stage,gds,python3 scripts/def_to_gds.py $(PLATFORM_DIR)/sky130hd.lyt $@ $< \
		$(abspath $(TECH_LEF) $(CELL_LEF) $(KIT_LEFS)) -- $(CELL_GDS) $(SRAM_GDS))

$(RUN_DIR)/reports/timing_%.txt: $(RUN_DIR)/7_place_detail.odb flow/report_timing.tcl $(FLOW_SCRIPTS) $(MODE_SDC_FILES)
	$(call stage,report_$*,$(FLOW_ENV) FLOW_SDC=constraints/$*.sdc $(LAYOUT) flow/report_timing.tcl)

# floorplan and scan targets on the placed layout
flow-check: $(RUN_DIR)/7_place_detail.def scripts/check_floorplan.py flow/settings.tcl
	python3 scripts/check_floorplan.py $(RUN_DIR)/7_place_detail.def flow/settings.tcl $(CELL_LEF) $(KIT_LEFS)

# equivalence of the last netlist with the rtl
EQUIVALENCE_DIR = $(RUN_DIR)/equivalence
flow-equivalence: $(EQUIVALENCE_DIR)/verdict.txt

$(EQUIVALENCE_DIR)/verdict.txt: $(RUN_DIR)/7_place_detail.v $(RUN_DIR)/1_synth.v
	$(equivalence_recipe)

# the sign-off command's early checks of constraints and taps on the placed layout
flow-early: $(RUN_DIR)/7_place_detail.def
	signoff run $(SIGNOFF_CONFIG) --early $(RUN_DIR)/7_place_detail.def --out $(RUN_DIR)/early

# outside CI: rise and fall of clk_e1 at the clock mux output at ss, tt and ff, with the port as the
# constraints drive it and as an ideal edge; on the placement estimate of MUX_STAGE, or on MUX_SPEF_DIR's
# sign-off extraction (<corner>.spef) of the final layout
MUX_STAGE ?= 7_place_detail
MUX_CORNERS = ss:ss_100C_1v60 tt:tt_025C_1v80 ff:ff_n40C_1v95
flow-mux-forecast: $(RUN_DIR)/$(MUX_STAGE).odb flow/mux_forecast.tcl
	@for entry in $(MUX_CORNERS); do corner=$${entry%%:*}; name=$${entry#*:}; \
		for port in constraints ideal; do \
			$(FLOW_ENV) MUX_STAGE=$(MUX_STAGE) MUX_CORNER=$$corner MUX_PORT=$$port MUX_LIB=$(CELL_LIBS)/sky130_fd_sc_hd__$$name.lib \
				$(if $(MUX_SPEF_DIR),MUX_SPEF=$(MUX_SPEF_DIR)/$$name.spef) $(LAYOUT) flow/mux_forecast.tcl \
				> $(RUN_DIR)/logs/mux_forecast_$${corner}_$$port.log 2>&1 \
				|| { tail -5 $(RUN_DIR)/logs/mux_forecast_$${corner}_$$port.log; exit 1; }; \
		done; done
	@head -1 $(RUN_DIR)/reports/mux_forecast_ss_constraints.tsv
	@for corner in ss tt ff; do for port in constraints ideal; do \
		tail -n +2 $(RUN_DIR)/reports/mux_forecast_$${corner}_$$port.tsv; done; done
	@head -1 $(RUN_DIR)/reports/mux_loads_ss_ideal.tsv
	@for corner in ss tt ff; do tail -n +2 $(RUN_DIR)/reports/mux_loads_$${corner}_ideal.tsv; done

# outside CI: global routing for the congestion map, and a picture of the placed layout
flow-congestion: $(RUN_DIR)/7_place_detail.odb flow/congestion.tcl
	$(call stage,congestion,$(FLOW_ENV) $(LAYOUT) flow/congestion.tcl)

flow-picture: $(RUN_DIR)/7_place_detail.def flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) KIT_DIR=$(KIT_DIR) PICTURE_DEF=$(RUN_DIR)/7_place_detail.def \
		PICTURE=$(RUN_DIR)/reports/placement.png QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl \
		> $(RUN_DIR)/logs/picture.log 2>&1

# the small picture of the README, from the placed layout of the run
flow-readme-picture: $(RUN_DIR)/7_place_detail.def flow/picture.tcl
	@mkdir -p doc/images
	PLATFORM_DIR=$(PLATFORM_DIR) KIT_DIR=$(KIT_DIR) PICTURE_DEF=$(RUN_DIR)/7_place_detail.def PICTURE_WIDTH=640 \
		PICTURE=doc/images/placement.png QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl \
		> $(RUN_DIR)/logs/readme_picture.log 2>&1

# the planned core_clk tree of the run, for its record
flow-tree-picture: $(RUN_DIR)/final.def scripts/tree_picture.py
	@mkdir -p doc/images
	python3 scripts/tree_picture.py --def $(RUN_DIR)/final.def --plan $(RUN_DIR)/core_tree_plan.tcl \
		--sinks $(RUN_DIR)/core_tree_sinks.tsv --prefix core_tree_ --title "core_clk tree, run $(FLOW_RUN)" \
		--out doc/images/core_tree.svg

# the routed layout's picture for the README
flow-layout-picture: $(RUN_DIR)/final.def flow/picture.tcl
	@mkdir -p doc/images
	PLATFORM_DIR=$(PLATFORM_DIR) KIT_DIR=$(KIT_DIR) PICTURE_DEF=$(RUN_DIR)/final.def PICTURE_WIDTH=1200 PICTURE_ROUTED=1 \
		PICTURE=doc/images/layout.png QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl \
		> $(RUN_DIR)/logs/layout_picture.log 2>&1

# outside CI: the spare-cell table written again from a placed DEF without spares (SPARE_SOURCE, with its
# release as SPARE_RELEASE), and the spare cells of the run's final netlist by kind, for the release record
flow-spare-table:
	@test -n '$(SPARE_SOURCE)' -a -n '$(SPARE_RELEASE)' || { echo "flow: give SPARE_SOURCE and SPARE_RELEASE"; exit 1; }
	python3 scripts/spare_cells.py write $(SPARE_SOURCE) flow/spares.tsv --lef $(CELL_LEF) $(KIT_LEFS) --release '$(SPARE_RELEASE)'

SPARE_PICTURE_TITLE ?= run $(FLOW_RUN)
flow-spare-picture: $(RUN_DIR)/final.def scripts/spare_cells.py
	@mkdir -p doc/images
	python3 scripts/spare_cells.py picture $(RUN_DIR)/final.def doc/images/spare_cells.svg --lef $(CELL_LEF) $(KIT_LEFS) \
		--title '$(SPARE_PICTURE_TITLE)'

flow-spare-report: $(RUN_DIR)/final.v scripts/spare_cells.py
	python3 scripts/spare_cells.py report $(RUN_DIR)/final.v --lef $(CELL_LEF) | tee $(RUN_DIR)/reports/spare_cells.txt

flow-clean:
	rm -rf $(RUN_DIR)
