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
source [file join [file dirname [info script]] clock_trunk.tcl]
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

# The routing stage puts a diode beside every gate that a partition output
# drives, since the partition's abstract has no antenna values, but it does
# so before its own repair. A gate that repair or the edits put there later,
# such as a hold buffer, gets its own diode unless one already stands within
# reach um. On run 19 two hold buffers from the routing stage's repair, on
# snapshot read data, broke the Metal2 ratio in sign-off (211 and 217, at
# most 200), with the nearest diode 19 um away.
proc diode_partition_loads {reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set added 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fsc_antenna"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
            if {[$net getSigType] in {POWER GROUND}} continue
            set diodes {}
            set gates {}
            foreach load [$net getITerms] {
                if {$load eq $iterm || ![$load isInputSignal]} continue
                if {[[[$load getInst] getMaster] isBlock]} continue
                lassign [$load getAvgXY] found x y
                if {[is_diode [$load getInst]]} {
                    lappend diodes [list $x $y]
                } else {
                    lappend gates [list $x $y]
                }
            }
            foreach gate $gates {
                lassign $gate x y
                set covered 0
                foreach diode $diodes {
                    lassign $diode diode_x diode_y
                    if {abs($x - $diode_x) + abs($y - $diode_y) <= $reach * $dbu} {
                        set covered 1
                        break
                    }
                }
                if {$covered} continue
                place_diode $net $x $y eco_boundary_diode_$added
                lappend diodes [list $x $y]
                incr added
            }
        }
    }
    utl::info FLW 189 "$added partition boundary diodes beside gates that the edits added"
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
proc strengthen_sram_drivers {reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set resized 0
    set buffered 0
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
            lassign [$driver getAvgXY] found driver_x driver_y
            set far_loads {}
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                lassign [$load getAvgXY] found x y
                if {abs($x - $driver_x) + abs($y - $driver_y) > $reach * $dbu} {
                    lappend far_loads $load
                }
            }
            if {[llength $far_loads] == 0} continue
            if {[get_lib_cells -quiet */${family}_4] ne ""} {
                replace_cell [$cell getName] ${family}_4
                incr resized
                continue
            }
            set far_pins {}
            foreach load $far_loads {
                set name "[[$load getInst] getName]/[[$load getMTerm] getName]"
                set pin [get_pins $name]
                if {[llength $pin] != 1} {
                    utl::error FLW 193 "no timing pin for $name"
                }
                lappend far_pins $pin
            }
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $far_pins \
                -location [list [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}]] \
                -buffer_name sram_far_buffer_$buffered -net_name sram_far_net_$buffered
            incr buffered
        }
    }
    utl::info FLW 175 "$resized drivers of SRAM inputs with loads over $reach um away made drive 4, $buffered far load groups buffered"
}

# ============================================================================
# Clock balance on extracted parasitics
# ============================================================================
# The flat skew over every core_clk flop of both levels is limited to 0.7 ns
# (Requirements, Targets). Run 10 read 0.854 ns at slow: the
# earliest were nine partition flops 0.31 ns ahead of the partition's mean
# (2.136 ns), and the latest two top flops (2.990 ns) whose leaf buffer
# stood 180 um from its parent, a wire that the placement estimate
# had put at a fraction of its routed delay. The top's own flops spread from
# 2.317 ns, and the partitions' flops from 2.136 to 2.52 ns.
#
# Top flops later than the top's earliest by more than clock_late_spread
# ns move to an earlier leaf within CLOCK_SINK_REACH; the partition branch
# is delayed with trunk buffers against the partition's clock profile (its
# flops' arrivals behind the clock pin, from its routed database, written
# by flow/fsc_antenna/clock_profile.tcl).
set clock_late_spread  0.55
set clock_trunk_buffer sg13g2_buf_16
set partition_profile  [file join [file dirname $::env(PARTITION_LEF)] fsc_antenna_clock.txt]
if {![file exists $partition_profile]} {
    utl::error FLW 186 "$partition_profile is missing: write the partition's views first"
}
#
# Each flop's arrival is taken midway between its early and late value at
# the slow corner, as the flat check takes it.
proc clock_middle {pin} {
    set early [clock_arrival $pin slow min]
    set late  [clock_arrival $pin slow max]
    if {$early eq "" || $late eq ""} {
        utl::error FLW 176 "no slow clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

# The gate or port that a clock net descends from through buffers and
# inverters, with the inverters' parity: nets of equal origin carry the
# same clock.
proc clock_origin {net} {
    set inverted 0
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set bterms [$net getBTerms]
            if {[llength $bterms] == 1} {
                return "port:[[lindex $bterms 0] getName]/$inverted"
            }
            return "none:[$net getName]"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {_(buf|inv)_} $master kind]} {
            return "[$inst getName]/$inverted"
        }
        if {[string match *inv* $kind]} {
            set inverted [expr {1 - $inverted}]
        }
        set input NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input $iterm
            }
        }
        if {$input eq "NULL"} {
            return "none:[$net getName]"
        }
        set net [$input getNet]
    }
}

