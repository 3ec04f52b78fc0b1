#!/bin/sh
# ============================================================================
# netlists.tcl
# Netlists of a final database, with and without supplies
# ============================================================================
# Run from the project's root as: scripts/handoff/netlists.tcl database=ODB out=STEM
# The shell reads the next line only. \
exec env NETLIST_ARGS="$*" openroad -exit -no_init -no_splash -threads 1 "$0"

foreach argument $::env(NETLIST_ARGS) {
    if {![regexp {^(database|out)=(.+)$} $argument -> name value]} {
        puts "ERROR: unknown setting '$argument'"
        exit 2
    }
    set setting($name) $value
}
foreach name {database out} {
    if {![info exists setting($name)]} {
        puts "ERROR: $name is not set"
        exit 2
    }
}

read_db $setting(database)
write_verilog $setting(out).v
write_verilog -include_pwr_gnd $setting(out).pg.v
