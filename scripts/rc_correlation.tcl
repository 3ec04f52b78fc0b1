#!/bin/sh
# ============================================================================
# rc_correlation.tcl
# Flow wire RC and estimated WNS against OpenRCX
# ============================================================================
# Run from the project's root as: scripts/rc_correlation.tcl [NAME=VALUE ...]
# The shell reads the next line only. \
exec env CORRELATION_ARGS="$*" openroad -exit -no_init -no_splash -threads 1 "$0"

# Shown to fail on bad input:
#   scripts/rc_correlation.tcl database=build/fsc_antenna/none.odb
#     fails every check as unable to run and exits 1.
#   scripts/rc_correlation.tcl wire_rc=build/platform/ihp-sg13g2/rcx_patterns.rules
#     fails every check as unable to run (the rules are no Tcl) and exits 1.
#   scripts/rc_correlation.tcl rc_limit=1.0
#     turns 'CHECK fsc_antenna_rc_cap_Metal2 1.95 5.00 PASS' into FAIL.
#   scripts/rc_correlation.tcl rc_limit=0.01, on run 11's partition
#     turns 'CHECK fsc_antenna_rc_cap_estimate -0.27 5.00 PASS' into FAIL.

set root [file dirname [file dirname [file normalize [info script]]]]
cd $root
source scripts/flow_common.tcl

# ============================================================================
# Settings
# ============================================================================
set setting(level)      fsc_antenna
set setting(platform)   build/platform/ihp-sg13g2
set setting(mode)       func
set setting(rc_limit)   5.0
set setting(wns_limit)  0.15
set setting(out)        build/ownchecks/correlation

set arguments [expr {[info exists ::env(CORRELATION_ARGS)] ? $::env(CORRELATION_ARGS) : ""}]
set known [concat [array names setting] database wire_rc rules signoff layers]
foreach argument $arguments {
    if {![regexp {^([a-z_]+)=(.+)$} $argument -> name value] || $name ni $known} {
        puts "ERROR: unknown setting '$argument'"
        exit 2
    }
    set setting($name) $value
}
set level $setting(level)

