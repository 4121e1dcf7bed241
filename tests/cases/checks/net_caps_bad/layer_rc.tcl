# ==================================================================
# layer_rc.tcl    per-layer RC of the net table's bad input
# ==================================================================

set_layer_rc -layer met1 -capacitance 1.665e-04 -resistance 1.66e-03
set_layer_rc -layer met2 -capacitance 1.472e-04 -resistance 1.66e-03
set_layer_rc -layer met3 -capacitance 1.750e-04 -resistance 2.32e-04
set_layer_rc -layer met4 -capacitance 1.665e-04 -resistance 2.32e-04
