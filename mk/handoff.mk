# ============================================================================
# handoff.mk
# The customer's views of both hardened levels
# ============================================================================
# Included by the root Makefile and run from the project's root, once both
# levels are built and signed off. The databases are read from HANDOFF_BUILD
# and the views written to HANDOFF_OUT, both folders kept out of git.

HANDOFF_BUILD   ?= build
HANDOFF_OUT     ?= $(HANDOFF_BUILD)/handoff
HANDOFF_WORK    ?= $(HANDOFF_OUT)-work
HANDOFF_THREADS ?= 4
HANDOFF_JOBS    ?= 2

HANDOFF_ROOT     := $(abspath $(HANDOFF_BUILD))
HANDOFF_DIR      := $(abspath $(HANDOFF_OUT))
HANDOFF_SCRATCH  := $(abspath $(HANDOFF_WORK))
HANDOFF_PLATFORM := $(HANDOFF_ROOT)/platform/ihp-sg13g2
HANDOFF_LEVELS   := fsc_antenna fsc_top
HANDOFF_CORNERS  := slow typ fast
HANDOFF_MODES    := func shift

# Sign-off's name of each corner
HANDOFF_SIGNOFF_slow := slow_1p08V_125C
HANDOFF_SIGNOFF_typ  := typ_1p20V_25C
HANDOFF_SIGNOFF_fast := fast_1p32V_m40C

# The partition's flow writes only into build/, so another build root's
# views are taken as they stand.
HANDOFF_FLOW := $(if $(filter $(realpath build),$(realpath $(HANDOFF_BUILD))),yes,no)

.PHONY: handoff handoff-antenna-views handoff-files handoff-manifest handoff-check

# ============================================================================
# Hand-off
# ============================================================================
# Each step runs in a make of its own, so that the files' rules see the
# partition's views as the flow has just left them. The files' sessions run
# HANDOFF_JOBS at a time, whatever -j the caller gave.
handoff:
	$(MAKE) --no-print-directory handoff-antenna-views
	$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-files
	$(MAKE) --no-print-directory handoff-manifest
	$(MAKE) --no-print-directory handoff-check

# ============================================================================
# Partition views from its flow
# ============================================================================
# The same recipe writes the views that the top reads and those handed off.
HANDOFF_ANT_VIEWS := $(HANDOFF_ROOT)/fsc_antenna/views
HANDOFF_ANT_FILES := $(HANDOFF_ANT_VIEWS)/fsc_antenna.lef \
                     $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ANT_VIEWS)/fsc_antenna_$(corner).lib)

handoff-antenna-views:
ifeq ($(HANDOFF_FLOW),yes)
	$(MAKE) --no-print-directory -f flow/Makefile THREADS=$(HANDOFF_THREADS) antenna-views
else
	@echo "handoff: partition views of $(HANDOFF_ROOT) taken as built, no flow run outside build/"
	@for view in $(HANDOFF_ANT_FILES); do \
	    if [ ! -s $$view ] || [ $$view -ot $(HANDOFF_ROOT)/fsc_antenna/6_final.odb ]; then \
	        echo "handoff: $$view is missing or older than 6_final.odb"; exit 1; \
	    fi; \
	done
endif

# ============================================================================
# Files of each level
# ============================================================================
handoff_files = $(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib) \
    $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1).pg.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(HANDOFF_SIGNOFF_$(corner)).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
        $(HANDOFF_DIR)/$(1)/$(1)_$(mode)_$(HANDOFF_SIGNOFF_$(corner)).sdc))

HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)))

handoff-files: $(HANDOFF_FILES)

# Layout, netlists and sign-off's parasitics and constraints
# The top's 6_final.gds holds the partition's layout merged in;
# 6_final.gds.partition.gds beside it is the partition alone.
define handoff_level
$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_ROOT)/$(1)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1).pg.v &: $(HANDOFF_ROOT)/$(1)/6_final.odb scripts/handoff/netlists.tcl
	@mkdir -p $$(@D)
	scripts/handoff/netlists.tcl database=$$< out=$(HANDOFF_DIR)/$(1)/$(1)

$(HANDOFF_DIR)/$(1)/$(1)_%.spef: $(HANDOFF_ROOT)/signoff/$(1)/parasitics/%.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF_DIR)/$(1)/$(1)_$(mode)_$(HANDOFF_SIGNOFF_$(corner)).sdc: \
        $(HANDOFF_ROOT)/signoff/$(1)/timing/$(mode)/$(HANDOFF_SIGNOFF_$(corner))/effective.sdc
	@mkdir -p $$(@D)
	cp $$< $$@
))
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# Partition abstract and timing views
$(HANDOFF_DIR)/fsc_antenna/fsc_antenna.lef: $(HANDOFF_ANT_VIEWS)/fsc_antenna.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/fsc_antenna/fsc_antenna_%.lib: $(HANDOFF_ANT_VIEWS)/fsc_antenna_%.lib
	@mkdir -p $(@D)
	cp $< $@

