# design fixes after the RTL freeze, kept outside the build: each eco/*.patch applies with patch -p1 to a copy of rtl/ (run with make -f Makefile -f eco/eco.mk at the commit the README names)
# regression and synthesis of an ECO read in place of rtl/
ECO_DIR = build/eco
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_RTL = $(ECO_DIR)/rtl

.PHONY: eco-rtl eco-regress

eco-rtl: $(ECO_RTL)/applied.txt

$(ECO_RTL)/applied.txt: $(wildcard rtl/*.sv rtl/*/*) $(ECO_PATCHES)
	@test -n '$(ECO_PATCHES)' || { echo "eco: no patch in eco/"; exit 1; }
	@rm -rf $(ECO_RTL)
	@mkdir -p $(ECO_DIR)
	@cp -r rtl $(ECO_RTL)
	@for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_DIR) -p1 --no-backup-if-mismatch --forward -s < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
		echo "$$patch $$(sha256sum < $$patch | cut -c1-16)" >> $@.new; \
	done
	@mv $@.new $@
	@echo "eco: $(words $(ECO_PATCHES)) patch(es) applied to $(ECO_RTL)"

# the whole regression on the patched copy, with no listed miss
eco-regress: eco-rtl
	@$(MAKE) --no-print-directory regress REGRESS_RTL_DIR=$(ECO_RTL) REGRESS_DIR=$(ECO_DIR)/regress REGRESS_MISSES=
