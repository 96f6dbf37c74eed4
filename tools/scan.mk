# Simulator command of the scan shift check (see tools/README.rst)

SIM_EXE ?= poppy
SCAN_THREADS ?= 4

# $(call scan_sim,TOP,FILES,ARGUMENTS,LOG): a routed netlist with the kit's cell models and
# its SDF delays, timing checks on. The models' 10 ps precision would round the SDF, so
# the time scale is taken down to 1 ps. The status is not 0 after $error, $fatal or a
# compile error. How the run ended goes to a status file beside the log.
scan_sim = rm -f $(call scan_status,$(4)) && $(SIM_EXE) sim --threads $(SCAN_THREADS) \
  --build-threads $(SCAN_THREADS) --top $(1) --timescale-override 1ns/1ps \
  --status $(call scan_status,$(4)) --status-ended $(3) $(2) > $(4) 2>&1
scan_status = $(basename $(1)).status

# $(call scan_finished,LOG): the run ended at the bench's $finish. A compile error, $fatal,
# a time-out or a killed run leaves another word or no second line.
scan_finished = grep -q '^finish ' $(call scan_status,$(1))

# The simulator's words for an error message (with the line of time and scope under it),
# SDF rows that found no cell or pin, an SDF file that it could not read, a failed timing
# check and an internal fault. After an internal fault the simulator starts the run anew
# and says so only in a note.
scan_error_line := ^ERROR:\|^FATAL:\|: error:\|^ *Time: [0-9]*  *Scope:
scan_sdf_missed := entries were not applied
scan_sdf_unread := cannot read the SDF file\|SDF file .* holds faults
scan_timing_failed := timing check .* failed
scan_internal_fault := internal fault
scan_faults := $(scan_error_line)\|$(scan_sdf_missed)\|$(scan_sdf_unread)\|$(scan_timing_failed)\|$(scan_internal_fault)
