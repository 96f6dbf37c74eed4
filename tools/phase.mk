# Simulator command of the phase check on the routed netlists (see tools/README.rst)

SIM_EXE ?= poppy
PHASE_THREADS ?= 4

# $(call phase_sim,TOP,FILES,ARGUMENTS,LOG): routed netlists with the kit's cell models and
# their SDF delays, timing checks on. As in the scan shift check, the time scale is taken
# down to 1 ps so that the models' 10 ps precision does not round the SDF. The status is
# not 0 after $error, $fatal or a compile error.
phase_sim = $(SIM_EXE) sim --threads $(PHASE_THREADS) --build-threads $(PHASE_THREADS) \
  --top $(1) --timescale-override 1ns/1ps $(3) $(2) > $(4) 2>&1

# The simulator's words for SDF rows that found no cell or pin, and for a failed timing check
phase_sdf_missed := entries were not applied
phase_timing_failed := timing check
