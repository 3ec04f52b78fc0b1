# ============================================================================
# Makefile
# Flow targets of the partition and the top
# ============================================================================
# Run from the project's root: make -f flow/Makefile TARGET
# Each stage depends on a hash of its inputs' contents (scripts/flow_stamp.sh),
# so a stage reruns only when an input really changed, and any stage can be
# restarted from its predecessor's database.

ROOT         := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD        := $(ROOT)/build
PLATFORM_DIR := $(BUILD)/platform/ihp-sg13g2
THREADS      ?= 8

SHELL        := /usr/bin/env bash
.SHELLFLAGS  := -eo pipefail -c
.DELETE_ON_ERROR:

STAMP = $(ROOT)/scripts/flow_stamp.sh
ORFS  = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
        PROJECT_ROOT=$(ROOT) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(THREADS)

.PHONY: FORCE platform
.PHONY: antenna-synth antenna-floorplan antenna-pdn antenna-place antenna-cts antenna-grt antenna-route antenna-final antenna-views
.PHONY: antenna-scan-sim antenna-check ci-antenna
.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-final top-scan-sim

# ============================================================================
# Platform
# ============================================================================
PLATFORM_SOURCES := $(sort $(wildcard $(ROOT)/flow/platform/*))
PLATFORM_HASH    := $(BUILD)/platform/sources.hash
PLATFORM_DONE    := $(BUILD)/platform/ihp-sg13g2.done

platform: $(PLATFORM_DONE)

$(PLATFORM_HASH): FORCE
	@$(STAMP) $@ $(PLATFORM_SOURCES)

$(PLATFORM_DONE): $(PLATFORM_HASH)
	bash $(ROOT)/flow/platform/build_platform.sh $(PLATFORM_DIR)
	touch $@

# ============================================================================
# Partition fsc_antenna
# ============================================================================
ANT        := $(BUILD)/fsc_antenna
ANT_CONFIG := $(ROOT)/flow/fsc_antenna/config.mk
ANT_SDC    := $(ROOT)/constraints/fsc_antenna.sdc
ANT_ORFS    = $(ORFS) DESIGN_CONFIG=$(ANT_CONFIG) WORK_HOME=$(ANT)/orfs
ANT_MAKE    = $(ANT_ORFS) BUILD_DIR=$(ANT) RESULTS_DIR=$(ANT) \
              LOG_DIR=$(ANT)/logs REPORTS_DIR=$(ANT)/reports OBJECTS_DIR=$(ANT)/objects
ANT_RUN     = $(ANT_MAKE) run
ANT_SYNTH   = $(ANT)/orfs/results/ihp-sg13g2/fsc_antenna/base
ANT_COMMON := $(ANT_CONFIG) $(ANT_SDC) $(PLATFORM_HASH)
ANT_STAGE  := $(ANT_COMMON) $(ROOT)/scripts/flow_common.tcl $(ROOT)/flow/fsc_antenna/set_rc.tcl

antenna-synth:     $(ANT)/1_synth.v
antenna-floorplan: $(ANT)/2_floorplan.odb
antenna-pdn:       $(ANT)/3_pdn.odb
antenna-place:     $(ANT)/4_place.odb
antenna-cts:       $(ANT)/5_cts.odb
antenna-grt:       $(ANT)/6_1_grt.odb
antenna-route:     $(ANT)/6_2_route.odb
antenna-final:     $(ANT)/6_final.gds
antenna-views:     $(ANT)/views/fsc_antenna.lef \
                   $(foreach corner,slow typ fast,$(ANT)/views/fsc_antenna_$(corner).lib) \
                   $(ANT)/views/fsc_antenna_clock.txt

# Synthesis
$(ANT)/synth.hash: $(PLATFORM_DONE) FORCE
	@$(STAMP) $@ $(sort $(wildcard $(ROOT)/rtl/*.sv)) $(ROOT)/flow/synth/synth.tcl $(ANT_COMMON)

$(ANT)/1_synth.v: $(ANT)/synth.hash
	mkdir -p $(ANT)/reports $(ANT)/logs
	$(ANT_ORFS) clean_synth
	$(ANT_ORFS) synth
	cp $(ANT)/orfs/reports/ihp-sg13g2/fsc_antenna/base/synth_stat.txt $(ANT)/reports/1_synth_stat.txt
	cp $(ANT_SYNTH)/1_2_yosys.v $@

# Floorplan, scan flops and macros
$(ANT)/floorplan.hash: $(ANT)/1_synth.v FORCE
	@$(STAMP) $@ $< $(ROOT)/flow/fsc_antenna/floorplan.tcl $(ANT_STAGE)

$(ANT)/2_floorplan.odb: $(ANT)/floorplan.hash
	$(ANT_RUN) RUN_SCRIPT=$(ROOT)/flow/fsc_antenna/floorplan.tcl RUN_LOG_NAME_STEM=2_floorplan

# Power grid
$(ANT)/pdn.hash: $(ANT)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< $(ROOT)/flow/fsc_antenna/pdn.tcl $(ANT_STAGE)

$(ANT)/3_pdn.odb: $(ANT)/pdn.hash
	$(ANT_RUN) RUN_SCRIPT=$(ROOT)/flow/fsc_antenna/pdn.tcl RUN_LOG_NAME_STEM=3_pdn

# Placement
$(ANT)/place.hash: $(ANT)/3_pdn.odb FORCE
	@$(STAMP) $@ $< $(ROOT)/flow/fsc_antenna/place.tcl $(ROOT)/scripts/scan_stitch.tcl $(ANT_STAGE)

$(ANT)/4_place.odb: $(ANT)/place.hash
	$(ANT_RUN) RUN_SCRIPT=$(ROOT)/flow/fsc_antenna/place.tcl RUN_LOG_NAME_STEM=4_place

# Clock tree and post-tree repair
$(ANT)/cts.hash: $(ANT)/4_place.odb FORCE
	@$(STAMP) $@ $< $(ROOT)/flow/fsc_antenna/cts.tcl $(ROOT)/flow/fsc_antenna/clock_tree.tcl $(ANT_STAGE)

$(ANT)/5_cts.odb: $(ANT)/cts.hash
	$(ANT_RUN) RUN_SCRIPT=$(ROOT)/flow/fsc_antenna/cts.tcl RUN_LOG_NAME_STEM=5_cts

# Global route, repair and antenna diodes
$(ANT)/grt.hash: $(ANT)/5_cts.odb FORCE
	@$(STAMP) $@ $< $(ROOT)/flow/fsc_antenna/route.tcl $(ANT_STAGE)

$(ANT)/6_1_grt.odb: $(ANT)/grt.hash
	$(ANT_RUN) RUN_SCRIPT=$(ROOT)/flow/fsc_antenna/route.tcl RUN_LOG_NAME_STEM=6_1_grt ROUTE_STEP=global

# Detailed route
$(ANT)/route.hash: $(ANT)/6_1_grt.odb FORCE
	@$(STAMP) $@ $< $(ROOT)/flow/fsc_antenna/route.tcl $(ANT_STAGE)

$(ANT)/6_2_route.odb: $(ANT)/route.hash
	$(ANT_RUN) RUN_SCRIPT=$(ROOT)/flow/fsc_antenna/route.tcl RUN_LOG_NAME_STEM=6_2_route ROUTE_STEP=detailed

# Fill, final database, netlist and extracted parasitics
$(ANT)/final.hash: $(ANT)/6_2_route.odb FORCE
	@$(STAMP) $@ $< $(ROOT)/flow/fsc_antenna/finish.tcl $(ROOT)/flow/fsc_antenna/clock_tree.tcl $(ANT_STAGE)

$(ANT)/6_final.odb: $(ANT)/final.hash
	$(ANT_RUN) RUN_SCRIPT=$(ROOT)/flow/fsc_antenna/finish.tcl RUN_LOG_NAME_STEM=6_3_finish

# GDS
# ORFS's KLayout merge streams the DEF and adds the cells' and SRAMs'
# layouts from the platform.
$(ANT)/6_final.gds: $(ANT)/6_final.odb
	rm -f $(ANT)/6_1_merged.gds
	$(ANT_MAKE) do-gds

# Views
# The abstract and each corner's timing view come from sessions of their
# own.
ANT_VIEWS  := $(ANT)/views
ANT_VIEWER := $(ROOT)/flow/fsc_antenna/views.tcl
ANT_UNDRIVEN := $(ROOT)/flow/fsc_antenna/undriven_sdc.tcl

$(ANT)/views.hash: $(ANT)/6_final.odb FORCE
	@$(STAMP) $@ $< $(ANT_VIEWER) $(ANT_UNDRIVEN) $(ANT_STAGE)

$(ANT_VIEWS)/fsc_antenna.lef: $(ANT)/views.hash
	$(ANT_RUN) RUN_SCRIPT=$(ANT_VIEWER) RUN_LOG_NAME_STEM=7_views_lef VIEW=lef

$(ANT_VIEWS)/fsc_antenna_%.lib: $(ANT)/views.hash
	$(ANT_RUN) RUN_SCRIPT=$(ANT_VIEWER) RUN_LOG_NAME_STEM=7_views_$* VIEW=$*

# The flops' clock arrivals behind the clock pin
$(ANT)/clock_profile.hash: $(ANT)/6_final.odb FORCE
	@$(STAMP) $@ $< $(ROOT)/flow/fsc_antenna/clock_profile.tcl $(ANT_UNDRIVEN) $(ANT_STAGE)

$(ANT_VIEWS)/fsc_antenna_clock.txt: $(ANT)/clock_profile.hash
	$(ANT_RUN) RUN_SCRIPT=$(ROOT)/flow/fsc_antenna/clock_profile.tcl RUN_LOG_NAME_STEM=7_clock_profile \
	    PROFILE_FILE=$@

# Scan flush
# Every chain of the final netlist must pass, and a copy with one link
# cut must fail.
antenna-scan-sim: $(ANT)/6_final.odb
	python3 $(ROOT)/tests/scan/run_scan_sim.py
	python3 $(ROOT)/tests/scan/run_scan_sim.py --cut

# Gate
# Reads the placed database afresh and fails on an unconstrained endpoint,
# an unmatched constraint, an illegal macro or cell placement, or a supply
# pin or grid that is not connected.
antenna-check: $(ANT)/4_place.odb
	$(ANT_RUN) RUN_SCRIPT=$(ROOT)/scripts/flow_check.tcl RUN_LOG_NAME_STEM=5_check CHECK_ODB=$<

ci-antenna: antenna-check

# ============================================================================
# Top fsc_top
# ============================================================================
# The top's stages live in flow/fsc_top/ and run as the partition's do.
TOP        := $(BUILD)/fsc_top
TOP_CONFIG := $(ROOT)/flow/fsc_top/config.mk
TOP_ORFS    = $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP)/orfs
TOP_MAKE    = $(TOP_ORFS) BUILD_DIR=$(TOP) RESULTS_DIR=$(TOP) \
              LOG_DIR=$(TOP)/logs REPORTS_DIR=$(TOP)/reports OBJECTS_DIR=$(TOP)/objects
TOP_RUN     = $(TOP_MAKE) run
TOP_SYNTH   = $(TOP)/orfs/results/ihp-sg13g2/fsc_top/base
TOP_COMMON := $(TOP_CONFIG) $(PLATFORM_HASH)
TOP_STAGE  := $(TOP_COMMON) $(ROOT)/constraints/fsc_top.sdc $(ROOT)/scripts/flow_common.tcl \
              $(ROOT)/flow/fsc_top/load.tcl $(ROOT)/flow/fsc_top/set_rc.tcl
TOP_CLOCK  := $(ROOT)/flow/fsc_top/clock_trunk.tcl
TOP_REPAIR := $(ROOT)/flow/fsc_top/repair.tcl
TOP_ROUTE  := $(ROOT)/flow/fsc_top/route.tcl $(ROOT)/flow/fsc_top/route_common.tcl \
              $(ROOT)/flow/fsc_top/extract.tcl

top-synth:     $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-place:     $(TOP)/4_place.odb
top-cts:       $(TOP)/5_cts.odb
top-grt:       $(TOP)/6_1_grt.odb
top-route:     $(TOP)/6_2_route.odb
top-eco:       $(TOP)/6_3_eco.odb
top-final:     $(TOP)/6_final.gds

$(TOP)/synth.hash: $(PLATFORM_DONE) FORCE
	@$(STAMP) $@ $(sort $(wildcard $(ROOT)/rtl/*.sv)) $(ROOT)/flow/synth/synth.tcl $(TOP_COMMON)

# ORFS's own synth target also links a database, which needs the partition's
# LEF; the netlist is all that the top's stages read. Synthesis takes its
# clock period from the configuration, so the SDC is hashed from the
# floorplan on.
$(TOP)/1_synth.v: $(TOP)/synth.hash
	mkdir -p $(TOP)/reports $(TOP)/logs
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) $(TOP_SYNTH)/1_2_yosys.v
	cp $(TOP_SYNTH)/1_2_yosys.v $@

# Partition views
# The partition's abstract, timing views and GDS come from its own flow
# (antenna-views, antenna-final). They are hashed here as plain files, so
# that a new set reruns the top while the partition is never rebuilt from
# the top's targets.
TOP_PARTITION := $(ANT)/views/fsc_antenna.lef $(ANT)/views/fsc_antenna_slow.lib \
                 $(ANT)/views/fsc_antenna_fast.lib

$(TOP)/views.hash: FORCE
	@$(STAMP) $@ $(TOP_PARTITION)

$(TOP)/floorplan.hash: $(TOP)/1_synth.v $(TOP)/views.hash FORCE
	@$(STAMP) $@ $< $(TOP)/views.hash $(ROOT)/flow/fsc_top/floorplan.tcl $(TOP_STAGE)

$(TOP)/2_floorplan.odb: $(TOP)/floorplan.hash
	$(TOP_RUN) RUN_SCRIPT=$(ROOT)/flow/fsc_top/floorplan.tcl RUN_LOG_NAME_STEM=2_floorplan

$(TOP)/pdn.hash: $(TOP)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< $(ROOT)/flow/fsc_top/pdn.tcl $(TOP_STAGE)

$(TOP)/3_pdn.odb: $(TOP)/pdn.hash
	$(TOP_RUN) RUN_SCRIPT=$(ROOT)/flow/fsc_top/pdn.tcl RUN_LOG_NAME_STEM=3_pdn

# Placement and scan chains
$(TOP)/place.hash: $(TOP)/3_pdn.odb FORCE
	@$(STAMP) $@ $< $(ROOT)/flow/fsc_top/place.tcl $(ROOT)/scripts/scan_top.tcl \
	    $(ANT)/reports/4_place_scan_chains.txt $(TOP_STAGE)

$(TOP)/4_place.odb: $(TOP)/place.hash
	$(TOP_RUN) RUN_SCRIPT=$(ROOT)/flow/fsc_top/place.tcl RUN_LOG_NAME_STEM=4_place

# Clock trunk, tree and post-tree repair
$(TOP)/cts.hash: $(TOP)/4_place.odb FORCE
	@$(STAMP) $@ $< $(ROOT)/flow/fsc_top/cts.tcl $(TOP_CLOCK) $(TOP_REPAIR) $(TOP_STAGE) \
	    $(ANT_VIEWS)/fsc_antenna_clock.txt

$(TOP)/5_cts.odb: $(TOP)/cts.hash
	$(TOP_RUN) RUN_SCRIPT=$(ROOT)/flow/fsc_top/cts.tcl RUN_LOG_NAME_STEM=5_cts

# Global route, repair and antenna diodes
$(TOP)/grt.hash: $(TOP)/5_cts.odb FORCE
	@$(STAMP) $@ $< $(TOP_ROUTE) $(TOP_REPAIR) $(TOP_STAGE)

$(TOP)/6_1_grt.odb: $(TOP)/grt.hash
	$(TOP_RUN) RUN_SCRIPT=$(ROOT)/flow/fsc_top/route.tcl RUN_LOG_NAME_STEM=6_1_grt ROUTE_STEP=global

# Detailed route
$(TOP)/route.hash: $(TOP)/6_1_grt.odb FORCE
	@$(STAMP) $@ $< $(TOP_ROUTE) $(TOP_CLOCK) $(TOP_REPAIR) $(TOP_STAGE) \
	    $(ANT_VIEWS)/fsc_antenna_clock.txt

$(TOP)/6_2_route.odb: $(TOP)/route.hash
	$(TOP_RUN) RUN_SCRIPT=$(ROOT)/flow/fsc_top/route.tcl RUN_LOG_NAME_STEM=6_2_route ROUTE_STEP=detailed

# Fill, final database, netlist and clock report
$(TOP)/final.hash: $(TOP)/6_3_eco.odb FORCE
	@$(STAMP) $@ $< $(ROOT)/flow/fsc_top/finish.tcl $(ROOT)/flow/fsc_top/extract.tcl \
	    $(TOP_CLOCK) $(TOP_STAGE)

$(TOP)/6_final.odb: $(TOP)/final.hash
	$(TOP_RUN) RUN_SCRIPT=$(ROOT)/flow/fsc_top/finish.tcl RUN_LOG_NAME_STEM=6_3_finish

# GDS
# ORFS's KLayout merge streams the DEF with the cells' and SRAMs' layouts and
# leaves the partition's cell empty. merge_partition.py then puts in the
# partition's own GDS, sharing the cells that both layouts hold.
$(TOP)/partition_gds.hash: FORCE
	@$(STAMP) $@ $(ANT)/6_final.gds $(ROOT)/flow/fsc_top/merge_partition.py

$(TOP)/6_final.gds: $(TOP)/6_final.odb $(TOP)/partition_gds.hash
	rm -f $(TOP)/6_1_merged.gds
	lefs="$$($(TOP_MAKE) print-ADDITIONAL_LEFS | sed -n 's/^ADDITIONAL_LEFS: //p')"; \
	empty="$$($(TOP_MAKE) print-GDS_ALLOW_EMPTY | sed -n -e 's/\\d/[0-9]/g' -e 's/^GDS_ALLOW_EMPTY: //p')"; \
	$(TOP_MAKE) do-gds ADDITIONAL_LEFS="$$lefs $(ANT)/views/fsc_antenna.lef" \
	    GDS_ALLOW_EMPTY="$$empty|fsc_antenna"
	klayout -b -r $(ROOT)/flow/fsc_top/merge_partition.py \
	    -rd top_gds=$(TOP)/6_1_merged.gds -rd partition_gds=$(ANT)/6_final.gds \
	    -rd out_gds=$@ 2>&1 | tee $(TOP)/logs/6_4_merge_partition.log

# Scan flush
# Every chain of the final netlists of both levels must pass, and a copy
# with one link cut must fail.
top-scan-sim: $(TOP)/6_final.odb
	python3 $(ROOT)/tests/scan/run_top_scan_sim.py
	python3 $(ROOT)/tests/scan/run_top_scan_sim.py --cut

# Timing and electrical ECO on the routed database
# It repairs on the routed design's extracted parasitics and routes the
# nets that its edits touched; finish.tcl reads its database.
$(TOP)/eco.hash: $(TOP)/6_2_route.odb FORCE
	@$(STAMP) $@ $< $(ROOT)/flow/fsc_top/eco.tcl $(ROOT)/flow/fsc_top/extract.tcl \
	    $(ROOT)/flow/fsc_top/route_common.tcl $(TOP_REPAIR) $(TOP_STAGE)

$(TOP)/6_3_eco.odb: $(TOP)/eco.hash
	$(TOP_RUN) RUN_SCRIPT=$(ROOT)/flow/fsc_top/eco.tcl RUN_LOG_NAME_STEM=6_3_eco
