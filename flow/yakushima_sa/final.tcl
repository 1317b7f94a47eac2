# Final stage: M8 and M9 resistance, then the timing ECO on the routed wires
# The platform leaves M8 and M9 at zero resistance, which stops the drop analysis, so they get the
# kit's extraction values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

source flow/common/eco_timing.tcl
