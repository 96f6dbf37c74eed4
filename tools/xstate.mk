# Simulator command of the four-state reset check (see tools/README.rst)

SIM_EXE ?= poppy
XSTATE_THREADS ?= 4

# $(call xstate_sim,TOP,FILES,ARGUMENTS,LOG): four states from X, without cell delays. The
# status is not 0 after $error, a failed assertion or a compile error.
xstate_sim = $(SIM_EXE) sim -nospecify --threads $(XSTATE_THREADS) --build-threads $(XSTATE_THREADS) \
  --top $(1) $(3) $(2) > $(4) 2>&1
