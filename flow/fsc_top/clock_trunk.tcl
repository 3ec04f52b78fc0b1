# ============================================================================
# clock_trunk.tcl
# Clock trunk, SRAM branches and clock arrival reports
# ============================================================================

# ============================================================================
# Arrivals
# ============================================================================
# Rising-edge clock arrival at a pin in one scene, in ns: the earliest
# (side min) or latest (side max) of its propagated clock paths.
proc clock_arrival {pin scene side} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) } [$path tag] -> path_scene]} continue
        if {$path_scene ne $scene || ![string match "*(clock prop)*" [$path tag]]} continue
        lappend found [$path arrival]
    }
    $paths finish
    if {![llength $found]} {
        return ""
    }
    return [sta::time_sta_ui [tcl::mathfunc::$side {*}$found]]
}

proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Clock pins of the top's own flops clocked by one clock
proc flop_clock_pins {clock_name} {
    set pins {}
    foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins -edge_triggered] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} continue
        lappend pins $pin
    }
    return $pins
}

# Arrival statistics over pins in one scene: count, mean of each pin's early
# and late arrival, earliest early, latest late, and spread of late arrivals.
proc arrival_statistics {pins scene} {
    sta::worst_slack_cmd max
    set middles {}
    set earlies {}
    set lates {}
    foreach pin $pins {
        set early [clock_arrival $pin $scene min]
        set late  [clock_arrival $pin $scene max]
        if {$early eq "" || $late eq ""} continue
        lappend earlies $early
        lappend lates $late
        lappend middles [expr {($early + $late) / 2.0}]
    }
    if {![llength $middles]} {
        utl::error FLW 130 "no clock arrival in scene $scene"
    }
    set latest [tcl::mathfunc::max {*}$lates]
    return [dict create \
        count [llength $middles] \
        mean  [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}] \
        first [tcl::mathfunc::min {*}$earlies] \
        last  $latest \
        skew  [expr {$latest - [tcl::mathfunc::min {*}$lates]}]]
}

# The partition's own clock insertion in one corner: the mean of the rise
# and fall max_clock_tree_path values on core_clk in its timing view.
proc partition_latency {corner} {
    set file [open $::env(PARTITION_[string toupper $corner]_LIB)]
    set text [read $file]
    close $file
    if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\("([0-9.]+)"\);} \
            $text -> rise fall]} {
        utl::error FLW 131 "no max_clock_tree_path on core_clk in the partition's $corner view"
    }
    return [expr {($rise + $fall) / 2.0}]
}

# ============================================================================
# Buffers
# ============================================================================
# A clock buffer at x y (um), driving a new net. Detailed placement
# legalizes it later.
proc place_clock_buffer {name master_name x y input_net} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    set dbu [$block getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $net
}

# A chain of buffers along a Manhattan path of points (um), one every
# spacing um at most, the last one at the path's end. Returns the nets, the
# last one first.
proc trunk_run {prefix master_name points spacing input_net} {
    set length 0.0
    set legs {}
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        lassign $from x0 y0
        lassign $to x1 y1
        set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        lappend legs [list $x0 $y0 $x1 $y1 $leg]
        set length [expr {$length + $leg}]
    }
    set count [expr {max(1, int(ceil($length / $spacing - 1e-6)))}]
    set net $input_net
    set nets {}
    for {set index 1} {$index <= $count} {incr index} {
        set distance [expr {$length * $index / $count}]
        foreach leg $legs {
            lassign $leg x0 y0 x1 y1 leg_length
            if {$distance <= $leg_length + 1e-6 || $leg eq [lindex $legs end]} {
                set fraction [expr {$leg_length > 0 ? min(1.0, $distance / $leg_length) : 1.0}]
                set x [expr {$x0 + ($x1 - $x0) * $fraction}]
                set y [expr {$y0 + ($y1 - $y0) * $fraction}]
                break
            }
            set distance [expr {$distance - $leg_length}]
        }
        set net [place_clock_buffer ${prefix}_$index $master_name $x $y $net]
        lappend nets $net
    }
    return [lreverse $nets]
}

