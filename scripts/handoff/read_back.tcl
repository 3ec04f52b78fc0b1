#!/bin/sh
# ============================================================================
# read_back.tcl
# OpenROAD reads back one level's handed-off views
# ============================================================================
# Run from the project's root as: scripts/handoff/read_back.tcl NAME=VALUE ...
# The shell reads the next line only. \
exec env READ_BACK_ARGS="$*" openroad -exit -no_init -no_splash -threads ${READ_BACK_THREADS:-4} "$0"

# Each part prints lines 'READ level item value PASS|FAIL' and exits 1
# when one fails; a Tcl error exits 1 too. read_back.sh runs every part and
# says how each was shown to fail on bad input.

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
cd $root

# ============================================================================
# Settings
# ============================================================================
set setting(level)    fsc_antenna
set setting(part)     abstract
set setting(handoff)  build/handoff
set setting(platform) build/platform/ihp-sg13g2
set setting(scratch)  build/handoff-work/read_back
set setting(ownchecks) build/ownchecks
set setting(corner)   slow

set arguments [expr {[info exists ::env(READ_BACK_ARGS)] ? $::env(READ_BACK_ARGS) : ""}]
foreach argument $arguments {
    if {![regexp {^([a-z]+)=(.+)$} $argument -> name value] || ![info exists setting($name)]} {
        puts "ERROR: unknown setting '$argument'"
        exit 2
    }
    set setting($name) $value
}
set level    $setting(level)
set views    $setting(handoff)/$level
set platform $setting(platform)

# SRAMs, hardened blocks and supply layer of each level
array set level_srams {
    fsc_antenna {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
    fsc_top     {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
}
array set level_blocks {
    fsc_antenna {}
    fsc_top     {fsc_antenna}
}
array set level_supply {
    fsc_antenna TopMetal1
    fsc_top     TopMetal2
}
if {![info exists level_srams($level)] || $setting(part) ni {abstract netlist power clock}} {
    puts "ERROR: level must be fsc_antenna or fsc_top, part abstract, netlist, power or clock"
    exit 2
}

# Liberty and extraction corners
# name          cells              SRAMs              sign-off
set corners [dict create \
    slow  {slow_1p08V_125C    slow_1p08V_125C    slow_1p08V_125C} \
    typ   {typ_1p20V_25C      typ_1p20V_25C      typ_1p20V_25C} \
    fast  {fast_1p32V_m40C    fast_1p32V_m55C    fast_1p32V_m40C}]

set failures 0
proc result {item value pass} {
    puts "READ $::level $item $value [expr {$pass ? "PASS" : "FAIL"}]"
    if {!$pass} {
        incr ::failures
    }
}

# Runs a script and returns the warnings and errors that it printed.
proc complaints {script} {
    utl::redirectStringBegin
    set failed [catch {uplevel 1 $script} message]
    set log [utl::redirectStringEnd]
    set found [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-\d+\].*$} $log]
    if {$failed} {
        lappend found $message
    }
    return $found
}

proc finish {} {
    if {$::failures} {
        puts "read-back of $::level ($::setting(part)): $::failures failed"
        exit 1
    }
    puts "read-back of $::level ($::setting(part)): all passed"
    exit 0
}

# The kit's cells and SRAMs, and the views of the blocks inside the level
proc read_kit {corners} {
    global platform level level_srams level_blocks setting
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach sram $level_srams($level) {
        read_lef $platform/lef/$sram.lef
    }
    foreach block $level_blocks($level) {
        read_lef $setting(handoff)/$block/$block.lef
    }
    define_corners {*}[dict keys $corners]
    dict for {corner names} $corners {
        lassign $names cells srams
        read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cells.lib
        foreach sram $level_srams($level) {
            read_liberty -corner $corner $platform/lib/${sram}_$srams.lib
        }
        foreach block $level_blocks($level) {
            read_liberty -corner $corner $setting(handoff)/$block/${block}_$corner.lib
        }
    }
}

