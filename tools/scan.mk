# Simulator command of the scan shift check (see tools/README.rst)

SIM_EXE ?= poppy

# $(call scan_sim,TOP,FILES,ARGUMENTS,LOG): a routed netlist with the kit's cell models and
# its SDF delays, timing checks on. The models' 10 ps precision would round the SDF, so
# the time scale is taken down to 1 ps. The status is not 0 after $error, $fatal or a
# compile error.
scan_sim = $(SIM_EXE) sim --top $(1) --timescale-override 1ns/1ps $(3) $(2) > $(4) 2>&1

# The simulator's words for SDF rows that found no cell or pin, and for a failed timing check
scan_sdf_missed := entries were not applied
scan_timing_failed := timing check
