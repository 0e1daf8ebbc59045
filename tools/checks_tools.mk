# simulate FILELIST, TOP, LOG
# Four-state simulation of a testbench and its netlist, compiled and run in one step
simulate = $(SIMULATOR) sim -f $(1) --top $(2) --threads $(THREADS) --seed 1 > $(3) 2>&1

# layout_query SCRIPT, LOG
# Layout checks and timing read DEF, SPEF and netlists with OpenROAD's commands in the router's shell.
layout_query = $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1
