# ============================================================================
# own_checks.mk
# Flat timing, clock, utilization, reset and scan checks
# ============================================================================
# Included by the root Makefile and run from the project's root, once both
# levels are built and signed off. Each check writes its lines of the form
# 'CHECK name value limit PASS|FAIL' to its log in build/ownchecks/. The
# recipes need bash, as the root Makefile sets it.

OWN_OUT  := build/ownchecks
OWN_FLOW  = $(MAKE) --no-print-directory -f flow/Makefile THREADS=4

OWN_FLAT   := own-flat-func-slow own-flat-func-fast own-flat-shift-slow own-flat-shift-fast
OWN_CHECKS := $(OWN_FLAT) own-utilization own-reset own-scan

.PHONY: own-checks $(OWN_CHECKS)

# Every check runs even after an earlier one failed, and the target fails
# at the end if any did.
own-checks:
	@mkdir -p $(OWN_OUT)
	@rm -f $(OWN_OUT)/*.log
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	echo "==== own checks"; \
	grep -h '^CHECK' $(OWN_OUT)/*.log || true; \
	if [ -n "$$failed" ]; then echo "FAILED:$$failed"; exit 1; fi; \
	echo "all own checks passed"

# ============================================================================
# Flat timing, skew and insertion delay
# ============================================================================
# One session per mode and corner; func sessions also measure the tree.
$(OWN_FLAT): own-flat-%:
	@mkdir -p $(OWN_OUT)
	set -o pipefail; scripts/flat_timing.tcl $(word 1,$(subst -, ,$*)) $(word 2,$(subst -, ,$*)) 2>&1 | tee $(OWN_OUT)/flat-$*.log

# ============================================================================
# Partition utilization
# ============================================================================
own-utilization:
	@mkdir -p $(OWN_OUT)
	set -o pipefail; scripts/utilization.tcl 2>&1 | tee $(OWN_OUT)/utilization.log

# ============================================================================
# Four-state reset simulation
# ============================================================================
own-reset:
	@mkdir -p $(OWN_OUT)
	set -o pipefail; tests/reset/run.sh 2>&1 | tee $(OWN_OUT)/reset.log

# ============================================================================
# Scan shift simulations
# ============================================================================
# The flush of every chain at both levels, each with its own cut-chain run.
own-scan:
	@mkdir -p $(OWN_OUT)
	set -o pipefail; $(OWN_FLOW) antenna-scan-sim top-scan-sim 2>&1 | tee $(OWN_OUT)/scan.log

# ============================================================================
# Wire RC correlation and stage margins
# ============================================================================
# Both levels, each in a run of its own
OWN_LEVELS      := fsc_antenna fsc_top
OWN_CORRELATION := $(addprefix own-correlation-,$(OWN_LEVELS))
OWN_MARGINS     := $(addprefix own-margins-,$(OWN_LEVELS))
OWN_CHECKS      += $(OWN_CORRELATION) $(OWN_MARGINS)

.PHONY: $(OWN_CORRELATION) $(OWN_MARGINS)

$(OWN_CORRELATION): own-correlation-%:
	@mkdir -p $(OWN_OUT)
	set -o pipefail; scripts/rc_correlation.tcl level=$* out=$(OWN_OUT)/correlation 2>&1 | tee $(OWN_OUT)/correlation-$*.log

$(OWN_MARGINS): own-margins-%:
	@mkdir -p $(OWN_OUT)
	set -o pipefail; scripts/stage_margins.tcl level=$* 2>&1 | tee $(OWN_OUT)/margins-$*.log
