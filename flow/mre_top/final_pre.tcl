# Top final report, before extraction

# Give M8 and M9 the extraction rules' resistance per micron, which
# the platform leaves out, so that the drop analysis can run (PSM-0021)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