# One more buffer ahead of a branch: it takes over the branch's input net
# and drives the branch's first buffer, whose place it shares.
proc delay_branch {name master_name first_buffer} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set input [$first_buffer findITerm A]
    set net [$input getNet]
    lassign [$first_buffer getLocation] x y
    $input disconnect
    set new_net [place_clock_buffer $name $master_name [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}] $net]
    $input connect $new_net
    return [$block findInst $name]
}

proc iterm_center {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] found x y
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# ============================================================================
# Branch balance
# ============================================================================
# Flop clock pins reached from a net through buffers only, so a clock gate's
# own branch stops at the next gate.
proc branch_flops {net} {
    set pins {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            set pin [sta_pin $iterm]
            if {[get_property $pin is_register_clock]} {
                lappend pins $pin
                continue
            }
            set output [$inst getFirstOutput]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && $output ne "NULL"
                    && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
    return $pins
}

# Splits entries {x y item} in half across their longer side until each
# group holds at most limit. Returns the groups.
proc bisect_sinks {entries limit} {
    if {[llength $entries] <= $limit} {
        return [list $entries]
    }
    set xs [lmap entry $entries {lindex $entry 0}]
    set ys [lmap entry $entries {lindex $entry 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $entries]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [bisect_sinks [lrange $sorted $half end] $limit]]
}

proc group_center {group} {
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $group {
        set sum_x [expr {$sum_x + [lindex $entry 0]}]
        set sum_y [expr {$sum_y + [lindex $entry 1]}]
    }
    return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

# A gated net's tree: its loads in groups of at most limit, each behind a
# leaf buffer at the group's middle. More than one group takes a root
# buffer at the gate, and more than limit groups a level between. Returns
# the number of buffers.
proc build_gated_tree {net limit root_master leaf_master prefix} {
    set entries {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [iterm_center $iterm] x y
        lappend entries [list $x $y $iterm]
        $iterm disconnect
    }
    set groups [bisect_sinks $entries $limit]
    set driver_net $net
    set count 0
    if {[llength $groups] > 1} {
        lassign [iterm_center [$net getFirstOutput]] x y
        set driver_net [place_clock_buffer ${prefix}_root $root_master $x $y $net]
        incr count
    }
    set leaf_entries {}
    foreach group $groups {
        lappend leaf_entries [concat [group_center $group] [list $group]]
    }
    set branches [list [list $driver_net $leaf_entries]]
    if {[llength $groups] > $limit} {
        set branches {}
        foreach part [bisect_sinks $leaf_entries $limit] {
            lassign [group_center $part] x y
            set middle_net [place_clock_buffer ${prefix}_middle_$count $root_master $x $y $driver_net]
            incr count
            lappend branches [list $middle_net $part]
        }
    }
    foreach branch $branches {
        lassign $branch branch_net part
        foreach leaf $part {
            lassign $leaf x y group
            set leaf_net [place_clock_buffer ${prefix}_leaf_$count $leaf_master $x $y $branch_net]
            incr count
            foreach entry $group {
                [lindex $entry 2] connect $leaf_net
            }
        }
    }
    return $count
}

# Mean late arrival in the slow scene over pins
proc late_mean {pins} {
    sta::worst_slack_cmd max
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [clock_arrival $pin slow max]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Replaces the chain of count buffers ahead of one input pin, placed at the
# pin's cell. Buffers are named prefix_1 .. prefix_count from the driver.
proc set_input_chain {iterm master_name count prefix} {
    set block [ord::get_db_block]
    set net [$iterm getNet]
    set first [$block findInst ${prefix}_1]
    if {$first ne "NULL"} {
        set net [[$first findITerm A] getNet]
        for {set index 1} {[set inst [$block findInst ${prefix}_$index]] ne "NULL"} {incr index} {
            set output [[$inst findITerm X] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        }
    }
    $iterm disconnect
    lassign [iterm_center $iterm] x y
    for {set index 1} {$index <= $count} {incr index} {
        set net [place_clock_buffer ${prefix}_$index $master_name $x $y $net]
    }
    $iterm connect $net
}

# Every clock gate's branch is brought to target by a chain ahead of the
# gate's clock pin. The first pass sizes the chains from first_delay and
# stays short; later passes use the delay per buffer that the last pass
# measured. Returns the number of buffers.
proc balance_gates {gates master_name target first_delay} {
    lassign [split $::env(CLOCK_GATE_PINS) :] gate_pin clock_pin gated_pin
    set per_buffer $first_delay
    foreach gate $gates {
        set name [$gate getName]
        dict set branches $name [branch_flops [[$gate findITerm $gated_pin] getNet]]
        dict set counts   $name 0
        dict set means    $name [late_mean [dict get $branches $name]]
    }
    foreach pass {1 2 3} {
        set steps [dict create]
        foreach gate $gates {
            set name  [$gate getName]
            set count [dict get $counts $name]
            set miss  [expr {($target - [dict get $means $name]) / $per_buffer}]
            set step  [expr {$pass == 1 ? int(floor($miss)) : int(round($miss))}]
            if {$step == 0 || $count + $step < 0} continue
            dict set steps  $name $step
            dict set counts $name [expr {$count + $step}]
            set_input_chain [$gate findITerm $clock_pin] $master_name [dict get $counts $name] \
                clock_gate_delay_$name
        }
        if {![dict size $steps]} break

        estimate_parasitics -placement
        set moved 0.0
        dict for {name step} $steps {
            set old [dict get $means $name]
            dict set means $name [late_mean [dict get $branches $name]]
            set moved [expr {$moved + [dict get $means $name] - $old}]
        }
        set per_buffer [expr {max(0.02, $moved / [tcl::mathop::+ {*}[dict values $steps]])}]
        utl::info FLW 148 [format "gate balance %d: %d chains changed, %d buffers, %.3f ns a buffer" \
            $pass [dict size $steps] [tcl::mathop::+ {*}[dict values $counts]] $per_buffer]
    }
    return [tcl::mathop::+ {*}[dict values $counts]]
}

# ============================================================================
# Leaf balance
# ============================================================================
# Every leaf net that drives nothing but flop clock pins, and whose latest
# flop in the slow scene lies at least one step before target, gets as many
# buffers in series as whole steps fit between them. Returns the number of
# buffers added.
proc balance_leaves {clock_name master_name target step prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set dbu [$block getDbUnitsPerMicron]
    sta::worst_slack_cmd max

    set latest [dict create]
    set leaf_nets [dict create]
    foreach pin [flop_clock_pins $clock_name] {
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        set arrival [clock_arrival $pin slow max]
        if {$arrival eq ""} continue
        set key [$net getName]
        dict set leaf_nets $key $net
        if {![dict exists $latest $key] || $arrival > [dict get $latest $key]} {
            dict set latest $key $arrival
        }
    }

    set added 0
    dict for {name arrival} $latest {
        set count [expr {int(floor(($target - $arrival) / $step))}]
        if {$count < 1} continue
        set net [dict get $leaf_nets $name]
        set loads {}
        set flops_only 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {![get_property [sta_pin $iterm] is_register_clock] && ![dummy_load $iterm]} {
                set flops_only 0
            }
            lappend loads $iterm
        }
        if {!$flops_only || ![llength $loads]} continue

        # Buffers at the middle of the loads
        set sum_x 0
        set sum_y 0
        foreach iterm $loads {
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $loads]}]
        set y [expr {$sum_y / [llength $loads]}]
        foreach iterm $loads {
            $iterm disconnect
        }
        set driver_net $net
        for {set index 0} {$index < $count} {incr index} {
            set label ${prefix}_${added}
            set inst [odb::dbInst_create $block $master $label]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            [$inst findITerm A] connect $driver_net
            set driver_net [odb::dbNet_create $block ${label}_clock]
            $driver_net setSigType CLOCK
            [$inst findITerm X] connect $driver_net
            incr added
        }
        foreach iterm $loads {
            $iterm connect $driver_net
        }
    }
    return $added
}

# Flops that the tree builder hung singly on a net between buffers arrive a
# buffer early. Each flop whose late arrival in the slow scene lies at least
# one step before target gets a chain of as many whole steps ahead of its
# clock pin. Returns the number of buffers.
proc balance_pins {clock_name master_name target step} {
    sta::worst_slack_cmd max
    set early {}
    foreach pin [flop_clock_pins $clock_name] {
        set count [expr {int(floor(($target - [clock_arrival $pin slow max]) / $step))}]
        if {$count >= 1} {
            lappend early [list [sta::sta_to_db_pin $pin] $count]
        }
    }
    set added 0
    foreach entry $early {
        lassign $entry iterm count
        set_input_chain $iterm $master_name $count clock_pin_delay_$added
        incr added $count
    }
    return $added
}

# The tree builder's dummy loads: a cell whose output drives nothing
proc dummy_load {iterm} {
    foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

# Clock nets with more loads than the Liberty fanout limit (the tree
# builder's roots behind clock gates can take 16) are split: the driver
# keeps one buffer per group of at most limit loads, and each buffer, of
# the driver's own cell, drives its group. Returns the number of buffers.
proc split_clock_fanout {limit} {
    set block [ord::get_db_block]
    set added 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] <= $limit} continue
        set master [[$driver getInst] getMaster]
        set ordered {}
        foreach iterm $loads {
            lassign [$iterm getAvgXY] found x y
            lappend ordered [list $x $y $iterm]
        }
        set ordered [lsort -integer -index 0 $ordered]
        set groups [expr {int(ceil([llength $loads] / double($limit)))}]
        set size [expr {int(ceil([llength $loads] / double($groups)))}]
        for {set first 0} {$first < [llength $ordered]} {incr first $size} {
            set group [lrange $ordered $first [expr {$first + $size - 1}]]
            set sum_x 0
            set sum_y 0
            foreach entry $group {
                incr sum_x [lindex $entry 0]
                incr sum_y [lindex $entry 1]
            }
            set name clock_split_$added
            set inst [odb::dbInst_create $block $master $name]
            $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $inst setPlacementStatus PLACED
            set group_net [odb::dbNet_create $block ${name}_clock]
            $group_net setSigType CLOCK
            foreach entry $group {
                [lindex $entry 2] disconnect
                [lindex $entry 2] connect $group_net
            }
            [$inst findITerm A] connect $net
            [$inst findITerm X] connect $group_net
            incr added
        }
    }
    return $added
}

