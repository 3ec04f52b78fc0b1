# ============================================================================
# config.mk
# Flow settings of the top level
# ============================================================================
# Read by ORFS for synthesis and by flow/Makefile for the later stages.

ifndef PROJECT_ROOT
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif
export PROJECT_ROOT
export PLATFORM_DIR ?= $(PROJECT_ROOT)/build/platform/ihp-sg13g2
export BUILD_DIR    ?= $(PROJECT_ROOT)/build/fsc_top

export DESIGN_NAME     = fsc_top
export DESIGN_NICKNAME = fsc_top
export PLATFORM        = ihp-sg13g2

# ============================================================================
# Sources and constraints
# ============================================================================
export VERILOG_FILES      = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_ROOT)/constraints/fsc_top.sdc

# The reset pins are bounded by set_max_delay rather than an input delay.
export ASYNC_INPUTS = core_rst_n host_rst_n

# ============================================================================
# Macros
# ============================================================================
# The partition is hardened on its own, so the top is synthesized around it
# as a black box with the ports of its RTL.
export SYNTH_BLACKBOXES = fsc_antenna

MACRO_NAMES = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# The partition's RTL is parsed with the rest, and its alignment buffer's
# wrapper elaborates only with the 512x32 macro's Liberty at hand, although
# synthesis keeps the partition a black box.
LIBRARY_NAMES = $(MACRO_NAMES) RM_IHPSG13_2P_512x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_GDS       = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/gds/$(name).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach name,$(LIBRARY_NAMES),$(PLATFORM_DIR)/lib/$(name)_$(SRAM_SLOW_CORNER).lib)
export ADDITIONAL_FAST_LIBS = $(foreach name,$(LIBRARY_NAMES),$(PLATFORM_DIR)/lib/$(name)_$(SRAM_FAST_CORNER).lib)
export ADDITIONAL_TYP_LIBS  = $(foreach name,$(LIBRARY_NAMES),$(PLATFORM_DIR)/lib/$(name)_$(SRAM_TYP_CORNER).lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# The partition's own flow writes its abstract and one timing view a corner
# from its routed database. Synthesis does not read them.
PARTITION_BUILD = $(PROJECT_ROOT)/build/fsc_antenna
export PARTITION_LEF      = $(PARTITION_BUILD)/views/fsc_antenna.lef
export PARTITION_SLOW_LIB = $(PARTITION_BUILD)/views/fsc_antenna_slow.lib
export PARTITION_FAST_LIB = $(PARTITION_BUILD)/views/fsc_antenna_fast.lib
export PARTITION_GDS      = $(PARTITION_BUILD)/6_final.gds

# The partition's scan chains, stitched inside it, join the top's chains.
export PARTITION_SCAN_CHAINS = $(PARTITION_BUILD)/reports/4_place_scan_chains.txt

# ============================================================================
# Synthesis
# ============================================================================
export SYNTH_SCRIPT            = $(PROJECT_ROOT)/flow/synth/synth.tcl
# ABC's area script, as at the partition, where it mapped for delay too
# with far fewer buffers. With the speed script the top's run 8 synthesised
# to 37,062 cells, 9,766 of them buffers, and missed setup in the FFT
# engine by 2.0 ns.
export ABC_CLOCK_PERIOD_IN_PS  = 8700
export ABC_AREA                = 1
export SYNTH_HIERARCHICAL      = 0
export SYNTH_MINIMUM_KEEP_SIZE = 0
export REMOVE_ABC_BUFFERS      = 1
export CLOCK_GATE_MIN_SIZE     = 4

# ============================================================================
# Layers
# ============================================================================
export MAX_ROUTING_LAYER = $(TOP_MAX_ROUTING_LAYER)
export SUPPLY_PIN_LAYER  = $(TOP_SUPPLY_LAYER)

# ============================================================================
# Placement
# ============================================================================
export PLACE_DENSITY = 0.55

# ============================================================================
# Estimates and repair
# ============================================================================
# The top's own wire and via parasitics (set_rc.tcl), sourced after the
# platform's. The flow's repair also keeps data nets to 1.0 ns of slew and
# 0.2 pF of load, tighter than the library's 2.51 ns and 0.3 pF that
# sign-off judges: on run 8 the FFT engine's nets of 0.25 to 0.49 pF at
# slews of 1.5 to 3.6 ns cost 1.3 to 2.0 ns a stage on the failing paths.
# These limits are the flow's only; the SDC that sign-off reads has none.
export LEVEL_RC_TCL           = $(PROJECT_ROOT)/flow/fsc_top/set_rc.tcl
export FLOW_MAX_TRANSITION    = 1.0
export FLOW_MAX_CAPACITANCE   = 0.2

# Setup repair at placement, after the tree and after global route aims at
# the stage's own margin (Specification, section 3.1) instead of zero, so
# that the losses the stage cannot see yet are covered. Repaired to zero,
# run 11 closed placement at +0.12 ns and the tree at +0.02 ns, with drive-1
# cells left on its worst input paths.
export PLACE_SETUP_MARGIN     = 0.87
export CTS_SETUP_MARGIN       = 0.44
export GRT_SETUP_MARGIN       = 0.26

# The delay cell that mends the hold endpoints that repair leaves
export HOLD_MEND_CELL         = sg13g2_dlygate4sd1_1

# The ECO gives clock sinks this far from their driver (um) a buffer
export CLOCK_SINK_REACH       = 150
export CLOCK_SINK_BUFFER      = sg13g2_buf_8
export CLOCK_SINK_BUFFER_OUT  = X

# ============================================================================
# Run
# ============================================================================
export NUM_CORES = 8
