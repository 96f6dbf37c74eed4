# Checks of every landing (.ci/run calls 'make ci')

CI_OUT := $(BUILD)/ci
CI_THREADS := 8

# sign-off's lock check and function group at both levels
.PHONY: ci-function-frm_slice ci-function-bartin_frm ci-early-bartin_frm
ci-function-frm_slice:
	signoff run signoff/frm_slice.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/signoff-frm_slice -j $(CI_THREADS)

ci-function-bartin_frm:
	signoff run signoff/bartin_frm.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/signoff-bartin_frm -j $(CI_THREADS)

# The top is not placed in CI, so its early run takes the synthesized netlist, with
# the partition's views at every corner.
ci-early-bartin_frm: synth-bartin_frm views-frm_slice
	signoff run signoff/bartin_frm.toml --early $(TOP_NETLIST) --out $(CI_OUT)/early-bartin_frm -j $(CI_THREADS)

ci-early-frm_slice: place-frm_slice
	signoff run signoff/frm_slice.toml --early $(SLICE_PLACE_DEF) --out $(CI_OUT)/early-frm_slice -j $(CI_THREADS)

CI_STEPS := ci-function-bartin_frm ci-function-frm_slice ci-frm_slice equiv-place-frm_slice \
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
# does not measure. Every step runs, and the count closes the run as in ci.
SIGNOFF_STEPS := gds-frm_slice views-frm_slice signoff-frm_slice gds-bartin_frm signoff-bartin_frm \
  scan-frm_slice scan-bad-frm_slice scan-bartin_frm scan-bad-bartin_frm check-xstate check-measurements \
  check-measurements-bad

.PHONY: signoff
signoff:
	@$(call run_steps,$(SIGNOFF_STEPS))
