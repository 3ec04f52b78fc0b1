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
source [file join [file dirname [info script]] extract.tcl]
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

# SRAM inputs bind hardest on slew (0.595 ns at the slow corner). In run 10
# the four worst of 13 over it were driven by drive-1 repeaters that repair
# had placed 415 to 457 um away, and reached at up to 1.065 ns once routed.
# Any driver of drive 1 or 2 more than REACH um from the SRAM input that it
# feeds becomes the drive-4 cell of its family.
proc strengthen_sram_drivers {reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set resized 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [$master getName] eq "fsc_antenna"} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set cell [$driver getInst]
            if {![regexp {^(sg13g2_\w+)_([12])$} [[$cell getMaster] getName] -> family drive]} continue
            lassign [$iterm getAvgXY] found x y
            lassign [$driver getAvgXY] found driver_x driver_y
            if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach * $dbu} continue
            if {[get_lib_cells -quiet */${family}_4] eq ""} continue
            replace_cell [$cell getName] ${family}_4
            incr resized
        }
    }
    utl::info FLW 175 "$resized drivers of SRAM inputs over $reach um away made drive 4"
}

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# The global router follows the edits, so that only the nets they touch get
# new guides; every other net keeps the guides of the routing stage, which
# the database holds.
set_route_layers
global_route -start_incremental
isolate_far_clock_sinks $::env(CLOCK_SINK_REACH)

# Repair counts the routing stage's antenna diodes as loads, and on the
# first run of this stage it split 52 nets over the fanout limit of 8
# (16 pins at most) into chains of buffers of drive 1; three of them,
# 1.07 ns in all, lay on the worst path after the edits. Sign-off does not
# count the diodes (worst fanout 7 on run 8), so the limit is lifted for
# the edits and set again after them.
#
# The flow's own slew and load limits (1.0 ns, 0.2 pF) are eased for the
# edits to 1.5 ns and sign-off's 0.3 pF. With the flow's limits repair
# worked on 178 nets of the routed design (33 new buffers, 20 cells
# resized), and the new buffers' nets, routed afterwards, drove SRAM inputs
# at up to 1.07 ns of slew against their 0.595 ns (5 pins over, where the
# routing stage had left 3 at up to 0.68 ns). The SRAMs' own pin limits
# still bind.
set_max_fanout 1000 [current_design]
set_max_transition 1.5 [current_design]
set_max_capacitance 0.3 [current_design]
repair_stage 0.05

# Setup is then sized, with no new cells, to 0.1 ns to spare, which the
# new route takes back in part: after routing again, setup read 0.08 ns
# below what repair had reached.
repair_timing -setup -setup_margin 0.1 -sequence "sizeup,swap"

# SRAM inputs' distant weak drivers, the last edit before legalization
strengthen_sram_drivers 200

# The SDC's fanout limit and the flow's own limits again
set_max_fanout 8 [current_design]
set_flow_limits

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
# The nets that the edits touched get guides of their own. Every signal
# wire is then removed and the detailed router routes the whole design
# again from the guides, as in the routing stage: with the old wires kept,
# it could not read back its own off-grid access to macro and die pins
# (DRT-1010, non-orthogonal wire, run 8). Keeping the other nets' guides
# keeps their routes close to the ones that the edits were judged on: on
# the routed top of the make signoff run at commit 82356f7, setup read
# +0.07 ns after repair and -0.01 ns after routing again this way (fresh
# extraction). The version of that commit routed every net globally anew.
file delete -force $reports/6_3_eco_congestion.rpt
global_route -end_incremental -congestion_report_file $reports/6_3_eco_congestion.rpt
check_overflow $reports/6_3_eco_congestion.rpt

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
set unguided 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
        && [llength [$net getGuides]] == 0} {
        incr unguided
    }
}
utl::info FLW 173 "$unguided nets of two pins or more without guides"
global_connect

detailed_route \
    -output_drc $reports/6_3_eco_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1
repair_route_antennas 6_3_eco
check_supplies
write_db $build_dir/6_3_eco.odb

# The result is judged on a fresh extraction in finish.tcl (extract.tcl).
