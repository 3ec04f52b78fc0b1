# ============================================================================
# clock_skew.tcl
# Core clock skew and insertion delay, flat
# ============================================================================
# Sourced by scripts/flat_timing.tcl in its func sessions, once the flat
# design, its parasitics and constraints are loaded. It cannot run alone.
#
# Shown to fail on bad input:
#   scripts/flat_timing.tcl func fast level=fsc_antenna skew_limit=0.1
#     prints 'CHECK fsc_antenna_clock_skew_fast 0.167 0.100 FAIL' and exits 1.
#   scripts/flat_timing.tcl func slow clocks=ideal
#     fails all three checks, since an ideal clock has no tree to measure.
#   scripts/flat_timing.tcl func slow insertion_limit=2.5
#     prints 'CHECK clock_insertion_slow 3.155 2.500 FAIL' and
#     'CHECK clock_latency_slow 2.949 2.500 FAIL' on run 24, and exits 1.

foreach needed {figure cannot_run} {
    if {[info procs $needed] eq ""} {
        error "clock_skew.tcl runs inside scripts/flat_timing.tcl"
    }
}

set skew_name      ${skew_prefix}_skew_$corner
set insertion_name ${skew_prefix}_insertion_$corner
set latency_name   ${skew_prefix}_latency_$corner
set skew_limit      [format %.3f $setting(skew_limit)]
set insertion_limit [format %.3f $setting(insertion_limit)]

set clock [get_clocks -quiet core_clk]
if {$clock eq "" || ![get_property $clock is_propagated]} {
    figure $skew_name      n/a $skew_limit      FAIL "core_clk is ideal: no tree to measure"
    figure $insertion_name n/a $insertion_limit FAIL "core_clk is ideal: no tree to measure"
    figure $latency_name   n/a $insertion_limit FAIL "core_clk is ideal: no tree to measure"
    return
}

# ============================================================================
# Sinks
# ============================================================================
# Every edge-triggered register on core_clk, with its active edge. The SRAMs
# count for insertion only.
set sinks {}
foreach edge {rise fall} {
    foreach pin [all_registers -clock_pins -edge_triggered -${edge}_clock core_clk] {
        set cell [get_cells -of_objects $pin]
        set kind [expr {[get_property [get_property $cell liberty_cell] is_memory] ? "sram" : "flop"}]
        set late  [get_property $pin arrival_max_$edge]
        set early [get_property $pin arrival_min_$edge]
        if {![string is double -strict $late] || ![string is double -strict $early]} {
            cannot_run "no clock arrival at [get_full_name $pin]"
        }
        lappend sinks [list [get_full_name $pin] $kind $early $late]
    }
}

# Flops in each level
set counts {}
foreach sink $sinks {
    lassign $sink name kind
    if {$kind eq "flop"} {
        set owner [expr {[regexp {^(u_ant\d)/} $name -> copy] ? $copy : "top"}]
        dict incr counts $owner
    }
}
puts "clock sinks: [llength $sinks]; flops by level: $counts"
set expected [expr {$level eq "fsc_top" ? {top u_ant0 u_ant1 u_ant2 u_ant3} : {top}}]
foreach owner $expected {
    if {![dict exists $counts $owner]} {
        cannot_run "no core_clk flop found in $owner"
    }
}

set table [open $out/clock_sinks.tsv w]
puts $table "# sink\tkind\tearly_ns\tlate_ns"
foreach sink $sinks {
    puts $table [join $sink \t]
}
close $table

# ============================================================================
# Skew
# ============================================================================
# Spread of the flops' arrivals. Each arrival is taken midway between its
# early and late value, which takes the 5% derate out: the target is the
# tree's own spread, and the derate is charged to every path by timing.
set arrivals {}
foreach sink $sinks {
    lassign $sink name kind early late
    if {$kind eq "flop"} {
        lappend arrivals [list $name [expr {($early + $late) / 2.0}]]
    }
}
set arrivals [lsort -real -index 1 $arrivals]
set earliest [lindex $arrivals 0 1]
set latest   [lindex $arrivals end 1]
set skew     [expr {$latest - $earliest}]

set note "earliest"
foreach entry [lrange $arrivals 0 2] {
    append note [format " %s %.3f," {*}$entry]
}
append note " latest"
foreach entry [lreverse [lrange $arrivals end-2 end]] {
    append note [format " %s %.3f," {*}$entry]
}
figure $skew_name [format %.3f $skew] $skew_limit [expr {$skew <= $setting(skew_limit) ? "PASS" : "FAIL"}] \
    [string trimright $note ,]

# ============================================================================
# Insertion delay
# ============================================================================
# Late arrival from the core_clk pin at every flop and SRAM clock pin. The
# arrival includes the port's driving cell from the SDC.
set insertions [lsort -real -decreasing -index 3 $sinks]
set insertion  [lindex $insertions 0 3]
set note "latest"
foreach entry [lrange $insertions 0 2] {
    lassign $entry name kind early late
    append note [format " %s (%s) %.3f," $name $kind $late]
}
figure $insertion_name [format %.3f $insertion] $insertion_limit \
    [expr {$insertion <= $setting(insertion_limit) ? "PASS" : "FAIL"}] [string trimright $note ,]

# ============================================================================
# Latency as the Liberty view gives it
# ============================================================================
# The top's Liberty view gives the latency without the derate and from an
# ideal edge at the pin, not from the SDC's sg13g2_buf_4, and the hand-off
# read-back compares its max_clock_tree_path with this figure. No SDC
# command removes a driving cell, so the port is given a null cell through
# OpenSTA's own set_drive_cell_cmd. This changes the session's timing, so
# it runs last.
unset_timing_derate
sta::set_drive_cell_cmd NULL NULL [get_ports core_clk] NULL 0 0 NULL rise_fall all
set_input_transition 0 [get_ports core_clk]

set port_slew [get_property [sta::get_port_pin [get_ports core_clk]] slew_max_rise]
if {![string is double -strict $port_slew] || $port_slew != 0} {
    cannot_run "core_clk still has a slew of $port_slew ns after its driving cell was removed"
}
set nominal {}
foreach edge {rise fall} {
    foreach pin [all_registers -clock_pins -edge_triggered -${edge}_clock core_clk] {
        set late  [get_property $pin arrival_max_$edge]
        set early [get_property $pin arrival_min_$edge]
        if {![string is double -strict $late] || abs($late - $early) > 1e-6} {
            cannot_run "no nominal clock arrival at [get_full_name $pin] (early $early, late $late)"
        }
        lappend nominal [list [get_full_name $pin] $late]
    }
}
set nominal [lsort -real -decreasing -index 1 $nominal]
set latency [lindex $nominal 0 1]
set note "nominal from an ideal edge, latest"
foreach entry [lrange $nominal 0 2] {
    append note [format " %s %.3f," {*}$entry]
}
figure $latency_name [format %.3f $latency] $insertion_limit \
    [expr {$latency <= $setting(insertion_limit) ? "PASS" : "FAIL"}] [string trimright $note ,]
