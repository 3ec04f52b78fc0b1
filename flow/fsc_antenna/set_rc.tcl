# ============================================================================
# set_rc.tcl
# Wire and via parasitics of the partition's estimates
# ============================================================================
# Sourced after the platform's setRC.tcl, whose values come from other
# designs. On the routed partition of runs 8 and 10 they put every signal
# layer's resistance 1.4 to 5.5 times over the extraction, Metal4's
# capacitance 37% over it and Metal5's 46% under, with vias at 2 ohm against
# 20; the WNS on global-route estimates read 0.176 ns under the extracted
# one (limit 0.15).
#
# Generated: the values are the FIT lines and the clock wire and via lines
# printed by
#   scripts/rc_correlation.tcl level=fsc_antenna
# on the routed partition of run 10 (the same layout as run 8's) and
# sign-off's slow-corner SPEF of it (capacitance scaled by that SPEF's 1.12,
# so they are setup-side values). Metal1 carries no routed signal wire and
# keeps the platform's value; TopMetal1 carries the grid only.

set_layer_rc -layer Metal2 -resistance 4.64314E-04 -capacitance 1.65882E-04
set_layer_rc -layer Metal3 -resistance 4.49802E-04 -capacitance 1.89340E-04
set_layer_rc -layer Metal4 -resistance 4.47907E-04 -capacitance 1.21197E-04
set_layer_rc -layer Metal5 -resistance 4.40766E-04 -capacitance 1.59084E-04

set_layer_rc -via Via1 -resistance 2.0E-2
set_layer_rc -via Via2 -resistance 2.0E-2
set_layer_rc -via Via3 -resistance 2.0E-2
set_layer_rc -via Via4 -resistance 2.0E-2

set_wire_rc -signal -resistance 4.54042E-04 -capacitance 1.77936E-04
set_wire_rc -clock  -resistance 4.46100E-04 -capacitance 1.74800E-04
