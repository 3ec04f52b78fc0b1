# ============================================================================
# route.tcl
# Global and detailed routing of the antenna partition
# ============================================================================
# ROUTE_STEP selects the step: global (from 5_cts.odb to 6_1_grt.odb) or
# detailed (from 6_1_grt.odb to 6_2_route.odb), so that the global route
# can be judged before the long detailed route starts.
source $::env(PROJECT_ROOT)/scripts/flow_common.tcl
set ::clock_tree_built 1
set step $::env(ROUTE_STEP)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(NUM_CORES)

if {$step eq "global"} {
    read_stage $::env(BUILD_DIR)/5_cts.odb
} elseif {$step eq "detailed"} {
    read_stage $::env(BUILD_DIR)/6_1_grt.odb
} else {
    utl::error FLW 60 "ROUTE_STEP is '$step', not global or detailed"
}
set_dont_use $::env(DONT_USE_CELLS)

# Timing summary of one step, kept in reports/ and in the log
proc report_route_timing {stem} {
    set reports $::env(REPORTS_DIR)
    report_checks -path_delay max -format summary > $reports/${stem}_summary.txt
    report_worst_slack -max >> $reports/${stem}_summary.txt
    report_tns -max         >> $reports/${stem}_summary.txt
    report_worst_slack -min >> $reports/${stem}_summary.txt
    report_tns -min         >> $reports/${stem}_summary.txt
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 3 > $reports/${stem}_paths.txt
    report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 3 > $reports/${stem}_hold_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stem}_electrical.txt
    foreach file [list ${stem}_summary.txt ${stem}_electrical.txt] {
        puts [read [open $reports/$file]]
    }
}

if {$step eq "global"} {
    # ========================================================================
    # Global route
    # ========================================================================
    # The platform's layers: signals on Metal2 to Metal5, with its capacity
    # adjustment on each.
    source $::env(FASTROUTE_TCL)
    pin_access
    global_route_checked first 0 -congestion_iterations 50 \
        -congestion_report_file $reports/6_1_grt_congestion.rpt

    estimate_parasitics -global_routing
    report_route_timing 6_1_grt_before_repair

    # ========================================================================
    # Repair on global-route parasitics
    # ========================================================================
    # As after the tree: scan enable free for all repair, test mode free
    # for hold repair only.
    unset_case_analysis [get_ports scan_en]
    # Margins as after the tree
    repair_design -slew_margin 20 -cap_margin 20
    repair_timing -setup -setup_margin 0.0 -repair_tns 100 -verbose
    # Detailed routing took up to 0.07 ns of hold slack from the SRAM inputs
    # at the slow corner, so hold is repaired here with 0.10 ns to spare.
    unset_case_analysis [get_ports scan_mode]
    unset_dont_use $::env(HOLD_BUF_CELLS)
    set route_hold_margin 0.10
    repair_timing -hold -hold_margin $route_hold_margin -verbose
    set_dont_use $::env(DONT_USE_CELLS)

    # ========================================================================
    # SRAM input buffers
    # ========================================================================
    # Global-route parasitics put the slew at an SRAM input about a quarter
    # below the extracted slow corner's, and a long wire into the SRAM's
    # 0.595 ns limit was missed that way. Every SRAM input over 0.40 ns here
    # gets a buffer in the row below the macro's halo.
    estimate_parasitics -global_routing
    set buffered 0
    foreach pin [get_pins -quiet u_*.u_macro/*] {
        if {[get_property $pin direction] ne "input"} continue
        if {[get_property $pin slew_max] <= 0.40} continue
        set iterm [sta::sta_to_db_pin $pin]
        lassign [$iterm getAvgXY] found x y
        set location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] - 14.0}]]
        insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -load_pins $pin -location $location \
            -buffer_name sram_input_buffer_$buffered -net_name sram_input_$buffered
        incr buffered
    }
    utl::info FLW 61 "$buffered SRAM inputs buffered"

    global_route -start_incremental
    detailed_placement
    global_route_checked repaired 0 -end_incremental \
        -congestion_report_file $reports/6_1_grt_congestion_repair.rpt

    # ========================================================================
    # Antennas
    # ========================================================================
    # Diodes where a long wire reaches a gate, with a margin on the ratio for
    # the detailed route's longer wires.
    set ratio_margin 20
    repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin $ratio_margin
    check_held_routes antennas 0
    check_placement -verbose
    global_connect
    check_antennas -report_file $reports/6_1_grt_antennas.txt

    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
    estimate_parasitics -global_routing
    report_route_timing 6_1_grt
    report_design_area

    check_supplies
    write_db $::env(BUILD_DIR)/6_1_grt.odb
} else {
    # ========================================================================
    # Detailed route
    # ========================================================================
    detailed_route \
        -output_drc  $reports/6_2_route_drc.rpt \
        -output_maze $::env(BUILD_DIR)/objects/6_2_route_maze.log \
        -drc_report_iter_step 5 \
        -verbose 1
    write_db $::env(BUILD_DIR)/6_2_route_first.odb

    # Antennas left by the detailed route: diodes, then a reroute of what
    # changed, three rounds at most.
    for {set round 1} {$round <= 3} {incr round} {
        if {![check_antennas -report_file $reports/6_2_route_antennas_$round.txt]} {
            break
        }
        repair_antennas $::env(DIODE_CELL) -iterations 1
        global_connect
        detailed_route \
            -output_drc $reports/6_2_route_drc_$round.rpt \
            -verbose 1
    }
    check_antennas -report_file $reports/6_2_route_antennas.txt
    check_supplies
    write_db $::env(BUILD_DIR)/6_2_route.odb

    # Extraction drops the router's patches, so it follows the database.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(BUILD_DIR)/objects/6_2_route.spef
    read_spef $::env(BUILD_DIR)/objects/6_2_route.spef
    report_route_timing 6_2_route
}
