# Written by scripts/rc_correlation/fit.py, a least-squares fit of 92154 routed nets to the
# sign-off extraction (the kit's OpenRCX rules at nominal). Layers are fitted on routed length
# and set_wire_rc on the placement estimate's Steiner length. Capacitance is scaled as sign-off
# scales it, 1.12 for the slow corner here and 0.88 for the fast one below.
# Metal1 carries no routed wire, so it takes the rules' resistance and Metal2's capacitance.

set_layer_rc -layer Metal1 -resistance 6.8750e-04 -capacitance 1.7438e-04
set_layer_rc -layer Metal2 -resistance 4.3687e-04 -capacitance 1.7438e-04
set_layer_rc -layer Metal3 -resistance 4.4078e-04 -capacitance 2.0992e-04
set_layer_rc -layer Metal4 -resistance 4.3553e-04 -capacitance 1.8476e-04
set_layer_rc -layer Metal5 -resistance 4.3926e-04 -capacitance 2.3290e-04
set_wire_rc -signal -resistance 1.4885e-03 -capacitance 2.3160e-04
set_wire_rc -clock -resistance 1.8334e-03 -capacitance 2.1287e-04

# sign-off's cut resistances, against a fit of 20.1, 20.1, 20.1, 20.2 ohm
set_layer_rc -via Via1 -resistance 2.0000e-02
set_layer_rc -via Via2 -resistance 2.0000e-02
set_layer_rc -via Via3 -resistance 2.0000e-02
set_layer_rc -via Via4 -resistance 2.0000e-02
set_layer_rc -via TopVia1 -resistance 4.0000e-03
set_layer_rc -via TopVia2 -resistance 2.2000e-03

if {[sta::find_scene fast] ne "NULL"} {
  set_layer_rc -corner fast -layer Metal1 -resistance 6.8750e-04 -capacitance 1.3701e-04
  set_layer_rc -corner fast -layer Metal2 -resistance 4.3687e-04 -capacitance 1.3701e-04
  set_layer_rc -corner fast -layer Metal3 -resistance 4.4078e-04 -capacitance 1.6493e-04
  set_layer_rc -corner fast -layer Metal4 -resistance 4.3553e-04 -capacitance 1.4517e-04
  set_layer_rc -corner fast -layer Metal5 -resistance 4.3926e-04 -capacitance 1.8299e-04
  set_wire_rc -corner fast -signal -resistance 1.4885e-03 -capacitance 1.8197e-04
  set_wire_rc -corner fast -clock -resistance 1.8334e-03 -capacitance 1.6726e-04
}
