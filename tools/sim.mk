# SIMULATION OF THE PROJECT'S OWN CHECKS
# Needs SIM_CMD from tools/tools.mk. poppy compiles and runs in one call, in four states, and exits
# non-zero on $error or a failed assertion. Cell models carry no specify blocks, so none is switched off.
SIM_SEED ?= 1

# $(call SIM_CHECK,TOP,FILE_LIST,INCLUDE_DIR,LOG)
SIM_CHECK = $(SIM_CMD) --top $(1) --seed $(SIM_SEED) -f $(2) $(if $(3),-I $(3)) > $(4) 2>&1
