TIMING_DEF ?= build/flow/main/final.def
TIMING_SIGNOFF_DIR ?= build/signoff/tulcan_slc
# signoff takes each corner's extracted SPEF from the sign-off run, placement estimates wire parasitics from placement
TIMING_PARASITICS ?= signoff
TIMING_DIR ?= build/checks/timing
TIMING_THREADS ?= 4

TIMING_MODES = func_e1 func_t1 scan_shift scan_capture
TIMING_TREE_MODES = func_e1 func_t1
TIMING_SLOW = ss_100C_1v60
TIMING_TYPICAL = tt_025C_1v80
TIMING_FAST = ff_n40C_1v95
TIMING_TREE_CORNERS = $(TIMING_SLOW) $(TIMING_TYPICAL) $(TIMING_FAST)
TIMING_SLEW_CORNERS = $(TIMING_SLOW) $(TIMING_TYPICAL) $(TIMING_FAST)

TIMING_PLATFORM = $(FLOW_HOME)/platforms/sky130hd
TIMING_KIT = build/flow/kit
TIMING_SRAMS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
TIMING_LEFS = $(TIMING_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(TIMING_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	$(foreach sram,$(TIMING_SRAMS),$(TIMING_KIT)/$(sram).lef)
TIMING_CELL_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib
TIMING_SRAM_LIBS = $(foreach sram,$(TIMING_SRAMS),$(TIMING_KIT)/$(sram)_TT_1p8V_25C.lib)

timing_mode = $(word 1,$(subst /, ,$*))
timing_corner = $(word 2,$(subst /, ,$*))
timing_spef = $(if $(filter placement,$(TIMING_PARASITICS)),placement,$(TIMING_SIGNOFF_DIR)/parasitics/$(timing_corner).spef)
timing_runs = $(foreach mode,$(1),$(foreach corner,$(2),$(mode):$(corner):$(TIMING_DIR)/$(mode)/$(corner)))
timing_pins = $(foreach mode,$(1),$(foreach corner,$(2),$(TIMING_DIR)/$(mode)/$(corner)/pins.tsv))

.PHONY: check-timing check-clock-tree check-clock-slew check-sram-slew check-sram-read check-utilization timing-always

# every check runs, and the target fails if any of them does
check-timing:
	@$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) check-clock-tree check-clock-slew check-sram-slew check-sram-read check-utilization

check-clock-tree: $(call timing_pins,$(TIMING_TREE_MODES),$(TIMING_TREE_CORNERS))
	@python3 checks/timing/clock_tree.py --report $(TIMING_DIR)/clock_tree.txt --parasitics "$(TIMING_PARASITICS) on $(TIMING_DEF)" \
		$(call timing_runs,$(TIMING_TREE_MODES),$(TIMING_TREE_CORNERS))

check-clock-slew: $(call timing_pins,$(TIMING_MODES),$(TIMING_SLEW_CORNERS))
	@python3 checks/timing/clock_slew.py --report $(TIMING_DIR)/clock_slew.txt --parasitics "$(TIMING_PARASITICS) on $(TIMING_DEF)" \
		$(call timing_runs,$(TIMING_MODES),$(TIMING_SLEW_CORNERS))

# the plan's limit at SRAM inputs, which the flow's copy of the SRAM views also carries
check-sram-slew: $(call timing_pins,$(TIMING_MODES),$(TIMING_SLEW_CORNERS))
	@python3 checks/timing/sram_slew.py --report $(TIMING_DIR)/sram_slew.txt --parasitics "$(TIMING_PARASITICS) on $(TIMING_DEF)" \
		--limit $(SRAM_INPUT_SLEW) $(call timing_runs,$(TIMING_MODES),$(TIMING_SLEW_CORNERS))

# the paths from the SRAM outputs meet setup with the read delay of the SRAMs' simulation model, at which
# the flow's repairs time them
SRAM_READ_DELAY = $(shell sed -n 's/^set sram_read_delay \([0-9.]*\)$$/\1/p' flow/settings.tcl)
check-sram-read: $(call timing_pins,$(TIMING_MODES),$(TIMING_SLEW_CORNERS))
	@python3 checks/timing/sram_read.py --report $(TIMING_DIR)/sram_read.txt --parasitics "$(TIMING_PARASITICS) on $(TIMING_DEF)" \
		--read-delay $(SRAM_READ_DELAY) $(call timing_runs,$(TIMING_MODES),$(TIMING_SLEW_CORNERS))

check-utilization:
	@mkdir -p $(TIMING_DIR)
	@python3 checks/timing/utilization.py --report $(TIMING_DIR)/utilization.txt $(TIMING_DEF) flow/settings.tcl $(TIMING_LEFS)

# one timer session for each mode and corner, redone on every call so that it never judges an older layout;
# the sign-off run keeps a copy of the DEF that it extracted, which must be this one
$(TIMING_DIR)/%/pins.tsv: timing-always
	@mkdir -p $(@D)
	@rm -f $@
	@for file in $(TIMING_DEF) $(TIMING_LEFS) $(call TIMING_CELL_LIB,$(timing_corner)) $(TIMING_SRAM_LIBS) \
		$(if $(filter placement,$(timing_spef)),,$(timing_spef)); do \
		test -f $$file || { echo "timing check: $$file is missing"; exit 1; }; done
	@test "$(timing_spef)" = placement || cmp -s $(TIMING_DEF) $(TIMING_SIGNOFF_DIR)/layout/final.def \
		|| { echo "timing check: $(TIMING_SIGNOFF_DIR) holds the parasitics of another layout"; exit 1; }
	@echo "timing check: $(timing_mode) at $(timing_corner)"
	@test -n "$(SRAM_READ_DELAY)" || { echo "timing check: no sram_read_delay in flow/settings.tcl"; exit 1; }
	@CHECK_MODE=$(timing_mode) CHECK_SRAM_READ_DELAY=$(SRAM_READ_DELAY) CHECK_PARASITICS=$(timing_spef) CHECK_FOLDER=$(@D) CHECK_THREADS=$(TIMING_THREADS) \
		CHECK_DEF=$(TIMING_DEF) CHECK_LEFS="$(TIMING_LEFS)" CHECK_LIBS="$(call TIMING_CELL_LIB,$(timing_corner)) $(TIMING_SRAM_LIBS)" \
		PLATFORM_DIR=$(TIMING_PLATFORM) openroad -no_splash -exit checks/timing/clock_pins.tcl > $(@D)/session.log 2>&1 \
		&& test -f $@ || { tail -20 $(@D)/session.log; exit 1; }

timing-always:
