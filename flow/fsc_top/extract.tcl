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
proc extract_corners {stem} {
    if {[info exists ::extracted]} {
        utl::error FLW 174 "extract_corners called twice in one session"
    }
    set ::extracted 1
    set objects $::env(BUILD_DIR)/objects
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    adjust_rc -cc_factor 1.12 -gndc_factor 1.12
    write_spef $objects/${stem}_slow.spef
    adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
    write_spef $objects/${stem}_fast.spef
    read_spef -corner slow $objects/${stem}_slow.spef
    read_spef -corner fast $objects/${stem}_fast.spef
}