# ============================================================================
# Clock nets across the SRAM column
# ============================================================================
# The SRAMs block Metal1 to Metal4, and the placement estimate draws a
# clock wire straight over them. On run 24 two level-6 nets of the free
# tree ran from the channel above u_acc2 to twelve leaf buffers between
# u_acc0 and u_acc1, 580 um away. The router took them round the column's
# west end on Metal4 and Metal5 (1,780 and 2,000 um), and their flops
# arrived up to 0.35 ns later than estimated.
proc sram_boxes {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set boxes {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [$master getName] eq "fsc_antenna"} continue
        set box [$inst getBBox]
        lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
            {expr {$value / double($dbu)}}]
    }
    return $boxes
}

# 1 where every upright path between two points (um) crosses an SRAM
proc column_blocks {boxes x0 y0 x1 y1} {
    set low  [expr {min($y0, $y1)}]
    set high [expr {max($y0, $y1)}]
    set spans {}
    foreach box $boxes {
        lassign $box left bottom right top
        if {$top <= $low || $bottom >= $high} continue
        lappend spans [list $left $right]
    }
    set reach [expr {min($x0, $x1)}]
    set covered 0
    foreach span [lsort -real -index 0 $spans] {
        lassign $span left right
        if {$left > $reach} break
        if {$right > $reach} {
            set reach $right
            set covered 1
        }
    }
    return [expr {$covered && $reach >= max($x0, $x1)}]
}

