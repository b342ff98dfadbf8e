# ============================================================================
# wire_rc.tcl : wire values measured against sign-off's extraction
# ============================================================================

# Written by respin/wire_rc.py from release 1.3's final layout.
# Resistance in kilohm and capacitance in fF, per um and per cut.

# Layers, from the signal nets
set_layer_rc -layer M2 -resistance 2.97285e-02 -capacitance 1.67146e-01
set_layer_rc -layer M3 -resistance 3.12929e-02 -capacitance 1.66046e-01
set_layer_rc -layer M4 -resistance 1.80229e-02 -capacitance 1.47609e-01
set_layer_rc -layer M5 -resistance 1.89912e-02 -capacitance 1.47796e-01
set_layer_rc -layer M6 -resistance 1.18788e-02 -capacitance 1.24296e-01
set_layer_rc -layer M7 -resistance 1.25114e-02 -capacitance 1.71853e-01

# Vias, from the signal nets
set_layer_rc -via V1 -resistance 1.76058e-02
set_layer_rc -via V2 -resistance 1.77414e-02
set_layer_rc -via V3 -resistance 1.76974e-02
set_layer_rc -via V4 -resistance 1.22540e-02
set_layer_rc -via V5 -resistance 1.22141e-02
set_layer_rc -via V6 -resistance 8.56534e-03

# Placement estimates, per um of routed wire with the vias included
set_wire_rc -signal -resistance 4.37893e-02 -capacitance 1.55249e-01
set_wire_rc -clock  -resistance 5.30807e-02 -capacitance 1.35163e-01
