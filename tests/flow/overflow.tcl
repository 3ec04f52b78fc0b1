# ============================================================================
# overflow.tcl
# Global route overflow check on router tables
# ============================================================================
# openroad -no_init -exit tests/flow/overflow.tcl
# clear.txt and crowded.txt are the final congestion tables of run 24's
# first top-level global route and of its placement's trial route;
# no_table.txt is the router's output during antenna repair, which prints
# no table, and unreadable_total.txt is clear.txt with its total cut.
set root [file normalize [file join [file dirname [info script]] .. ..]]
source $root/scripts/flow_common.tcl

proc read_case {name} {
    set file [open $::root/tests/cases/overflow/$name.txt]
    set text [read $file]
    close $file
    return $text
}

# Case, limit, expected overflow or expected error
set cases {
    clear            0  0
    crowded          20 8
    crowded          0  FLW-0163
    no_table         0  FLW-0161
    unreadable_total 0  FLW-0162
}

set failures 0
foreach {name limit expected} $cases {
    set failed [catch {judge_overflow $name $limit [read_case $name]} result]
    if {[string match FLW-* $expected]} {
        set passed [expr {$failed && [string match *$expected* $result]}]
    } else {
        set passed [expr {!$failed && $result == $expected}]
    }
    puts [format "%-18s limit %-3d expected %-9s got %-40s %s" $name $limit $expected \
        [string range [string map {\n " "} $result] 0 39] [expr {$passed ? "PASS" : "FAIL"}]]
    if {!$passed} {
        incr failures
    }
}

if {$failures} {
    puts "overflow check: $failures of [expr {[llength $cases] / 3}] cases failed"
    exit 1
}
puts "overflow check: all cases passed"