# West end of the SRAMs between two heights (um)
proc column_west {boxes y0 y1} {
    set west 1e9
    foreach box $boxes {
        lassign $box left bottom right top
        if {$top <= min($y0, $y1) || $bottom >= max($y0, $y1)} continue
        set west [expr {min($west, $left)}]
    }
    return $west
}

# Disconnects iterms and removes every cell named prefix_* with its output
# net: a feed chain round the column, or an SRAM clock branch.
proc remove_chain {prefix iterms} {
    set block [ord::get_db_block]
    foreach iterm $iterms {
        $iterm disconnect
    }
    foreach inst [$block getInsts] {
        if {![string match ${prefix}_* [$inst getName]]} continue
        set net [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}

# Path from a clock net's driver to a point (um) that passes the column at
# its west end. Returns the points and the length.
proc column_path {boxes net x y} {
    lassign [iterm_center [$net getFirstOutput]] source_x source_y
    set west [expr {[column_west $boxes $source_y $y] - 10.0}]
    if {$source_x > $west} {
        set points [list [list $source_x $source_y] [list $west $source_y] [list $west $y] [list $x $y]]
    } else {
        set points [list [list $source_x $source_y] [list $source_x $y] [list $x $y]]
    }
    set length 0.0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) \
            + abs([lindex $to 1] - [lindex $from 1])}]
    }
    return [list $points $length]
}

