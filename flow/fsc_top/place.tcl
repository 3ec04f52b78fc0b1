# ============================================================================
# place.tcl
# Placement of the top's standard cells
# ============================================================================

set build_dir   $::env(BUILD_DIR)
set stage_input $build_dir/3_pdn.odb
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source $::env(FASTROUTE_TCL)
file mkdir $build_dir/reports

# ============================================================================
# Global placement
# ============================================================================
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# ============================================================================
# Scan chains
# ============================================================================
# Seven core_clk chains on scan_in[6:0], each a run of the top's own flops
# followed by two or three of the partitions' chains, and one host_clk chain
# on scan_in[7]. A synchronizer's first stage never feeds a partition or a
# port. A flop that drives an SRAM input has both chain neighbours within
# 100 um of it. The port enables of u_acc0 and u_acc1 are four such flops
# side by side, and on run 24's placement the nearest pair of other flops
# stood 75 um from them, so the reach cannot be the column width.
source $::env(PROJECT_ROOT)/scripts/scan_top.tcl
stitch_top_chains {0 1 2 3 4 5 6} 7 $::env(PARTITION_SCAN_CHAINS) 40.0 100.0 {*.meta*} \
    $build_dir/reports/4_place_scan_chains.txt

# ============================================================================
# Tie cells
# ============================================================================
# The floorplan gave every tied pin a tie cell of its own (about 1,400 SRAM
# pins alone). Neighbouring ties now merge, up to the kit's fanout limit of
# loads on one tie cell and within 20 um of the group's first cell.
set tie_reach [expr {round(20.0 * $dbu)}]
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
    set ties {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq [lindex $tie 0]} {
            lassign [$inst getLocation] x y
            lappend ties [list $inst [expr {$y / $tie_reach}] $x $y]
        }
    }
    set ties [lsort -integer -index 2 $ties]
    set ties [lsort -integer -index 1 $ties]

    set merged 0
    set keeper {}
    foreach entry $ties {
        lassign $entry inst band x y
        set net [[$inst findITerm [lindex $tie 1]] getNet]
        set loads [lsearch -all -inline -not -exact [$net getITerms] [$inst findITerm [lindex $tie 1]]]

        # A tie that drives a port keeps its own cell.
        if {[llength [$net getBTerms]] > 0} {
            continue
        }
        if {$keeper ne ""
            && $keeper_loads + [llength $loads] <= $::env(TIE_MAX_FANOUT)
            && abs($x - $keeper_x) <= $tie_reach && abs($y - $keeper_y) <= $tie_reach} {
            foreach load $loads {
                $load disconnect
                $load connect $keeper_net
            }
            incr keeper_loads [llength $loads]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr merged
        } else {
            set keeper       $inst
            set keeper_net   $net
            set keeper_loads [llength $loads]
            set keeper_x     $x
            set keeper_y     $y
        }
    }
    puts "Tie cells [lindex $tie 0]: [llength $ties] before, [expr {[llength $ties] - $merged}] after merging"
}

# ============================================================================
# Port buffers and electrical repair
# ============================================================================
# Every switching port gets a buffer. buffer_ports passes over inputs under
# case analysis, so the scan controls get theirs by insert_buffer.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER_CELL)
foreach port {scan_en scan_mode} {
    set net [[$block findBTerm $port] getNet]
    set loads [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction==input"]
    if {[llength $loads]} {
        insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -load_pins $loads \
            -buffer_name ${port}_port_buffer
    }
}

# The scan controls are constants in both modes, so repair would leave their
# nets unbuffered (scan_en reaches every scan flop). Case analysis is lifted
# for repair and the constraints read again after it.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
read_constraints $::env(SDC_FILE)

# ============================================================================
# Detailed placement and setup repair
# ============================================================================
# Repair sizes cells, swaps pins and removes buffers, but inserts none. With
# buffering allowed it strung long chains of rebuffer cells along paths, and
# the legalized result was worse. Repair runs twice, each time on legalized
# positions: one repair stopped at +0.79 ns on the multiplier's Booth rows
# (RSZ-0062, run 21), and a second one on the legalized placement reached
# +0.89 ns (trial 22a).
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -sequence "unbuffer,sizeup,swap"
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -sequence "unbuffer,sizeup,swap"
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build_dir/4_place.odb

# ============================================================================
# Reports
# ============================================================================
# Setup is judged at the slow corner, which holds every setup path's worst
# case, so WNS and TNS over all scenes are the slow corner's.
estimate_parasitics -placement
set report $build_dir/reports/4_place_timing.rpt
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 20 -format end > $report
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 5 \
    -fields {slew cap fanout} -format full_clock_expanded >> $report
set summary $build_dir/reports/4_place_summary.txt
tee -file $summary          {report_worst_slack -max}
tee -file $summary -append {report_tns -max}
set electrical $build_dir/reports/4_place_electrical.txt
tee -file $electrical          {report_design_area}
tee -file $electrical -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# Congestion estimate from a global route that is not kept
# The trial route has the platform's layer settings, not the routing
# stage's, and no detailed route reads it, so it may overflow a little (8
# in run 24). Over 20 the routing stage is unlikely to clear it.
global_route_checked placement_trial 20 -allow_congestion \
    -congestion_report_file $build_dir/reports/4_place_congestion.rpt
