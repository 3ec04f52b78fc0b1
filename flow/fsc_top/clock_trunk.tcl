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
            remove_sram_branch $label $pins
            incr count $change
        }
        lappend lines [format "%s: %d buffers, slow late arrival %.3f ns, target %.3f ns" \
            $name $count $arrival $target]
    }
    return $lines
}

proc remove_sram_branch {label pins} {
    set block [ord::get_db_block]
    foreach iterm $pins {
        $iterm disconnect
    }
    foreach inst [$block getInsts] {
        if {![string match sram_clock_${label}_* [$inst getName]]} continue
        set net [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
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
