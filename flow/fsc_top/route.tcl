# ============================================================================
# route.tcl
# Global and detailed routing of the top
# ============================================================================
# ROUTE_STEP selects the step: global (5_cts.odb to 6_1_grt.odb) or
# detailed (6_1_grt.odb to 6_2_route.odb), so that the global route is
# judged before the long detailed route starts. The global step ends in a
# session of its own, the electrical step.

set build_dir $::env(BUILD_DIR)
set reports   $build_dir/reports
set step      $::env(ROUTE_STEP)
if {$step eq "global"} {
    set stage_input $build_dir/5_cts.odb
} elseif {$step eq "electrical"} {
    set stage_input $build_dir/objects/6_1_grt_antennas.odb
} elseif {$step eq "detailed"} {
    set stage_input $build_dir/6_1_grt.odb
} else {
    utl::error FLW 150 "ROUTE_STEP is '$step', not global, electrical or detailed"
}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] repair.tcl]
source [file join [file dirname [info script]] route_common.tcl]
source [file join [file dirname [info script]] clock_trunk.tcl]
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

proc sta_pin_of {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# ============================================================================
# Slew, load and fanout violators
# ============================================================================
# Data pins over the flow's limits or an SRAM pin's own, read from
# report_check_types. Its worst-pin report must hold a line for each check,
# so that a report the parser fails to read stops the stage instead of
# passing for clean. Clock nets belong to the tree stage and are counted
# apart. A diode is no fanout load, as in sign-off.
proc check_type_entries {file_name} {
    set file [open $file_name]
    set entries {}
    set section ""
    foreach line [split [read $file] \n] {
        if {[regexp {^max (slew|capacitance|fanout)\s*$} $line -> section]} continue
        if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]*)\s*\((VIOLATED|MET)\)\s*$} $line \
                 -> pin limit value slack status]} {
            if {$section eq ""} {
                utl::error FLW 210 "check line outside a section in $file_name: $line"
            }
            lappend entries [list $section $pin $limit $value [expr {$status eq "VIOLATED"}]]
        }
    }
    close $file
    return $entries
}

# held_var names the caller's variable that takes the nets over the fanout
# limit by their diodes alone.
proc electrical_violators {report {held_var ""}} {
    if {$held_var ne ""} {
        upvar 1 $held_var diode_fanout_nets
    }
    set checks {-max_slew -max_capacitance -max_fanout}
    report_check_types {*}$checks > $report.worst
    report_check_types {*}$checks -violators > $report
    set worst [check_type_entries $report.worst]
    set entries [check_type_entries $report]
    foreach section {slew capacitance fanout} {
        set found [lsearch -all -inline -index 0 $worst $section]
        if {[llength $found] != 1} {
            utl::error FLW 211 "[llength $found] worst $section lines in $report.worst, not 1"
        }
        if {[lindex $found 0 4] && ![llength [lsearch -all -index 0 $entries $section]]} {
            utl::error FLW 212 "worst $section violated, but no $section violator read from $report"
        }
    }

    set data 0
    set clock 0
    set diode_fanout 0
    set diode_fanout_nets {}
    foreach entry $entries {
        lassign $entry section name limit value violated
        if {!$violated} continue
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            utl::error FLW 213 "violator $name is no pin"
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {[$net getSigType] eq "CLOCK"} {
            incr clock
            continue
        }
        if {$section eq "fanout"} {
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]
                    && [[[$iterm getInst] getMaster] getName] ne $::env(DIODE_CELL)} {
                    incr loads
                }
            }
            if {$loads <= $limit} {
                incr diode_fanout
                lappend diode_fanout_nets [get_nets -of_objects $pin]
                continue
            }
        }
        utl::info FLW 214 "over the $section limit: $name ($value, limit $limit)"
        incr data
    }
    utl::info FLW 215 "$data data pins over their slew, load or fanout limit, $clock on clock nets,\
        $diode_fanout over the fanout limit by diodes only ([file tail $report])"
    return $data
}

