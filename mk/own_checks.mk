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

# ============================================================================
# Antenna rule on the merged layout
# ============================================================================
# The kit's cumulative antenna limits on the top's GDS, which holds the
# partitions' and SRAMs' own metal and gates, with a driver or diode
# counted only from the layer that joins it (scripts/antenna_strict.sh).
# KLayout takes over half an hour, so `make signoff` starts it beside the
# sign-off runs; own-antenna runs it again only when the GDS differs from
# the one it read, by content, and fails unless its result passed.
OWN_ANTENNA := build/antenna_strict
OWN_CHECKS  += own-antenna

.PHONY: own-antenna own-antenna-run

own-antenna-run:
	@mkdir -p $(OWN_ANTENNA)
	rm -f $(OWN_ANTENNA)/check.log $(OWN_ANTENNA)/gds.sha256
	sum=$$(sha256sum build/fsc_top/6_final.gds | cut -d' ' -f1); \
	status=0; \
	scripts/antenna_strict.sh fsc_top build/fsc_top/6_final.gds build/fsc_top/6_final.odb \
	    $(OWN_ANTENNA)/run 4 > $(OWN_ANTENNA)/check.log 2>&1 || status=$$?; \
	cat $(OWN_ANTENNA)/check.log; \
	echo "$$sum" > $(OWN_ANTENNA)/gds.sha256; \
	exit $$status

own-antenna:
	@mkdir -p $(OWN_OUT)
	sum=$$(sha256sum build/fsc_top/6_final.gds | cut -d' ' -f1); \
	if [ "$$(cat $(OWN_ANTENNA)/gds.sha256 2>/dev/null)" != "$$sum" ]; then \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-antenna-run || true; \
	fi; \
	cp $(OWN_ANTENNA)/check.log $(OWN_OUT)/antenna.log; \
	grep -q '^CHECK fsc_top_antenna_strict [0-9]* 0 PASS$$' $(OWN_OUT)/antenna.log
