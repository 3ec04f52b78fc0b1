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

# Setup targets of the routed stages
# The ECO sizes every path towards eco_setup_target on extracted parasitics
# (eco.tcl). Repair on global-route parasitics aims at that target less the
# 0.15 ns that the requirements allow between the post-route WNS on
# estimates and the extracted WNS (Requirements, Targets), and never below
# the stage table's margin for global route (GRT_SETUP_MARGIN).
#
# The global-route estimate routes each net between the centres of GCells
# of 7.2 um, which the router sizes from the track pitch, and adds a wire
# from each pin to its GCell's centre. Short nets read at about twice their
# extracted capacitance, long nets within a few per cent. On run 29 the
# estimator's step update, 42 cells of short nets, read 0.49 ns at this
# stage, 0.45 ns on the final netlist and 0.78 ns extracted, while the
# multiplier's paths, of long nets, read 0.78 to 0.85 ns here and 0.68 to
# 0.74 ns extracted. Repair to the stage margin alone left the estimate's
# worst path 0.223 ns under the extracted WNS. Repair to 0.65 ns gives the
# paths that the estimate reads low the slack that the check asks of them;
# it does not make the estimate of any one net more exact.
set eco_setup_target 0.8
set estimate_wns_limit 0.15
set grt_setup_target [expr {max($::env(GRT_SETUP_MARGIN), $eco_setup_target - $estimate_wns_limit)}]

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

# Antenna diodes at the hardened blocks' pins
# The kit's rule counts a driver or a diode only from the metal layer that
# joins it to the gate. check_antennas does not see the metal and gates
# inside the blocks: the partition's abstract has no antenna values, and
# an SRAM input's own wire takes up to 41% of the ratio limit. A route
# into a block input, or from a block output into a gate, that climbs
# above its lower layers and comes down again leaves those lower wires on
# the gate alone. On release 1.4's merged layout two SRAM address inputs
# (262 and 242 on Metal4 and Metal5, at most 200) and a buffer on a net
# of two SRAM address inputs (254 on Metal4) broke the rule while
# check_antennas passed.
#
# Every input of a hardened block (the partitions and the SRAMs), every
# gate that a block output drives and every other gate on a block input's
# data net gets a diode on its net placed at its pin, unless a diode or a
# tie cell's output already stands within input_reach um of the block
# input or gate_reach um of the gate. Legalization takes a block input's
# diode to a free site outside the macro's 10 um halo. The caller
# legalizes and routes. Returns the diodes added at block inputs and at
# gates.
set tie_cells [list [lindex $::env(TIELO_CELL_AND_PORT) 0] [lindex $::env(TIEHI_CELL_AND_PORT) 0]]

proc place_block_diodes {prefix input_reach gate_reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inputs 0
    set gates 0
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
            set targets {}
            if {[$iterm isInputSignal]} {
                lappend targets $iterm
            }
            if {[$iterm isOutputSignal] || [$net getSigType] ne "CLOCK"} {
                foreach load [$net getITerms] {
                    if {$load eq $iterm || ![$load isInputSignal]} continue
                    set master [[$load getInst] getMaster]
                    if {[$master isBlock] || [$master getName] eq $::env(DIODE_CELL)} continue
                    lappend targets $load
                }
            }
            set diodes {}
            foreach load [$net getITerms] {
                set name [[[$load getInst] getMaster] getName]
                if {$name eq $::env(DIODE_CELL)
                    || ($name in $::tie_cells && [$load isOutputSignal])} {
                    lassign [$load getAvgXY] found x y
                    lappend diodes [list $x $y]
                }
            }
            foreach target $targets {
                lassign [$target getAvgXY] found x y
                if {[[[$target getInst] getMaster] isBlock]} {
                    set reach $input_reach
                } else {
                    set reach $gate_reach
                }
                set covered 0
                foreach diode $diodes {
                    lassign $diode diode_x diode_y
                    if {abs($x - $diode_x) + abs($y - $diode_y) <= $reach * $dbu} {
                        set covered 1
                        break
                    }
                }
                if {$covered} continue
                while {[$block findInst ${prefix}_$count] ne "NULL"} {
                    incr count
                }
                place_diode $net $x $y ${prefix}_$count
                lappend diodes [list $x $y]
                if {[[[$target getInst] getMaster] isBlock]} {
                    incr inputs
                } else {
                    incr gates
                }
            }
        }
    }
    return [list $inputs $gates]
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

# Antenna diodes on data nets are taken off their nets for a repair, since
# repair counts them as fanout loads, and each then joins the net of the
# gate nearest to it among its old net's loads, where repair may have put a
# buffer in between.
proc detach_diodes {} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::env(DIODE_CELL)} continue
        set iterm [$inst findITerm $::env(DIODE_PIN)]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        set loads {}
        foreach load [$net getITerms] {
            if {![$load isInputSignal] || [[[$load getInst] getMaster] getName] eq $::env(DIODE_CELL)} continue
            lappend loads [list [[$load getInst] getName] [[$load getMTerm] getName]]
        }
        lappend detached [list [$inst getName] [$net getName] $loads]
        $iterm disconnect
    }
    utl::info FLW 220 "[llength $detached] antenna diodes taken off data nets for repair"
    return $detached
}

proc attach_diodes {detached} {
    set block [ord::get_db_block]
    set moved 0
    foreach entry $detached {
        lassign $entry diode_name net_name loads
        set diode [$block findInst $diode_name]
        lassign [$diode getLocation] x y
        set net [$block findNet $net_name]
        set nearest ""
        foreach load $loads {
            set inst [$block findInst [lindex $load 0]]
            if {$inst eq "NULL"} continue
            set iterm [$inst findITerm [lindex $load 1]]
            if {[$iterm getNet] eq "NULL"} continue
            lassign [$iterm getAvgXY] found load_x load_y
            set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
            if {$nearest eq "" || $distance < [lindex $nearest 1]} {
                set nearest [list [$iterm getNet] $distance]
            }
        }
        if {$nearest ne ""} {
            if {[lindex $nearest 0] ne $net} {
                incr moved
            }
            set net [lindex $nearest 0]
        }
        if {$net eq "NULL"} {
            utl::error FLW 221 "no net left for antenna diode $diode_name of $net_name"
        }
        [$diode findITerm $::env(DIODE_PIN)] connect $net
    }
    utl::info FLW 222 "[llength $detached] antenna diodes back on their nets, $moved behind a new buffer"
}

