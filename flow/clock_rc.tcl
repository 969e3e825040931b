# Witham-BTS clock wire estimate

# Price the clock wires as extraction does. The platform's figures, fitted
# on other designs, give Metal5 0.086 fF/um where the extracted clock nets
# of release 1.0 had 0.180, and Metal3 1.54 ohm/um where they had about
# 0.66 with their vias. Capacitance takes sign-off's scale at each corner
# that the session has loaded.
foreach {corner scale} {slow 1.12 fast 0.88} {
  if {[catch {set_wire_rc -corner $corner -clock -resistance 6.6e-4 -capacitance [expr {1.60e-4 * $scale}]} message]} {
    if {[string match "*STA-0107*" $message] || [string match "*not the name of a scene*" $message]} continue
    error $message
  }
  foreach {layer capacitance} {Metal2 1.72e-4 Metal3 1.60e-4 Metal4 1.26e-4 Metal5 1.80e-4} {
    set_layer_rc -corner $corner -layer $layer -resistance 6.6e-4 -capacitance [expr {$capacitance * $scale}]
  }
}