# ============================================================================
# Top abstract and timing views
# ============================================================================
# The partition's views.tcl, run in the top's configuration. Each view has
# a folder of its own as BUILD_DIR, holding links to the final database and
# to sign-off's extraction at that corner, because views.tcl reads both
# from BUILD_DIR and writes its views under it.
HANDOFF_VIEWER := flow/fsc_antenna/views.tcl
HANDOFF_TOP    := $(HANDOFF_SCRATCH)/fsc_top
HANDOFF_ORFS    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                  PROJECT_ROOT=$(CURDIR) PLATFORM_DIR=$(HANDOFF_PLATFORM) NUM_CORES=$(HANDOFF_THREADS) \
                  DESIGN_CONFIG=$(CURDIR)/flow/fsc_top/config.mk
handoff_view    = WORK_HOME=$(HANDOFF_TOP)/$(1) BUILD_DIR=$(HANDOFF_TOP)/$(1) RESULTS_DIR=$(HANDOFF_TOP)/$(1) \
                  LOG_DIR=$(HANDOFF_TOP)/$(1)/logs REPORTS_DIR=$(HANDOFF_TOP)/$(1)/reports \
                  OBJECTS_DIR=$(HANDOFF_TOP)/$(1)/objects
HANDOFF_SOURCES := $(HANDOFF_ROOT)/fsc_top/6_final.odb $(HANDOFF_VIEWER) flow/fsc_antenna/undriven_sdc.tcl \
                   scripts/flow_common.tcl flow/fsc_top/config.mk

$(HANDOFF_TOP)/lef/views/fsc_top.lef: $(HANDOFF_SOURCES)
	rm -rf $(HANDOFF_TOP)/lef
	mkdir -p $(HANDOFF_TOP)/lef
	ln -s $(HANDOFF_ROOT)/fsc_top/6_final.odb $(HANDOFF_TOP)/lef/6_final.odb
	$(HANDOFF_ORFS) $(call handoff_view,lef) run RUN_SCRIPT=$(CURDIR)/$(HANDOFF_VIEWER) \
	    RUN_LOG_NAME_STEM=views_lef VIEW=lef
	test -s $@

# The top's configuration lists the kit's and the SRAMs' Liberty of each
# corner, and the partition's view of that corner is added to the list.
define handoff_top_corner
$(HANDOFF_TOP)/$(1)/views/fsc_top_$(1).lib: $(HANDOFF_SOURCES) constraints/fsc_top.sdc \
        $(HANDOFF_ROOT)/signoff/fsc_top/parasitics/$(HANDOFF_SIGNOFF_$(1)).spef \
        $(HANDOFF_ANT_VIEWS)/fsc_antenna_$(1).lib
	rm -rf $(HANDOFF_TOP)/$(1)
	mkdir -p $(HANDOFF_TOP)/$(1)
	ln -s $(HANDOFF_ROOT)/fsc_top/6_final.odb $(HANDOFF_TOP)/$(1)/6_final.odb
	ln -s $(HANDOFF_ROOT)/signoff/fsc_top/parasitics/$(HANDOFF_SIGNOFF_$(1)).spef $(HANDOFF_TOP)/$(1)/6_final.spef
	libraries="$$$$($(HANDOFF_ORFS) $(call handoff_view,$(1)) print-$(2)_LIB_FILES | sed -n 's/^$(2)_LIB_FILES: //p')"; \
	test -n "$$$$libraries"; \
	$(HANDOFF_ORFS) $(call handoff_view,$(1)) run RUN_SCRIPT=$(CURDIR)/$(HANDOFF_VIEWER) \
	    RUN_LOG_NAME_STEM=views_$(1) VIEW=$(1) \
	    $(2)_LIB_FILES="$$$$libraries $(HANDOFF_ANT_VIEWS)/fsc_antenna_$(1).lib"
	test -s $$@

$(HANDOFF_DIR)/fsc_top/fsc_top_$(1).lib: $(HANDOFF_TOP)/$(1)/views/fsc_top_$(1).lib
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_top_corner,$(corner),$(shell echo $(corner) | tr a-z A-Z))))

$(HANDOFF_DIR)/fsc_top/fsc_top.lef: $(HANDOFF_TOP)/lef/views/fsc_top.lef
	@mkdir -p $(@D)
	cp $< $@

# ============================================================================
# Manifest
# ============================================================================
handoff-manifest: $(HANDOFF_FILES)
	@scripts/handoff/manifest.sh $(HANDOFF_DIR) $(HANDOFF_ROOT) $(HANDOFF_FILES)

# ============================================================================
# Read-back
# ============================================================================
# Each view read once by the tool that consumes it. No sign-off check is
# repeated here.
handoff-check:
	@failed=""; \
	for level in $(HANDOFF_LEVELS); do \
	    scripts/handoff/read_back.sh $$level $(HANDOFF_DIR) $(HANDOFF_PLATFORM) \
	        $(HANDOFF_SCRATCH)/read_back $(HANDOFF_THREADS) $(HANDOFF_ROOT)/ownchecks || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff read-back FAILED:$$failed"; exit 1; fi; \
	echo "handoff read-back passed"
