HANDOFF_DIR ?= $(BUILD)/handoff
# the constraints that the layout was made with, as a folder of the mode files and those they source
HANDOFF_CONSTRAINTS ?= constraints
HANDOFF_MODES = func_e1 func_t1 scan_shift scan_capture
HANDOFF_CORNERS = slow fast
handoff_pvt = $(if $(filter slow,$(1)),ss_100C_1v60,ff_n40C_1v95)
handoff_library = tulcan_slc_$(1)_$(call handoff_pvt,$(2))

HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/tulcan_slc_$(corner).spef)
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/tulcan_slc_$(mode).sdc)
HANDOFF_LIBS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(call handoff_library,$(mode),$(corner)).lib))
HANDOFF_VIEWS = $(HANDOFF_DIR)/tulcan_slc.gds $(HANDOFF_DIR)/tulcan_slc.v $(HANDOFF_DIR)/tulcan_slc.lef \
	$(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_LIBS)
HANDOFF_ENV = $(FLOW_ENV) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CONSTRAINTS=$(HANDOFF_CONSTRAINTS)

.PHONY: handoff handoff-layout handoff-check-always check-handoff check-handoff-manifest check-handoff-pins check-handoff-arcs check-pin-order handoff-held-arcs

# every view is written again on each call, from the final layout of the run
handoff: $(HANDOFF_DIR)/MANIFEST

# a session writes its log, and shows the log's end when it fails
define handoff_session
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo "handoff: $(1)"
	@start=$$(date +%s); $(2) > $(HANDOFF_DIR)/logs/$(1).log 2>&1 || { tail -25 $(HANDOFF_DIR)/logs/$(1).log; exit 1; }; \
		echo "$(1) $$(( $$(date +%s) - start )) s" >> $(HANDOFF_DIR)/logs/times.txt
endef

# the layout is taken as it stands and never rebuilt here, so that the views are those of the
# signed-off run. Its files must be whole, and the GDS no older than the DEF it was streamed from
handoff-layout:
	@mkdir -p $(HANDOFF_DIR)/logs
	@rm -f $(HANDOFF_DIR)/logs/times.txt
	@for file in final.gds final.v final.def 18_finish.odb 18_finish.def; do \
		test -s $(RUN_DIR)/$$file || { echo "handoff: $(RUN_DIR)/$$file is missing"; exit 1; }; done
	@cmp -s $(RUN_DIR)/final.def $(RUN_DIR)/18_finish.def || { echo "handoff: final.def is not the finish stage's"; exit 1; }
	@test ! $(RUN_DIR)/final.def -nt $(RUN_DIR)/final.gds || { echo "handoff: final.gds is older than final.def"; exit 1; }

$(HANDOFF_DIR)/tulcan_slc.gds: handoff-layout
	@mkdir -p $(@D)
	cp $(RUN_DIR)/final.gds $@

$(HANDOFF_DIR)/tulcan_slc.v: handoff-layout
	@mkdir -p $(@D)
	cp $(RUN_DIR)/final.v $@

$(HANDOFF_DIR)/tulcan_slc.lef $(HANDOFF_SPEFS) &: handoff-layout
	$(call handoff_session,views,$(HANDOFF_ENV) $(LAYOUT) flow/handoff_views.tcl)

$(HANDOFF_DIR)/tulcan_slc_%.sdc: $(HANDOFF_SPEFS)
	$(call handoff_session,sdc_$*,$(HANDOFF_ENV) HANDOFF_MODE=$* $(LAYOUT) flow/handoff_sdc.tcl)

define handoff_model_rule
$(HANDOFF_DIR)/$(call handoff_library,$(1),$(2)).lib: $(HANDOFF_DIR)/tulcan_slc_$(1).sdc $(HANDOFF_DIR)/tulcan_slc_$(2).spef
	$$(call handoff_session,model_$(1)_$(call handoff_pvt,$(2)),$$(HANDOFF_ENV) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
		HANDOFF_LIBRARY=$(call handoff_library,$(1),$(2)) $$(LAYOUT) flow/handoff_model.tcl)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model_rule,$(mode),$(corner)))))

