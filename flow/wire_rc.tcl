# WIRE RC
# The platform's layer RC (setRC.tcl) was fitted on other designs. Against the kit's extraction of run R8 it
# gave Metal5 half its capacitance and Metal2 to Metal5 two to four times their resistance, so nets over
# 100 fF read 30% light at global route (scripts/fit_wire_rc.py compare). The layer values are the per-layer
# fit on R8's 806 routed nets over 300 um (scripts/fit_wire_rc.py fit), rounded, with capacitance raised 5%
# and resistance 25%, and vias at 13 ohm, for the detours that detailed routing adds. On R8's global routes
# the estimate then came within 3% of extraction in capacitance and 2% in resistance, and within 5% on the
# nets over 100 fF. Sign-off scales capacitance by 1.12 at the slow corner and 0.88 at the fast one, and so
# does this file.
foreach corner $::corners {
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  foreach {layer ohms farads} {
    Metal1 0.88e-3 1.47e-4
    Metal2 0.94e-3 1.26e-4
    Metal3 0.76e-3 1.74e-4
    Metal4 0.60e-3 1.31e-4
    Metal5 0.53e-3 1.74e-4
  } {
    set_layer_rc -corner $corner -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}]
  }
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -corner $corner -via $via -resistance 1.3e-2
  }

  # Placement estimates from Steiner lengths, fitted on the nets over 100 fF
  set_wire_rc -corner $corner -signal -resistance 1.03e-3 -capacitance [expr {1.97e-4 * $scale}]
}
