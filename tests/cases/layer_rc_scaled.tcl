# Layer RC 1.5 times the fitted values on every signal layer, for the failing test of scripts/rc_correlation.tcl.
set_layer_rc -layer M2 -resistance 5.873e-02 -capacitance 2.379e-01
set_layer_rc -layer M3 -resistance 6.146e-02 -capacitance 2.264e-01
set_layer_rc -layer M4 -resistance 2.979e-02 -capacitance 3.034e-01
set_layer_rc -layer M5 -resistance 2.770e-02 -capacitance 2.570e-01
set_layer_rc -layer M6 -resistance 1.768e-02 -capacitance 2.881e-01
set_layer_rc -layer M7 -resistance 1.546e-02 -capacitance 3.207e-01