# each view with the step and script that wrote it, its size and checksum, and the commit it came from
handoff_step = $(strip \
	$(if $(filter %.gds,$(1)),copy of $(RUN_DIR)/final.gds$(comma) flow step gds$(comma) scripts/def_to_gds.py, \
	$(if $(filter %.v,$(1)),copy of $(RUN_DIR)/final.v$(comma) flow step 18_finish$(comma) flow/finish.tcl, \
	$(if $(filter %.lef %.spef,$(1)),handoff step views$(comma) flow/handoff_views.tcl, \
	$(if $(filter %.sdc,$(1)),handoff step sdc_$(patsubst tulcan_slc_%.sdc,%,$(notdir $(1)))$(comma) flow/handoff_sdc.tcl, \
	handoff step $(patsubst tulcan_slc_%.lib,model_%,$(notdir $(1)))$(comma) flow/handoff_model.tcl)))))

$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_VIEWS)
	@{ echo "run $(RUN_DIR)"; \
		echo "commit $$(git rev-parse HEAD)"; \
		if [ -n "$$(git status --porcelain)" ]; then echo "tree dirty"; else echo "tree clean"; fi; \
		echo "constraints $(HANDOFF_CONSTRAINTS)"; \
		echo; \
		printf '%s\t%s\t%s\t%s\n' file bytes sha256 written_by; \
		$(foreach view,$(HANDOFF_VIEWS),printf '%s\t%s\t%s\t%s\n' $(notdir $(view)) $$(stat -c %s $(view)) \
			$$(sha256sum $(view) | cut -c1-64) '$(call handoff_step,$(view))';) \
	} > $@.new
	@mv $@.new $@
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_DIR)"

# checks of the manifest, of the pins against the routed DEF, and of the models' port arcs
# against flat timing of the routed block in each mode and corner
HANDOFF_CHECK_DIR ?= $(BUILD)/checks/handoff
HANDOFF_CHECK_DEF ?= $(RUN_DIR)/final.def
HANDOFF_CHECK_THREADS ?= 4
HANDOFF_TOLERANCE ?= 0.020
HANDOFF_PESSIMISM ?= 0.100
HANDOFF_CHECK_LEFS = $(TECH_LEF) $(CELL_LEF) $(KIT_LEFS)
handoff_check_mode = $(word 1,$(subst /, ,$*))
handoff_check_corner = $(word 2,$(subst /, ,$*))
handoff_check_runs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode) $(corner) \
	$(HANDOFF_DIR)/$(call handoff_library,$(mode),$(corner)).lib $(HANDOFF_CHECK_DIR)/$(mode)/$(corner)/flat.tsv \
	$(HANDOFF_DIR)/tulcan_slc_$(mode).sdc))

check-handoff:
	@$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) check-handoff-manifest check-handoff-pins check-handoff-arcs

check-handoff-manifest:
	@python3 checks/handoff/manifest.py $(HANDOFF_DIR) $(notdir $(HANDOFF_VIEWS))

check-handoff-pins:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@python3 checks/handoff/pins.py --report $(HANDOFF_CHECK_DIR)/pins.txt --def $(HANDOFF_CHECK_DEF) \
		--lef $(HANDOFF_DIR)/tulcan_slc.lef --netlist $(HANDOFF_DIR)/tulcan_slc.v $(HANDOFF_LIBS)

check-handoff-arcs: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK_DIR)/$(mode)/$(corner)/flat.tsv))
	@python3 checks/handoff/arcs.py compare --report $(HANDOFF_CHECK_DIR)/arcs.txt --tolerance $(HANDOFF_TOLERANCE) --pessimism $(HANDOFF_PESSIMISM) \
		$(handoff_check_runs)

