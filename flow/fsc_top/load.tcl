# ============================================================================
# load.tcl
# Views, design and constraints for a top-level stage
# ============================================================================
# Each stage sets stage_input, a netlist or a database, and sources this file.
source $::env(PROJECT_ROOT)/scripts/flow_common.tcl

foreach view {PARTITION_LEF PARTITION_SLOW_LIB PARTITION_FAST_LIB} {
    if {![file exists $::env($view)]} {
        utl::error FLW 101 "$view ($::env($view)) is missing: write the partition views first"
    }
}
if {![file exists $stage_input]} {
    utl::error FLW 102 "$stage_input is missing: run the stage before"
}

# ----------------------------------------------------------------------------
# Liberty by corner, the partition's views included
# ----------------------------------------------------------------------------
read_libraries
foreach corner $::env(CORNERS) {
    read_liberty -corner $corner $::env(PARTITION_[string toupper $corner]_LIB)
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {[file extension $stage_input] eq ".v"} {
    read_physical_views
    read_lef $::env(PARTITION_LEF)
    read_verilog $stage_input
    link_design $::env(DESIGN_NAME)
} else {
    read_db $stage_input
}
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Constraints and wire parasitics
# ----------------------------------------------------------------------------
read_constraints $::env(SDC_FILE)
source $::env(SET_RC_TCL)
source $::env(LEVEL_RC_TCL)

# The flow's own slew and load limits on data nets (config.mk)
set_max_transition $::env(FLOW_MAX_TRANSITION) [current_design]
set_max_capacitance $::env(FLOW_MAX_CAPACITANCE) [current_design]
