# ============================================================================
# cts.tcl
# Clock trunk, tree and post-tree repair of the top
# ============================================================================

set build_dir   $::env(BUILD_DIR)
set stage_input $build_dir/4_place.odb
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_trunk.tcl]
source [file join [file dirname [info script]] repair.tcl]

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $build_dir/reports
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Geometry
# ============================================================================
set core    [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

set partitions {}
foreach index {0 1 2 3} {
    lappend partitions [$block findInst u_ant$index]
}
set partition_x0 [expr {[[[lindex $partitions 0] getBBox] xMin] / double($dbu)}]

# The spine runs up the middle of the west channel. Each channel's middle
# line carries that partition's run east to its clock pin.
set spine_x [expr {($core_x0 + $partition_x0) / 2.0}]
set below   $core_y0
set channel_y {}
foreach inst $partitions {
    set box [$inst getBBox]
    lappend channel_y [expr {($below + [$box yMin] / double($dbu)) / 2.0}]
    set below [expr {[$box yMax] / double($dbu)}]
}

# ============================================================================
# Sinks of core_clk
# ============================================================================
# Every load of the port's net is a clock pin: flops, clock gates, SRAMs
# and the partitions' clock pins.
set clock_net [[$block findBTerm core_clk] getNet]
set partition_pins {}
set macro_pins     {}
set top_sinks      {}
foreach iterm [$clock_net getITerms] {
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] eq "fsc_antenna"} {
        lappend partition_pins $iterm
    } elseif {[$master isBlock]} {
        lappend macro_pins $iterm
    } elseif {[$master getName] eq $::env(CLOCK_GATE_CELL)
              || [get_property [sta_pin $iterm] is_register_clock]} {
        lappend top_sinks $iterm
    } else {
        utl::error FLW 140 "core_clk reaches [$inst getName]/[[$iterm getMTerm] getName], no clock pin"
    }
}
if {[llength $partition_pins] != 4} {
    utl::error FLW 141 "core_clk reaches [llength $partition_pins] partition clock pins, not 4"
}
foreach iterm [concat $partition_pins $macro_pins $top_sinks] {
    $iterm disconnect
}
utl::info FLW 142 "core_clk: [llength $top_sinks] top sinks, [llength $macro_pins] SRAM pins, 4 partitions"

# ============================================================================
# Trunk
# ============================================================================
# sg13g2_buf_16 at most trunk_spacing apart. The root stands at the foot of
# the spine, in the southwest corner, and drives two branches.
set trunk_cell    sg13g2_buf_16
set trunk_spacing 650.0
set y0 [lindex $channel_y 0]
set root_net [place_clock_buffer clock_root $trunk_cell $spine_x $y0 $clock_net]

# Partition branch: a binary tree up the spine, so that every partition's
# pin sits behind the same number of buffers and about the same wire. The
# middle buffer drives a buffer between each pair of channels, and that one
# both channels' runs.
set y_lower  [expr {([lindex $channel_y 0] + [lindex $channel_y 1]) / 2.0}]
set y_upper  [expr {([lindex $channel_y 2] + [lindex $channel_y 3]) / 2.0}]
set y_middle [expr {($y_lower + $y_upper) / 2.0}]
set middle_net [place_clock_buffer clock_spine_middle $trunk_cell $spine_x $y_middle $root_net]
set lower_net  [place_clock_buffer clock_spine_lower  $trunk_cell $spine_x $y_lower  $middle_net]
set upper_net  [place_clock_buffer clock_spine_upper  $trunk_cell $spine_x $y_upper  $middle_net]

set trunk_nets [list $root_net $middle_net $lower_net $upper_net]
foreach iterm $partition_pins {
    set pin_index [lsearch -exact $partitions [$iterm getInst]]
    set y [lindex $channel_y $pin_index]
    lassign [iterm_center $iterm] pin_x pin_y
    set feed [expr {$pin_index < 2 ? $lower_net : $upper_net}]
    set points [list [list $spine_x $y] [list $pin_x $y]]
    set nets [trunk_run clock_channel_$pin_index $trunk_cell $points [expr {($pin_x - $spine_x) / 2.0 + 1.0}] $feed]
    $iterm connect [lindex $nets 0]
    lappend trunk_nets {*}$nets
}

