#!/bin/sh
# ============================================================================
# flat_timing.tcl
# Flat setup and hold across both levels
# ============================================================================
# Run from the project's root as: scripts/flat_timing.tcl MODE CORNER [NAME=VALUE ...]
# with MODE func or shift and CORNER slow or fast. The shell reads the next line only. \
exec env FLAT_ARGS="$*" sta -no_init -no_splash -threads 1 -exit "$0"

# Shown to fail on bad input:
#   scripts/flat_timing.tcl func slow level=fsc_antenna setup_limit=2.0
#     prints 'CHECK fsc_antenna_setup_func_slow 1.352 2.000 FAIL' and exits 1.
#   scripts/flat_timing.tcl func slow partition_spef=build/none.spef
#     fails every check of the session as unable to run and exits 1.

set root [file dirname [file dirname [file normalize [info script]]]]
cd $root

# ============================================================================
# Settings
# ============================================================================
set arguments [expr {[info exists ::env(FLAT_ARGS)] ? $::env(FLAT_ARGS) : ""}]
set mode   [lindex $arguments 0]
set corner [lindex $arguments 1]

# Liberty corners. The kit's SRAMs have no -40 C view, so the fast corner
# reads their -55 C one, as the sign-off runs do.
#                   standard cells       SRAMs
array set cell_corner {slow slow_1p08V_125C  fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C  fast fast_1p32V_m55C}

set setting(level)             fsc_top
set setting(clocks)            propagated
set setting(setup_limit)       0.0
set setting(hold_limit)        0.0
set setting(skew_limit)        0.7
set setting(insertion_limit)   5.1
set setting(out)               build/ownchecks/flat

set failures 0
set reported {}
set planned  {}

# One figure line; the limit is a floor for slack and a ceiling otherwise.
proc figure {name value limit verdict {note ""}} {
    global failures reported
    lappend reported $name
    if {$verdict ne "PASS"} {
        incr failures
    }
    puts [format "CHECK %-32s %9s %9s %s" $name $value $limit $verdict]
    if {$note ne ""} {
        puts "      $note"
    }
}

# Fails every planned check that has no line yet, then stops.
proc cannot_run {reason} {
    global planned reported
    puts "ERROR: $reason"
    foreach {name limit} $planned {
        if {$name ni $reported} {
            figure $name n/a $limit FAIL "cannot run: $reason"
        }
    }
    exit 1
}

if {$mode ni {func shift} || $corner ni {slow fast}} {
    puts "ERROR: usage: scripts/flat_timing.tcl func|shift slow|fast \[NAME=VALUE ...\]"
    exit 2
}
set known [concat [array names setting] top_netlist top_spef partition_netlist partition_spef]
foreach argument [lrange $arguments 2 end] {
    if {![regexp {^([a-z_]+)=(.+)$} $argument -> name value] || $name ni $known} {
        puts "ERROR: unknown setting '$argument'"
        exit 2
    }
    set setting($name) $value
}
set level $setting(level)
if {$level ni {fsc_top fsc_antenna} || $setting(clocks) ni {propagated ideal}} {
    puts "ERROR: level must be fsc_top or fsc_antenna, clocks propagated or ideal"
    exit 2
}

# Each level's layout netlist and extracted parasitics, as its sign-off run
# wrote them
set extracted $cell_corner($corner)
foreach {name path} [list \
        top_netlist       build/signoff/fsc_top/layout/final.v \
        top_spef          build/signoff/fsc_top/parasitics/$extracted.spef \
        partition_netlist build/signoff/fsc_antenna/layout/final.v \
        partition_spef    build/signoff/fsc_antenna/parasitics/$extracted.spef] {
    if {![info exists setting($name)]} {
        set setting($name) $path
    }
}

# Check names of this session. The partition alone (level=fsc_antenna) is
# timed with its own constraints, before the top exists.
set prefix [expr {$level eq "fsc_top" ? "flat" : "fsc_antenna"}]
if {$corner eq "slow"} {
    lappend planned ${prefix}_setup_${mode}_$corner [format %.3f $setting(setup_limit)]
}
lappend planned ${prefix}_hold_${mode}_$corner [format %.3f $setting(hold_limit)]
if {$mode eq "func"} {
    set skew_prefix [expr {$level eq "fsc_top" ? "clock" : "fsc_antenna_clock"}]
    lappend planned ${skew_prefix}_skew_$corner      [format %.3f $setting(skew_limit)]
    lappend planned ${skew_prefix}_insertion_$corner [format %.3f $setting(insertion_limit)]
    lappend planned ${skew_prefix}_latency_$corner   [format %.3f $setting(insertion_limit)]
}

set out [file join $setting(out) ${level}_${mode}_$corner]
file mkdir $out

