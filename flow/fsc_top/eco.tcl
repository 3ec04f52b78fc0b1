# ============================================================================
# eco.tcl
# Timing and electrical ECO on the routed top
# ============================================================================

set build_dir   $::env(BUILD_DIR)
set reports     $build_dir/reports
set stage_input $build_dir/6_2_route.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] repair.tcl]
source [file join [file dirname [info script]] route_common.tcl]
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

    tee -file $summary -append  {report_tns -max}
    tee -file $summary -append  {report_worst_slack -min}
    tee -file $summary -append  {report_tns -min}
    tee -file $summary -append  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
}

# Each net's pins, as a sorted list
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# ============================================================================
# Extracted parasitics
# ============================================================================
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/objects/6_3_eco_before.spef
read_spef  $build_dir/objects/6_3_eco_before.spef
report_stage_timing 6_3_eco_before

# ============================================================================
# State before the edits
# ============================================================================
set before_nets [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before_nets [$net getName] [net_signature $net]
}
set before_insts [dict create]
foreach inst [$block getInsts] {
    dict set before_insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# ============================================================================
# Edits
# ============================================================================
# Antenna diodes count as loads, so nets that took diodes after repair can
# stand over the fanout limit of 8; repair_design splits them. Setup and
# hold are repaired as in the routing stage. Cells already placed are
# locked, so that only new and resized cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_route -start_incremental
repair_stage 0.03

# Resized cells grow in place, so they are freed for legalization too.
foreach inst $locked {
    set name [$inst getName]
    if {[lindex [dict get $before_insts $name] 0] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# ============================================================================
# Wires of changed nets
# ============================================================================
# The detailed router keeps existing wires, so every net whose pins
# changed, or that reaches a new, resized or moved cell, loses its wiring.
set changed [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_signature $net]} {
        dict set changed $name $net
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before_insts $name] && [dict get $before_insts $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
}
# The detailed router cannot read back its own off-grid access to macro
# and die pins (DRT-1010, non-orthogonal wire), so those nets are routed
# again too.
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set edge [expr {[llength [$net getBTerms]] > 0}]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set edge 1
            break
        }
    }
    if {$edge} {
        dict set changed [$net getName] $net
    }
}
foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 170 "[dict size $changed] nets to route again"

global_route -end_incremental -congestion_report_file $reports/6_3_eco_congestion.rpt
global_connect

# ============================================================================
# Detailed route
# ============================================================================
detailed_route \
    -output_drc $reports/6_3_eco_drc.rpt \
    -verbose 1
repair_route_antennas 6_3_eco
check_supplies
write_db $build_dir/6_3_eco.odb

# ============================================================================
# Result on extracted parasitics
# ============================================================================
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/objects/6_3_eco.spef
read_spef  $build_dir/objects/6_3_eco.spef
report_stage_timing 6_3_eco
