# ============================================================================
# config.mk
# Flow settings of the antenna partition
# ============================================================================
# Read by ORFS, both for synthesis and for the project's stages that
# flow/Makefile runs through it, which also sets PROJECT_ROOT and
# PLATFORM_DIR.

export DESIGN_NAME     = fsc_antenna
export DESIGN_NICKNAME = fsc_antenna
export PLATFORM        = ihp-sg13g2

# ============================================================================
# Sources and constraints
# ============================================================================
# rtl/ holds one module per file; elaboration keeps only what fsc_antenna
# instantiates.
export VERILOG_FILES      = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_ROOT)/constraints/fsc_antenna.sdc

# ============================================================================
# Macros
# ============================================================================
MACRO_NAMES = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_GDS       = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/gds/$(name).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/$(name)_$(SRAM_SLOW_CORNER).lib)
export ADDITIONAL_FAST_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/$(name)_$(SRAM_FAST_CORNER).lib)
export ADDITIONAL_TYP_LIBS  = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/$(name)_$(SRAM_TYP_CORNER).lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# ============================================================================
# Synthesis
# ============================================================================
# ABC's area script maps for delay too, with far fewer buffers. On the same
# RTL it gave 15,238 cells and a placed slow-corner WNS of +0.92 ns, against
# 17,960 cells and +0.77 ns with the speed script (make ci-antenna, both).
export SYNTH_SCRIPT           = $(PROJECT_ROOT)/flow/synth/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 8700
export ABC_AREA               = 1
export REMOVE_ABC_BUFFERS     = 1

# Registers under one enable are gated from this group size up.
export CLOCK_GATE_MIN_SIZE = 4

# Both SRAMs face south into the logic band.
export MACRO_ORIENTATIONS = R0

# ============================================================================
# Layers
# ============================================================================
export MAX_ROUTING_LAYER = $(BLOCK_MAX_ROUTING_LAYER)
export SUPPLY_PIN_LAYER  = $(BLOCK_SUPPLY_LAYER)

# ============================================================================
# Clock tree and repair
# ============================================================================
# The SRAMs are clocked 0.7 ns ahead of the flops' mean arrival at the slow
# corner, through a buffer chain of their own (design review DR-11).
export SRAM_CLOCK_ADVANCE = 0.7
export SRAM_BRANCH_BUFFER = sg13g2_buf_8
export HOLD_SLACK_MARGIN  = 0.05

# The partition's own wire and via parasitics, sourced after the platform's
export LEVEL_RC_TCL       = $(PROJECT_ROOT)/flow/fsc_antenna/set_rc.tcl
