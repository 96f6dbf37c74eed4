# Checks of every landing (.ci/run calls 'make ci')

CI_OUT := $(BUILD)/ci
CI_THREADS := 8

# sign-off's lock check and function group at both levels, and at the top the faults
# that its bench must catch
.PHONY: ci-function-frm_slice ci-function-bartin_frm ci-function-bartin_frm_skew_window ci-early-bartin_frm
ci-function-frm_slice:
	signoff run signoff/frm_slice.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/signoff-frm_slice -j $(CI_THREADS)

ci-function-bartin_frm:
	signoff run signoff/bartin_frm.toml --only lock,design,bench,coverage,mutants,faults --out $(CI_OUT)/signoff-bartin_frm -j $(CI_THREADS)

# The same on the SKEW_WINDOW ECO's configuration, with the patch applied to a copy
ci-function-bartin_frm_skew_window: eco-source
	signoff run signoff/bartin_frm_skew_window.toml --only lock,design,bench --out $(CI_OUT)/signoff-bartin_frm_skew_window -j $(CI_THREADS)

# The top is not placed in CI, so its early run takes the synthesized netlist, with
# the partition's views at every corner.
ci-early-bartin_frm: synth-bartin_frm views-frm_slice
	signoff run signoff/bartin_frm.toml --early $(TOP_NETLIST) --out $(CI_OUT)/early-bartin_frm -j $(CI_THREADS)

ci-early-frm_slice: place-frm_slice
	signoff run signoff/frm_slice.toml --early $(SLICE_PLACE_DEF) --out $(CI_OUT)/early-frm_slice -j $(CI_THREADS)

CI_STEPS := ci-function-bartin_frm ci-function-frm_slice ci-function-bartin_frm_skew_window ci-frm_slice equiv-place-frm_slice \
  ci-early-frm_slice ci-early-bartin_frm phase phase-wrong check-xstate-rtl check-xstate-bad

# $(call run_steps,STEPS): each step runs on its own, the log of a failed one is shown,
# and a count of passed and failed steps closes the run.
run_steps = mkdir -p $(CI_OUT); passed=0; failed=0; \
  for step in $(1); do \
    start=$$(date +%s); \
    if $(MAKE) --no-print-directory $$step > $(CI_OUT)/$$step.log 2>&1; then \
      passed=$$((passed + 1)); echo "PASS $$step ($$(( $$(date +%s) - start )) s)"; \
    else \
      failed=$$((failed + 1)); echo "FAIL $$step ($$(( $$(date +%s) - start )) s)"; tail -30 $(CI_OUT)/$$step.log; \
    fi; \
  done; \
  echo "$$passed passed, $$failed failed"; test $$failed -eq 0

.PHONY: ci
ci:
	@$(call run_steps,$(CI_STEPS))

# Sign-off of every level from a clean checkout: each level to GDS and its whole
# sign-off run, the partition first, then the project's own checks of what sign-off
# does not measure. Every step runs, and the count closes the run as in ci. Steps
# that do not wait on each other run side by side, in lanes of their own: the
# partition's sign-off beside the top's layout, the partition's checks (scan shift,
# flow settings, floorplan and scan targets) and the four-state check of both levels'
# routed netlists beside the top's sign-off, and the hand-off and scan shift beside
# the measurements. A run that renews the record of every level takes
# SIGNOFF_FLAGS=--record.
SIGNOFF_PHASE_1 := gds-frm_slice+views-frm_slice
SIGNOFF_PHASE_2 := signoff-frm_slice gds-bartin_frm
SIGNOFF_PHASE_3 := signoff-bartin_frm scan-frm_slice+scan-bad-frm_slice+check-xstate+check-xstate-netlist-bad+ci-frm_slice
SIGNOFF_PHASE_4 := check-measurements+check-measurements-bad \
  scan-bartin_frm+scan-bad-bartin_frm+handoff+check-handoff-bad phase-netlist+phase-netlist-wrong

# $(call run_lanes,LANE LANE ...): each lane (its steps joined by +) runs its steps in order,
# the lanes side by side; each lane's report follows once all have ended.
run_lanes = rm -f $(CI_OUT)/lane_*.txt; mkdir -p $(CI_OUT); lane_index=0; \
  for lane in $(1); do \
    lane_index=$$((lane_index + 1)); \
    ( $(call run_steps,$$(echo $$lane | tr + ' ')) ) > $(CI_OUT)/lane_$$lane_index.txt 2>&1 & \
  done; wait; \
  for file in $(CI_OUT)/lane_*.txt; do cat $$file; done

# The phases follow one another, and the count of every step closes the run.
step_result = ^\(PASS\|FAIL\) [a-z0-9_-]* ([0-9]* s)$$

.PHONY: signoff
signoff:
	@mkdir -p $(CI_OUT); \
	{ $(call run_lanes,$(SIGNOFF_PHASE_1)); $(call run_lanes,$(SIGNOFF_PHASE_2)); \
	  $(call run_lanes,$(SIGNOFF_PHASE_3)); $(call run_lanes,$(SIGNOFF_PHASE_4)); } | tee $(CI_OUT)/signoff_run.txt; \
	passed=$$(grep '$(step_result)' $(CI_OUT)/signoff_run.txt | grep -c '^PASS'); \
	failed=$$(grep '$(step_result)' $(CI_OUT)/signoff_run.txt | grep -c '^FAIL'); \
	echo "Sign-off run: $$passed steps passed, $$failed failed"; test $$failed -eq 0 -a $$passed -gt 0
