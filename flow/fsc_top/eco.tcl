# ============================================================================
# eco.tcl
# Timing and electrical ECO on the routed top
# ============================================================================

# The drive-4 step after repair_design takes every new drive-1 or drive-2
# buffer for one of repair_design's, so the far clock sinks' buffer must
# be stronger.
if {[regexp {^sg13g2_buf_[12]$} $::env(CLOCK_SINK_BUFFER)]} {
    utl::error FLW 224 "CLOCK_SINK_BUFFER $::env(CLOCK_SINK_BUFFER) would be taken for a buffer of repair_design"
}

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
extract_corners_apart 6_3_eco_before $stage_input
report_stage_timing 6_3_eco_before

# ============================================================================
# State before the edits
# ============================================================================
set before_insts [dict create]
foreach inst [$block getInsts] {
    dict set before_insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# A net's pins with their cells' masters, places and orientations
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
            {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# A net's wire as the database encodes it
proc net_wire {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set data {}
    for {set index 0} {$index < [$wire count]} {incr index} {
        lappend data [$wire getOpcode $index] [$wire getData $index]
    }
    return $data
}

set before_nets  [dict create]
set before_wires [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before_nets  [$net getName] [net_pins $net]
        dict set before_wires [$net getName] [net_wire $net]
    }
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
# shared by the far sinks of the same net, at their centre. Antenna diodes
# are no sinks: on run 19 one such buffer drove only a diode, and its
# gated tree's root stood at a fanout of 9 in sign-off.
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
            if {[$master isBlock] || [is_diode [$iterm getInst]]
                || [regexp {_(buf|inv)_} [$master getName]]} continue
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

# After the antenna rounds the router counted no violation on run 20, but
# check_drc found four TopMetal1 spacing markers between three nets that
# the rounds had routed again, and so did sign-off. Nets in a marker lose
# their wires and are routed again until the check is clean.
proc marker_count {category} {
    set markers [[ord::get_db_block] findMarkerCategory $category]
    if {$markers eq "NULL"} {
        return 0
    }
    return [$markers getMarkerCount]
}

proc reroute_marked_nets {rounds} {
    set block [ord::get_db_block]
    set reports $::env(BUILD_DIR)/reports
    for {set round 1} {$round <= $rounds} {incr round} {
        set file $reports/6_3_eco_check_drc_$round.rpt
        drt::check_drc -output_file $file -marker_name eco_check_$round
        set markers [marker_count eco_check_$round]
        set names {}
        set channel [open $file]
        foreach line [split [read $channel] \n] {
            if {[regexp {^\s*srcs:} $line]} {
                foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
                    lappend names $name
                }
            }
        }
        close $channel
        set names [lsort -unique $names]
        utl::info FLW 190 "routing check $round: $markers markers on [llength $names] nets"
        if {$markers == 0} {
            return
        }
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                utl::error FLW 191 "net $name of a routing marker is not in the design"
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        detailed_route -output_drc $reports/6_3_eco_drc_check_$round.rpt -verbose 1
    }
    drt::check_drc -output_file $reports/6_3_eco_check_drc_last.rpt -marker_name eco_check_last
    set markers [marker_count eco_check_last]
    if {$markers > 0} {
        utl::error FLW 192 "$markers routing markers remain after $rounds rounds"
    }
}

# SRAMs and timing pins
proc sram_instances {} {
    set srams {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [$master getName] ne "fsc_antenna"} {
            lappend srams $inst
        }
    }
    return $srams
}

proc timing_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins $name]
    if {[llength $pin] != 1} {
        utl::error FLW 193 "no timing pin for $name"
    }
    return $pin
}

