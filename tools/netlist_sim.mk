# gate-level simulation in Poppy, four states, the netlist starting from X
NETLIST_SIM_THREADS ?= 4
NETLIST_SIM_SEED ?= 1

# $(call netlist_sim,FILE_LIST,TOP,PLUSARGS)
netlist_sim = poppy sim -f $(1) --top $(2) --seed $(NETLIST_SIM_SEED) -nospecify --timescale 1ns/1ps \
	--threads $(NETLIST_SIM_THREADS) --build-threads $(NETLIST_SIM_THREADS) $(3)
