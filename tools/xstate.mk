# Simulator command of the four-state reset check (see tools/README.rst)

SIM_EXE ?= poppy

# $(call xstate_sim,TOP,FILES,ARGUMENTS,LOG): four states from X, without cell delays. The
# status is not 0 after $error, a failed assertion or a compile error.
xstate_sim = $(SIM_EXE) sim -nospecify --top $(1) $(3) $(2) > $(4) 2>&1
