# ============================================================================
# flow_common.tcl
# Procedures shared by the flow's OpenROAD stages
# ============================================================================

# ============================================================================
# Views and constraints
# ============================================================================
proc read_libraries {} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        foreach library $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $library
        }
    }
}

proc read_physical_views {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
}

# Reads a stage's database with its libraries, constraints and wire models.
proc read_stage {database} {
    read_libraries
    read_db $database
    read_constraints $::env(SDC_FILE)
    source $::env(SET_RC_TCL)
    source $::env(LEVEL_RC_TCL)
}

# Any STA warning while the SDC is read (an object that matches nothing, an
# exception with no valid object) stops the stage.
# Shown to fail (FLW-0002) by scripts/flow_check.tcl on a copy of
# fsc_antenna.sdc in build/ with snap_rd_en misspelt as snap_rd_enable.
proc read_constraints {sdc} {
    utl::teeStringBegin
    set failed [catch {read_sdc $sdc} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        utl::error FLW 1 "reading $sdc failed: $message"
    }
    set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log]
    if {[llength $warnings]} {
        utl::error FLW 2 "$sdc: [llength $warnings] constraints match nothing:\n[join $warnings \n]"
    }

    # Checks as sign-off times them
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
}

# ============================================================================
# Checks
# ============================================================================
# check_setup must report nothing. Inputs named in ASYNC_INPUTS may lack an
# input delay, because a set_max_delay bounds them instead. An endpoint on a
# pin with no net (a scan flop's data input before the chains are stitched)
# is no path and is not counted.
# Shown to fail (FLW-0003) by scripts/flow_check.tcl on a copy of
# fsc_antenna.sdc in build/ with snap_done left out of the output delays.
proc check_constraints {} {
    set exempt {}
    if {[info exists ::env(ASYNC_INPUTS)]} {
        set exempt $::env(ASYNC_INPUTS)
    }
    utl::redirectStringBegin
    check_setup -verbose
    set log [utl::redirectStringEnd]

    set findings {}
    set heading ""
    set listed 0
    foreach line [concat [split $log \n] {{}}] {
        if {[regexp {^Warning: (.*)$} $line -> text]} {
            if {$heading ne "" && !$listed} {
                lappend findings $heading
            }
            set heading $text
            set listed 0
        } elseif {$heading ne "" && [regexp {^\s+(\S+)\s*$} $line -> object]} {
            set listed 1
            if {[string match "*missing set_input_delay*" $heading] && $object in $exempt} continue
            if {[string match "*unconstrained endpoints*" $heading] && [unconnected_pin $object]} continue
            lappend findings "$object: $heading"
        } else {
            if {$heading ne "" && !$listed} {
                lappend findings $heading
            }
            set heading ""
        }
    }
    set findings [lsort -unique $findings]
    if {[llength $findings]} {
        utl::error FLW 3 "check_setup found [llength $findings] problems:\n[join $findings \n]"
    }
    utl::info FLW 11 "check_setup is clean"
}

proc unconnected_pin {name} {
    set pin [get_pins -quiet $name]
    return [expr {$pin ne "" && [get_nets -quiet -of_objects $pin] in {"" NULL}}]
}

# Every macro is fixed inside the core, on the manufacturing grid, in one of
# the given orientations, and apart from every other macro.
# Shown to fail (FLW-0005) by scripts/flow_check.tcl on a copy of
# 4_place.odb in build/ with the 256x32 SRAM moved 5 um north, out of the
# core.
proc check_macros {orientations} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    if {![llength $macros]} {
        utl::error FLW 4 "the design has no macro"
    }

    set problems {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend problems "$name is not fixed"
        }
        if {[$inst getOrient] ni $orientations} {
            lappend problems "$name is in [$inst getOrient], not in $orientations"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend problems "$name is off the manufacturing grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend problems "$name lies outside the core"
        }
        foreach other $macros {
            if {[$other getName] <= $name} continue
            set next [$other getBBox]
            if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
                && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
                lappend problems "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $problems]} {
        utl::error FLW 5 "illegal macro placement:\n[join $problems \n]"
    }
    utl::info FLW 6 "[llength $macros] macros placed legally"
}

