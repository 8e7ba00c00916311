# GATE-LEVEL SIMULATION
# A netlist runs in four states from X with the kit's cell models, their specify blocks left out.
SIMULATOR := poppy
SIM_THREADS := 4

# $(call gate_sim,testbench top): the command line, which the sources and plusargs follow
gate_sim = $(SIMULATOR) sim --top $(1) --threads $(SIM_THREADS) -nospecify +define+FUNCTIONAL