# ============================================================================
# Abstract and timing views
# ============================================================================
# The level's LEF and its three Liberty views, with the block placed as a
# macro in a scratch design.
if {$setting(part) eq "abstract"} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    set problems [complaints {read_lef $views/$level.lef}]
    result lef_read [llength $problems] [expr {[llength $problems] == 0}]
    foreach problem $problems {
        puts "  $problem"
    }
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} {
        result lef_macro missing 0
        finish
    }
    set width  [$master getWidth]
    set height [$master getHeight]
    result lef_macro [$master getType] [expr {[$master getType] eq "BLOCK"}]

    # Signal pins, their layers and sides
    set lef_pins [dict create]
    set sides [dict create]
    set layers [dict create]
    set bare {}
    set inside {}
    set supplies {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            lappend supplies [$mterm getName]
            continue
        }
        set boxes {}
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
        if {![llength $boxes]} {
            lappend bare [$mterm getName]
            continue
        }
        dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
        set box [lindex $boxes 0]
        dict incr layers [[$box getTechLayer] getName]
        if {[$box xMin] <= 0} {
            dict incr sides west
        } elseif {[$box xMax] >= $width} {
            dict incr sides east
        } elseif {[$box yMin] <= 0} {
            dict incr sides south
        } elseif {[$box yMax] >= $height} {
            dict incr sides north
        } else {
            lappend inside [$mterm getName]
        }
    }
    result signal_pins [dict size $lef_pins] [expr {[dict size $lef_pins] > 0}]
    result pins_without_shape [llength $bare] [expr {[llength $bare] == 0}]
    result pins_off_edge [llength $inside] [expr {[llength $inside] == 0}]
    result pin_sides [join [lsort -stride 2 -index 0 $sides] :] [expr {[dict size $sides] > 0}]
    result pin_layers [join [lsort -stride 2 -index 0 $layers] :] [expr {[dict size $layers] > 0}]

    # Supply pins and blockages
    foreach {name type} {VDD POWER VSS GROUND} {
        set mterm [$master findMTerm $name]
        set supply_layers {}
        if {$mterm ne "NULL" && [$mterm getSigType] eq $type} {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend supply_layers [[$box getTechLayer] getName]
                }
            }
        }
        set on_layer [expr {$level_supply($level) in $supply_layers}]
        result supply_$name [expr {$on_layer ? $level_supply($level) : "none"}] $on_layer
    }
    set blocked [dict create]
    foreach box [$master getObstructions] {
        dict incr blocked [[$box getTechLayer] getName]
    }
    result blockage_layers [join [lsort [dict keys $blocked]] :] [expr {[dict size $blocked] > 0}]

    # Timing views against the abstract
    define_corners {*}[dict keys $corners]
    foreach corner [dict keys $corners] {
        set problems [complaints {read_liberty -corner $corner $views/${level}_$corner.lib}]
        set library [sta::find_liberty ${level}_$corner]
        set cell [expr {$library eq "NULL" ? "NULL" : [$library find_liberty_cell $level]}]
        if {[llength $problems] || $cell eq "NULL"} {
            result lib_$corner unreadable 0
            foreach problem $problems {
                puts "  $problem"
            }
            continue
        }
        set lib_pins [dict create]
        set ports [$cell liberty_port_iterator]
        while {[$ports has_next]} {
            set port [$ports next]
            set direction [sta::liberty_port_direction $port]
            if {[$port is_bus]} {
                set bits [$port member_iterator]
                while {[$bits has_next]} {
                    dict set lib_pins [[$bits next] bus_name] $direction
                }
                $bits finish
            } elseif {![$port is_pwr_gnd]} {
                dict set lib_pins [$port bus_name] $direction
            }
        }
        $ports finish
        # write_timing_model lists the supply pins as inputs.
        set differ 0
        foreach pin [lsort -unique [concat [dict keys $lef_pins] [dict keys $lib_pins] $supplies]] {
            if {$pin in $supplies} {
                set matched [dict exists $lib_pins $pin]
            } else {
                set matched [expr {[dict exists $lef_pins $pin] && [dict exists $lib_pins $pin]
                                   && [dict get $lef_pins $pin] eq [dict get $lib_pins $pin]}]
            }
            if {!$matched} {
                incr differ
                if {$differ <= 5} {
                    puts "  $pin differs between the LEF and ${level}_$corner.lib"
                }
            }
        }
        result lib_${corner}_ports [dict size $lib_pins] [expr {$differ == 0}]
    }

    # Scratch design with the block as a macro
    file mkdir $setting(scratch)
    set wrapper $setting(scratch)/${level}_scratch.v
    set file [open $wrapper w]
    puts $file "module handoff_scratch ();\n  $level block ();\nendmodule"
    close $file
    read_verilog $wrapper
    link_design handoff_scratch
    set x [expr {$width / 1000.0}]
    set y [expr {$height / 1000.0}]
    initialize_floorplan -site CoreSite \
        -die_area  [list 0 0 [expr {$x + 100}] [expr {$y + 100}]] \
        -core_area [list 10 10 [expr {$x + 90}] [expr {$y + 90}]]
    place_inst -name block -location {50 50} -orientation R0 -status FIRM
    set inst [[ord::get_db_block] findInst block]
    set box [$inst getBBox]
    set placed [expr {[$inst getPlacementStatus] eq "FIRM" && [$box getDX] == $width && [$box getDY] == $height}]
    result macro_placed [format %.2fx%.2f $x $y] $placed
    finish
}

