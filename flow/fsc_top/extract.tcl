# ============================================================================
# extract.tcl
# Extraction of a routed top at the flow's corners, as sign-off scales it
# ============================================================================

# Sign-off extracts with the same rules and scales every capacitance by
# 1.12 at the slow corner and by 0.88 at the fast one (the C_UNIT of its
# SPEF files). One nominal extraction, scaled the same way, serves each of
# the flow's corners; on run 8 the nominal one alone read setup 0.74 ns
# better than sign-off, and this one read -2.01 ns setup and -0.04 ns hold
# against sign-off's -2.011 and -0.049.
#
# adjust_rc leaves its factors behind in the session: a second extraction
# after a detailed route read setup -0.74 ns where a session of its own
# read -0.01 ns on the same database. Call this once a session.
set ::corner_c_scale {slow 1.12 fast 0.88}

proc write_corner_spefs {stem} {
    if {[info exists ::extracted]} {
        utl::error FLW 174 "extract_corners called twice in one session"
    }
    set ::extracted 1
    set objects $::env(BUILD_DIR)/objects
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set slow [dict get $::corner_c_scale slow]
    set fast [dict get $::corner_c_scale fast]
    adjust_rc -cc_factor $slow -gndc_factor $slow
    write_spef $objects/${stem}_slow.spef
    adjust_rc -cc_factor [expr {$fast / $slow}] -gndc_factor [expr {$fast / $slow}]
    write_spef $objects/${stem}_fast.spef
}

proc read_corner_spefs {stem} {
    set objects $::env(BUILD_DIR)/objects
    read_spef -corner slow $objects/${stem}_slow.spef
    read_spef -corner fast $objects/${stem}_fast.spef
}

proc extract_corners {stem} {
    write_corner_spefs $stem
    read_corner_spefs $stem
}

# Extraction rewrites every wire of the session's database in its own order
# and drops the router's patches. The detailed router can't read such wires
# back at some SRAM, partition and die pins (DRT-1010, non-orthogonal wire,
# on 33 nets of run 24's routed top). A stage that routes on after
# extraction extracts in a second session from its input database instead.
set ::extract_script [file normalize [info script]]

proc extract_corners_apart {stem database} {
    set script $::extract_script
    exec $::env(OPENROAD_EXE) -no_init -no_splash -threads 1 >@ stdout 2>@ stderr << "
        read_db $database
        source $script
        write_corner_spefs $stem
        exit
    "
    read_corner_spefs $stem
}
