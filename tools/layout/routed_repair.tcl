# Hold repair on the routed top

# Repair on extracted parasitics in up to three rounds, to 5 ps of hold
# margin, rerouting only the nets that change
repair_routed_timing -rounds 3 -hold_margin 5 -skip_layers \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
