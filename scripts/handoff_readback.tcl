# Hand-off views read back in a chip session

foreach lef $::env(READBACK_LEFS) { read_lef $lef }
foreach lib $::env(READBACK_LIBS) { read_liberty $lib }

# Mark the netlist's reading, whose every message counts against the link
puts "handoff_readback: reading $::env(READBACK_NETLIST)"
read_verilog $::env(READBACK_NETLIST)
link_design $::env(READBACK_TOP)

# Check that the engine is placed by its abstract and timed by its view
set block $::env(READBACK_BLOCK)
set master [[ord::get_db] findMaster $block]
if {$master eq "NULL"} { error "handoff_readback: no abstract of $block" }
set instances [get_cells -filter "ref_name == $block" *]
if {[llength $instances] != 1} { error "handoff_readback: [llength $instances] instances of $block, not 1" }
set supplies {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} { lappend supplies "[$term getName] [llength [$term getMPins]] ports" }
}
puts [format "handoff_readback: %s linked, %s abstract %.1f x %.1f um, %s" $::env(READBACK_TOP) $block \
  [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] [join $supplies ", "]]

# Time the chip's flops through the engine with the written clocks
read_sdc $::env(READBACK_SDC)
puts "handoff_readback: clocks [lmap clock [all_clocks] { get_name $clock }]"
set instance [get_full_name [lindex $instances 0]]
set paths 0
foreach pin $::env(READBACK_PINS) {
  set ends [find_timing_paths -through [get_pins $instance/$pin] -path_delay max -group_path_count 1]
  if {![llength $ends]} { error "handoff_readback: no path through $instance/$pin" }
  foreach path_end $ends {
    puts [format "handoff_readback: through %s/%s to %s, slack %.1f ps" $instance $pin \
      [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]]
    incr paths
  }
}
report_checks -path_delay max -group_path_count 4 -fields {slew cap} -digits 1 > $::env(READBACK_REPORT)
puts "handoff_readback: $paths paths timed through $block, report in $::env(READBACK_REPORT)"
