SIM_SEED ?= 1
SIM_FOUR_STATE = poppy sim --seed $(SIM_SEED)
SIM_NETLIST_OPTIONS = -nospecify
LAYOUT_TCL = TMPDIR=/tmp laypnr -threads 4 -no_splash -exit
