# ============================================================================
# antenna_strict_pins.tcl
# Cells that hold the strict antenna check's gates
# ============================================================================
# Run by scripts/antenna_strict.sh: openroad -exit with GATES (its
# gates.tsv) and ODB (the level's final database) in the environment.
# A marked gate lies inside the cell that holds it. For a standard cell
# each connected input pin is printed with its net, since the layout does
# not tell which pin's gate it is; for an SRAM or a partition the pin is
# not resolved, because a block's input gates can lie far from its pins.
# The names guide the repair; the check's verdict is the marker count.

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set gates {}
set channel [open $::env(GATES)]
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line \t]
    if {[llength $fields] != 6} {
        utl::error FLW 240 "gate line not understood: $line"
    }
    lappend gates $fields
}
close $channel

set inside 0
foreach gate $gates {
    lassign $gate x y first_rule ratio worst_rule worst_ratio
    set label "GATE $x $y $first_rule $ratio $worst_rule $worst_ratio"
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set found {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
            lappend found $inst
        }
    }
    if {[llength $found] == 0} {
        puts "$label outside every cell"
        continue
    }
    incr inside
    foreach inst $found {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            puts "$label [$inst getName] [$master getName] (block input, pin not resolved)"
            continue
        }
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend pins "[[$iterm getMTerm] getName]:[[$iterm getNet] getName]"
            }
        }
        puts "$label [$inst getName] [$master getName] [join $pins { }]"
    }
}
puts "[llength $gates] gates, $inside inside cells"
