# The simulator's command lines for the project's own checks

# Four-state run of a testbench with the kit's models of the cells that the
# RTL instantiates: $(call sim_four_state,TOP,FILE_LIST,CELL_MODELS). The
# simulator exits non-zero on $error. Library files are read only for the
# modules that the design asks for.
sim_four_state = $(SIM) sim --top $(1) -f $(2) $(foreach model,$(3),-v $(model)) --seed 1
