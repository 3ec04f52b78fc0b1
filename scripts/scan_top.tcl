# ============================================================================
# scan_top.tcl
# Scan chains of the top across its partitions
# ============================================================================

# ============================================================================
# Domains and order
# ============================================================================
# Scan flops clocked by one clock, as database instances. A scan flop that
# no clock reaches, or that two clocks reach, stops the stage.
proc scan_flops_of_clock {clock_name} {
    set flops {}
    foreach register [all_registers -clock [get_clocks $clock_name] -edge_triggered] {
        set inst [sta::sta_to_db_inst $register]
        if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
        lappend flops $inst
    }
    return $flops
}

# Flops in a serpentine by columns of column_width (database units), west
# to east, up one column and down the next.
proc scan_serpentine {flops column_width} {
    set columns [dict create]
    foreach inst $flops {
        lassign [$inst getLocation] x y
        dict lappend columns [expr {$x / $column_width}] [list $y $inst]
    }
    set order {}
    set upward 1
    foreach column [lsort -integer [dict keys $columns]] {
        set members [lsort -integer -index 0 [dict get $columns $column]]
        if {!$upward} {
            set members [lreverse $members]
        }
        foreach member $members {
            lappend order [lindex $member 1]
        }
        set upward [expr {!$upward}]
    }
    return $order
}

# Lengths of the partition's chains from its stitching report
proc partition_chain_lengths {report} {
    if {![file exists $report]} {
        utl::error FLW 120 "partition chain report $report is missing"
    }
    set file [open $report]
    set lengths {}
    foreach line [split [read $file] \n] {
        if {[regexp {^(\d+)\s+(\d+)\s} $line -> chain length]} {
            lappend lengths $length
        }
    }
    close $file
    if {![llength $lengths]} {
        utl::error FLW 121 "no chain lengths in $report"
    }
    return $lengths
}

# ============================================================================
# Links
# ============================================================================
# A chain is a list of links. A link is {flop INST} or {partition INST k},
# with its scan input and output pins.
proc link_input {link} {
    if {[lindex $link 0] eq "flop"} {
        return [[lindex $link 1] findITerm SCD]
    }
    return [[lindex $link 1] findITerm "scan_in\[[lindex $link 2]\]"]
}

proc link_output {link} {
    if {[lindex $link 0] eq "flop"} {
        return [[lindex $link 1] findITerm Q]
    }
    return [[lindex $link 1] findITerm "scan_out\[[lindex $link 2]\]"]
}

proc link_name {link} {
    if {[lindex $link 0] eq "flop"} {
        return [[lindex $link 1] getName]
    }
    return "[[lindex $link 1] getName]/scan_in\[[lindex $link 2]\]"
}

proc link_net_name {link} {
    if {[lindex $link 0] eq "flop"} {
        return "[[lindex $link 1] getName]_scan"
    }
    return "[[lindex $link 1] getName]_scan_out_[lindex $link 2]"
}

# A flop that matches keep_inside (a synchronizer's first stage) may only
# feed another flop of the chain, never a partition or a port. Such a flop
# trades places with the flop before it.
proc keep_inside_chain {links keep_inside} {
    for {set index [expr {[llength $links] - 1}]} {$index >= 0} {incr index -1} {
        set link [lindex $links $index]
        if {[lindex $link 0] ne "flop"} continue
        set next [lindex $links [expr {$index + 1}]]
        if {$next ne "" && [lindex $next 0] eq "flop"} continue
        set kept 0
        foreach pattern $keep_inside {
            if {[string match $pattern [[lindex $link 1] getName]]} {
                set kept 1
            }
        }
        if {!$kept} continue
        set previous [lindex $links [expr {$index - 1}]]
        if {$index == 0 || [lindex $previous 0] ne "flop"} {
            utl::error FLW 122 "[link_name $link] would feed [link_name $next] directly"
        }
        set links [lreplace $links [expr {$index - 1}] $index $link $previous]
    }
    return $links
}

