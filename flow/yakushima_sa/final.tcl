# Final stage: M8 and M9 resistance
# The platform leaves M8 and M9 at zero resistance, which stops the drop analysis, so they get the
# kit's extraction values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Timing ECO on the routed wires
# It repairs only when the extracted top misses setup or hold within ECO_HOLD_MARGIN, and then
# routes again. On T4 B it mended the one hold miss that sign-off reported (-12.4 to +15.4 ps in
# its own extraction) and routed clean.
set ::env(ECO_HOLD_DELAY_CELLS) HB4xp67_ASAP7_75t_R
source flow/common/eco_timing.tcl
