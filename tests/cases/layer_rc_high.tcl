# the slice's figures of flow/slice/rc.tcl with every layer's capacitance a fifth high
# resistance in kohm/um and kohm a cut, capacitance in pF/um, one set for each corner that is loaded
foreach corner $corners {
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  set_layer_rc {*}$scene -layer Metal1 -resistance 6.875000e-04 -capacitance [expr {1.480368e-04 * $scale}]
  set_layer_rc {*}$scene -layer Metal2 -resistance 4.400000e-04 -capacitance [expr {1.899023e-04 * $scale}]
  set_layer_rc {*}$scene -layer Metal3 -resistance 4.400000e-04 -capacitance [expr {2.230324e-04 * $scale}]
  set_layer_rc {*}$scene -layer Metal4 -resistance 4.400000e-04 -capacitance [expr {1.794284e-04 * $scale}]
  set_layer_rc {*}$scene -layer Metal5 -resistance 4.400000e-04 -capacitance [expr {2.146021e-04 * $scale}]
  set_layer_rc {*}$scene -via Via1 -resistance 2.000000e-02
  set_layer_rc {*}$scene -via Via2 -resistance 2.000000e-02
  set_layer_rc {*}$scene -via Via3 -resistance 2.000000e-02
  set_layer_rc {*}$scene -via Via4 -resistance 2.000000e-02
  set_wire_rc {*}$scene -signal -resistance 1.485612e-03 -capacitance [expr {2.208076e-04 * $scale}]
  set_wire_rc {*}$scene -clock -resistance 1.899242e-03 -capacitance [expr {1.395502e-04 * $scale}]
}

# the database's cuts as the technology LEF gives them, for the flow's extraction
foreach {cut ohms} {Cont 22 Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