# ============================================================================
# SRAM input drivers
# ============================================================================
# A scan flop's Q is its scan output, so the next flop of its chain is one
# more load on the net. Where that net also drives an SRAM input, a distant
# neighbour puts the SRAM pin over its slew limit: in run 23 a drive-2 scan
# flop beside u_work1 fed B_DIN[11] and the next flop 228 um away, and
# sign-off read 0.856 ns against 0.595 ns. Such a flop is placed in its
# chain between two flops within reach of it, never at either end.
proc sram_input_drivers {} {
    set drivers [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [$master getName] eq "fsc_antenna"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal]} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [[$driver getInst] findITerm SCD] eq "NULL"} continue
            dict set drivers [$driver getInst] [$iterm getName]
        }
    }
    return $drivers
}

proc flop_distance {first second} {
    set a [$first getBBox]
    set b [$second getBBox]
    return [expr {abs(([$a xMin] + [$a xMax]) - ([$b xMin] + [$b xMax])) / 2
                  + abs(([$a yMin] + [$a yMax]) - ([$b yMin] + [$b yMax])) / 2}]
}

# Flops in chain order, with the SRAM input drivers seated near their
# neighbours. Drivers next to each other in the order and within reach of
# each other form a run, which moves as a whole. A run with a neighbour beyond reach (database units)
# moves, in either direction, into the gap between two other flops where
# the farther of its new neighbours is nearest, and once it stands there
# no later move parts it from them. A run whose flops see no other flop in
# reach still takes the nearest gap. Runs stay off the positions in ends,
# where a chain begins at its port or hands over to a partition or port;
# the last two flops of a chain count as its end, since keep_inside_chain
# may swap them.
proc seat_sram_drivers {flops drivers reach ends} {
    set count [llength $flops]
    set settled {}
    while 1 {
        set first ""
        for {set index 0} {$index < $count} {incr index} {
            set inst [lindex $flops $index]
            if {![dict exists $drivers $inst] || $inst in $settled} continue
            set last $index
            while {$last + 1 < $count && [dict exists $drivers [lindex $flops [expr {$last + 1}]]]
                   && [flop_distance [lindex $flops $last] [lindex $flops [expr {$last + 1}]]] <= $reach} {
                incr last
            }
            set run [lrange $flops $index $last]
            set inside 1
            for {set position $index} {$position <= $last} {incr position} {
                if {$position in $ends} {
                    set inside 0
                }
            }
            set here [expr {max([flop_distance [lindex $flops [expr {$index - 1}]] $inst],
                                [flop_distance [lindex $run end] [lindex $flops [expr {$last + 1}]]])}]
            if {$index == 0 || $last == $count - 1 || !$inside || $here > $reach} {
                set first $index
                break
            }
            lappend settled {*}$run
            set index $last
        }
        if {$first eq ""} break

        set others [lreplace $flops $first $last]
        set best ""
        for {set gap 1} {$gap < [llength $others]} {incr gap} {
            set before [lindex $others [expr {$gap - 1}]]
            set after [lindex $others $gap]
            if {[dict exists $drivers $before] || [dict exists $drivers $after]} continue
            set clear 1
            for {set position $gap} {$position < $gap + [llength $run]} {incr position} {
                if {$position in $ends} {
                    set clear 0
                }
            }
            if {!$clear} continue
            foreach order [list $run [lreverse $run]] {
                set distance [expr {max([flop_distance $before [lindex $order 0]],
                                        [flop_distance [lindex $order end] $after])}]
                if {$best eq "" || $distance < [lindex $best 1]} {
                    set best [list $gap $distance $order]
                }
            }
        }
        if {$best ne "" && ([lindex $best 1] < $here || !$inside || $first == 0 || $last == $count - 1)} {
            lassign $best gap distance run
            set flops [linsert $others $gap {*}$run]
        }
        lappend settled {*}$run
    }
    return $flops
}

