# Bus layers of the top

# Keep the slice buses on M5 to M7, the layers that the bus plan gives
# them, so that the router leaves M2 to M4 to the spine's own cells
set_net_routing -layers M5-M7 [get_nets $::top_bus_nets]
puts "bus_routing: [llength $::top_bus_nets] nets on M5 to M7"