# Top branch: east along the channel under u_ant0, then north to the tap at
# the middle of the top's own clock sinks.
set sum_x 0.0
set sum_y 0.0
foreach iterm $top_sinks {
    lassign [iterm_center $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set tap_x [expr {$sum_x / [llength $top_sinks]}]
set tap_y [expr {$sum_y / [llength $top_sinks]}]
set points [list [list $spine_x $y0] [list $tap_x $y0] [list $tap_x $tap_y]]
set nets [trunk_run clock_top $trunk_cell $points $trunk_spacing $root_net]
set tap_net [lindex $nets 0]
lappend trunk_nets {*}$nets
foreach iterm $top_sinks {
    $iterm connect $tap_net
}
utl::info FLW 143 [format "tap at %.1f %.1f um, %d trunk buffers" $tap_x $tap_y [llength $trunk_nets]]

# ============================================================================
# Tree below the tap
# ============================================================================
# The tree builder works only on the tap's net, host_clk's net and the
# gated nets behind host_clk, so the trunk stays as built. The Liberty
# fanout limit of 8 binds the clock too, so leaf clusters hold 8 sinks at
# most.
detailed_placement
set clock_nets [list [$tap_net getName] [[[$block findBTerm host_clk] getNet] getName]]
set core_gated_nets {}
lassign [split $::env(CLOCK_GATE_PINS) :] gate_pin clock_pin gated_pin
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} continue
    set net [[$inst findITerm $gated_pin] getNet]
    if {$net eq "NULL"} continue
    if {[[$inst findITerm $clock_pin] getNet] eq $tap_net} {
        lappend core_gated_nets $net
    } else {
        lappend clock_nets [$net getName]
    }
}

# The tree below the tap spans about 1.1 x 1.6 mm. At the platform's 100 um
# between buffers a free flop sat 13 sg13g2_buf_16 below the tap; 250 um
# takes 8.
set buffer_distance 250
clock_tree_synthesis \
    -clk_nets                 $clock_nets \
    -root_buf                 $::env(CTS_ROOT_BUF) \
    -buf_list                 $::env(CTS_BUF_LIST) \
    -sink_clustering_enable \
    -sink_clustering_size     $::env(CTS_CLUSTER_SIZE) \
    -distance_between_buffers $buffer_distance \
    -apply_ndr                none \
    -balance_levels \
    -repair_clock_nets
set_propagated_clock [all_clocks]

# The tree builder gives a gated net an H-tree with leaves of four flops
# and a repeater every buffer distance, about one buffer for two or three
# flops, and wraps it in dummy loads. Behind the core clock's gates the
# flops are grouped by place instead: eight to a leaf buffer, with a root
# buffer at the gate.
set gated_buffers 0
foreach net $core_gated_nets {
    set gate [[$net getFirstOutput] getInst]
    incr gated_buffers [build_gated_tree $net $::env(CTS_CLUSTER_SIZE) sg13g2_buf_16 sg13g2_buf_8 \
        clock_gated_[$gate getName]]
}
utl::info FLW 167 "$gated_buffers buffers behind [llength $core_gated_nets] core clock gates"
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Branch balance
# ============================================================================
# Below the tap the tree builder gives the free flops one tree and each
# clock gate a tree of its own, which it does not balance against each
# other. The branch that arrives latest in the slow scene sets the target:
# the free tree gets trunk buffers at its root and every other gate a chain
# ahead of its clock pin, so each branch costs a few buffers rather than one
# chain a leaf. Leaf nets, and then single flops, still a step early get a
# buffer each.
set split [split_clock_fanout $::env(CTS_CLUSTER_SIZE)]
utl::info FLW 147 "$split buffers split clock nets over the fanout limit"
estimate_parasitics -placement

foreach line [feed_round_column sg13g2_buf_8 0.05 $tap_net] {
    utl::info FLW 168 $line
}
estimate_parasitics -placement

set core_flops [dict create]
foreach pin [flop_clock_pins core_clk] {
    dict set core_flops [get_full_name $pin] 1
}
set core_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} continue
    set flops [branch_flops [[$inst findITerm $gated_pin] getNet]]
    if {![llength $flops] || ![dict exists $core_flops [get_full_name [lindex $flops 0]]]} continue
    lappend core_gates $inst
    dict set gate_means [$inst getName] [late_mean $flops]
}

# The free tree's root is the buffer on the tap net with the most flops
# behind it.
set free_root ""
set free_flops {}
foreach iterm [$tap_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set flops [branch_flops [[[$iterm getInst] getFirstOutput] getNet]]
    if {[llength $flops] > [llength $free_flops]} {
        set free_root [$iterm getInst]
        set free_flops $flops
    }
}
if {$free_root eq ""} {
    utl::error FLW 164 "no free tree root on [$tap_net getName]"
}
set branch_target [tcl::mathfunc::max [late_mean $free_flops] {*}[dict values $gate_means]]
utl::info FLW 146 [format "branch target %.3f ns: free tree %.3f ns, %d gates %.3f to %.3f ns" \
    $branch_target [late_mean $free_flops] [llength $core_gates] \
    [tcl::mathfunc::min {*}[dict values $gate_means]] [tcl::mathfunc::max {*}[dict values $gate_means]]]

set free_head $free_root
for {set round 1} {$round <= 10} {incr round} {
    set free_mean [late_mean $free_flops]
    if {$round > 1} {
        set per_buffer [expr {max(0.02, $free_mean - $last_mean)}]
    } else {
        set per_buffer 0.12
    }
    if {$free_mean >= $branch_target - $per_buffer / 2.0} break
    set free_head [delay_branch clock_free_delay_$round $trunk_cell $free_head]
    set last_mean $free_mean
    estimate_parasitics -placement
}
utl::info FLW 165 [format "free tree %.3f ns after %d buffers" $free_mean [expr {$round - 1}]]

