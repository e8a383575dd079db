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

# ---------------------------------------------------------------- whole sign-off
# Rebuilds every stage to GDS, then runs the sign-off command and the
# project's own checks; each runs even when an earlier one fails.
OWN_CHECKS := check-floorplan equiv equiv-place mode-switch-rtl reset-x sim-fault-checks clock-report

.PHONY: signoff
signoff: gds
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(CI_JOBS) || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory mode-switch-netlist NETLIST=$(BUILD)/final/$(DESIGN).v || { echo "signoff: mode-switch-netlist failed"; status=1; }; \
	exit $$status