# SRAM inputs bind hardest on slew (0.595 ns at the slow corner). In run 10
# the four worst of 13 over it were driven by drive-1 repeaters that repair
# had placed 415 to 457 um away, and reached at up to 1.065 ns once routed.
# A trial of this step on run 10's routed database left one input over, at
# 0.654 ns: its drive-1 driver stood 13 um from the SRAM pin but also drove
# a buffer and two diodes 330 um away. Any driver of drive 1 or 2 of an
# SRAM input whose net reaches a load, the SRAM input or another, more than
# REACH um away becomes the drive-4 cell of its family. A family without a
# drive-4 cell (the scan flops) keeps its cell, and its loads more than
# REACH um away get a drive-4 buffer beside the driver: in run 23 a
# sg13g2_sdfrbpq_2 beside u_work1 drove B_DIN[11] and a scan input 228 um
# away, and sign-off read 0.856 ns of slew at the SRAM pin (at most 0.595).
# Diodes are no loads here, and each goes with the far load beside it. On
# run 39 a diode 20 um from A_DIN[2] of u_work0 stood more than 200 um
# from its drive-1 scan flop, took that buffer for itself and left the
# SRAM pin, 177 um away, on the flop at 0.723 ns; REACH is now 150 um.
proc strengthen_sram_drivers {reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set resized 0
    set buffered 0
    foreach inst [sram_instances] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set cell [$driver getInst]
            if {![regexp {^(sg13g2_\w+)_([12])$} [[$cell getMaster] getName] -> family drive]} continue
            lassign [$driver getAvgXY] found driver_x driver_y
            set far_loads {}
            set diodes {}
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                if {[is_diode [$load getInst]]} {
                    lappend diodes $load
                    continue
                }
                lassign [$load getAvgXY] found x y
                if {abs($x - $driver_x) + abs($y - $driver_y) > $reach * $dbu} {
                    lappend far_loads $load
                }
            }
            if {[llength $far_loads] == 0} continue

            # A diode goes with the far load that it stands beside.
            foreach diode $diodes {
                lassign [$diode getAvgXY] found diode_x diode_y
                foreach load $far_loads {
                    lassign [$load getAvgXY] found x y
                    if {abs($x - $diode_x) + abs($y - $diode_y) <= 50 * $dbu} {
                        lappend far_loads $diode
                        break
                    }
                }
            }
            if {[get_lib_cells -quiet */${family}_4] ne ""} {
                replace_cell [$cell getName] ${family}_4
                incr resized
                continue
            }
            set far_pins {}
            foreach load $far_loads {
                lappend far_pins [timing_pin $load]
            }
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $far_pins \
                -location [list [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}]] \
                -buffer_name sram_far_buffer_$buffered -net_name sram_far_net_$buffered
            incr buffered
        }
    }
    utl::info FLW 175 "$resized drivers of SRAM inputs with loads over $reach um away made drive 4, $buffered far load groups buffered"
}

# An SRAM output may drive at most 64 fF at the slow corner. On run 39
# A_DOUT[17] of u_work0 drove one flop 190 um away and the diode beside
# it, and sign-off read 64.76 fF; repair leaves nets that an SRAM drives
# as they are. Every SRAM output with a load, diodes aside, more than reach
# um from its pin gets a drive-4 buffer at the pin for all its loads.
proc buffer_sram_outputs {reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set buffered 0
    foreach inst [sram_instances] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            lassign [$iterm getAvgXY] found pin_x pin_y
            set far 0
            set loads {}
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                lappend loads [timing_pin $load]
                if {[is_diode [$load getInst]]} continue
                lassign [$load getAvgXY] found x y
                if {abs($x - $pin_x) + abs($y - $pin_y) > $reach * $dbu} {
                    set far 1
                }
            }
            if {!$far} continue
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
                -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
                -buffer_name sram_out_buffer_$buffered -net_name sram_out_net_$buffered
            incr buffered
        }
    }
    utl::info FLW 226 "$buffered SRAM outputs with loads over $reach um away buffered at the pin"
}

