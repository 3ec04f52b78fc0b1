# ============================================================================
# views.tcl
# Abstract and timing views of the routed partition
# ============================================================================
# VIEW selects one view a session: lef, or a corner (slow, typ, fast). A
# session with several corners loaded gives every timing view the slow
# corner's clock-to-output, so each corner runs alone.
source $::env(PROJECT_ROOT)/scripts/flow_common.tcl
set view    $::env(VIEW)
set folder  $::env(BUILD_DIR)/views
set final   $::env(BUILD_DIR)/6_final.odb
file mkdir $folder

# ============================================================================
# Blockages of the abstract
# ============================================================================
# The grid's rails, straps and via stacks on the north and south edges stand
# up to 0.63 um outside the die, and write_abstract_lef bloats each layer's
# blockage to that box. Every pin on those edges (core_clk, core_rst_n on
# Metal4) then lies 0.63 um inside a blockage, and the top's detailed router
# finds no access point to it (DRT-0073). Each layer's blockage is cut back
# to the die, and every grid shape outside the die is blocked as it stands,
# on its own layer (a via on both of its metal layers).
proc trim_obstructions {lef} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set outside [dict create]
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin]
                    && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]} {
                    continue
                }
                set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set layers [list [[$box getTechLayer] getName]]
                }
                foreach layer $layers {
                    dict lappend outside $layer $rect
                }
            }
        }
    }

    set file [open $lef]
    set lines [split [read $file] \n]
    close $file
    set start [lsearch -exact $lines "  OBS"]
    if {$start < 0} {
        utl::error FLW 72 "no OBS section in $lef"
    }
    set end [lsearch -exact -start $start $lines "  END"]
    set layers {}
    foreach line [lrange $lines $start $end] {
        if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
            lappend layers $layer
        }
    }
    foreach layer [dict keys $outside] {
        if {$layer ni $layers} {
            utl::error FLW 73 "grid shape outside the die on $layer, which the abstract does not block"
        }
    }
    set obs [list "  OBS"]
    foreach layer $layers {
        lappend obs "    LAYER $layer ;"
        set rects [list $die_box]
        if {[dict exists $outside $layer]} {
            lappend rects {*}[lsort -unique [dict get $outside $layer]]
        }
        foreach rect $rects {
            set microns {}
            foreach value $rect {
                lappend microns [format %.3f [expr {$value / double($dbu)}]]
            }
            lappend obs "     RECT  [join $microns] ;"
        }
    }
    lappend obs "  END"
    set lines [lreplace $lines $start $end {*}$obs]
    set file [open $lef w]
    puts -nonewline $file [join $lines \n]
    close $file
    set count 0
    foreach layer [dict keys $outside] {
        incr count [llength [lsort -unique [dict get $outside $layer]]]
    }
    utl::info FLW 74 "abstract blockages cut back to the die, $count grid shapes outside it blocked"
}

# ============================================================================
# Abstract
# ============================================================================
# The supply pins are the TopMetal1 straps of the grid.
if {$view eq "lef"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_db $final
    set lef $folder/$::env(DESIGN_NAME).lef
    write_abstract_lef -bloat_occupied_layers $lef
    trim_obstructions $lef
    exit
}

if {$view ni {slow typ fast}} {
    utl::error FLW 70 "VIEW is '$view', not lef, slow, typ or fast"
}

# ============================================================================
# Timing view of one corner
# ============================================================================
set corner_name [string toupper $view]
define_corners $view
foreach library $::env(${corner_name}_LIB_FILES) {
    read_liberty -corner $view $library
}
read_db $final

# The constraints without set_driving_cell, which the timing model would
# otherwise count into every arc.
source $::env(PROJECT_ROOT)/flow/fsc_antenna/undriven_sdc.tcl
set stripped $folder/$::env(DESIGN_NAME)_$view.sdc
write_undriven_sdc $stripped flow/fsc_antenna/views.tcl

set ::clock_tree_built 1
read_constraints $stripped
read_spef $::env(BUILD_DIR)/6_final.spef

# The model holds the partition's own clock insertion; the top's tree
# allows for it.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$view -cell_name $::env(DESIGN_NAME) \
    $folder/$::env(DESIGN_NAME)_$view.lib
utl::info FLW 71 "timing view $view written from one corner"
