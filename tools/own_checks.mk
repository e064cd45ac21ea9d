# Simulator command lines for the project's own checks, after tools.mk.
# {files} stands for a file list and {top} for the testbench module.
OWN_SIM_THREADS ?= 2
RTL_SIM_CMD ?= $(SIM) --threads $(OWN_SIM_THREADS) --build-threads $(OWN_SIM_THREADS) -f {files} --top {top} --seed 1
GATE_SIM_CMD ?= $(SIM) -nospecify --threads $(OWN_SIM_THREADS) --build-threads $(OWN_SIM_THREADS) -f {files} --top {top} --seed 1
