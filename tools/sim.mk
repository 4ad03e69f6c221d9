# The simulator's command lines for the project's own checks

# Four-state run of a testbench: $(call sim_four_state,TOP,FILE_LIST,LIBRARY_FILES,INCLUDE_DIRS).
# Library files are read only for the modules that the design asks for, and
# the simulator exits non-zero on $error. Plusargs follow the command.
sim_four_state = $(SIM) sim --top $(1) -f $(2) $(foreach model,$(3),-v $(model)) $(foreach dir,$(4),-I$(dir)) --seed 1

# Two-state compiled runs: the simulator's front end for Verilator's options
# and C++ harnesses. The project's scripts read the command from here.
SIM_TWO_STATE := $(SIM) verilate
export SIM_TWO_STATE
