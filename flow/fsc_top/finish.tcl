# ============================================================================
# finish.tcl
# Fill, final database, netlist and reports of the top
# ============================================================================

set build_dir   $::env(BUILD_DIR)
set reports     $build_dir/reports
set stage_input $build_dir/6_3_eco.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_trunk.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ============================================================================
# Fill
# ============================================================================
# Plain fill cells only: the kit's decap cells break M1.b beside some cells.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ============================================================================
# Checks and outputs
# ============================================================================
check_macros {R0 MX}
check_supplies
check_antennas -report_file $reports/6_final_antennas.txt

write_db      $build_dir/6_final.odb
write_def     $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# ============================================================================
# Reports on extracted parasitics
# ============================================================================
# The platform's rules, scaled per corner as sign-off scales them
# (extract.tcl).
source [file join [file dirname [info script]] extract.tcl]
extract_corners 6_final

set summary $reports/6_final_summary.txt
tee -file $summary          {report_worst_slack -max}
tee -file $summary -append  {report_tns -max}
tee -file $summary -append  {report_worst_slack -min}
tee -file $summary -append  {report_tns -min}
tee -file $summary -append  {report_design_area}
tee -file $summary -append  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $reports/6_final_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $reports/6_final_hold_paths.txt
report_cell_usage -file $reports/6_final_cells.txt

# Clock pins of the partitions and the SRAMs
set partition_pins {}
set macro_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "fsc_antenna"} {
        lappend partition_pins [$inst findITerm core_clk]
    } elseif {[$master isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
                lappend macro_pins $iterm
            }
        }
    }
}
write_clock_report $reports/6_final_clock.txt $partition_pins $macro_pins
puts [read [open $reports/6_final_clock.txt]]
