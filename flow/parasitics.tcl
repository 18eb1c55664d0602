# ============================================================================
# parasitics.tcl : wire and via parasitics for the flow's estimates
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives Metal5 0.086 fF/um and TopMetal1 nothing, and its vias
# a tenth of the kit's resistance. Long nets go to Metal5 at global route,
# so in signoff-01 the flow read -0.08 ns there and sign-off -2.47 ns.
# Capacitance per layer is a least-squares fit over all 53,695 nets of
# sign-off's typical extraction of that layout to the routed lengths, times
# 1.12 as sign-off scales it at the slow corner. Via resistance is the
# kit's, as sign-off's extraction sets it. Resistance per length stays the
# platform's.
set slow_scale 1.12

set_layer_rc -layer Metal2    -resistance 2.53519E-03 -capacitance [expr {0.1648E-03 * $slow_scale}]
set_layer_rc -layer Metal3    -resistance 1.54329E-03 -capacitance [expr {0.1805E-03 * $slow_scale}]
set_layer_rc -layer Metal4    -resistance 6.31424E-04 -capacitance [expr {0.1723E-03 * $slow_scale}]
set_layer_rc -layer Metal5    -resistance 6.84051E-04 -capacitance [expr {0.1870E-03 * $slow_scale}]
set_layer_rc -layer TopMetal1 -resistance 1.28E-05    -capacitance [expr {0.1313E-03 * $slow_scale}]

set_layer_rc -via Via1    -resistance 20.0E-03
set_layer_rc -via Via2    -resistance 20.0E-03
set_layer_rc -via Via3    -resistance 20.0E-03
set_layer_rc -via Via4    -resistance 20.0E-03
set_layer_rc -via TopVia1 -resistance 4.0E-03
set_layer_rc -via TopVia2 -resistance 2.2E-03

# Placement estimates: the mean over every routed layer, 0.178 fF/um
set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr {0.178E-03 * $slow_scale}]
set_wire_rc -clock  -resistance 2.48603E-03 -capacitance [expr {0.178E-03 * $slow_scale}]
