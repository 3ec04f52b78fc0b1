# ============================================================================
# set_rc.tcl
# Wire and via parasitics of the top's estimates
# ============================================================================
# Sourced after the platform's setRC.tcl, whose values come from other
# designs. On the top's routed run 8 they gave TopMetal1 no resistance or
# capacitance at all, put Metal5's capacitance 59% under the extraction and
# every layer's resistance 1.4 to 5.6 times over it, with vias at 2 ohm
# against 20. The flow's WNS estimate at global route was then 0.82 ns better
# than sign-off's (-1.187 against -2.011 ns), so repair passed over nets of
# 0.3 to 0.49 pF that sign-off failed.
#
# Generated: the values are the FIT lines and the clock wire and via lines
# printed by
#   scripts/rc_correlation.tcl level=fsc_top
# on the routed database of run 8 and sign-off's slow-corner SPEF of it
# (capacitance scaled by that SPEF's 1.12, so they are setup-side values).
# Metal1 and TopVia2 keep the platform's values: Metal1 carries no routed
# signal wire and TopVia2 joins power only.

set_layer_rc -layer Metal2    -resistance 4.55003E-04 -capacitance 1.80283E-04
set_layer_rc -layer Metal3    -resistance 4.49236E-04 -capacitance 2.00465E-04
set_layer_rc -layer Metal4    -resistance 4.38817E-04 -capacitance 1.81165E-04
set_layer_rc -layer Metal5    -resistance 4.41255E-04 -capacitance 2.07692E-04
set_layer_rc -layer TopMetal1 -resistance 1.11076E-05 -capacitance 1.58804E-04

set_layer_rc -via Via1    -resistance 2.0E-2
set_layer_rc -via Via2    -resistance 2.0E-2
set_layer_rc -via Via3    -resistance 2.0E-2
set_layer_rc -via Via4    -resistance 2.0E-2
set_layer_rc -via TopVia1 -resistance 4.0E-3

set_wire_rc -signal -resistance 4.40985E-04 -capacitance 1.91535E-04
set_wire_rc -clock  -resistance 4.44600E-04 -capacitance 1.67100E-04