# Antenna diodes on clock nets are no sinks, and sign-off counts no fanout
# to them.
proc is_diode {inst} {
    return [string match *antenna* [[$inst getMaster] getName]]
}

# A net's loads as sign-off counts its fanout: input pins other than diodes
proc fanout_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Top flops later than the top's earliest by more than spread ns move to a
# leaf net of the same clock origin within reach um that has fewer than
# fanout loads and whose flops arrive at least margin ns ahead of the
# moved flop's limit. Returns the top flops' earliest and latest arrival,
# the moved flops counted at their new leaf's mean.
proc rehome_late_clock_sinks {spread reach fanout margin} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    sta::worst_slack_cmd max
    set arrival [dict create]
    foreach pin [flop_clock_pins core_clk] {
        dict set arrival [get_full_name $pin] [clock_middle $pin]
    }
    set first [tcl::mathfunc::min {*}[dict values $arrival]]
    set limit [expr {$first + $spread}]

    # Leaf nets: clock nets driven by a buffer or inverter that clock flops
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        if {![regexp {_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} continue
        set times {}
        set loads [fanout_loads $net]
        foreach iterm $loads {
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {[dict exists $arrival $name]} {
                lappend times [dict get $arrival $name]
            }
        }
        if {![llength $times]} continue
        lassign [$driver getAvgXY] found x y
        lappend leaves [list $net [clock_origin $net] [llength $loads] \
            [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $x $y]
    }

    set moved 0
    set kept {}
    set raised [dict create]
    set last $first
    foreach name [dict keys $arrival] {
        set time [dict get $arrival $name]
        if {$time <= $limit} {
            set last [expr {max($last, $time)}]
            continue
        }
        set iterm [sta::sta_to_db_pin [get_pins $name]]
        set net [$iterm getNet]
        set origin [clock_origin $net]
        lassign [$iterm getAvgXY] found x y
        set best {}
        set best_distance [expr {$reach * $dbu}]
        for {set index 0} {$index < [llength $leaves]} {incr index} {
            lassign [lindex $leaves $index] leaf leaf_origin loads mean leaf_x leaf_y
            if {$leaf eq $net || $leaf_origin ne $origin || $loads >= $fanout} continue
            if {$mean > $limit - $margin} continue
            set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            set near {}
            foreach entry $leaves {
                lassign $entry leaf leaf_origin loads mean leaf_x leaf_y
                if {$leaf eq $net || $leaf_origin ne $origin} continue
                lappend near [list [expr {(abs($x - $leaf_x) + abs($y - $leaf_y)) / double($dbu)}] \
                    [$leaf getName] $loads [format %.3f $mean]]
            }
            foreach entry [lrange [lsort -real -index 0 $near] 0 2] {
                utl::info FLW 185 "  $name: near leaf [lindex $entry 1], [format %.0f [lindex $entry 0]] um, [lindex $entry 2] loads, flops at [lindex $entry 3] ns"
            }
            # Only a buffer or inverter can take its input from another net:
            # a flop clocked straight from a clock gate stays.
            set leaf_buffer [[$net getFirstOutput] getInst]
            if {[dict exists $raised $leaf_buffer]} {
                set last [expr {max($last, $time - [dict get $raised $leaf_buffer])}]
                continue
            }
            set gain 0
            if {[regexp {_(buf|inv)_} [[$leaf_buffer getMaster] getName]]} {
                set gain [raise_leaf_buffer $leaf_buffer [expr {$time - $limit + $margin}] $reach $fanout]
            }
            if {$gain > 0} {
                dict set raised $leaf_buffer $gain
                set last [expr {max($last, $time - $gain)}]
                continue
            }
            lappend kept [format "%s %.3f" $name $time]
            set last [expr {max($last, $time)}]
            continue
        }
        lassign [lindex $leaves $best] leaf leaf_origin loads mean
        $iterm disconnect
        $iterm connect $leaf
        lset leaves $best 2 [expr {$loads + 1}]
        utl::info FLW 177 [format "%s at %.3f ns moved to %s (flops at %.3f ns, %.0f um away)" \
            $name $time [$leaf getName] $mean [expr {$best_distance / double($dbu)}]]
        set last [expr {max($last, $mean)}]
        incr moved
    }
    utl::info FLW 178 [format "top flops over %.3f ns: %d moved to earlier leaves, %d leaf buffers fed earlier, %d left: %s" \
        $limit $moved [dict size $raised] [llength $kept] [join $kept {, }]]
    return [list $first $last]
}

# A leaf buffer whose flops are late, with no earlier leaf in reach, takes
# its input from a clock net of the same origin whose driver lies within
# reach um and switches at least need ns before the buffer's input does
# (0.05 ns allowed for the new wire). Of those, the latest serves, so that
# the flops are not made the earliest instead: on run 10's routed top the
# nearest such net switched 0.71 ns ahead, and took the two flops from
# 2.97 to 2.17 ns, ahead of every other top flop. Returns the estimated
# gain (ns), or 0 where no net serves.
proc raise_leaf_buffer {buffer need reach fanout} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set input [$buffer findITerm A]
    set old_net [$input getNet]
    set origin [clock_origin $old_net]
    set input_time [clock_middle [sta_pin $input]]
    lassign [$input getAvgXY] found x y
    set best ""
    set best_distance 0
    set best_time -1e9
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || $net eq $old_net} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        if {![regexp {_buf_} [[[$driver getInst] getMaster] getName]]} continue
        lassign [$driver getAvgXY] found driver_x driver_y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance > $reach * $dbu} continue
        if {[llength [fanout_loads $net]] >= $fanout || [clock_origin $net] ne $origin} continue
        set time [clock_middle [sta_pin $driver]]
        if {$time + 0.05 > $input_time - $need || $time <= $best_time} continue
        set best $net
        set best_distance $distance
        set best_time $time
    }
    if {$best eq ""} {
        utl::info FLW 187 [format "%s: no clock net in %d um switches %.3f ns ahead of its input" \
            [$buffer getName] $reach $need]
        return 0
    }
    $input disconnect
    $input connect $best
    set gain [expr {$input_time - $best_time - 0.05}]
    utl::info FLW 188 [format "%s input moved from %s to %s (%.0f um away): input at %.3f ns, new driver at %.3f ns" \
        [$buffer getName] [$old_net getName] [$best getName] [expr {$best_distance / double($dbu)}] \
        $input_time $best_time]
    return $gain
}

