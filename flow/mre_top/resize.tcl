# Scan enable tree

# Free scan_en from the functional mode's case analysis in this stage alone,
# so that repair_design buffers its net to all scan flops by slew and load.
# Held constant, the net would be left as one long wire.
unset_case_analysis [get_ports scan_en]
