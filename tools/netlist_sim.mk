# NETLIST RUNS
# The kit's cell models run without their specify blocks, whose delays are all zero, and every register
# and memory starts unknown. $(1) is the top, $(2) the file list.
NETLIST_SIM_THREADS ?= 3
netlist_sim = poppy sim --threads 1 --build-threads $(NETLIST_SIM_THREADS) --seed 1 --timescale 1ns/1ps \
              -nospecify --top $(1) -f $(2)
