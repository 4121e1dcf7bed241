# ==================================================================
# layer_rc_bad.tcl    per-layer RC that the correlation must fail
# ==================================================================

# Every wire capacitance is twice that of the slow-corner table, so the
# estimated delays must lie far above the extracted ones.

set_layer_rc -layer li1  -capacitance 2.71434e-04 -resistance 9.09828e-02
set_layer_rc -layer met1 -capacitance 3.79118e-04 -resistance 1.66468e-03
set_layer_rc -layer met2 -capacitance 3.27976e-04 -resistance 1.66468e-03
set_layer_rc -layer met3 -capacitance 4.11898e-04 -resistance 2.32242e-04
set_layer_rc -layer met4 -capacitance 3.43480e-04 -resistance 2.32242e-04
set_layer_rc -layer met5 -capacitance 4.07228e-04 -resistance 2.41625e-05
set_layer_rc -via   mcon -resistance 2.30000e-02
set_layer_rc -via   via  -resistance 1.50000e-02
set_layer_rc -via   via2 -resistance 8.00000e-03
set_layer_rc -via   via3 -resistance 8.00000e-03
set_layer_rc -via   via4 -resistance 8.91000e-04
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock  -layers {met3 met4}
