# ============================================================================
# Makefile
# Project targets: tests, flow, sign-off
# ============================================================================

SHELL       := /usr/bin/env bash
.SHELLFLAGS := -eo pipefail -c

THREADS ?= 8
FLOW     = $(MAKE) --no-print-directory -f flow/Makefile THREADS=$(THREADS)
SIGNOFF  = signoff run -j $(THREADS)

.PHONY: ci units bench-antenna bench-top flow-ci early floorplan-check signoff release release-run

# ============================================================================
# Continuous integration
# ============================================================================
ci: units bench-antenna bench-top flow-ci early floorplan-check

# Unit benches and own checks
units:
	python3 model/tables.py --check
	python3 tests/cases/generate.py --check
	python3 tests/unit/antenna/check_latency.py
	python3 tests/unit/antenna/run_compare.py --taps 4
	python3 tests/unit/host/host_bench.py run
	python3 tests/unit/output/run.py
	python3 tests/unit/engine/run.py
	bash tests/reset/run.sh
	openroad -no_init -exit tests/flow/overflow.tcl

# Testbench, mutants and design checks at both levels
bench-antenna:
	$(SIGNOFF) signoff/fsc_antenna.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-fsc_antenna

bench-top:
	$(SIGNOFF) signoff/fsc_top.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-fsc_top

# Partition through placement, with the flow's gate
flow-ci:
	$(FLOW) ci-antenna
	$(FLOW) top-synth

# Constraints and taps of both levels before routing
early:
	$(SIGNOFF) signoff/fsc_antenna.toml --early build/fsc_antenna/4_place.odb
	$(SIGNOFF) signoff/fsc_top.toml --early build/fsc_top/1_synth.v

# Floorplan and scan targets of the placed partition
floorplan-check:
	sh scripts/check_floorplan.tcl fsc_antenna build/fsc_antenna/4_place.odb

# ============================================================================
# Full sign-off (outside CI)
# ============================================================================
# Both levels to GDS, the whole sign-off of each, then the project's own
# checks. A level that fails sign-off still gets the own checks, and the
# target fails at the end. Each step's wall time goes to build/wall_times.txt.
# The antenna rule on the merged layout (own-antenna-run, mk/own_checks.mk)
# runs beside the two sign-off runs, since it reads only the top's GDS and
# database; its log is build/logs/antenna_strict.log, and own-antenna
# judges its result.
WALL = scripts/wall_time.sh build/wall_times.txt

signoff:
	mkdir -p build/logs && rm -f build/wall_times.txt
	$(WALL) flow-partition $(FLOW) antenna-final antenna-views
	$(WALL) flow-top $(FLOW) top-final
	status=0; \
	$(WALL) antenna-strict $(MAKE) --no-print-directory own-antenna-run \
	    > build/logs/antenna_strict.log 2>&1 & antenna=$$!; \
	$(WALL) signoff-fsc_antenna $(SIGNOFF) signoff/fsc_antenna.toml || status=1; \
	$(WALL) signoff-fsc_top $(SIGNOFF) signoff/fsc_top.toml || status=1; \
	wait $$antenna || true; \
	$(WALL) own-checks $(MAKE) --no-print-directory own-checks || status=1; \
	cat build/wall_times.txt; \
	exit $$status

# ============================================================================
# Release (outside CI)
# ============================================================================
# make signoff, the release bars of both levels on its build, then the
# hand-off views. An open item fails the release bars, and the views are
# still built from the same databases; the target fails at the end. The
# whole run is logged to build/logs/release.log.
#
# A release is one run at one commit: the clone must be clean when it
# starts and still clean, at the same commit, when it ends.
release:
	@mkdir -p build/logs
	$(MAKE) --no-print-directory release-run 2>&1 | tee build/logs/release.log

release-run:
	@scripts/release_guard.sh start build/logs/release_commit.txt
	status=0; \
	$(MAKE) --no-print-directory signoff || status=1; \
	$(WALL) release-fsc_antenna $(SIGNOFF) signoff/fsc_antenna.toml --release \
	    --out build/signoff/release-fsc_antenna || status=1; \
	$(WALL) release-fsc_top $(SIGNOFF) signoff/fsc_top.toml --release \
	    --out build/signoff/release-fsc_top || status=1; \
	$(WALL) handoff $(MAKE) --no-print-directory handoff || status=1; \
	cat build/wall_times.txt; \
	scripts/release_guard.sh end build/logs/release_commit.txt || status=1; \
	exit $$status

include mk/own_checks.mk
include mk/handoff.mk