# Antenna diodes on clock nets are no sinks, and sign-off counts no fanout
# to them.
proc is_diode {inst} {
    return [expr {[[$inst getMaster] getName] eq $::env(DIODE_CELL)}]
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

# Clock slew repair only: the tree stage balances the clock.
isolate_far_clock_sinks $::env(CLOCK_SINK_REACH)

# Repair counts antenna diodes as fanout loads, and on the first run of
# this stage it split 52 nets over the limit of 8 (16 pins at most) into
# chains of drive-1 buffers; three of them, 1.07 ns in all, lay on the
# worst path after the edits. Sign-off does not count the diodes (worst
# fanout 7 on run 8), so they are taken off their nets for the repair
# (detach_diodes, attach_diodes).
#
# The nets that repair_design makes have no parasitics in this session
# (EST-0027: the extraction covers the routed nets only), so it sizes each
# new buffer for its pins alone. On run 34 it put a drive-1 buffer 72 um
# from its driver, whose routed net then carried 170 fF at 1.07 ns of slew,
# and the worst path through it lost 0.30 ns from the global route. Its new
# drive-1 and drive-2 buffers are made drive 4 before setup and hold repair
# (a don't-use setting comes too late: the resizer keeps the buffer list of
# its first command); the steps of repair_stage are otherwise the same.
# The only cells new since before_insts are the far clock sinks' buffers
# (CLOCK_SINK_BUFFER, drive 8, checked at the top) and those of
# repair_design.
set detached_diodes [detach_diodes]
repair_design -slew_margin 20 -cap_margin 20
set strengthened 0
foreach inst [$block getInsts] {
    if {[dict exists $before_insts [$inst getName]]} continue
    if {[regexp {^sg13g2_buf_[12]$} [[$inst getMaster] getName]]} {
        replace_cell [$inst getName] sg13g2_buf_4
        incr strengthened
    }
}
utl::info FLW 223 "$strengthened new buffers of repair_design made drive 4"
repair_setup_hold 0.0 0.05 -sequence "unbuffer,sizeup,swap,buffer" -max_buffer_percent 5
attach_diodes $detached_diodes

# Setup is then sized, with no new cells, to eco_setup_target (0.8 ns,
# route_common.tcl) to spare, which the new route takes back in part. At 0.1 ns the ECO of run 16 left setup at
# +0.41 ns before its route and -0.18 ns after it, on the select_fit fanout
# into the butterfly's data_sum, whose drive-1 buffer and inverter took
# 1.4 ns on 117 and 70 fF.
repair_timing -setup -setup_margin $::eco_setup_target -sequence "sizeup,swap"

# SRAM inputs' distant weak drivers and outputs' far loads, then the
# hardened blocks' diodes (place_block_diodes, route_common.tcl) for what
# the edits changed, such as a hold buffer on a block output or a diode
# that repair left behind a new buffer, with the routing stage's reach. On
# run 19 two hold buffers on partition outputs broke the Metal2 ratio in
# sign-off (211 and 217, at most 200), with the nearest diode 19 um away.
strengthen_sram_drivers 150
buffer_sram_outputs 150
lassign [place_block_diodes eco_block_diode 50 10] input_diodes gate_diodes
utl::info FLW 189 "$input_diodes diodes added at hardened block inputs, $gate_diodes at gates on block pins' nets"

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

set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $before_insts $name]} {
        incr added
    } elseif {[lindex [dict get $before_insts $name] 0] ne [lindex $now 0]} {
        incr resized
    } elseif {[dict get $before_insts $name] ne $now} {
        incr moved
    }
}
utl::info FLW 171 "edits: $added cells new, $resized resized, $moved moved"

# ============================================================================
# Route again
# ============================================================================
# Only the nets that the edits touched lose their wires: new nets, and nets
# with a pin connected, disconnected, resized, moved or flipped. They get
# guides of their own from the incremental global route. Every other net
# keeps the wires of the routing stage, except where the router finds a
# violation beside an edit.
#
# Nets with a non-default rule (the clock trunk's 20) lose their wires too.
# The router routes such a net again in part even where nothing changed,
# and on run 24's routed top it left 7 of them open, among them
# clock_channel_1_1_clock without its Metal5 run of 490 um, with no
# violation counted.
set routed 0
set signal_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    incr signal_nets
    set name [$net getName]
    if {[dict exists $before_nets $name] && [dict get $before_nets $name] eq [net_pins $net]
        && [$net getNonDefaultRule] eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr routed
}
utl::info FLW 170 "$routed of $signal_nets signal nets routed again"

file delete -force $reports/6_3_eco_congestion.rpt
global_route_checked eco 0 -end_incremental -congestion_report_file $reports/6_3_eco_congestion.rpt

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
reroute_marked_nets 3
check_antennas -report_file $reports/6_3_eco_antennas_rerouted.txt

set kept 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $before_wires $name] && [dict get $before_wires $name] eq [net_wire $net]} {
        incr kept
    }
}
utl::info FLW 194 "$kept of $signal_nets signal nets keep the routing stage's wires"
check_supplies
write_db $build_dir/6_3_eco.odb

# The result is judged on a fresh extraction in finish.tcl (extract.tcl).
