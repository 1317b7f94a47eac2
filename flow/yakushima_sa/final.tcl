# Final stage: M8 and M9 resistance
# The platform leaves M8 and M9 at zero resistance, which stops the drop analysis, so they get the
# kit's extraction values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The timing ECO (flow/common/eco_timing.tcl) is not run here yet: its detailed route stopped with
# DRT-1231 on a pin that it had not touched (run T3), so the routed top goes to GDS as it is.