# Loads that a buffered clock net reaches only round the column are fed
# again, a group for each net and channel, by a chain of buffers along that
# path from a net higher up the same branch. Sources stay below stop_net,
# so that balancing at a branch's head still moves the group. The source
# and chain length that bring the group's mean late arrival closest to its
# estimate before the change are kept. Returns one line a group.
proc feed_round_column {master_name tolerance stop_net} {
    set block [ord::get_db_block]
    set boxes [sram_boxes]
    set groups [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
        lassign [iterm_center $driver] driver_x driver_y
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [iterm_center $iterm] x y
            if {![column_blocks $boxes $driver_x $driver_y $x $y]} continue
            set channel 0
            foreach box $boxes {
                if {[lindex $box 3] <= $y} {
                    incr channel
                }
            }
            dict lappend groups [list [$net getName] $channel] $iterm
        }
    }

    set lines {}
    set index 0
    dict for {key iterms} $groups {
        set net [$block findNet [lindex $key 0]]
        set pins [lmap iterm $iterms {sta_pin $iterm}]
        set target [late_mean $pins]
        lassign [group_center [lmap iterm $iterms {concat [iterm_center $iterm] [list $iterm]}]] group_x group_y

        # Sources up the branch, nearest first. A group that clocks only
        # gates may take stop_net too, since each gate's branch is balanced
        # at the gate.
        set flops 0
        foreach iterm $iterms {
            set inst [$iterm getInst]
            set output [$inst getFirstOutput]
            if {[get_property [sta_pin $iterm] is_register_clock]} {
                incr flops
            } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]] && $output ne "NULL"
                      && [$output getNet] ne "NULL"} {
                incr flops [llength [branch_flops [$output getNet]]]
            }
        }
        set sources {}
        set source $net
        while {$source ne "NULL"} {
            if {$source eq $stop_net} {
                if {$flops == 0} {
                    lappend sources $source
                }
                break
            }
            set driver [$source getFirstOutput]
            if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
            lappend sources $source
            set source [[[$driver getInst] findITerm A] getNet]
        }

        foreach iterm $iterms {
            $iterm disconnect
        }
        set prefix clock_column_$index
        set best {}
        foreach source $sources {
            set loads 0
            foreach load [$source getITerms] {
                if {[$load isInputSignal]} {
                    incr loads
                }
            }
            if {$loads >= $::env(CTS_CLUSTER_SIZE)} continue
            sta::worst_slack_cmd max
            set source_arrival [clock_arrival [sta_pin [$source getFirstOutput]] slow max]
            lassign [column_path $boxes $source $group_x $group_y] points length

            # A buffer every 300 um to start, every 500 um at the fewest
            set fewest [expr {max(1, int(ceil($length / 500.0)))}]
            set count  [expr {max(1, int(ceil($length / 300.0)))}]
            if {$target - $source_arrival < 0.1 * $fewest} continue
            for {set round 0} {$round < 6} {incr round} {
                set nets [trunk_run $prefix $master_name $points [expr {$length / $count}] $source]
                foreach iterm $iterms {
                    $iterm connect [lindex $nets 0]
                }
                estimate_parasitics -placement
                set arrival [late_mean $pins]
                remove_chain $prefix $iterms
                set miss [expr {$target - $arrival}]
                if {![llength $best] || abs($miss) < [lindex $best 0]} {
                    set best [list [expr {abs($miss)}] $source $count]
                }
                set per_buffer [expr {max(0.02, ($arrival - $source_arrival) / $count)}]
                set change [expr {int(round($miss / $per_buffer))}]
                if {abs($miss) <= $tolerance || $change == 0 || $count + $change < $fewest} break
                incr count $change
            }
            if {[llength $best] && [lindex $best 0] <= $tolerance} break
        }

        if {[llength $best]} {
            lassign [lrange $best 1 2] source count
            lassign [column_path $boxes $source $group_x $group_y] points length
        } else {
            set source $net
            lassign [column_path $boxes $source $group_x $group_y] points length
            set count [expr {max(1, int(ceil($length / 300.0)))}]
        }
        set nets [trunk_run $prefix $master_name $points [expr {$length / $count}] $source]
        foreach iterm $iterms {
            $iterm connect [lindex $nets 0]
        }
        estimate_parasitics -placement
        lappend lines [format "%s: %d loads of %s fed from %s by %d buffers over %.0f um, %.3f ns for %.3f ns" \
            $prefix [llength $iterms] [$net getName] [$source getName] $count $length [late_mean $pins] $target]
        incr index
    }
    return $lines
}