# Each supply net passes check_power_grid, and every supply pin of every
# instance is on a supply net.
# Shown to fail by scripts/flow_check.tcl on two copies of 4_place.odb in
# build/: one with the VDD pin of one flop disconnected (FLW-0008), one with
# the 20 via stacks of one VDD rail removed (PSM-0069 from check_power_grid).
proc check_supplies {} {
    set block [ord::get_db_block]
    foreach net {VDD VSS} {
        if {[$block findNet $net] eq "NULL"} {
            utl::error FLW 7 "supply net $net is missing"
        }
        check_power_grid -net $net
    }

    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        utl::error FLW 8 "[llength $open] supply pins are not connected:\n[join [lrange $open 0 19] \n]"
    }
    utl::info FLW 9 "every supply pin is connected"
}

# ============================================================================
# Global route overflow
# ============================================================================
# The total overflow of a global route is read from the router's own final
# congestion table, which it prints for every full and incremental route
# run with -verbose. A route that prints no table, or a table whose total
# line can't be read, stops the stage: a missing figure is never taken as
# no overflow. The congestion report file is no such source, because the
# router writes none after some routes (runs 23 and 24).
# Shown to fail (FLW-0161, FLW-0162, FLW-0163) by tests/flow/overflow.tcl
# on the router tables in tests/cases/overflow.
proc route_overflow {text} {
    set start [string first "Final congestion report" $text]
    if {$start < 0} {
        utl::error FLW 161 "the global route printed no final congestion table"
    }
    set total ""
    foreach line [split [string range $text $start end] \n] {
        if {[regexp {^Total\s} $line]} {
            set total $line
            break
        }
    }
    if {![regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $total -> overflow]} {
        utl::error FLW 162 "total line of the congestion table not understood: '$total'"
    }
    return $overflow
}

# Runs global_route with args and -verbose, and stops the stage when the
# route's total overflow is over limit.
proc global_route_checked {name limit args} {
    utl::teeStringBegin
    set failed [catch {global_route {*}$args -verbose} message]
    set routed [utl::teeStringEnd]
    if {$failed} {
        utl::error FLW 160 "global route $name failed: $message"
    }
    return [judge_overflow $name $limit $routed]
}

proc judge_overflow {name limit routed} {
    set overflow [route_overflow $routed]
    if {$overflow > $limit} {
        utl::error FLW 163 "global route $name: overflow $overflow, over $limit"
    }
    utl::info FLW 157 "global route $name: overflow $overflow (limit $limit)"
    return $overflow
}

# The total overflow of the routes held now, after a step that reroutes
# nets inside itself (repair_antennas), from an incremental route with no
# change in between
proc check_held_routes {name limit} {
    global_route -start_incremental -allow_congestion
    global_route_checked $name $limit -end_incremental -allow_congestion
}

# ============================================================================
# Tie cells
# ============================================================================
# Yosys leaves one tie cell of each kind for the whole design. Its loads are
# regrouped onto new tie cells of at most TIE_MAX_FANOUT pins each, taken in
# order of position and never across macros, so that neighbouring pins (an
# SRAM's tied bus) share a cell. The original cell keeps only the ports that it ties, and is removed
# when it ties none.
proc share_tie_cells {} {
    set block [ord::get_db_block]
    set limit $::env(TIE_MAX_FANOUT)
    foreach setting {TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT} {
        lassign $::env($setting) cell_name port_name
        set master [[ord::get_db] findMaster $cell_name]
        set ties {}
        foreach inst [$block getInsts] {
            if {[$inst getMaster] eq $master} {
                lappend ties $inst
            }
        }
        set created 0
        foreach tie $ties {
            set net [[$tie findITerm $port_name] getNet]
            if {$net eq "NULL"} continue
            # One bucket for each macro's pins, one for all standard cells
            set buckets [dict create]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {$inst eq $tie} continue
                set key cells
                if {[[$inst getMaster] isBlock]} {
                    set key [$inst getName]
                }
                lassign [$iterm getAvgXY] found x y
                dict lappend buckets $key [list $x $y $iterm]
            }
            dict for {key loads} $buckets {
                set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
                for {set first 0} {$first < [llength $loads]} {incr first $limit} {
                    set name [$tie getName]_$created
                    set copy [odb::dbInst_create $block $master $name]
                    set copy_net [odb::dbNet_create $block ${name}_net]
                    [$copy findITerm $port_name] connect $copy_net
                    foreach load [lrange $loads $first [expr {$first + $limit - 1}]] {
                        set iterm [lindex $load 2]
                        $iterm disconnect
                        $iterm connect $copy_net
                    }
                    incr created
                }
            }
            if {![llength [$net getBTerms]]} {
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $net
                incr created -1
            }
        }
        utl::info FLW 10 "$cell_name: [expr {[llength $ties] + $created}] cells, at most $limit loads each"
    }
}