# A crash anywhere below fails every check that has no line yet.
if {[catch {

    # ============================================================================
    # Libraries and netlists
    # ============================================================================
    set cell_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
    set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
    set libraries [list $cell_dir/sg13g2_stdcell_$cell_corner($corner).lib]
    foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
        lappend libraries $sram_dir/${sram}_$sram_corner($corner).lib
    }

    set inputs [concat $libraries $setting(partition_netlist) $setting(partition_spef)]
    if {$level eq "fsc_top"} {
        lappend inputs $setting(top_netlist) $setting(top_spef)
    }
    foreach path $inputs {
        if {![file readable $path]} {
            cannot_run "missing input $path"
        }
    }

    if {[catch {
        foreach library $libraries {
            read_liberty $library
        }
        read_verilog $setting(partition_netlist)
        if {$level eq "fsc_top"} {
            read_verilog $setting(top_netlist)
        }
        link_design -no_black_boxes $level
    } message]} {
        cannot_run "link: $message"
    }

    # Every partition copy must be linked to the partition's netlist, not left
    # as an empty cell.
    if {$level eq "fsc_top"} {
        set copies [lsort [lmap cell [get_cells -quiet -filter "ref_name == fsc_antenna" *] {get_full_name $cell}]]
        if {$copies ne {u_ant0 u_ant1 u_ant2 u_ant3}} {
            cannot_run "partition copies found: '$copies', expected u_ant0 to u_ant3"
        }
        foreach copy $copies {
            set leaves [llength [get_cells -quiet $copy/*]]
            puts "linked $copy: $leaves cells"
            if {$leaves < 1000} {
                cannot_run "$copy holds $leaves cells: the partition netlist did not link"
            }
        }
    }

    # ============================================================================
    # Parasitics
    # ============================================================================
    # The top's SPEF goes first. Each partition copy is read after it under its
    # instance path, which joins the boundary nets of both levels into one
    # network; read the other way round, those nets keep only one level's wires.
    if {[catch {
        if {$level eq "fsc_top"} {
            read_spef $setting(top_spef)
            foreach copy $copies {
                read_spef -path $copy $setting(partition_spef)
            }
        } else {
            read_spef $setting(partition_spef)
        }
    } message]} {
        cannot_run "parasitics: $message"
    }

    # A driver without parasitics passes only when nothing is on its net.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        cannot_run "report_parasitic_annotation not understood"
    }
    set section ""
    set loaded {}
    foreach line [split $annotation \n] {
        if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
            set section [expr {$partially eq "" ? "whole" : "partial"}]
        } elseif {$section eq "whole" && [regexp {^ (\S+)$} $line -> name]} {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                set pin [sta::get_port_pin [get_ports $name]]
            }
            set net [get_nets -quiet -of_objects $pin]
            if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
                lappend loaded $name
            }
        }
    }
    puts "parasitics: $unannotated drivers without parasitics, [llength $loaded] of them loaded, $partial partly annotated"
    if {$partial > 0 || [llength $loaded]} {
        cannot_run "parasitics missing on [llength $loaded] loaded nets ([join [lrange $loaded 0 2] {, }]) and $partial partly annotated nets"
    }

    # ============================================================================
    # Constraints
    # ============================================================================
    # The SDC reads the mode and corner from the environment, as in sign-off.
    set ::env(SIGNOFF_MODE)   $mode
    set ::env(SIGNOFF_CORNER) $cell_corner($corner)
    set ::env(SIGNOFF_ROLE)   $corner
    if {$setting(clocks) eq "propagated"} {
        set ::clock_tree_built 1
    }
    if {[catch {source constraints/$level.sdc} message]} {
        cannot_run "constraints/$level.sdc: $message"
    }
    if {$setting(clocks) eq "propagated"} {
        set_propagated_clock [all_clocks]
    } else {
        puts "NOTE: ideal clocks, a development estimate: the session fails whatever the slack"
    }

    # ============================================================================
    # Setup and hold
    # ============================================================================
    # Slack of every path group, recovery and removal included
    proc slack_check {side label limit} {
        global prefix mode corner out
        set name ${prefix}_${label}_${mode}_$corner
        sta::redirect_string_begin
        report_worst_slack -$side -digits 4
        report_tns -$side -digits 4
        set text [sta::redirect_string_end]
        if {![regexp "worst slack $side (-?\[0-9.\]+)" $text -> worst]
            || ![regexp "tns $side (-?\[0-9.\]+)" $text -> total]} {
            figure $name n/a [format %.3f $limit] FAIL "report not understood: [string trim $text]"
            return
        }
        set violations [sta::endpoint_violation_count $side]

        sta::redirect_file_begin $out/$label.rpt
        report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format end -digits 4
        report_checks -path_delay $side -group_path_count 3 -fields {slew cap input_pin} -digits 4
        sta::redirect_file_end

        figure $name [format %.3f $worst] [format %.3f $limit] [expr {$worst >= $limit ? "PASS" : "FAIL"}] \
            [format "TNS %.3f ns, %d endpoints under 0, paths in %s" $total $violations $out/$label.rpt]
    }

    if {$corner eq "slow"} {
        slack_check max setup $setting(setup_limit)
    }
    slack_check min hold $setting(hold_limit)

    # ============================================================================
    # Clock tree of the core domain
    # ============================================================================
    if {$mode eq "func"} {
        if {[catch {source scripts/clock_skew.tcl} message]} {
            cannot_run "clock_skew.tcl: $message"
        }
    }

} message]} {
    cannot_run [lindex [split $message \n] 0]
}

if {[llength $reported] != [llength $planned] / 2} {
    cannot_run "checks without a figure"
}
if {$setting(clocks) ne "propagated"} {
    exit 1
}
exit [expr {$failures ? 1 : 0}]