# ============================================================================
# Netlist, parasitics and constraints
# ============================================================================
if {$setting(part) eq "netlist"} {
    read_kit $corners
    set problems [complaints {
        read_verilog $views/$level.v
        link_design $level
    }]
    result netlist_link [llength $problems] [expr {[llength $problems] == 0}]
    foreach problem [lrange $problems 0 9] {
        puts "  $problem"
    }
    if {[llength $problems]} {
        finish
    }
    set block [ord::get_db_block]
    result instances [llength [$block getInsts]] [expr {[llength [$block getInsts]] > 0}]

    # Cells without a timing view must be physical only.
    set untimed 0
    foreach master_name [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
        set master [[ord::get_db] findMaster $master_name]
        if {[llength [get_lib_cells -quiet */$master_name]] == 0
            && [$master getType] ni {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP}} {
            incr untimed
            puts "  $master_name has no Liberty view"
        }
    }
    result cells_without_timing $untimed [expr {$untimed == 0}]

    # Every driven net with a load carries parasitics. A driver whose net
    # has no load has no wire to extract.
    dict for {corner names} $corners {
        set signoff [lindex $names 2]
        set problems [complaints {read_spef -name $corner -corner $corner $views/${level}_$signoff.spef}]
        if {[llength $problems]} {
            result spef_$corner unreadable 0
            foreach problem [lrange $problems 0 9] {
                puts "  $problem"
            }
            continue
        }
        sta::redirect_string_begin
        report_parasitic_annotation -name $corner -report_unannotated
        set report [sta::redirect_string_end]
        if {![regexp {Found (\d+) unannotated drivers\.} $report -> unannotated]
            || ![regexp {Found (\d+) partially unannotated drivers\.} $report -> partial]} {
            result spef_$corner unparsed 0
            continue
        }
        set missing 0
        set dangling 0
        set listing [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found} $report] 1]
        foreach pin_name [split [string trim $listing] \n] {
            set pin_name [string trim $pin_name]
            set net [get_nets -quiet -of_objects [get_pins $pin_name]]
            set net [expr {$net eq "NULL" ? "" : $net}]
            if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                              + [llength [get_ports -quiet -of_objects $net]] == 0} {
                incr dangling
            } else {
                incr missing
                puts "  $pin_name drives a net without parasitics"
            }
        }
        set counted [expr {$missing + $dangling == $unannotated}]
        result spef_${corner}_unannotated $missing [expr {$missing == 0 && $counted}]
        result spef_${corner}_partial $partial [expr {$partial == 0}]
        result spef_${corner}_dangling $dangling $counted
    }

    # Constraints of each mode
    foreach mode {func shift} {
        dict for {corner names} $corners {
            set signoff [lindex $names 2]
            set problems [complaints {read_sdc $views/${level}_${mode}_$signoff.sdc}]
            result sdc_${mode}_$signoff [llength $problems] [expr {[llength $problems] == 0}]
            foreach problem [lrange $problems 0 9] {
                puts "  $problem"
            }
        }
    }
    finish
}

# ============================================================================
# Netlist with supplies
# ============================================================================
# OpenSTA knows no supply pins on cells without Liberty (fill, antenna
# diodes), so it warns on their VDD and VSS connections: those warnings
# alone are let through, and their count stops at the message limit.
if {$setting(part) eq "power"} {
    read_kit [dict filter $corners key slow]
    set problems [complaints {
        read_verilog $views/$level.pg.v
        link_design $level
    }]
    set other [lsearch -all -inline -not -regexp $problems {STA-0201.* port (VDD|VSS) not found|STA-0201\] message limit}]
    result power_netlist_link [llength $other] [expr {[llength $other] == 0}]
    foreach problem [lrange $other 0 9] {
        puts "  $problem"
    }
    if {[llength $other]} {
        finish
    }
    foreach name {VDD VSS} {
        set port [get_ports -quiet $name]
        result power_port_$name [llength $port] [expr {[llength $port] == 1}]
    }
    result power_instances [llength [[ord::get_db_block] getInsts]] 1
    finish
}

# ============================================================================
# Clock latency of one corner
# ============================================================================
# The view's core_clk latency, as a chip's timing run reads it, against the
# flat check's nominal figure of the same corner. OpenSTA takes a block's
# clock tree arcs from the Liberty cell it linked, whatever the scene, so
# each corner runs in a session of its own.
if {$setting(part) eq "clock"} {
    set corner $setting(corner)
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $views/$level.lef
    read_liberty $views/${level}_$corner.lib
    file mkdir $setting(scratch)
    set wrapper $setting(scratch)/${level}_clock.v
    set file [open $wrapper w]
    puts $file "module handoff_clock ();\n  $level block ();\nendmodule"
    close $file
    read_verilog $wrapper
    link_design handoff_clock

    create_clock -name core_clk -period 8.70 [get_pins block/core_clk]
    set_propagated_clock [all_clocks]
    sta::redirect_string_begin
    report_clock_latency -clocks core_clk -include_internal_latency -digits 4
    set report [sta::redirect_string_end]
    set view none
    regexp {rise -> rise\n.*?\n\s*-?[0-9.]+\s+(-?[0-9.]+) latency\n} $report -> view

    set flat none
    set log $setting(ownchecks)/flat-func-$corner.log
    if {[file readable $log]} {
        set file [open $log]
        regexp -line "^CHECK clock_latency_$corner +(\[0-9.\]+) " [read $file] -> flat
        close $file
    }
    set alike [expr {[string is double -strict $view] && [string is double -strict $flat]
                     && abs($view - $flat) <= 0.02}]
    if {[string is double -strict $view]} {
        set view [format %.3f $view]
    }
    result clock_latency_$corner $view:$flat $alike
    finish
}
