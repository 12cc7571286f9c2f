REGRESS_DIR ?= $(BUILD)/regress
REGRESS_CASE_DIR ?= tests/cases
REGRESS_THREADS ?= 4
REGRESS_TIMEOUT ?= 600

# the bench as the sign-off command builds it, with the kit's cell models
REGRESS_BENCH = $(REGRESS_DIR)/obj/bench
REGRESS_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
REGRESS_MODELS = tb/models/sram_1rw1r_model.sv tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv \
	tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv
REGRESS_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
# the RTL from rtl/, or from a copy of it (REGRESS_RTL_DIR)
REGRESS_RTL_DIR ?= rtl
REGRESS_SOURCES := $(patsubst rtl/%,$(REGRESS_RTL_DIR)/%,$(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))'))
REGRESS_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# one case a line of tests/cases/NAME.seeds, as NAME.SEED; NAME is the run and its plusargs (retransmit+nack_long)
REGRESS_LISTS = $(wildcard $(REGRESS_CASE_DIR)/*.seeds)
REGRESS_CASES = $(foreach list,$(REGRESS_LISTS),$(foreach seed,$(shell sed -e 's/#.*//' $(list)),$(basename $(notdir $(list))).$(seed)))
REGRESS_LOGS = $(addprefix $(REGRESS_DIR)/logs/,$(addsuffix .log,$(REGRESS_CASES)))

regress_name = $(basename $*)
regress_seed = $(patsubst .%,%,$(suffix $*))
regress_plusargs = +test=$(firstword $(subst +, ,$(regress_name))) $(addprefix +,$(wordlist 2,9,$(subst +, ,$(regress_name))))

.PHONY: regress regress-lists regress-runs

# listed misses: cases known to fail on this RTL, one a line with its reason (NAME.SEED, a tab, the reason);
# empty for a patched copy, which must pass every case
REGRESS_MISSES ?= tests/misses.tsv

# every case must end with BENCH PASS, unless it is a listed miss, which must fail; a failing, missing or
# unreadable log, a listed miss that passes and a miss that names no case fail the target
regress: regress-lists $(REGRESS_BENCH)
	@rm -rf $(REGRESS_DIR)/logs
	@mkdir -p $(REGRESS_DIR)/logs
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(REGRESS_THREADS) regress-runs
	@failed=0; total=0; missed=0; misses='$(if $(REGRESS_MISSES),$(REGRESS_MISSES))'; \
	[ -z "$$misses" ] || [ -r "$$misses" ] || { echo "regress: no list of misses $$misses"; exit 1; }; \
	[ -z "$$misses" ] || ! awk -F'\t' '!/^[ \t]*(#.*)?$$/ && $$2 == "" { print FILENAME ":" FNR ": a miss without its reason"; bad = 1 } END { exit !bad }' $$misses || exit 1; \
	for miss in $$( [ -z "$$misses" ] || sed -e 's/#.*//' -e 's/\t.*//' $$misses); do \
		case " $(REGRESS_CASES) " in *" $$miss "*) ;; *) echo "$$miss: listed as a miss, but no such case"; failed=$$((failed + 1));; esac; \
	done; \
	for case in $(REGRESS_CASES); do \
		total=$$((total + 1)); log=$(REGRESS_DIR)/logs/$$case.log; \
		reason=$$( [ -z "$$misses" ] || awk -F'\t' -v name=$$case '$$1 == name { print $$2 }' $$misses); \
		if [ ! -e $$log ] || [ ! -s $$log.status ]; then echo "$$case: FAIL, no log"; failed=$$((failed + 1)); continue; fi; \
		status=$$(cat $$log.status); \
		passes=$$(grep -c '^BENCH PASS$$' $$log); \
		if [ "$$status" = 0 ] && [ "$$passes" = 1 ] && ! grep -qE '^BENCH FAIL|^ERROR|^%Error|Assertion failed' $$log; then \
			echo "$$case: $$(grep -m1 '^summary' $$log | sed -e 's/^summary [a-z_0-9]*: //' -e 's/,.*//'), BENCH PASS"; \
			if [ -n "$$reason" ]; then echo "$$case: passes, but is listed as a miss"; failed=$$((failed + 1)); fi; \
		elif grep -q '^BENCH FAIL' $$log && [ -n "$$reason" ]; then \
			echo "$$case: listed miss ($$reason), $$(grep -m1 '^ERROR' $$log)"; missed=$$((missed + 1)); \
		elif grep -q '^BENCH FAIL' $$log; then \
			echo "$$case: $$(grep -m1 '^BENCH FAIL' $$log), $$(grep -m1 '^ERROR' $$log)"; failed=$$((failed + 1)); \
		else \
			echo "$$case: FAIL, no outcome (exit status $$status, log $$log)"; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "regress: $$((total - failed - missed)) of $$total cases passed, $$missed listed misses failed as listed, $$failed faults"; \
	[ $$total -gt 0 ] && [ $$failed -eq 0 ]

# a line is a seed or a comment; anything else stops the regression
regress-lists:
	@test -n "$(REGRESS_LISTS)" || { echo "regress: no case lists in $(REGRESS_CASE_DIR)"; exit 1; }
	@awk '/^[ \t]*(#.*)?$$/ { next } /^[ \t]*[0-9]+[ \t]*(#.*)?$$/ { next } \
		{ print FILENAME ":" FNR ": not a seed: " $$0; bad = 1 } END { exit bad }' $(REGRESS_LISTS)

regress-runs: $(REGRESS_LOGS)

$(REGRESS_BENCH): $(REGRESS_SOURCES) $(REGRESS_MODELS) design.json tests/tests.mk
	@test -s $(REGRESS_CELLS)/sky130_fd_sc_hd.v || { echo "regress: no cell models in $(REGRESS_CELLS)"; exit 1; }
	@rm -rf $(REGRESS_DIR)/obj
	@mkdir -p $(REGRESS_DIR)
	@echo "regress: building the bench"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
		-Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
		--top-module $(REGRESS_TOP) -j $(REGRESS_THREADS) --output-groups $(REGRESS_THREADS) --output-split-cfuncs 1000 \
		--Mdir $(REGRESS_DIR)/obj -o bench $(REGRESS_CELLS)/primitives.v $(REGRESS_CELLS)/sky130_fd_sc_hd.v \
		$(REGRESS_MODELS) $(REGRESS_SOURCES) > $(REGRESS_DIR)/build.log 2>&1 \
		|| { grep -m20 -E '%Error|error' $(REGRESS_DIR)/build.log; echo "regress: bench build failed, log $(REGRESS_DIR)/build.log"; exit 1; }

# a run records its log and exit status; the regress target judges them
$(REGRESS_DIR)/logs/%.log: $(REGRESS_BENCH)
	@timeout $(REGRESS_TIMEOUT) $(REGRESS_BENCH) $(regress_plusargs) +seed=$(regress_seed) +period_ns=$(REGRESS_PERIOD) \
		> $@ 2>&1; echo $$? > $@.status
