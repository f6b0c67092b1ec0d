# Wiring of the ECO on the routed top

# Count the opens, dead ends, rings and joints made by metal alone over
# every net (check_wiring)
proc eco_wiring_faults {} {
  return [check_wiring -verbose]
}

# Ask the router to keep the new wire of nets to a range of layers
# (set_net_routing), which it does as far as it can
proc eco_net_layers {names range} {
  set_net_routing -layers $range {*}$names
}
