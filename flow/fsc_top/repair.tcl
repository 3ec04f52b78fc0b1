# ============================================================================
# repair.tcl
# Timing repair shared by the top's stages
# ============================================================================

# Each of the procedures below reads its paths first and changes the
# netlist after: a path found before an edit of the netlist is stale, and
# reading one crashed the global-route stage of run 14 (signal 11 in
# sta::Properties::getProperty).

# Repair leaves clock gates' enable checks alone. Each cell on a path that
# misses one is replaced by the strongest of its own family up to drive 4.
proc upsize_gating_paths {} {
    set replacements [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -slack_max 0.0] {
        set endpoint [get_property $path endpoint]
        if {[get_property [get_cells -of_objects $endpoint] ref_name] ne $::env(CLOCK_GATE_CELL)} continue
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
            set cell [get_cells -of_objects $pin]
            if {![regexp {^(.+)_(\d+)$} [get_property $cell ref_name] -> family drive]} continue
            set strongest ""
            foreach size {2 4} {
                set candidate [get_lib_cells -quiet */${family}_$size]
                if {$size > $drive && $candidate ne "" && ![get_property [lindex $candidate 0] dont_use]} {
                    set strongest ${family}_$size
                }
            }
            if {$strongest ne ""} {
                dict set replacements [get_full_name $cell] $strongest
            }
        }
    }
    set replaced 0
    dict for {cell master} $replacements {
        replace_cell $cell $master
        incr replaced
    }
    return $replaced
}

# repair_timing -hold leaves a few endpoints short of the margin (RSZ-0064):
# on run 8, 6 scan inputs fed from flops behind the early gated branches,
# which then missed hold by 0.049 ns at sign-off's fast corner. Each endpoint
# still under the margin gets a delay cell of its own in front of it, where
# its setup slack has a nanosecond to spare.
proc mend_hold {hold_margin} {
    set endpoints [dict create]
    set skipped 0
    foreach path [find_timing_paths -path_delay min -group_path_count 500 -slack_max $hold_margin] {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port]} continue
        dict set endpoints [get_full_name $pin] $pin
    }
    set mended 0
    foreach pin [dict values $endpoints] {
        set setup [find_timing_paths -path_delay max -to $pin]
        if {$setup ne "" && [get_property $setup slack] < 1.0} {
            incr skipped
            continue
        }
        set block [ord::get_db_block]
        while {[$block findInst hold_mend_$::hold_mend_count] ne "NULL"} {
            incr ::hold_mend_count
        }
        insert_buffer -buffer_cell $::env(HOLD_MEND_CELL) -load_pins $pin \
            -buffer_name hold_mend_$::hold_mend_count -net_name hold_mend_net_$::hold_mend_count
        incr mended
    }
    utl::info FLW 158 "$mended hold endpoints mended by delay cells, $skipped left for lack of setup slack"
}
set ::hold_mend_count 0

# Repair does not count clock gates' enable checks as setup endpoints, so a
# hold delay cell can land on a net that also feeds a gate's enable. On a
# trial of the top's global-route stage, one such cell (1.13 ns) left the
# enable of a clock gate 1.23 ns short. Each gate enable path that misses
# setup through a hold cell of repair's (hold*) takes its load off that
# cell and back onto the cell's input net; the cell keeps its other loads.
proc bypass_hold_cells_on_gating_paths {} {
    set bypasses {}
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -slack_max 0.0] {
        set endpoint [get_property $path endpoint]
        if {[get_property [get_cells -of_objects $endpoint] ref_name] ne $::env(CLOCK_GATE_CELL)} continue
        set points [get_property $path points]
        for {set i 0} {$i < [llength $points] - 1} {incr i} {
            set pin [get_property [lindex $points $i] pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
            set cell [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {![string match hold* [$cell getName]]} continue
            set load [sta::sta_to_db_pin [get_property [lindex $points [expr {$i + 1}]] pin]]
            foreach iterm [$cell getITerms] {
                if {[$iterm isInputSignal]} {
                    set input_net [$iterm getNet]
                }
            }
            lappend bypasses [list $load $input_net]
        }
    }
    set bypassed 0
    foreach bypass [lsort -unique $bypasses] {
        lassign $bypass load input_net
        $load disconnect
        $load connect $input_net
        incr bypassed
    }
    utl::info FLW 159 "$bypassed clock gate enables taken off hold cells"
}

# Setup is repaired in mode func. For hold, scan enable and test mode are
# freed, so that the shift paths and the reset bypass get repaired too;
# with scan enable free in setup, every scan enable pin would be timed at
# the functional period and budget, which mode shift never asks for. Slew
# and load are repaired with 20% to spare: sign-off extracts the slow corner
# with about 12% more capacitance than the nominal rules. The delay cells
# are lifted from the don't-use list for hold repair only.
proc repair_stage {setup_margin hold_margin} {
    repair_design -slew_margin 20 -cap_margin 20
    repair_setup_hold $setup_margin $hold_margin \
        -sequence "unbuffer,sizeup,swap,buffer" -max_buffer_percent 5
}

# Setup, then hold, as in repair_stage; setup_args choose repair's moves.
proc repair_setup_hold {setup_margin hold_margin args} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$args
    utl::info FLW 152 "[upsize_gating_paths] cells upsized on clock gate enable paths"

    unset_case_analysis [get_ports {scan_en scan_mode}]
    unset_dont_use $::env(HOLD_BUF_CELLS)
    repair_timing -hold -hold_margin $hold_margin
    mend_hold $hold_margin
    set_dont_use $::env(DONT_USE_CELLS)
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
    bypass_hold_cells_on_gating_paths
}
