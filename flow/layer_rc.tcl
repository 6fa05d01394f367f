# Wire parasitics by corner

# Estimate each corner's wires as sign-off extracts them. The kit's values
# are nominal, and sign-off times the slow corner at 1.12 times their
# capacitance and the fast corner at 0.88 times. Resistance is the same at
# both, and the vias keep the kit's values.
source $::env(PLATFORM_DIR)/setRC.tcl

set layer_resistance {
  Metal1 8.54576E-03 Metal2 2.53519E-03 Metal3 1.54329E-03
  Metal4 6.31424E-04 Metal5 6.84051E-04
}
set layer_capacitance {
  Metal1 1e-10 Metal2 1.69121E-04 Metal3 1.82832E-04
  Metal4 1.66454E-04 Metal5 8.57431E-05
}
foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach {layer resistance} $layer_resistance {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance \
      -capacitance [expr {[dict get $layer_capacitance $layer] * $scale}]
  }
  set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
  set_wire_rc -corner $corner -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}]
}