# The partitions' flops lie at their clock pin's arrival plus the span
# that their own routed tree gives (the partition's clock profile). The
# partition branch is delayed, a trunk buffer at a time at its head, until
# the partitions' earliest flops come within tolerance of the top's
# earliest, so long as their latest stay ahead of the top's latest.
# Interface paths have room for it: on run 10 at slow, setup from the
# partitions' outputs was 1.94 ns and into their inputs 2.94 ns, and hold
# into their inputs 0.297 ns at fast.
proc read_partition_profile {file_name} {
    set file [open $file_name]
    set text [read $file]
    close $file
    if {![regexp {flops (\d+) first (-?[0-9.]+) mean (-?[0-9.]+) last (-?[0-9.]+)} $text -> count first mean last]} {
        utl::error FLW 179 "no profile line in $file_name"
    }
    return [list $first $last]
}

proc partition_pins_of {clock_port} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "fsc_antenna"} continue
        lappend pins [get_pins [$inst getName]/$clock_port]
    }
    if {[llength $pins] != 4} {
        utl::error FLW 180 "[llength $pins] partition clock pins found, not 4"
    }
    return $pins
}

# The deepest buffer that all partition pins descend from and no other sink
proc partition_branch_head {pins} {
    set chains {}
    foreach pin $pins {
        set chain {}
        set net [[sta::sta_to_db_pin $pin] getNet]
        while 1 {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            if {![regexp {_buf_} [[$inst getMaster] getName]]} break
            lappend chain $inst
            set net [[$inst findITerm A] getNet]
        }
        lappend chains $chain
    }
    set head ""
    foreach inst [lindex $chains 0] {
        set common 1
        foreach chain $chains {
            if {[lsearch -exact $chain $inst] < 0} {
                set common 0
            }
        }
        if {$common} {
            set head $inst
            break
        }
    }
    if {$head eq ""} {
        utl::error FLW 181 "no buffer common to the partition clock pins"
    }
    # Every sink below it must be a partition pin
    set nets [list [[$head findITerm X] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [fanout_loads $net] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq "fsc_antenna"} continue
            if {![regexp {_buf_} [[$inst getMaster] getName]]} {
                utl::error FLW 182 "[$head getName] also clocks [$inst getName]"
            }
            lappend nets [[$inst findITerm X] getNet]
        }
    }
    return $head
}

