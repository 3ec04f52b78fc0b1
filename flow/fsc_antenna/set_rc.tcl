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
# Metal5's capacitance is the mean of run 11's 1.592E-04 and the 1.463E-04
# of the partition that run 13 routed on these values. About 40% of it is
# coupling, which depends on how long buses run side by side (on run 11 a
# bundle of 1.2 mm wires took 0.28 fF/um), so one layout's value missed
# the other's by 8.8%. The mean stands within 4.4% of both.

set_layer_rc -layer Metal2 -resistance 2.29698E-04 -capacitance 8.20627E-05
set_layer_rc -layer Metal3 -resistance 4.43217E-04 -capacitance 1.86568E-04
set_layer_rc -layer Metal4 -resistance 9.43670E-04 -capacitance 2.55343E-04
set_layer_rc -layer Metal5 -resistance 4.41087E-04 -capacitance 1.52755E-04

set_layer_rc -via Via1 -resistance 2.0E-2
set_layer_rc -via Via2 -resistance 2.0E-2
set_layer_rc -via Via3 -resistance 2.0E-2
set_layer_rc -via Via4 -resistance 2.0E-2

set_wire_rc -signal -resistance 4.54042E-04 -capacitance 1.77936E-04
set_wire_rc -clock  -resistance 4.46100E-04 -capacitance 1.74800E-04
