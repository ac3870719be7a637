# Wire parasitics after the design is loaded

source $platform/setRC.tcl

# The kit leaves M8 and M9 without resistance, which stops grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-01

# The platform's clock wire figure is for M2; the tree runs on M5.
set_wire_rc -clock -layer M5

# router-specific settings, last because set_layer_rc replaces them
if {[info exists ::env(PARASITICS_HOOK)]} {
  source $::env(PARASITICS_HOOK)
}