set gate_buffers [balance_gates $core_gates sg13g2_buf_4 $branch_target 0.12]
set leaf_buffers [balance_leaves core_clk sg13g2_buf_4 $branch_target 0.12 leaf_delay_1]
estimate_parasitics -placement
set pin_buffers [balance_pins core_clk sg13g2_buf_4 $branch_target 0.12]
estimate_parasitics -placement
utl::info FLW 166 "$gate_buffers buffers ahead of clock gates, $leaf_buffers on leaf nets, $pin_buffers at flops"

# ============================================================================
# SRAM branches
# ============================================================================
# The SRAMs' address and data hold times exceed a flop's clock-to-output
# (design review DR-11), so each SRAM is clocked sram_advance ahead of the
# top flops' mean arrival in the slow scene, through a chain of its own.
# The chains start from the trunk buffer before the tap, so that they add
# no load to the tap.
set sram_advance 0.7
set top_mean [dict get [arrival_statistics [flop_clock_pins core_clk] slow] mean]
set target   [expr {$top_mean - $sram_advance}]
set tap_buffer    [[$tap_net getFirstOutput] getInst]
set feed_net      [[$tap_buffer findITerm A] getNet]
lassign [[[$feed_net getFirstOutput] getInst] getLocation] feed_x feed_y
set branches [build_sram_branches $feed_net [list [expr {$feed_x / double($dbu)}] \
    [expr {$feed_y / double($dbu)}]] $macro_pins sg13g2_buf_8 $target 0.1]
foreach line $branches {
    utl::info FLW 145 $line
}

# ============================================================================
# Partitions against the top's flops
# ============================================================================
# A partition's flops sit its view's insertion behind its pin, so the pins
# are fed that much ahead of the top flops' mean. Whichever branch is early
# gets one more buffer at its head, until the partitions' flops lie within
# balance_tolerance of the top flops' mean in the slow scene.
set balance_tolerance 0.06
set partition_delay   [partition_latency slow]
set head(partition)   clock_spine_middle
set head(top)         clock_top_1
for {set round 1} {$round <= 12} {incr round} {
    set top_mean [dict get [arrival_statistics [flop_clock_pins core_clk] slow] mean]
    set pin_mean [dict get [arrival_statistics [lmap iterm $partition_pins {sta_pin $iterm}] slow] mean]
    set offset   [expr {$pin_mean + $partition_delay - $top_mean}]
    utl::info FLW 144 [format "balance %d: top flops %.3f, partition pins %.3f, partition flops %+.3f ns" \
        $round $top_mean $pin_mean $offset]
    if {abs($offset) <= $balance_tolerance} break
    set branch [expr {$offset < 0 ? "partition" : "top"}]
    set first  [$block findInst $head($branch)]
    set extra  [delay_branch clock_${branch}_delay_$round $trunk_cell $first]
    set head($branch) [$extra getName]
    lappend trunk_nets [[$extra findITerm X] getNet]
    estimate_parasitics -placement
}

# ============================================================================
# Trunk wires
# ============================================================================
# Trunk nets take twice the width and spacing on Metal4 and Metal5; on
# TopMetal1 the minimum width is already wide. Global routing keeps the
# nets between buffers on Metal4 to TopMetal1.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach layer_name {Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set layer [$tech findLayer $layer_name]
    set factor [expr {$layer_name in {Metal4 Metal5} ? 2.0 : 1.0}]
    lappend widths   $layer_name [expr {$factor * [$layer getWidth] / double($dbu)}]
    lappend spacings $layer_name [expr {$factor * [$layer getSpacing] / double($dbu)}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
detailed_placement
foreach inst [$block getInsts] {
    if {[regexp {^(clock|sram_clock|leaf_delay_\d+)_} [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# ============================================================================
# Timing repair with the built tree
# ============================================================================
# The SDC is read again once the tree is built, so that the port delays
# count from the flops' mean clock arrival.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement

repair_stage $::env(CTS_SETUP_MARGIN) 0.05

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
global_connect

# ============================================================================
# Reports
# ============================================================================
set summary $reports/5_cts_summary.txt
tee -file $summary          {report_worst_slack -max}
tee -file $summary -append  {report_tns -max}
tee -file $summary -append  {report_worst_slack -min}
tee -file $summary -append  {report_tns -min}
set electrical $reports/5_cts_electrical.txt
tee -file $electrical          {report_design_area}
tee -file $electrical -append  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $reports/5_cts_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $reports/5_cts_hold_paths.txt
report_cell_usage -file $reports/5_cts_cells.txt
write_clock_report $reports/5_cts_clock.txt $partition_pins $macro_pins
puts [read [open $reports/5_cts_clock.txt]]

# ============================================================================
# Flat skew
# ============================================================================
# 0.7 ns less the tree's stage margin of 0.25 ns (Specification, section 9)
report_flat_clock $reports/5_cts_flat_clock.txt "the clock tree" 0.7 0.25

# ============================================================================
# Checks and database
# ============================================================================
check_constraints
check_supplies
write_db $build_dir/5_cts.odb