# ============================================================================
# SRAM branches
# ============================================================================
# Each SRAM's clock pins get a chain of buffers from the tap net, spread
# along the path from the tap to the pins. The chain starts with one buffer
# for every 300 um of that path; each later round adds as many buffers as
# the miss calls for at the last round's delay per buffer, until the SRAM's
# late arrival in the slow scene lies within tolerance of target.
proc build_sram_branches {tap_net tap_xy macro_pins master_name target tolerance} {
    set block [ord::get_db_block]
    set macros [dict create]
    foreach iterm $macro_pins {
        dict lappend macros [[$iterm getInst] getName] $iterm
    }
    sta::worst_slack_cmd max
    set tap_pin [sta_pin [$tap_net getFirstOutput]]
    set tap_arrival [clock_arrival $tap_pin slow max]

    set lines {}
    dict for {name pins} $macros {
        lassign $tap_xy tap_x tap_y
        lassign [iterm_center [lindex $pins 0]] pin_x pin_y

        # Along the rows in front of the pins' edge, clear of the halo
        set box [[[lindex $pins 0] getInst] getBBox]
        set middle [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
        set row_y [expr {$pin_y > $middle ? $pin_y + 12.0 : $pin_y - 12.0}]
        set points [list [list $tap_x $tap_y] [list $tap_x $row_y] [list $pin_x $row_y] [list $pin_x $pin_y]]
        set length [expr {abs($row_y - $tap_y) + abs($pin_x - $tap_x) + abs($pin_y - $row_y)}]
        set label [string map {. _ / _} [[[lindex $pins 0] getInst] getName]]
        set count [expr {max(1, int(ceil($length / 300.0)))}]
        for {set round 0} {$round < 6} {incr round} {
            set spacing [expr {max($length / $count, 1e-3)}]
            set nets [trunk_run sram_clock_${label} $master_name $points $spacing $tap_net]
            foreach iterm $pins {
                $iterm connect [lindex $nets 0]
            }
            estimate_parasitics -placement
            sta::worst_slack_cmd max
            set arrival [clock_arrival [sta_pin [lindex $pins 0]] slow max]
            if {$arrival eq ""} {
                utl::error FLW 132 "[get_full_name [sta_pin [lindex $pins 0]]] has no clock arrival"
            }
            set miss [expr {$target - $arrival}]
            set per_buffer [expr {max(0.02, ($arrival - $tap_arrival) / $count)}]
            set change [expr {int(round($miss / $per_buffer))}]
            if {abs($miss) <= $tolerance || $change == 0 || $count + $change < 1} break
            remove_chain sram_clock_$label $pins
            incr count $change
        }
        lappend lines [format "%s: %d buffers, slow late arrival %.3f ns, target %.3f ns" \
            $name $count $arrival $target]
    }
    return $lines
}

# ============================================================================
# Report
# ============================================================================
# Clock arrivals of the top's flops, the partitions' clock pins and the
# SRAMs' clock pins in each scene, with the partitions' own flops placed by
# their views' insertion (an estimate: the views give one figure).
proc write_clock_report {file_name partition_pins macro_pins} {
    set file [open $file_name w]
    foreach clock_name {core_clk host_clk} {
        puts $file "Top flops on $clock_name (ns)"
        puts $file [format "%-6s  %6s  %8s  %8s  %8s  %8s" scene flops earliest mean latest skew]
        foreach scene {slow fast} {
            set statistics [arrival_statistics [flop_clock_pins $clock_name] $scene]
            dict set means $clock_name $scene [dict get $statistics mean]
            dict set lasts $clock_name $scene [dict get $statistics last]
            dict set firsts $clock_name $scene [dict get $statistics first]
            puts $file [format "%-6s  %6d  %8.3f  %8.3f  %8.3f  %8.3f" $scene \
                [dict get $statistics count] [dict get $statistics first] \
                [dict get $statistics mean] [dict get $statistics last] [dict get $statistics skew]]
        }
        puts $file ""
    }

    puts $file "Partition clock pins: early and late arrival, the view's insertion, and the"
    puts $file "partition flops' estimated mean against the top flops' mean (ns)"
    foreach scene {slow fast} {
        set latency [partition_latency $scene]
        set partition_means {}
        foreach iterm $partition_pins {
            set pin [sta_pin $iterm]
            set early [clock_arrival $pin $scene min]
            set late  [clock_arrival $pin $scene max]
            set mean  [expr {($early + $late) / 2.0 + $latency}]
            lappend partition_means $mean
            puts $file [format "%-16s  %s  %6.3f  %6.3f  view %6.3f  flops %6.3f  offset %+6.3f" \
                [get_full_name $pin] $scene $early $late $latency $mean \
                [expr {$mean - [dict get $means core_clk $scene]}]]
        }
        dict set partition_spread $scene [expr {[tcl::mathfunc::max {*}$partition_means] \
            - [tcl::mathfunc::min {*}$partition_means]}]
    }
    puts $file ""

    puts $file "SRAM clock pins: early and late arrival, and lead on the top flops' mean (ns)"
    foreach iterm $macro_pins {
        set pin [sta_pin $iterm]
        set line [format "%-36s" [get_full_name $pin]]
        foreach scene {slow fast} {
            set early [clock_arrival $pin $scene min]
            set late  [clock_arrival $pin $scene max]
            append line [format "  %s %6.3f %6.3f lead %6.3f" $scene $early $late \
                [expr {[dict get $means core_clk $scene] - ($early + $late) / 2.0}]]
        }
        puts $file $line
    }
    close $file
}

# ============================================================================
# Flat skew
# ============================================================================
# The partition's clock profile: its flop count and its flops' first and
# last arrival behind its core_clk pin in the slow corner (ns)
proc read_partition_profile {} {
    set file_name [file join [file dirname $::env(PARTITION_LEF)] fsc_antenna_clock.txt]
    if {![file exists $file_name]} {
        utl::error FLW 186 "$file_name is missing: write the partition's views first"
    }
    set file [open $file_name]
    set text [read $file]
    close $file
    if {![regexp {flops (\d+) first (-?[0-9.]+) mean (-?[0-9.]+) last (-?[0-9.]+)} $text -> count first mean last]} {
        utl::error FLW 179 "no profile line in $file_name"
    }
    return [list $count $first $last]
}

# Skew over every core_clk flop of both levels and insertion delay in the
# slow scene, as the flat clock script takes them: each top flop midway
# between its early and late arrival, the partitions' flops at their pin's
# middle plus the profile's span, and insertion as the latest late arrival
# at a flop or SRAM. The stage stops where the skew exceeds limit.
# Early and late slow arrival at a clock pin
proc slow_arrivals {pin} {
    set early [clock_arrival $pin slow min]
    set late  [clock_arrival $pin slow max]
    if {$early eq "" || $late eq ""} {
        utl::error FLW 133 "no slow clock arrival at [get_full_name $pin]"
    }
    return [list $early $late]
}

proc report_flat_clock {file_name stage limit margin} {
    set block [ord::get_db_block]
    lassign [read_partition_profile] profile_count span_first span_last
    sta::worst_slack_cmd max

    set top_middles {}
    set insertion 0.0
    set insertion_pin ""
    foreach pin [flop_clock_pins core_clk] {
        lassign [slow_arrivals $pin] early late
        lappend top_middles [list [get_full_name $pin] [expr {($early + $late) / 2.0}]]
        if {$late > $insertion} {
            set insertion $late
            set insertion_pin [get_full_name $pin]
        }
    }
    if {![llength $top_middles]} {
        utl::error FLW 134 "no core_clk flop in the top"
    }
    set top_middles [lsort -real -index 1 $top_middles]

    set pin_middles {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq "fsc_antenna"} {
            lassign [slow_arrivals [get_pins [$inst getName]/core_clk]] early late
            lappend pin_middles [expr {($early + $late) / 2.0}]
            if {$late + $span_last > $insertion} {
                set insertion [expr {$late + $span_last}]
                set insertion_pin "[$inst getName] flops"
            }
        } elseif {[$master isBlock]} {
            foreach mterm {A_CLK B_CLK} {
                set pin [get_pins -quiet [$inst getName]/$mterm]
                if {$pin eq ""} continue
                set late [clock_arrival $pin slow max]
                if {$late ne "" && $late > $insertion} {
                    set insertion $late
                    set insertion_pin [get_full_name $pin]
                }
            }
        }
    }
    if {[llength $pin_middles] != 4} {
        utl::error FLW 180 "[llength $pin_middles] partition clock pins found, not 4"
    }

    set top_first [lindex $top_middles 0 1]
    set top_last  [lindex $top_middles end 1]
    set partition_first [expr {[tcl::mathfunc::min {*}$pin_middles] + $span_first}]
    set partition_last  [expr {[tcl::mathfunc::max {*}$pin_middles] + $span_last}]
    set skew [expr {max($top_last, $partition_last) - min($top_first, $partition_first)}]
    set bound [expr {$limit - $margin}]
    set verdict [expr {$skew <= $bound ? "PASS" : "FAIL"}]

    set file [open $file_name w]
    puts $file "Flat core_clk arrivals after $stage, slow scene (ns)"
    puts $file ""
    puts $file [format "%-12s  %6s  %8s  %8s" group flops earliest latest]
    puts $file [format "%-12s  %6d  %8.3f  %8.3f" top [llength $top_middles] $top_first $top_last]
    puts $file [format "%-12s  %6d  %8.3f  %8.3f" partitions [expr {4 * $profile_count}] \
        $partition_first $partition_last]
    puts $file ""
    puts $file [format "%-20s  %6.3f" "flat skew" $skew]
    puts $file [format "%-20s  %6.3f" "limit" $limit]
    puts $file [format "%-20s  %6.3f" "stage margin" $margin]
    puts $file [format "%-20s  %6.3f  %s" "stage bound" $bound $verdict]
    puts $file [format "%-20s  %6.3f  %s" "insertion delay" $insertion $insertion_pin]
    puts $file ""
    puts $file "Latest top flops"
    foreach entry [lreverse [lrange $top_middles end-4 end]] {
        puts $file [format "  %-48s  %6.3f" {*}$entry]
    }
    puts $file "Earliest top flops"
    foreach entry [lrange $top_middles 0 4] {
        puts $file [format "  %-48s  %6.3f" {*}$entry]
    }
    close $file

    utl::info FLW 135 [format "flat core_clk skew %.3f ns (top %.3f to %.3f, partitions %.3f to %.3f), bound %.3f ns, insertion %.3f ns: %s" \
        $skew $top_first $top_last $partition_first $partition_last $bound $insertion $verdict]
    if {$verdict ne "PASS"} {
        utl::error FLW 136 [format "flat core_clk skew %.3f ns over %.3f ns (%.2f limit less %.2f stage margin)" \
            $skew $bound $limit $margin]
    }
}
