# ============================================================================
# floorplan.tcl
# Die, partitions, SRAM column, pins and keep-outs of the top
# ============================================================================

set build_dir $::env(BUILD_DIR)

# Synthesis writes the partition's default TAPS onto each of its black-box
# instances, and OpenSTA's Verilog reader rejects instance parameters. The
# partition is never instantiated with an override, so the annotation goes.
set netlist [open $build_dir/1_synth.v]
set text [read $netlist]
close $netlist
regsub -all {(\mfsc_antenna)\s+#\((?:[^()]|\([^()]*\))*\)} $text {\1} text
set stage_input $build_dir/objects/1_synth_linkable.v
file mkdir [file dirname $stage_input]
set netlist [open $stage_input w]
puts -nonewline $netlist $text
close $netlist

source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Die and rows
# ============================================================================
# The core stands one row and ten sites inside the die, so that the pins on
# the die edge stay clear of the rows.
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area  {0 0 3440 1720} \
    -core_area {4.80 3.78 3435.20 1716.22}
source $::env(MAKE_TRACKS)

set row_height 3.78
set site_width 0.48
set core       [$block getCoreArea]
set core_x0    [expr {[$core xMin] / double($dbu)}]
set core_y0    [expr {[$core yMin] / double($dbu)}]
set core_x1    [expr {[$core xMax] / double($dbu)}]
set core_y1    [expr {[$core yMax] / double($dbu)}]

# ============================================================================
# Partitions
# ============================================================================
# Four strips along the west side, u_ant0 to the south. Origins lie on the
# row and site grids, so the partitions' tracks continue the top's. That
# makes every channel 37.8 um (ten rows), inside the specification's 40 um.
set partition_x       39.84
set partition_y       37.80
set partition_channel 37.80

set partitions {}
foreach index {0 1 2 3} {
    set inst [$block findInst u_ant$index]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "fsc_antenna"} {
        utl::error FLW 104 "u_ant$index is not an instance of fsc_antenna"
    }
    lappend partitions $inst

    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set y      [expr {$partition_y + $index * ($height + $partition_channel)}]
    place_macro -macro_name u_ant$index -location [list $partition_x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fsc_antenna" && [lsearch $partitions $inst] < 0} {
        utl::error FLW 105 "unexpected partition instance [$inst getName]"
    }
}

set partition_width [expr {[[[lindex $partitions 0] getMaster] getWidth] / double($dbu)}]
set partition_east  [expr {$partition_x + $partition_width}]

# ============================================================================
# SRAM column
# ============================================================================
# The six two-port SRAMs stand in pairs against the east edge of the core.
# The lower SRAM of a pair is mirrored (MX), so both face the channel
# between them, which holds the pair's registers, tie and hold cells. The
# channel is 120 um, and 170 um for the work banks: at 120 um their mouth
# overflowed the global route by about 170 tracks, mostly on Metal5. The
# work banks pair up, the accumulators pair by antenna, and u_ref sits over
# the work banks, mirrored so that its pins face the north region.
# Each macro's lower edge is rounded up to the row grid.
#
#                   instance   master                            orient  space below
set sram_column {
                    u_acc0     RM_IHPSG13_2P_256x32_c2_bm_bist   MX        0.0
                    u_acc1     RM_IHPSG13_2P_256x32_c2_bm_bist   R0      120.0
                    u_acc2     RM_IHPSG13_2P_256x32_c2_bm_bist   MX       20.0
                    u_acc3     RM_IHPSG13_2P_256x32_c2_bm_bist   R0      120.0
                    u_work0    RM_IHPSG13_2P_256x32_c2_bm_bist   MX       20.0
                    u_work1    RM_IHPSG13_2P_256x32_c2_bm_bist   R0      170.0
                    u_ref      RM_IHPSG13_1P_256x32_c2_bm_bist   MX       20.0
}

