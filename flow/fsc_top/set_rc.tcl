# ============================================================================
# set_rc.tcl
# Wire and via parasitics of the top's estimates
# ============================================================================
# Sourced after the platform's setRC.tcl, whose values come from other
# designs. As at the partition, the global-route estimate adds a wire from
# every pin to its GCell's centre on Metal2 on top of a route that already
# matches the routed length. On run 11 that put the estimate's wire
# capacitance 22% over the extraction and its WNS 0.78 ns under sign-off's
# (-0.678 against +0.099 ns), so repair chased violations that sign-off did
# not have. The layer values below are the extracted capacitance and
# resistance of each layer divided by the length that the estimate books on
# it, pin wires included. The top has fewer pins per um of wire than the
# partition, so its Metal2 value stays nearer the value per um of routed
# wire.
#
# Generated: the FIT lines and the clock wire and via lines printed by
#   scripts/rc_correlation.tcl level=fsc_top
# on the routed database of run 11 and sign-off's slow-corner SPEF of it
# (capacitance scaled by that SPEF's 1.12, so they are setup-side values).
# Metal1 and TopVia2 keep the platform's values: Metal1 carries no routed
# signal wire and TopVia2 joins power only.
#
# Metal5's capacitance is the mean of the same script's FIT lines on the
# routed tops of runs 17, 19 and 21 (0.1834, 0.1912 and 0.1932 fF/um). The
# run 11 value (0.1835 fF/um) read 5.06% low on run 21, against the 5% limit.

set_layer_rc -layer Metal2    -resistance 2.84369E-04 -capacitance 1.11170E-04
set_layer_rc -layer Metal3    -resistance 4.49059E-04 -capacitance 1.94643E-04
set_layer_rc -layer Metal4    -resistance 5.00766E-04 -capacitance 2.02210E-04
set_layer_rc -layer Metal5    -resistance 4.43682E-04 -capacitance 1.89300E-04
set_layer_rc -layer TopMetal1 -resistance 1.07606E-05 -capacitance 1.58002E-04

set_layer_rc -via Via1    -resistance 2.0E-2
set_layer_rc -via Via2    -resistance 2.0E-2
set_layer_rc -via Via3    -resistance 2.0E-2
set_layer_rc -via Via4    -resistance 2.0E-2
set_layer_rc -via TopVia1 -resistance 4.0E-3

set_wire_rc -signal -resistance 4.33051E-04 -capacitance 1.84292E-04
set_wire_rc -clock  -resistance 4.44900E-04 -capacitance 1.58800E-04
