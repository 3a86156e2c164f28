SIM_THREADS ?= 4
SIMULATE     = poppy sim --threads $(SIM_THREADS) --timescale 1ns/1ps

# $(call simulate,file list,top,seed,log,plusargs)
# Four states, every variable unknown at the start. The run exits 1 on
# $error, $fatal or a failed assertion.
simulate = $(SIMULATE) -f $(1) --top $(2) --seed $(3) $(5) > $(4) 2>&1

# A netlist runs with the kit's cell models, their specify blocks left out.
simulate_netlist = $(SIMULATE) -nospecify -f $(1) --top $(2) --seed $(3) $(5) > $(4) 2>&1

# $(call sim_define,name) defines a macro, $(call sim_include,folder) adds a folder for `include
sim_define  = -D$(1)
sim_include = +incdir+$(1)
