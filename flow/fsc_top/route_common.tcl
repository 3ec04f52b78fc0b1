# ============================================================================
# route_common.tcl
# Reports and antenna rounds of the top's routed stages
# ============================================================================

# Timing summary of one step, kept in reports/ and in the log
proc report_stage_timing {stem} {
    set reports $::env(BUILD_DIR)/reports
    set summary $reports/${stem}_summary.txt
    tee -file $summary          {report_worst_slack -max}
    tee -file $summary -append  {report_tns -max}
    tee -file $summary -append  {report_worst_slack -min}
    tee -file $summary -append  {report_tns -min}
    tee -file $summary -append  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 3 > $reports/${stem}_paths.txt
    report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 3 > $reports/${stem}_hold_paths.txt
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