# Longest hop from an SRAM input driver to either neighbour in the chains
# as connected; a driver at a chain's end counts as out of reach.
proc check_sram_driver_hops {chains drivers reach} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set longest 0
    set longest_name ""
    foreach entry $chains {
        set links [lindex $entry 2]
        for {set index 0} {$index < [llength $links]} {incr index} {
            set link [lindex $links $index]
            if {[lindex $link 0] ne "flop" || ![dict exists $drivers [lindex $link 1]]} continue
            set previous [lindex $links [expr {$index - 1}]]
            set next [lindex $links [expr {$index + 1}]]
            if {$index == 0 || [lindex $previous 0] ne "flop" || [lindex $next 0] ne "flop"} {
                utl::error FLW 230 "SRAM input driver [link_name $link] stands at an end of chain [lindex $entry 0]"
            }
            set inst [lindex $link 1]
            foreach neighbour [list [lindex $previous 1] [lindex $next 1]] {
                set distance [flop_distance $neighbour $inst]
                if {$distance > $longest} {
                    set longest $distance
                    set longest_name "[$inst getName] to [$neighbour getName]"
                }
            }
        }
    }
    set longest_um [expr {$longest / double($dbu)}]
    utl::info FLW 231 [format "%d SRAM input drivers, longest scan hop %.1f um (%s), limit %.1f um" \
        [dict size $drivers] $longest_um $longest_name [expr {$reach / double($dbu)}]]
    if {$longest > $reach} {
        utl::error FLW 232 [format "scan hop of %.1f um at an SRAM input driver (%s)" $longest_um $longest_name]
    }
}

# ============================================================================
# Ties
# ============================================================================
# Takes a pin off its net, and removes the net and its tie cell once the tie
# drives nothing else.
proc free_scan_pin {pin} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
        return
    }
    $pin disconnect
    free_tie_net $net
}

proc free_tie_net {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set others {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[string match *tie* [$master getName]]} continue
        lappend others $iterm
    }
    if {[llength $others]} {
        return
    }
    foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
}