proc align_partition_clock {profile_file top_first top_last master_name tolerance} {
    lassign [read_partition_profile $profile_file] span_first span_last
    set pins [partition_pins_of core_clk]
    set head [partition_branch_head $pins]
    for {set round 1} {$round <= 6} {incr round} {
        sta::worst_slack_cmd max
        set middles [lmap pin $pins {clock_middle $pin}]
        set first [expr {[tcl::mathfunc::min {*}$middles] + $span_first}]
        set last  [expr {[tcl::mathfunc::max {*}$middles] + $span_last}]
        set skew  [expr {max($top_last, $last) - min($top_first, $first)}]
        utl::info FLW 183 [format "partition balance %d: top flops %.3f to %.3f, partition flops %.3f to %.3f, skew %.3f ns" \
            $round $top_first $top_last $first $last $skew]
        if {$first >= $top_first - $tolerance} break
        set step [expr {$top_first - $first}]
        if {$last + $step > $top_last} {
            utl::info FLW 184 "partition flops would pass the top's latest: no more delay"
            break
        }
        set head [delay_branch clock_partition_eco_$round $master_name $head]
    }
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
set top_span [rehome_late_clock_sinks $clock_late_spread $::env(CLOCK_SINK_REACH) \
    $::env(CTS_CLUSTER_SIZE) 0.1]
align_partition_clock $partition_profile {*}$top_span $clock_trunk_buffer 0.05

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
repair_stage 0.0 0.05

# Setup is then sized, with no new cells, to 0.8 ns to spare, which the
# new route takes back in part. At 0.1 ns the ECO of run 16 left setup at
# +0.41 ns before its route and -0.18 ns after it, on the select_fit fanout
# into the butterfly's data_sum, whose drive-1 buffer and inverter took
# 1.4 ns on 117 and 70 fF.
repair_timing -setup -setup_margin 0.8 -sequence "sizeup,swap"

# SRAM inputs' distant weak drivers, then diodes for new partition loads
strengthen_sram_drivers 200
diode_partition_loads 10

# The SDC's fanout limit and the flow's own limits again (config.mk)
set_max_fanout 8 [current_design]
set_max_transition $::env(FLOW_MAX_TRANSITION) [current_design]
set_max_capacitance $::env(FLOW_MAX_CAPACITANCE) [current_design]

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
global_route_checked eco 0 -end_incremental -congestion_report_file $reports/6_3_eco_congestion.rpt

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
reroute_marked_nets 3
check_antennas -report_file $reports/6_3_eco_antennas_rerouted.txt
check_supplies
write_db $build_dir/6_3_eco.odb

# The result is judged on a fresh extraction in finish.tcl (extract.tcl).