# one timer session for each mode and corner, redone on every call, on the views' own constraints and parasitics
$(HANDOFF_CHECK_DIR)/%/flat.tsv: handoff-check-always
	@mkdir -p $(@D)
	@rm -f $@
	@for file in $(HANDOFF_CHECK_DEF) $(HANDOFF_CHECK_LEFS) $(HANDOFF_DIR)/tulcan_slc_$(handoff_check_mode).sdc \
		$(HANDOFF_DIR)/tulcan_slc_$(handoff_check_corner).spef $(if $(filter slow,$(handoff_check_corner)),$(SLOW_LIB),$(FAST_LIB)); do \
		test -f $$file || { echo "handoff check: $$file is missing"; exit 1; }; done
	@echo "handoff check: flat timing of $(handoff_check_mode) at $(call handoff_pvt,$(handoff_check_corner))"
	@python3 checks/handoff/arcs.py prepare $(HANDOFF_DIR)/tulcan_slc_$(handoff_check_mode).sdc $(@D)/flat.sdc
	@CHECK_THREADS=$(HANDOFF_CHECK_THREADS) CHECK_DEF=$(HANDOFF_CHECK_DEF) CHECK_LEFS="$(HANDOFF_CHECK_LEFS)" \
		CHECK_LIBS="$(if $(filter slow,$(handoff_check_corner)),$(SLOW_LIB),$(FAST_LIB)) $(KIT_LIBS)" \
		CHECK_SDC=$(@D)/flat.sdc CHECK_SPEF=$(HANDOFF_DIR)/tulcan_slc_$(handoff_check_corner).spef CHECK_OUT=$@.new \
		openroad -no_splash -exit checks/handoff/flat_timing.tcl > $(@D)/session.log 2>&1 \
		&& test -s $@.new && mv $@.new $@ || { tail -20 $(@D)/session.log; exit 1; }

handoff-check-always:

# outside the check: flat timing with the arcs from held pins kept, as the sign-off command keeps them, and
# cut, for each mode and corner, and the models compared with the kept timing (the integration notes, Views)
handoff_held_runs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode) $(corner) \
	$(HANDOFF_DIR)/$(call handoff_library,$(mode),$(corner)).lib $(HANDOFF_CHECK_DIR)/held/$(mode)/$(corner)/kept.tsv \
	$(HANDOFF_DIR)/tulcan_slc_$(mode).sdc))

handoff-held-arcs: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK_DIR)/held/$(mode)/$(corner)/kept.tsv))
	@python3 checks/handoff/arcs.py compare --report $(HANDOFF_CHECK_DIR)/held/arcs.txt --tolerance $(HANDOFF_TOLERANCE) \
		--pessimism $(HANDOFF_PESSIMISM) $(handoff_held_runs)

$(HANDOFF_CHECK_DIR)/held/%/kept.tsv: handoff-check-always
	@mkdir -p $(@D)
	@rm -f $@
	@python3 checks/handoff/arcs.py prepare $(HANDOFF_DIR)/tulcan_slc_$(handoff_check_mode).sdc $(@D)/flat.sdc
	@HELD_THREADS=$(HANDOFF_CHECK_THREADS) HELD_DEF=$(HANDOFF_CHECK_DEF) HELD_LEFS="$(HANDOFF_CHECK_LEFS)" \
		HELD_LIBS="$(if $(filter slow,$(handoff_check_corner)),$(SLOW_LIB),$(FAST_LIB)) $(KIT_LIBS)" \
		HELD_SDC=$(@D)/flat.sdc HELD_SPEF=$(HANDOFF_DIR)/tulcan_slc_$(handoff_check_corner).spef HELD_OUT=$(@D) \
		openroad -no_splash -exit scripts/held_arcs_flat_timing.tcl > $(@D)/session.log 2>&1 \
		&& test -s $@ || { tail -20 $(@D)/session.log; exit 1; }
	@grep '^held arcs' $(@D)/session.log | sed 's|^|$(handoff_check_mode) $(handoff_check_corner): |'

# the run's routed DEF against the released pin placement, box for box, and against the committed pin order page
PIN_ORDER_DIR ?= $(BUILD)/checks/pin_order
check-pin-order:
	@mkdir -p $(PIN_ORDER_DIR)
	@python3 scripts/pin_placement.py check $(RUN_DIR)/final.def flow/pins.tsv
	@python3 scripts/pin_order.py $(RUN_DIR)/final.def $(PIN_ORDER_DIR)/pin_order.rst --against doc/pin_order.rst