# ============================================================================
# Stitching
# ============================================================================
# Core chains: the top's core_clk flops in a serpentine, cut into pieces,
# each followed by whole partition chains, so that the core chains differ in
# length by one flop at most. The host chain holds every host_clk flop.
proc stitch_top_chains {core_chains host_chain partition_report column_width sram_reach keep_inside report} {
    set block [ord::get_db_block]
    set width [expr {int(round($column_width * [$block getDbUnitsPerMicron]))}]
    set reach [expr {int(round($sram_reach * [$block getDbUnitsPerMicron]))}]
    set drivers [sram_input_drivers]

    # Partition chains in order: u_ant0 chain 0 first
    set lengths [partition_chain_lengths $partition_report]
    set segments {}
    foreach index {0 1 2 3} {
        set inst [$block findInst u_ant$index]
        if {$inst eq "NULL"} {
            utl::error FLW 123 "partition u_ant$index is missing"
        }
        for {set chain 0} {$chain < [llength $lengths]} {incr chain} {
            lappend segments [list [list partition $inst $chain] [lindex $lengths $chain]]
        }
    }

    # Flops by domain
    set core_flops [scan_flops_of_clock core_clk]
    set host_flops [scan_flops_of_clock host_clk]
    set all_flops {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] ne "NULL"} {
            lappend all_flops $inst
        }
    }
    foreach inst $core_flops {
        if {[lsearch -exact $host_flops $inst] >= 0} {
            utl::error FLW 124 "[$inst getName] is clocked by both core_clk and host_clk"
        }
    }
    set clocked [expr {[llength $core_flops] + [llength $host_flops]}]
    if {$clocked != [llength $all_flops]} {
        utl::error FLW 125 "[expr {[llength $all_flops] - $clocked}] scan flops have no clock"
    }

    # Partition chains shared out in order, the first chains taking one more
    set chain_count [llength $core_chains]
    set per_chain [expr {[llength $segments] / $chain_count}]
    set extra     [expr {[llength $segments] % $chain_count}]
    set first 0
    set total [llength $core_flops]
    set assigned {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set count [expr {$per_chain + ($chain < $extra ? 1 : 0)}]
        set group [lrange $segments $first [expr {$first + $count - 1}]]
        incr first $count
        lappend assigned $group
        foreach segment $group {
            incr total [lindex $segment 1]
        }
    }

    # Top flops per chain, so that every core chain has the same length
    set targets {}
    set counts {}
    set ends {}
    set taken 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set target [expr {($total * ($chain + 1)) / $chain_count - ($total * $chain) / $chain_count}]
        set partition_flops 0
        foreach segment [lindex $assigned $chain] {
            incr partition_flops [lindex $segment 1]
        }
        set count [expr {$target - $partition_flops}]
        if {$count < 1} {
            utl::error FLW 126 "core chain $chain has no room for top flops"
        }
        lappend targets $target
        lappend counts $count
        lappend ends $taken [expr {$taken + $count - 2}] [expr {$taken + $count - 1}]
        incr taken $count
    }
    set order [seat_sram_drivers [scan_serpentine $core_flops $width] $drivers $reach $ends]

    set chains {}
    set taken 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set target [lindex $targets $chain]
        set count [lindex $counts $chain]
        set links {}
        foreach inst [lrange $order $taken [expr {$taken + $count - 1}]] {
            lappend links [list flop $inst]
        }
        incr taken $count
        foreach segment [lindex $assigned $chain] {
            lappend links [lindex $segment 0]
        }
        lappend chains [list [lindex $core_chains $chain] core_clk $links $target]
    }

    set host_count [llength $host_flops]
    set host_ends [list 0 [expr {$host_count - 2}] [expr {$host_count - 1}]]
    set links {}
    foreach inst [seat_sram_drivers [scan_serpentine $host_flops $width] $drivers $reach $host_ends] {
        lappend links [list flop $inst]
    }
    lappend chains [list $host_chain host_clk $links [llength $links]]

    set ordered {}
    foreach entry $chains {
        lassign $entry port_index clock links length
        lappend ordered [list $port_index $clock [keep_inside_chain $links $keep_inside] $length]
    }
    set chains $ordered
    check_sram_driver_hops $chains $drivers $reach

    # Connect
    set file [open $report w]
    puts $file "# port  clock     length  links  first  last"
    set lines {}
    foreach entry $chains {
        lassign $entry port_index clock links length

        set in_port  [$block findBTerm "scan_in\[$port_index\]"]
        set out_port [$block findBTerm "scan_out\[$port_index\]"]
        if {$in_port eq "NULL" || $out_port eq "NULL"} {
            utl::error FLW 127 "scan port $port_index is missing"
        }
        set previous [$in_port getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$port_index\]"]
            $in_port connect $previous
        }
        foreach link $links {
            set input [link_input $link]
            free_scan_pin $input
            $input connect $previous
            set output [link_output $link]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block [link_net_name $link]]
                $output connect $previous
            }
        }

        # The RTL's tie on the scan output gives way to the chain's end
        set stale [$out_port getNet]
        if {$stale ne "NULL"} {
            $out_port disconnect
            free_tie_net $stale
        }
        $out_port connect $previous

        puts $file [format "%-4d  %-8s  %6d  %5d  %s  %s" $port_index $clock $length \
            [llength $links] [link_name [lindex $links 0]] [link_name [lindex $links end]]]
        lappend lines "$port_index:$length"
    }

    # Every partition scan input that no chain took would float
    foreach segment $segments {
        set pin [link_input [lindex $segment 0]]
        if {[$pin getNet] eq "NULL"} {
            utl::error FLW 128 "[link_name [lindex $segment 0]] is on no chain"
        }
    }

    # The whole order, one link a line
    foreach entry $chains {
        lassign $entry port_index clock links
        foreach link $links {
            puts $file "link $port_index [link_name $link]"
        }
    }
    close $file
    utl::info FLW 129 "scan chains stitched (port:length) [join $lines { }]"
}