set_route_layers

if {$step eq "global"} {
    # ========================================================================
    # Metal4 over the SRAMs
    # ========================================================================
    # An SRAM's Metal4 holds its upright supply pins and obstructions with
    # gaps between them, which the routers take for free tracks. Signals
    # crossing u_work1 towards u_ref were routed there and left over 700
    # shorts and spacing faults against VDD and VSS that the detailed router
    # did not clear. Metal4 is blocked over every SRAM; signals cross them
    # on Metal5 and TopMetal1.
    set metal4 [[ord::get_db_tech] findLayer Metal4]
    set blocked 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [$master getName] eq "fsc_antenna"} continue
        set box [$inst getBBox]
        odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr blocked
    }
    utl::info FLW 154 "Metal4 blocked over $blocked SRAMs"

    # ========================================================================
    # Partition pins on the south edge
    # ========================================================================
    # A net that reaches pins on the south edges of several partitions (the
    # synchronized core reset) would be routed straight through them, where
    # the partitions leave no track. Each such pin gets a buffer of its own
    # at the east end of the channel under its partition, so that the net
    # runs up the channel east of the partitions and along each channel.
    set block_dbu [$block getDbUnitsPerMicron]
    set south_pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fsc_antenna"} continue
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] eq "CLOCK"} continue
            lassign [$iterm getAvgXY] found x y
            if {$y > [$box yMin] + $block_dbu} continue
            set partitions_reached 0
            foreach load [$net getITerms] {
                if {[[[$load getInst] getMaster] getName] eq "fsc_antenna"} {
                    incr partitions_reached
                }
            }
            if {$partitions_reached >= 2} {
                lappend south_pins $iterm
            }
        }
    }
    set fed 0
    foreach iterm $south_pins {
        set box [[$iterm getInst] getBBox]
        set location [list [expr {[$box xMax] / double($block_dbu) + 20.0}] \
            [expr {[$box yMin] / double($block_dbu) - 18.9}]]
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [sta_pin_of $iterm] -location $location \
            -buffer_name south_feed_$fed -net_name south_feed_$fed
        incr fed
    }
    utl::info FLW 153 "$fed partition pins on south edges fed through buffers of their own"

    detailed_placement
    global_connect

    # ========================================================================
    # Global route
    # ========================================================================
    # Every route of this stage must end with no overflow, since the
    # detailed router reads its guides.
    file delete -force $reports/6_1_grt_congestion.rpt
    global_route_checked first 0 -congestion_iterations 50 -allow_congestion \
        -congestion_report_file $reports/6_1_grt_congestion.rpt
    estimate_parasitics -global_routing
    report_stage_timing 6_1_grt_before_repair

    # ========================================================================
    # Repair on global-route parasitics
    # ========================================================================
    # As after the tree, with setup to grt_setup_target (route_common.tcl)
    # and 0.08 ns of hold margin for the detailed route's longer wires.
    # The repaired design is then routed again in full, so that the router
    # spreads repair's new nets with the rest.
    # Repair reroutes the nets it changes one at a time, and with those
    # routes kept, 350 to 374 nets had TopMetal1 guides against 252 in run
    # 21, and the detailed route stood at 460 to 630 violations from its
    # fifth iteration on, three in four on TopMetal1 at the SRAM column
    # (run 23, first and second attempts; run 21 had 2 after four).
    repair_stage $::grt_setup_target 0.08
    detailed_placement
    file delete -force $reports/6_1_grt_congestion_repair.rpt
    global_route_checked repaired 0 -congestion_iterations 50 -allow_congestion \
        -congestion_report_file $reports/6_1_grt_congestion_repair.rpt
    estimate_parasitics -global_routing
    report_stage_timing 6_1_grt_rerouted

    # ========================================================================
    # Repair on the last route
    # ========================================================================
    # The full route moved setup by up to 0.4 ns from what repair had met
    # (run 22: +0.08 and -0.16 ns against a margin of 0.26 ns), and left
    # hold at -0.39 ns (run 21). Setup is repaired again by sizing and pin
    # swaps and hold by delay cells, which add no long net, and only the
    # nets that this repair and the legalization touch are routed again.
    #
    # Slew and load are repaired first on this route too. Run 24's full
    # route took drive-1 buffers of the placement's repair (place*) on
    # nets of about 340 um between pins through guides of 1,300 to 2,100
    # um, and the stage ended with 45 pins over the slew limit (up to
    # 2.26 ns) and 29 data drivers over the load limit.
    global_route -start_incremental -allow_congestion
    repair_design -slew_margin 20 -cap_margin 20
    repair_setup_hold $::grt_setup_target 0.08 -sequence "sizeup,swap"
    detailed_placement
    file delete -force $reports/6_1_grt_congestion_last.rpt
    global_route_checked last 0 -end_incremental -allow_congestion \
        -congestion_report_file $reports/6_1_grt_congestion_last.rpt

    # Nets of repair's new cells take their own routes, which can detour
    # again, so slew and load are checked and repaired again up to three
    # times. The antenna diodes come after this, so that repair never
    # counts them as fanout loads.
    estimate_parasitics -global_routing
    for {set round 1} {$round <= 3} {incr round} {
        if {[electrical_violators $reports/6_1_grt_check_electrical_$round.txt] == 0} break
        global_route -start_incremental -allow_congestion
        repair_design -slew_margin 20 -cap_margin 20
        detailed_placement
        global_route_checked electrical_$round 0 -end_incremental -allow_congestion \
            -congestion_report_file $reports/6_1_grt_congestion_last.rpt
        estimate_parasitics -global_routing
    }

    # ========================================================================
    # Hardened block diodes
    # ========================================================================
    # A diode beside each input of a partition or an SRAM and beside each
    # gate on a block pin's net (place_block_diodes, route_common.tcl),
    # after the repairs, so that the gates that repair put there have
    # theirs and repair counts no diode as a load. The cells placed so far
    # are locked while the new cells are legalized, and only their nets are
    # routed again.
    global_route -start_incremental -allow_congestion
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }

    # Block inputs on shared tie cells
    # The placement stage merges neighbouring tie cells, so up to 8 SRAM
    # pins along an edge share one tie net, which the router joins on
    # Metal2. The rule then weighs the inner wires of all of them against
    # one input gate, until a layer joins the tie or a diode: on run 38
    # three BIST address pins of u_work1 read 228.6 on Metal2 with five
    # diodes on the net. Each block input on a shared tie net gets a tie
    # cell of its own at its pin, whose output stands in for the diode.
    set ties {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $::tie_cells} {
            lappend ties $inst
        }
    }
    set own_ties 0
    set emptied 0
    foreach tie $ties {
        set master [$tie getMaster]
        set output ""
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                set output $iterm
            }
        }
        set net [$output getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
        set loads {}
        set block_loads {}
        foreach iterm [$net getITerms] {
            if {$iterm eq $output} continue
            lappend loads $iterm
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lappend block_loads $iterm
            }
        }
        if {[llength $loads] < 2} continue
        foreach load $block_loads {
            set name block_tie_$own_ties
            set copy [odb::dbInst_create $block $master $name]
            set copy_net [odb::dbNet_create $block ${name}_net]
            [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
            lassign [$load getAvgXY] found x y
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            $load disconnect
            $load connect $copy_net
            incr own_ties
        }
        if {[llength $loads] == [llength $block_loads]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
            incr emptied
        }
    }
    utl::info FLW 155 "$own_ties block inputs on shared tie nets given tie cells of their own, $emptied shared ties removed"

    lassign [place_block_diodes block_diode 50 10] input_diodes gate_diodes
    utl::info FLW 151 "$input_diodes diodes at hardened block inputs, $gate_diodes at gates on block pins' nets"
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect
    file delete -force $reports/6_1_grt_congestion_diodes.rpt
    global_route_checked block_diodes 0 -end_incremental -allow_congestion \
        -congestion_report_file $reports/6_1_grt_congestion_diodes.rpt
    estimate_parasitics -global_routing

    # ========================================================================
    # Antennas
    # ========================================================================
    # Diodes where a long wire reaches a gate, with a margin on the ratio for
    # the detailed route's longer wires; the repair routes the nets it
    # changes again, and the detailed router follows these guides. Jumpers
    # are left out: they lift a Metal5 wire to TopMetal1, the only layer
    # that crosses the SRAM column north-south (135 jumpers on 105 nets in
    # run 23's first attempt).
    repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin 20 -diode_only -allow_congestion
    check_held_routes antennas 0
    check_placement -verbose
    global_connect
    check_antennas -report_file $reports/6_1_grt_antennas_final.txt

    # The diodes add load, and their nets are routed again: in run 26 one
    # repair buffer's net rose to 0.22 pF. In this session repair then
    # stops with EST-0104 (inconsistent parasitics state) after the
    # antenna repair, so the stage ends in a session of its own.
    write_db $build_dir/objects/6_1_grt_antennas.odb
    set ::env(ROUTE_STEP) electrical
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
        [info script] >@ stdout 2>@ stderr
} elseif {$step eq "electrical"} {
    # ========================================================================
    # Slew and load after the antenna diodes
    # ========================================================================
    # Nets over the fanout limit by their diodes alone are held from this
    # repair, since sign-off counts no diode as a load; repair would
    # otherwise split them.
    estimate_parasitics -global_routing
    for {set round 1} {$round <= 2} {incr round} {
        if {[electrical_violators $reports/6_1_grt_check_diodes_$round.txt diode_nets] == 0} break
        set held [lsort -unique $diode_nets]
        if {[llength $held]} {
            set_dont_touch $held
        }
        global_route -start_incremental -allow_congestion
        repair_design -slew_margin 20 -cap_margin 20
        detailed_placement
        global_route_checked diodes_$round 0 -end_incremental -allow_congestion
        if {[llength $held]} {
            unset_dont_touch $held
        }
        global_connect
        estimate_parasitics -global_routing
        check_antennas -report_file $reports/6_1_grt_antennas_diodes_$round.txt
    }
    report_stage_timing 6_1_grt
    report_design_area
    set violators [electrical_violators $reports/6_1_grt_check_electrical.txt]
    if {$violators > 0} {
        utl::error FLW 216 "$violators data pins over their slew, load or fanout limit after global route"
    }

    check_supplies
    write_db $build_dir/6_1_grt.odb
} else {
    # ========================================================================
    # Detailed route
    # ========================================================================
    detailed_route \
        -output_drc  $reports/6_2_route_drc.rpt \
        -output_maze $build_dir/objects/6_2_route_maze.log \
        -drc_report_iter_step 5 \
        -verbose 1
    write_db $build_dir/6_2_route_first.odb
    repair_route_antennas 6_2_route
    check_supplies
    write_db $build_dir/6_2_route.odb

    # Extraction drops the router's patches, so it follows the database.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $build_dir/objects/6_2_route.spef
    read_spef $build_dir/objects/6_2_route.spef
    report_stage_timing 6_2_route

    # Flat skew on the slow corner's extraction, scaled as sign-off scales it
    source [file join [file dirname [info script]] extract.tcl]
    set scale [dict get $::corner_c_scale slow]
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef $build_dir/objects/6_2_route_slow.spef
    read_spef -corner slow $build_dir/objects/6_2_route_slow.spef
    report_flat_clock $reports/6_2_route_flat_clock.txt "the detailed route" 0.7 0.0
}
