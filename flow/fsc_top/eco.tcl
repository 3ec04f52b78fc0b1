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

# ============================================================================
# Extracted parasitics
# ============================================================================
# Sign-off extracts with the same rules and scales every capacitance by
# 1.12 at the slow corner and by 0.88 at the fast one (the C_UNIT of its
# SPEF files). One nominal extraction, scaled the same way, serves each of
# the flow's corners; on run 8 the nominal one alone read setup 0.74 ns
# better than sign-off.
proc extract_corners {stem} {
    set objects $::env(BUILD_DIR)/objects
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    adjust_rc -cc_factor 1.12 -gndc_factor 1.12
    write_spef $objects/${stem}_slow.spef
    adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
    write_spef $objects/${stem}_fast.spef
    read_spef -corner slow $objects/${stem}_slow.spef
    read_spef -corner fast $objects/${stem}_fast.spef
}
define_process_corner -ext_model_index 0 X
extract_corners 6_3_eco_before
report_stage_timing 6_3_eco_before

# ============================================================================
# State before the edits
# ============================================================================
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
#
# Clock sinks far from their net's driver come first. On run 8 two flops sat
# 350 um from the level-6 buffer that clocked them, beside four leaf
# buffers, and sign-off read 179 ps of clock slew there at the typical
# corner (limit 150). Every flop or clock gate more than
# CLOCK_SINK_REACH um from its clock driver gets a buffer of its own,
# shared by the far sinks of the same net, at their centre.
proc isolate_far_clock_sinks {reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inserted 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [$driver getAvgXY] found driver_x driver_y
        set far {}
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [regexp {_(buf|inv)_} [$master getName]]} continue
            lassign [$iterm getAvgXY] found x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > $reach * $dbu} {
                lappend far [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
        }
        if {[llength $far] == 0} continue
        set location [list [expr {$sum_x / [llength $far] / $dbu}] [expr {$sum_y / [llength $far] / $dbu}]]
        set name clock_far_$inserted
        insert_buffer -buffer_cell $::env(CLOCK_SINK_BUFFER) -load_pins $far -location $location \
            -buffer_name $name -net_name $name
        set buffer [[[[sta::sta_to_db_pin [lindex $far 0]] getNet] getFirstOutput] getInst]
        [[$buffer findITerm $::env(CLOCK_SINK_BUFFER_OUT)] getNet] setSigType CLOCK
        incr inserted
    }
    utl::info FLW 172 "$inserted clock buffers for sinks over $reach um from their driver"
}

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
isolate_far_clock_sinks $::env(CLOCK_SINK_REACH)
repair_stage 0.05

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

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $before_insts $name] || [dict get $before_insts $name] ne $now} {
        incr moved
    }
}
utl::info FLW 171 "$moved cells new, resized or moved by the edits"

# ============================================================================
# Route again
# ============================================================================
# Routing only the changed nets on top of the old wires failed twice on
# run 8: the detailed router could not read back its own off-grid access to
# macro and die pins (DRT-1010, non-orthogonal wire), and with those nets'
# wires removed as well, it had no guides for them and ended at 426,707
# faults. Every signal wire is therefore removed, and the placed design is
# routed again as the routing stage does it: a global route with the same
# layers and overflow check, then the detailed route and its antenna rounds.
set removed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
    }
}
utl::info FLW 170 "$removed signal wires removed"

set_route_layers
file delete -force $reports/6_3_eco_congestion.rpt
global_route -congestion_iterations 50 -allow_congestion \
    -congestion_report_file $reports/6_3_eco_congestion.rpt
check_overflow $reports/6_3_eco_congestion.rpt
global_connect
check_antennas -report_file $reports/6_3_eco_grt_antennas.txt

detailed_route \
    -output_drc $reports/6_3_eco_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1
repair_route_antennas 6_3_eco
check_supplies
write_db $build_dir/6_3_eco.odb

# ============================================================================
# Result on extracted parasitics
# ============================================================================
extract_corners 6_3_eco
report_stage_timing 6_3_eco