# Signal layers and SRAMs of each level
array set level_layers {
    fsc_antenna {Metal2 Metal3 Metal4 Metal5}
    fsc_top     {Metal2 Metal3 Metal4 Metal5 TopMetal1}
}
array set level_srams {
    fsc_antenna {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
    fsc_top     {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
}
if {![info exists level_layers($level)]} {
    puts "ERROR: level must be fsc_antenna or fsc_top"
    exit 2
}
foreach {name value} [list \
        database build/$level/6_final.odb \
        wire_rc  $setting(platform)/setRC.tcl,flow/$level/set_rc.tcl \
        rules    $setting(platform)/rcx_patterns.rules \
        signoff  build/signoff/$level \
        layers   [join $level_layers($level) ,]] {
    if {![info exists setting($name)]} {
        set setting($name) $value
    }
}
set layers [split $setting(layers) ,]

# The flow's values: the platform's, then the level's own
set wire_rc_files [split $setting(wire_rc) ,]

# The flow has one set of wire values for every corner. It is held to
# sign-off's maximum RC corner, where setup, the stage margins and the WNS
# are judged: the nominal extraction with every capacitance scaled by the
# C_UNIT of sign-off's SPEF, and resistance unscaled.
set corner      slow_1p08V_125C
set corner_spef $setting(signoff)/parasitics/$corner.spef

set failures 0
set reported {}
set planned  {}
set rc_limit [format %.2f $setting(rc_limit)]
foreach layer $layers {
    lappend planned ${level}_rc_cap_$layer $rc_limit ${level}_rc_res_$layer $rc_limit
}
lappend planned ${level}_rc_cap_placement $rc_limit ${level}_rc_res_placement $rc_limit
lappend planned ${level}_rc_attribution 1.00 ${level}_rc_cap_estimate $rc_limit \
    ${level}_wns_estimate [format %.3f $setting(wns_limit)]

# One figure line; the value is an error against the limit's magnitude.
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

proc error_check {name estimate extracted limit note} {
    if {$extracted <= 0.0} {
        figure $name n/a [format %.2f $limit] FAIL "no extracted value: $note"
        return
    }
    set error [expr {100.0 * ($estimate - $extracted) / $extracted}]
    figure $name [format %.2f $error] [format %.2f $limit] \
        [expr {abs($error) <= $limit ? "PASS" : "FAIL"}] $note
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

set out [file join $setting(out) $level]
file mkdir $out

# A crash anywhere below fails every check that has no line yet.
if {[catch {

    # ============================================================================
    # Libraries, database and constraints
    # ============================================================================
    set cell_library $setting(platform)/lib/sg13g2_stdcell_$corner.lib
    set sram_libraries {}
    foreach sram $level_srams($level) {
        lappend sram_libraries $setting(platform)/lib/${sram}_$corner.lib
    }
    foreach path [concat $cell_library $sram_libraries $setting(database) $wire_rc_files \
            $setting(rules) constraints/$level.sdc $corner_spef] {
        if {![file readable $path]} {
            cannot_run "missing input $path"
        }
    }

    # Capacitance scale of sign-off's extraction at this corner
    set spef [open $corner_spef]
    set header [read $spef 2000]
    close $spef
    if {![regexp -line {^\*C_UNIT\s+([0-9.]+)\s+PF$} $header -> cap_scale]} {
        cannot_run "no '*C_UNIT n PF' line in $corner_spef"
    }
    puts [format "corner %s: capacitance x %.3f, resistance x 1.000 (from %s)" $corner $cap_scale $corner_spef]

    define_corners slow
    read_liberty -corner slow $cell_library
    foreach library $sram_libraries {
        read_liberty -corner slow $library
    }
    read_db $setting(database)
    set block [ord::get_db_block]
    if {$block eq "NULL" || [$block getName] ne $level} {
        cannot_run "$setting(database) holds no $level block"
    }
    set dbu [$block getDbUnitsPerMicron]
    set tech [ord::get_db_tech]

    set ::env(SIGNOFF_MODE) $setting(mode)
    set ::clock_tree_built 1
    read_constraints constraints/$level.sdc
    set_propagated_clock [all_clocks]
    foreach path $wire_rc_files {
        source $path
    }
    set scene [sta::find_scene slow]

    # ============================================================================
    # Flow wire values
    # ============================================================================
    # est:: returns ohm/m and F/m. Below, per um: ohm and fF.
    foreach layer $layers {
        set tech_layer [$tech findLayer $layer]
        if {$tech_layer eq "NULL"} {
            cannot_run "no layer $layer in the technology"
        }
        set flow_res($layer) [expr {1e-6 * [est::layer_resistance $tech_layer $scene]}]
        set flow_cap($layer) [expr {1e9 * [est::layer_capacitance $tech_layer $scene]}]
    }
    set flow_res(placement) [expr {1e-6 * [est::wire_signal_resistance $scene]}]
    set flow_cap(placement) [expr {1e9 * [est::wire_signal_capacitance $scene]}]
    set flow_res(clock)     [expr {1e-6 * [est::wire_clk_resistance $scene]}]
    set flow_cap(clock)     [expr {1e9 * [est::wire_clk_capacitance $scene]}]

    # Wire capacitance of every net as the timer sees it, in fF
    proc timer_wire_cap {scene} {
        set total 0.0
        foreach net [get_nets *] {
            set total [expr {$total + 1e15 * [$net wire_capacitance $scene max]}]
        }
        return $total
    }

    # ============================================================================
    # WNS on global-route estimates
    # ============================================================================
    # The routed database keeps the flow's global-route guides, and the
    # estimate is made from them, as at the end of the global-route stage.
    set guided 0
    foreach net [$block getNets] {
        if {[llength [$net getGuides]]} {
            incr guided
        }
    }
    if {$guided == 0} {
        cannot_run "$setting(database) holds no global-route guides"
    }
    # Every wire the estimate builds goes to a log, so that its length can
    # be summed per layer below: the global route's segments between GCell
    # centres, and a wire on the pin's layer or the one above from each pin
    # to its GCell's centre. The estimate's values apply to both.
    set segment_log $out/estimate_segments.log
    set_debug_level EST est_rc 1
    utl::redirectFileBegin $segment_log
    estimate_parasitics -global_routing
    utl::redirectFileEnd
    set_debug_level EST est_rc 0
    set wns_estimate [expr {1e9 * [sta::worst_slack_cmd max]}]
    set cap_estimate [timer_wire_cap $scene]
    sta::redirect_file_begin $out/estimate_paths.rpt
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
    sta::redirect_file_end

    # Estimated wire per net type and layer, in um
    foreach net [$block getNets] {
        set net_type([string map {\\ {}} [$net getName]]) [$net getSigType]
    }
    set routing_layer_names {}
    for {set level_index 1} {$level_index <= [$tech getRoutingLayerCount]} {incr level_index} {
        lappend routing_layer_names [[$tech findRoutingLayer $level_index] getName]
    }
    array set estimated {}
    set log [open $segment_log]
    set type ""
    set segments 0
    set pin_wires 0
    while {[gets $log line] >= 0} {
        if {![regsub {^\[DEBUG EST-est_rc\] } $line {} text]} {
            if {[string trim $line] eq ""} continue
            if {[regexp {^\[WARNING EST-\d+\]} $line]} {
                puts $line
                continue
            }
            cannot_run "line not understood in $segment_log: $line"
        }
        if {[regexp {^net (.+)$} $text -> name]} {
            set name [string map {\\ {}} $name]
            if {![info exists net_type($name)]} {
                cannot_run "estimate for unknown net $name"
            }
            set type $net_type($name)
        } elseif {[regexp {^\S+ -> \S+ ([0-9.]+)u layer=(\d+) r=\S+ c=\S+$} $text -> wire_length index]} {
            set key "$type,[lindex $routing_layer_names [expr {$index - 1}]]"
            set estimated($key) [expr {[info exists estimated($key)] ? $estimated($key) + $wire_length : $wire_length}]
            incr segments
        } elseif {[regexp {^\S+ -> \S+ \([-0-9.]+, [-0-9.]+\) ([0-9.]+)u layer=(\d+) r=\S+ via_res=\S+ c=\S+$} $text -> wire_length index]} {
            set key "$type,[lindex $routing_layer_names [expr {$index - 1}]]"
            set estimated($key) [expr {[info exists estimated($key)] ? $estimated($key) + $wire_length : $wire_length}]
            incr pin_wires
        } elseif {[regexp {^\S+ -> \S+ via \d+-\d+ r=\S+$} $text]
                  || [regexp {^pin \S+ -> to grid \d+u layer=\d+ r=\S+ via_res=\S+ c=\S+$} $text]} {
            # vias carry no capacitance; the second pin line repeats the first
        } else {
            cannot_run "line not understood in $segment_log: $line"
        }
    }
    close $log
    if {$segments == 0 || $pin_wires == 0} {
        cannot_run "no estimated wire in $segment_log"
    }
    file delete $segment_log

    # ============================================================================
    # WNS on extracted parasitics
    # ============================================================================
    # The flow's nominal extraction. The corner's scale goes into the SPEF's
    # C_UNIT, as in sign-off, and into the sums below: adjust_rc scales only
    # once in a session, so it cannot serve both extractions.
    proc extract {rules args} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rules {*}$args
    }

    # Sums over the signal nets of one extraction, at the corner: fF and ohm
    proc net_totals {block scale} {
        set cap 0.0
        set res 0.0
        foreach net [$block getNets] {
            if {[$net getSigType] ne "SIGNAL"} continue
            set cap [expr {$cap + [$net getTotalCapacitance] + [$net getTotalCouplingCap]}]
            set res [expr {$res + [$net getTotalResistance]}]
        }
        return [list [expr {$scale * $cap}] $res]
    }

    extract $setting(rules)
    lassign [net_totals $block $cap_scale] merged_cap merged_res
    if {$merged_cap <= 0.0 || $merged_res <= 0.0} {
        cannot_run "the extraction gave the signal nets no R or C"
    }
    write_spef $out/nominal.spef
    set nominal [open $out/nominal.spef]
    set text [read $nominal]
    close $nominal
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $cap_scale PF" text]} {
        cannot_run "no '*C_UNIT 1 PF' line in $out/nominal.spef"
    }
    set scaled [open $out/$corner.spef w]
    puts -nonewline $scaled $text
    close $scaled
    unset text

    read_spef $out/$corner.spef
    set wns_extracted [expr {1e9 * [sta::worst_slack_cmd max]}]
    set cap_extracted [timer_wire_cap $scene]
    sta::redirect_file_begin $out/extracted_paths.rpt
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
    sta::redirect_file_end
    if {$cap_extracted <= 0.0} {
        cannot_run "the timer sees no wire capacitance after read_spef"
    }

    # ============================================================================
    # Extracted R and C per layer
    # ============================================================================
    # Attribution: with -max_res 0 every wire shape is its own RC segment,
    # and -no_merge_via_res gives every via a segment of its own. Each
    # segment's ground capacitance, the coupling capacitance on its node and
    # its resistance then belong to its shape's layer. Coupling counts in full
    # on both nets, as in the nets' totals. Wire length is the centre line
    # (shape length less its width, both ends extended by half the width).
    # The method's error is the difference between these sums and the merged
    # extraction's net totals over the same nets (check rc_attribution).
    extract $setting(rules) -max_res 0 -no_merge_via_res

    foreach key {cap res length count ground region_cap region_length} {
        array set $key {}
    }

    # SRAM outlines and the box around them, for the notes by region
    set sram_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $level_srams($level)} {
            set box [$inst getBBox]
            lappend sram_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set column_box {0 0 -1 -1}
    if {[llength $sram_boxes]} {
        set column_box [list \
            [tcl::mathfunc::min {*}[lmap box $sram_boxes {lindex $box 0}]] \
            [tcl::mathfunc::min {*}[lmap box $sram_boxes {lindex $box 1}]] \
            [tcl::mathfunc::max {*}[lmap box $sram_boxes {lindex $box 2}]] \
            [tcl::mathfunc::max {*}[lmap box $sram_boxes {lindex $box 3}]]]
    }
    proc inside {box x y} {
        lassign $box x0 y0 x1 y1
        return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
    }
    proc region {x y} {
        global sram_boxes column_box
        if {![inside $column_box $x $y]} {
            return other
        }
        foreach box $sram_boxes {
            if {[inside $box $x $y]} {
                return sram
            }
        }
        return channel
    }

    proc add {array key value} {
        upvar #0 $array sums
        if {![info exists sums($key)]} {
            set sums($key) 0.0
        }
        set sums($key) [expr {$sums($key) + $value}]
    }
    foreach net [$block getNets] {
        set type [$net getSigType]
        if {$type ni {SIGNAL CLOCK}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        foreach segment [$net getRSegs] {
            set shape [$wire getShape [$segment getShapeId]]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set key "$type,[[[$via getBottomLayer] getUpperLayer] getName]"
                add res   $key [$segment getResistance]
                add count $key 1
                continue
            }
            set key "$type,[[$shape getTechLayer] getName]"
            set long  [expr {max([$shape getDX], [$shape getDY])}]
            set short [expr {min([$shape getDX], [$shape getDY])}]
            add cap    $key [expr {$cap_scale * [$segment getCapacitance 0 1.0]}]
            add res    $key [$segment getResistance]
            add length $key [expr {double($long - $short) / $dbu}]
            add ground $key [expr {$cap_scale * [$segment getCapacitance 0 0.0]}]
            set where [region [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
            add region_cap    $key,$where [expr {$cap_scale * [$segment getCapacitance 0 1.0]}]
            add region_length $key,$where [expr {double($long - $short) / $dbu}]
        }
    }

    # ============================================================================
    # Checks
    # ============================================================================
    # Per layer: the flow's value per um against the extracted total over the
    # layer's routed signal wire.
    set signal_cap    0.0
    set signal_res    0.0
    set signal_length 0.0
    set signal_vias   0.0
    foreach key [lsort [array names length SIGNAL,*]] {
        set layer [lindex [split $key ,] 1]
        if {$layer ni $layers} {
            cannot_run "signal wire on $layer, which is not among the checked layers ($setting(layers))"
        }
    }
    foreach layer $layers {
        set key SIGNAL,$layer
        if {![info exists length($key)] || $length($key) <= 0.0} {
            figure ${level}_rc_cap_$layer n/a $rc_limit FAIL "no signal wire on $layer"
            figure ${level}_rc_res_$layer n/a $rc_limit FAIL "no signal wire on $layer"
            continue
        }
        set signal_cap    [expr {$signal_cap + $cap($key)}]
        set signal_res    [expr {$signal_res + $res($key)}]
        set signal_length [expr {$signal_length + $length($key)}]
        set cap_per_um [expr {$cap($key) / $length($key)}]
        set res_per_um [expr {$res($key) / $length($key)}]
        # The flow's values act on the estimate's wire, not on the routed wire
        if {![info exists estimated($key)] || $estimated($key) <= 0.0} {
            figure ${level}_rc_cap_$layer n/a $rc_limit FAIL "no estimated signal wire on $layer"
            figure ${level}_rc_res_$layer n/a $rc_limit FAIL "no estimated signal wire on $layer"
            continue
        }
        set estimated_length $estimated($key)
        error_check ${level}_rc_cap_$layer [expr {$flow_cap($layer) * $estimated_length}] $cap($key) $setting(rc_limit) \
            [format "flow %.4f fF/um over %.0f um estimated (routed %.0f um); extracted %.4f fF/um routed (nominal %.4f), %.1f pF" \
                $flow_cap($layer) $estimated_length $length($key) $cap_per_um [expr {$cap_per_um / $cap_scale}] \
                [expr {$cap($key) / 1000.0}]]
        error_check ${level}_rc_res_$layer [expr {$flow_res($layer) * $estimated_length}] $res($key) $setting(rc_limit) \
            [format "flow %.4f ohm/um over %.0f um estimated; extracted %.4f ohm/um routed, %.1f kohm" \
                $flow_res($layer) $estimated_length $res_per_um [expr {$res($key) / 1000.0}]]
        set fit_res($layer) [expr {$res($key) / $estimated_length}]
        set fit_cap($layer) [expr {$cap($key) / $estimated_length}]
    }

    # Placement: one value for every layer, against the layers' mix here
    if {$signal_length > 0.0} {
        set fit_res(placement) [expr {$signal_res / $signal_length}]
        set fit_cap(placement) [expr {$signal_cap / $signal_length}]
        error_check ${level}_rc_cap_placement [expr {$flow_cap(placement) * $signal_length}] $signal_cap $setting(rc_limit) \
            [format "set_wire_rc -signal %.4f fF/um, extracted %.4f fF/um over %.0f um" \
                $flow_cap(placement) $fit_cap(placement) $signal_length]
        error_check ${level}_rc_res_placement [expr {$flow_res(placement) * $signal_length}] $signal_res $setting(rc_limit) \
            [format "set_wire_rc -signal %.4f ohm/um, extracted %.4f ohm/um" \
                $flow_res(placement) $fit_res(placement)]
    }

    # Attribution against the merged extraction. Via resistance is in the
    # net totals but not in the layer sums, so it is added back here.
    set via_res 0.0
    foreach key [array names count SIGNAL,*] {
        set via_res [expr {$via_res + $res($key)}]
    }
    set cap_gap [expr {100.0 * abs($signal_cap - $merged_cap) / $merged_cap}]
    set res_gap [expr {100.0 * abs($signal_res + $via_res - $merged_res) / $merged_res}]
    figure ${level}_rc_attribution [format %.2f [expr {max($cap_gap, $res_gap)}]] 1.00 \
        [expr {max($cap_gap, $res_gap) <= 1.0 ? "PASS" : "FAIL"}] \
        [format "layer sums %.1f pF, %.1f kohm; merged extraction %.1f pF, %.1f kohm" \
            [expr {$signal_cap / 1000.0}] [expr {($signal_res + $via_res) / 1000.0}] \
            [expr {$merged_cap / 1000.0}] [expr {$merged_res / 1000.0}]]

    # Wire capacitance of every net as the timer sees it
    error_check ${level}_rc_cap_estimate $cap_estimate $cap_extracted $setting(rc_limit) \
        [format "all nets: %.1f pF estimated from the global route, %.1f pF extracted" \
            [expr {$cap_estimate / 1000.0}] [expr {$cap_extracted / 1000.0}]]

    # Post-route WNS
    set gap [expr {$wns_estimate - $wns_extracted}]
    figure ${level}_wns_estimate [format %.3f [expr {abs($gap)}]] [format %.3f $setting(wns_limit)] \
        [expr {abs($gap) <= $setting(wns_limit) ? "PASS" : "FAIL"}] \
        [format "WNS %.3f ns on global-route estimates, %.3f ns extracted (%s, %s)" \
            $wns_estimate $wns_extracted $setting(mode) $corner]

    # ============================================================================
    # Notes
    # ============================================================================
    foreach key [lsort [array names count]] {
        lassign [split $key ,] type cut
        set tech_cut [$tech findLayer $cut]
        puts [format "INFO %-6s vias %-8s %7d, extracted %.2f ohm each, flow %.2f ohm" \
            [string tolower $type] $cut [expr {int($count($key))}] [expr {$res($key) / $count($key)}] \
            [expr {[est::layer_resistance $tech_cut $scene]}]]
    }
    set clock_length 0.0
    set clock_cap    0.0
    set clock_res    0.0
    foreach key [array names length CLOCK,*] {
        set clock_length [expr {$clock_length + $length($key)}]
        set clock_cap    [expr {$clock_cap + $cap($key)}]
        set clock_res    [expr {$clock_res + $res($key)}]
    }
    if {$clock_length > 0.0} {
        puts [format "INFO clock wire: set_wire_rc -clock %.4f fF/um %.4f ohm/um, extracted %.4f fF/um %.4f ohm/um over %.0f um" \
            $flow_cap(clock) $flow_res(clock) [expr {$clock_cap / $clock_length}] \
            [expr {$clock_res / $clock_length}] $clock_length]
    }

    # Signal wire per layer and region
    # Coupling to the wires on the next tracks is over half of the top's
    # Metal5 value, so crowding between the SRAMs moves its fit.
    foreach layer $layers {
        set key SIGNAL,$layer
        if {![info exists length($key)] || $length($key) <= 0.0} continue
        set text [format "INFO signal %-9s %8.0f um routed, %.4f fF/um, coupling %.4f fF/um" \
            $layer $length($key) [expr {$cap($key) / $length($key)}] \
            [expr {($cap($key) - $ground($key)) / $length($key)}]]
        foreach where {channel sram other} name {{between SRAMs} {over SRAMs} elsewhere} {
            if {![info exists region_length($key,$where)] || $region_length($key,$where) <= 0.0} continue
            append text [format ", %s %.0f%% at %.4f" $name \
                [expr {100.0 * $region_length($key,$where) / $length($key)}] \
                [expr {$region_cap($key,$where) / $region_length($key,$where)}]]
        }
        puts $text
    }

    # Values that would meet the layer checks, in the Liberty's units
    # (kohm and pF per um), for the platform's wire RC file. The layer
    # values are per um of estimated wire; the placement value is per um of
    # routed wire, as the placement estimate has no pin wires.
    foreach layer $layers {
        if {![info exists fit_res($layer)]} continue
        puts [format "FIT set_layer_rc -layer %-9s -resistance %.5E -capacitance %.5E" \
            $layer [expr {$fit_res($layer) * 1e-3}] [expr {$fit_cap($layer) * 1e-3}]]
    }
    if {[info exists fit_res(placement)]} {
        puts [format "FIT set_wire_rc -signal -resistance %.5E -capacitance %.5E" \
            [expr {$fit_res(placement) * 1e-3}] [expr {$fit_cap(placement) * 1e-3}]]
    }

} message]} {
    cannot_run [lindex [split $message \n] 0]
}

if {[llength $reported] != [llength $planned] / 2} {
    cannot_run "checks without a figure"
}
exit [expr {$failures ? 1 : 0}]
