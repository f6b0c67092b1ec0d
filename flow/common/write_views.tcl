# Block timing view at one corner, and its abstract

foreach lib $::env(TIMING_LIBS) { read_liberty $lib }
read_db $::env(LAYOUT)

# Read the parasitics again after the constraints, whose loads count only then
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Keep source latency out of the model, which counts it into every arc
set_clock_latency -source 0 [all_clocks]

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$::env(CORNER) -cell_name $design $::env(VIEW_LIB)
puts "write_views: $::env(VIEW_LIB) at $::env(CORNER)"

# Write the abstract once, with the layers in use blocked whole
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  set lef $::env(VIEW_LEF)
  write_abstract_lef -bloat_occupied_layers $lef

  # Keep the obstructions on the level's routing layers alone (M1 to M5
  # unless VIEW_LAYERS names others); the writer also blocks the threshold
  # implant layers
  set layers [expr {[info exists ::env(VIEW_LAYERS)] ? $::env(VIEW_LAYERS) : {M1 M2 M3 M4 M5}}]
  set file [open $lef]
  set lines [split [read $file] \n]
  close $file
  set kept {}
  set obstruction 0
  set dropped 0
  foreach line $lines {
    set word [string trim $line]
    if {$word eq "OBS"} { set obstruction 1 }
    if {$obstruction && [regexp {^LAYER (\S+) ;} $word -> layer]} { set dropped [expr {$layer ni $layers}] }
    if {$obstruction && $word eq "END"} {
      set obstruction 0
      set dropped 0
    }
    if {!$dropped} { lappend kept $line }
  }
  set file [open $lef w]
  puts -nonewline $file [join $kept \n]
  close $file
  puts "write_views: $lef"
}