set top_edge $partition_y
foreach {name master_name orient space} $sram_column {
    set found {}
    foreach inst [$block getInsts] {
        if {[regexp "(^|\[./\])$name\[./\]u_macro\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 106 "expected one SRAM of wrapper $name, found [llength $found]"
    }
    set inst   [lindex $found 0]
    set master [$inst getMaster]
    if {[$master getName] ne $master_name} {
        utl::error FLW 107 "$name holds [$master getName], expected $master_name"
    }

    set width  [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set x [expr {$core_x0 + floor(($core_x1 - $width - $core_x0) / $site_width) * $site_width}]
    set y [expr {$core_y0 + ceil(($top_edge + $space - $core_y0) / $row_height - 1e-6) * $row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set top_edge [expr {$y + $height}]
    set sram_x($name)      $x
    set sram_bottom($name) $y
    set sram_top($name)    $top_edge
}
set sram_west $sram_x(u_acc0)

# Every macro of the netlist must now be placed.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
        utl::error FLW 108 "macro [$inst getName] ([[$inst getMaster] getName]) has no place in the floorplan"
    }
}

# ============================================================================
# Rows and keep-outs
# ============================================================================
# A 10 um halo round every macro keeps cells off the SRAMs' pin edges and the
# partitions' pins.
set halo 10.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# West of the top region, the channels carry the sample links, the clock
# trunk and the reset, through buffers only. Soft blockages keep the global
# placer's logic out of them and leave them to repair and tree buffers.
set top_region_x [expr {$partition_east + $partition_channel}]
create_blockage -soft -region [list $core_x0 $core_y0 $partition_x $core_y1]
set channel_bottom $core_y0
foreach inst $partitions {
    set box [$inst getBBox]
    create_blockage -soft -region [list $partition_x $channel_bottom $partition_east [expr {[$box yMin] / double($dbu)}]]
    set channel_bottom [expr {[$box yMax] / double($dbu)}]
}
create_blockage -soft -region [list $partition_x $channel_bottom $partition_east $core_y1]

# The mouth of each SRAM pair's channel: every signal of the pair enters
# here from the logic column, so the placer leaves its first 30 um, and the
# 30 um in front of it, to the router.
foreach {lower upper} {u_acc0 u_acc1 u_acc2 u_acc3 u_work0 u_work1} {
    set mouth_bottom $sram_top($lower)
    set mouth_top    $sram_bottom($upper)
    create_blockage -soft -region [list [expr {$sram_west - 30.0}] $mouth_bottom \
        [expr {$sram_west + 30.0}] $mouth_top]
}

# ============================================================================
# Pins
# ============================================================================
# Pins sit on Metal3 on the west and east edges and on Metal4 on the north
# and south edges, the partition's pin layers.
set pin_layer_east_west   Metal3
set pin_layer_north_south Metal4

# Sample links: each die pin is level with its partition pin, so the link
# runs straight across the west channel through one port buffer.
foreach inst $partitions {
    regexp {^u_ant([0-3])$} [$inst getName] -> index
    foreach iterm [$inst getITerms] {
        if {![regexp {^in_(valid|data)(.*)$} [[$iterm getMTerm] getName] -> field bit]} {
            continue
        }
        set box [$iterm getBBox]
        set y   [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        place_pin -pin_name ant${index}_$field$bit -layer $pin_layer_east_west \
            -location [list 0 $y] -pin_size {0.72 0.20} -force_to_die_boundary
    }
}

# Core clock and reset at the southwest corner, in the mouth of the channel
# under u_ant0 where the clock trunk starts.
place_pin -pin_name core_clk   -layer $pin_layer_east_west -location {0 18.90} \
    -pin_size {0.72 0.20} -force_to_die_boundary
place_pin -pin_name core_rst_n -layer $pin_layer_east_west -location {0 23.10} \
    -pin_size {0.72 0.20} -force_to_die_boundary

# Host link on the north edge over the top region, symbol link on the east
# edge above the SRAM column, scan on the south edge under the logic column.
set north_region_y [expr {$sram_top(u_ref) + $halo}]
set_io_pin_constraint -region top:[expr {$top_region_x + 20}]-[expr {$core_x1 - 20}] \
    -pin_names [get_ports host_*]
set_io_pin_constraint -region right:[expr {$north_region_y}]-[expr {$core_y1 - 10}] \
    -pin_names [get_ports sym_*]
set_io_pin_constraint -region bottom:[expr {$top_region_x + 20}]-[expr {$sram_west - 40}] \
    -pin_names [get_ports scan_*]
place_pins -hor_layers $pin_layer_east_west -ver_layers $pin_layer_north_south \
    -min_distance 2 -annealing

# ============================================================================
# Scan flops
# ============================================================================
# Scan flops go in before the grid, because scan_replace after the grid stops
# OpenROAD on this kit. Every scan enable, the clock gates' test enables
# included, joins scan_en, so that shift opens every gate. The chains are
# stitched later.
scan_replace

set scan_enable [[$block findBTerm scan_en] getNet]
set joined 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCE] ne "NULL" && [$master findMTerm SCD] ne "NULL"} {
        set pin [$inst findITerm SCE]
    } elseif {[$master getName] eq $::env(CLOCK_GATE_CELL)} {
        set pin [$inst findITerm $::env(CLOCK_GATE_TEST_PIN)]
    } else {
        continue
    }
    $pin disconnect
    $pin connect $scan_enable
    incr joined
}
utl::info FLW 109 "$joined scan and test enables joined to scan_en"

# ============================================================================
# Tie cells and buffers
# ============================================================================
# Every tied pin gets a tie cell of its own here, which global placement
# puts beside it. The placement stage then merges neighbouring ties.
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout $library/$cell/$port
}

# Buffers that ABC sized for its own wire model; repair sizes them afresh
# from placement.
if {$::env(REMOVE_ABC_BUFFERS)} {
    remove_buffers
}

# ============================================================================
# Checks and database
# ============================================================================
check_constraints
report_design_area
write_db $build_dir/2_floorplan.odb
