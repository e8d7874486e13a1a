# wire values of the kit, capacitance scaled by corner
foreach {corner scale} $::wire_scale {
  set_layer_rc -corner $corner -layer Metal1 -resistance 8.54576e-03 -capacitance [expr {1e-10 * $scale}]
  set_layer_rc -corner $corner -layer Metal2 -resistance 2.53519e-03 -capacitance [expr {1.69121e-04 * $scale}]
  set_layer_rc -corner $corner -layer Metal3 -resistance 1.54329e-03 -capacitance [expr {1.82832e-04 * $scale}]
  set_layer_rc -corner $corner -layer Metal4 -resistance 6.31424e-04 -capacitance [expr {1.66454e-04 * $scale}]
  set_layer_rc -corner $corner -layer Metal5 -resistance 6.84051e-04 -capacitance [expr {8.57431e-05 * $scale}]
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -corner $corner -via $via -resistance 2.0e-03
  }
  set_layer_rc -corner $corner -via TopVia1 -resistance 0.4e-03
  set_wire_rc -corner $corner -signal -layers {Metal2 Metal3 Metal4 Metal5}
  set_wire_rc -corner $corner -clock -layers {Metal3 Metal4 Metal5}
}
