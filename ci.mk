# ============================================================================
# ci.mk : checks run on every landing
# ============================================================================

SIGNOFF_CONFIG := signoff/illampu_bf.toml
CI_JOBS        ?= 8

.PHONY: ci ci-function ci-early

# ---------------------------------------------------------------- every landing
ci: ci-function place check-floorplan ci-early equiv equiv-place

# Lock, design description, testbench, coverage and mutants on the RTL.
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out build/signoff/ci_function

# Constraints and taps of every mode on the placed design.
ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/$(DESIGN).def --out build/signoff/ci_early
