# simulator commands and options of the project's own checks

THREADS ?= 4

# four states; every register starts unknown, as no initialization option is given
SIM_FOUR_STATE ?= poppy sim --seed 1
SIM_FOUR_STATE_TOP = --top

# two states, built into a program that is then run
SIM_TWO_STATE ?= poppy verilate --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style
SIM_TWO_STATE_TOP = --top-module
# $(call sim_two_state_out,FOLDER): the program is FOLDER/tb
sim_two_state_out = -Mdir $(1) -o tb

# netlists run on the cell models with their timing blocks left out
SIM_NETLIST = -nospecify
