# ============================================================================
# floorplan.tcl
# Partition outline, macros, pins and scan flops
# ============================================================================
source $::env(PROJECT_ROOT)/scripts/flow_common.tcl

# ============================================================================
# Netlist
# ============================================================================
read_libraries
read_physical_views
read_verilog $::env(BUILD_DIR)/1_synth.v
link_design $::env(DESIGN_NAME)
read_constraints $::env(SDC_FILE)
source $::env(SET_RC_TCL)
source $::env(LEVEL_RC_TCL)

# Buffers that ABC sized for its own wire model; repair sizes them afresh
# from placement.
if {$::env(REMOVE_ABC_BUFFERS)} {
    remove_buffers
}

# ============================================================================
# Outline
# ============================================================================
# 2,190 x 378 um: 100 rows of 3.78 um, with no margin, because the grid has
# no ring and the top's channels lie outside the outline.
set die_width  2190.0
set die_height 378.0
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $::env(MAKE_TRACKS)
source $::env(FASTROUTE_TCL)

# ============================================================================
# Macros
# ============================================================================
# Both SRAMs stand against the north edge in R0, so that their pins face
# south into the logic band: the alignment buffer at the west end, next to
# the sample pins, and the snapshot memory at the east end, next to the
# read-out pins.
proc find_macro {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 20 "expected one instance of $master_name, found [llength $found]"
    }
    return [lindex $found 0]
}

proc place_against_north {inst x} {
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    set y [expr {$::die_height - $height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

# The rows hold whole sites, so the core ends 0.24 um short of the east edge.
set align_macro [find_macro RM_IHPSG13_2P_512x32_c2_bm_bist]
set snap_macro  [find_macro RM_IHPSG13_1P_256x32_c2_bm_bist]
set snap_width  [ord::dbu_to_microns [[$snap_macro getMaster] getWidth]]
set core_east   [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMax]]

place_against_north $align_macro 0.0
place_against_north $snap_macro  [expr {$core_east - $snap_width}]

# Halo
# Rows within 10 um of a macro are removed: room for the pins' escape on
# Metal2 and Metal3 and for the macros' supply straps.
set halo 10.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# ============================================================================
# Pins
# ============================================================================
# Signal pins sit on Metal3. The sample link enters on the west edge below
# the alignment buffer's halo, and the rest leave on the east edge below the
# snapshot memory's halo, grouped by interface. The clock and reset enter on
# the south edge at mid-length, where the clock spine starts. Metal3 runs
# east-west, and the pin placer puts a pin on the south edge only on a
# north-south layer, so these two use Metal4.
set pin_layer   Metal3
set south_layer Metal4

place_pin -pin_name core_clk   -layer $south_layer -location {1095.00 0.0} -pin_size {0.40 0.80} -force_to_die_boundary
place_pin -pin_name core_rst_n -layer $south_layer -location {1097.40 0.0} -pin_size {0.40 0.80} -force_to_die_boundary

set_io_pin_constraint -region left:5-145 -group -order \
    -pin_names {in_valid in_data[*]}
set_io_pin_constraint -region right:10-50 -group -order \
    -pin_names {out_valid out_data[*]}
set_io_pin_constraint -region right:60-130 -group \
    -pin_names {snap_start snap_done snap_rd_en snap_rd_addr[*] snap_rd_data[*]}
set_io_pin_constraint -region right:140-210 -group \
    -pin_names {reg_wr_en reg_addr[*] reg_wdata[*]}
set_io_pin_constraint -region right:220-245 -group \
    -pin_names {scan_en scan_mode scan_in[*] scan_out[*]}
place_pins -hor_layers $pin_layer -ver_layers $south_layer -min_distance 2 -min_distance_in_tracks

# ============================================================================
# Scan flops
# ============================================================================
# Scan flops replace the plain ones before the grid is built, so that
# placement and its timing see them. Every scan enable, the clock gates'
# test enables included, is joined to scan_en here, so that shift opens
# every gate. The chains are stitched later.
scan_replace

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set joined 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        set pin [$inst findITerm SCE]
    } elseif {$master eq $::env(CLOCK_GATE_CELL)} {
        set pin [$inst findITerm $::env(CLOCK_GATE_TEST_PIN)]
    } else {
        continue
    }
    $pin disconnect
    $pin connect $scan_enable
    incr joined
}
utl::info FLW 21 "$joined scan and test enables joined to scan_en"

# ============================================================================
# Tie cells
# ============================================================================
share_tie_cells

# ============================================================================
# Checks and database
# ============================================================================
check_macros $::env(MACRO_ORIENTATIONS)
check_constraints
report_design_area
write_db $::env(BUILD_DIR)/2_floorplan.odb
