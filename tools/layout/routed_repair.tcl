# Hold repair on the routed top

# Repair on extracted parasitics in up to three rounds, to the flow's hold
# margin for the routed database, rerouting only the nets that change. The
# hold repair pads only the ends that miss the margin: without
# -hold_missed_only it also padded 270 crossbar input stations that met
# hold by 22 to 45 ps at FF, and took 1,183 buffers where resizing 229 cells
# was enough.
repair_routed_timing -rounds 3 -hold_margin $::env(ECO_HOLD_MARGIN) -skip_layers -hold_args {-hold_missed_only} \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
