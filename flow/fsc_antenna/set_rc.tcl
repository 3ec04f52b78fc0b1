# ============================================================================
# set_rc.tcl
# Wire and via parasitics of the partition's estimates
# ============================================================================
# Sourced after the platform's setRC.tcl, whose values come from other
# designs. The global-route estimate routes each net between GCell centres,
# which matches the routed length, and then adds a wire from every pin to
# its GCell's centre on Metal2 with one Via1, about 3.7 um a pin that the
# routed layout does not have. On run 11 that made the estimate's wire
# capacitance 28% higher than the extraction. The layer values below are
# therefore the extracted capacitance and resistance of each layer divided
# by the length that the estimate books on it, pin wires included, so
# Metal2 stands at about half its value per um of routed wire. Metal4 stands
# above it because the detailed router puts about twice the global route's
# length on Metal4. The partition has more pins per um of wire than the
# top, so one set for both levels misses by 11% here (the top's values are
# in its own set_rc.tcl).
#
# Generated: the FIT lines and the clock wire and via lines printed by
#   scripts/rc_correlation.tcl level=fsc_antenna
# on the routed database of run 11 and sign-off's slow-corner SPEF of it
# (capacitance scaled by that SPEF's 1.12, so they are setup-side values).
# Metal1 and TopMetal1 keep the platform's values: the partition routes no
# signal on them.
#
# Metal4's resistance and Metal5's capacitance are the means of the fits on
# the two partitions that runs 13 and 14 routed with these values (Metal4
# 9.54E-04 and 8.86E-04, Metal5 1.463E-04 and 1.458E-04, in the file's kohm
# and pF per um).
# About 40% of Metal5's capacitance is coupling, which depends on how long
# buses run side by side: run 11's partition, routed on the platform's
# values, had a bundle of 1.2 mm wires at 0.28 fF/um and gave 1.592E-04.
# Metal4 carries little wire, and the router's share on it varies most.

set_layer_rc -layer Metal2 -resistance 2.29698E-04 -capacitance 8.20627E-05
set_layer_rc -layer Metal3 -resistance 4.43217E-04 -capacitance 1.86568E-04
set_layer_rc -layer Metal4 -resistance 9.20000E-04 -capacitance 2.55343E-04
set_layer_rc -layer Metal5 -resistance 4.41087E-04 -capacitance 1.46070E-04

set_layer_rc -via Via1 -resistance 2.0E-2
set_layer_rc -via Via2 -resistance 2.0E-2
set_layer_rc -via Via3 -resistance 2.0E-2
set_layer_rc -via Via4 -resistance 2.0E-2

set_wire_rc -signal -resistance 4.54042E-04 -capacitance 1.77936E-04
set_wire_rc -clock  -resistance 4.46100E-04 -capacitance 1.74800E-04
