# gate-level simulation in Poppy, four states, the netlist starting from X
NETLIST_SIM_THREADS ?= 4
NETLIST_SIM_SEED ?= 1

# $(call netlist_sim,FILE_LIST,TOP,PLUSARGS)
netlist_sim = poppy sim -f $(1) --top $(2) --seed $(NETLIST_SIM_SEED) -nospecify --timescale 1ns/1ps \
	--threads $(NETLIST_SIM_THREADS) --build-threads $(NETLIST_SIM_THREADS) $(3)

# laypnr writes 0 in its SDF for arcs that timing leaves out, such as the asynchronous resets, unless asked
NETLIST_SDF_OPTIONS = -compute_unused_arcs

# the same with specify blocks and the SDF's late delays and checks applied to the instance SCOPE, every
# module at a precision of 1 fs, so that the SDF's delays (0.1 ps) are not rounded to the cells' 1 ps; negative
# limits act, and a violation is written to REPORT but leaves the notifiers at rest, so that a run goes on
# to its result line and every violation is counted, not only the first that turns a register unknown
# $(call netlist_sim_timed,FILE_LIST,TOP,PLUSARGS,SDF,SCOPE,REPORT)
netlist_sim_timed = poppy sim -f $(1) --top $(2) --seed $(NETLIST_SIM_SEED) --timescale-override 1ns/1fs \
	--threads $(NETLIST_SIM_THREADS) --build-threads $(NETLIST_SIM_THREADS) \
	-sdf max:$(5)=$(4) -sdf_mtm max -neg_tchk -tchk_report $(6) $(3)

# from the log of a timed run, the number of violations that Poppy counted, written to TOTAL; it fails
# unless every cell, path, wire and check of the SDF was applied without a parse error
# $(call netlist_sim_timed_log,LOG,TOTAL)
netlist_sim_timed_log = awk ' \
	/^\[sdf\] / { sdf++; \
		if ($$0 !~ /\(0 not found, 0 CELLTYPE mismatch\)/ || $$0 !~ /parse errors 0;/ || $$0 !~ / 0 unresolved\)/) bad = "cells or wires of the SDF not applied"; \
		if (match($$0, /IOPATH [0-9]+ \([0-9]+ applied\)/)) { split(substr($$0, RSTART, RLENGTH), f, /[ (]+/); if (f[2] != f[3]) bad = "delays of the SDF not applied" } else bad = "no delay count"; \
		if (match($$0, /TIMINGCHECK [0-9]+ \([0-9]+ applied\)/)) { split(substr($$0, RSTART, RLENGTH), f, /[ (]+/); if (f[2] != f[3]) bad = "checks of the SDF not applied" } else bad = "no check count" } \
	/^\[tchk\] timing checks/ { if (match($$0, /: [0-9]+ violation/)) { total = substr($$0, RSTART + 2, RLENGTH - 12); seen++ } } \
	END { if (sdf != 1) bad = "no SDF annotation line"; if (!seen) bad = "no timing-check summary"; \
		if (bad != "") { print bad > "/dev/stderr"; exit 1 } print total }' $(1) > $(2)
