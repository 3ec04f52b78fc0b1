# ============================================================================
# route_common.tcl
# Layers, reports and antenna rounds of the top's routed stages
# ============================================================================

# Signals on Metal2 to TopMetal1 with the platform's capacity adjustment,
# eased to 15% on Metal5, which crosses the SRAMs east-west: the placed
# design's congestion estimate overflowed on Metal5 at the mouths of the
# SRAM channels. TopMetal1 is the only layer that crosses them north-south
# (Metal4 is blocked there), and it gets its full capacity: at 15% the
# global route of run 9 took the engine's nets between two channels round
# the SRAM between them through the logic column, 1,000 to 1,700 um for
# 190 to 370 um apart, and setup after repair was -0.705 ns; with no
# adjustment on the same database the router used TopMetal1 about five
# times as much and repair ended at -0.140 ns. Clock nets between buffers
# (the trunk and the tree's upper levels) keep to Metal4 and above.
proc set_route_layers {} {
    source $::env(FASTROUTE_TCL)
    set_global_routing_layer_adjustment Metal5 0.15
    set_global_routing_layer_adjustment TopMetal1 0.0
    set_routing_layers -clock Metal4-$::env(MAX_ROUTING_LAYER)
}

# Timing summary of one step, kept in reports/ and in the log
proc report_stage_timing {stem} {
    set reports $::env(BUILD_DIR)/reports
    set summary $reports/${stem}_summary.txt
    tee -file $summary          {report_worst_slack -max}
    tee -file $summary -append  {report_tns -max}
    tee -file $summary -append  {report_worst_slack -min}
    tee -file $summary -append  {report_tns -min}
    tee -file $reports/${stem}_electrical.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 3 > $reports/${stem}_paths.txt
    report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 3 > $reports/${stem}_hold_paths.txt
}

# An antenna diode on net at (x, y) in DBU, legalized later
proc place_diode {net x y name} {
    set master [[ord::get_db] findMaster $::env(DIODE_CELL)]
    set diode [odb::dbInst_create [ord::get_db_block] $master $name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm $::env(DIODE_PIN)] connect $net
}

# Antennas left by a detailed route: diodes, then a reroute of what
# changed, three rounds at most
proc repair_route_antennas {stem} {
    set reports $::env(BUILD_DIR)/reports
    for {set round 1} {$round <= 3} {incr round} {
        if {![check_antennas -report_file $reports/${stem}_antennas_$round.txt]} {
            break
        }
        repair_antennas $::env(DIODE_CELL) -iterations 1
        global_connect
        detailed_route \
            -output_drc $reports/${stem}_drc_$round.rpt \
            -verbose 1
    }
    check_antennas -report_file $reports/${stem}_antennas.txt
}
