# GATE-LEVEL SIMULATION
# A netlist runs in four states from X with the kit's cell models, their specify blocks left out.
SIMULATOR := poppy
SIM_THREADS := 4

# $(call gate_sim,testbench top): the command line, which the sources and plusargs follow
gate_sim = $(SIMULATOR) sim --top $(1) --threads $(SIM_THREADS) -nospecify +define+FUNCTIONAL

# RTL SIMULATION
# The RTL also runs in four states, with the kit's models of the clock-gate cell and the SRAMs
# read as libraries, their specify blocks left out.
# $(call rtl_sim,testbench top,timescale,model files): the command line, which the sources and plusargs follow
rtl_sim = $(SIMULATOR) sim --top $(1) --threads $(SIM_THREADS) --timescale $(2) -nospecify +define+FUNCTIONAL \
	$(addprefix -v ,$(3))
