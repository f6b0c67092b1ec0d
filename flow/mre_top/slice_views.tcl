# Slice abstract and timing view

set platform $::env(PLATFORM_DIR)
set out $::env(VIEW_DIR)
file mkdir $out

# Read the placed database (a DEF needs the kit's and the macros' LEFs)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
if {[file extension $::env(SLICE_DB)] eq ".def"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
  }
  read_def $::env(SLICE_DB)
} else {
  read_db $::env(SLICE_DB)
}

# Time it at one corner alone, from its SDC less the driving cells
set corner [string tolower $::env(VIEW_CORNER)]
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# The view counts from the clock pin, so the source latency stays out
set_clock_latency -source 0 [all_clocks]
report_checks -path_delay max -group_path_count 3 -format end > $out/mre_slice_checks_$corner.rpt
write_timing_model -library_name mre_slice_$corner -cell_name mre_slice $out/mre_slice_$corner.lib
write_abstract_lef -bloat_occupied_layers $out/mre_slice.raw.lef

# Block M1 to M5 over the whole outline. A placed slice has no signal
# wires yet, so the abstract leaves its free routing layers open and the
# top would route through the slice.
set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDefUnits]
set outline [format "%g %g %g %g" [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] \
  [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]
set raw [open $out/mre_slice.raw.lef]
set text [read $raw]
close $raw
set start [string first "  OBS" $text]
set stop [string first "  END\nEND mre_slice" $text $start]
if {$start < 0 || $stop < 0} {
  error "slice views: no OBS section in the abstract"
}
set obstructions [string range $text $start [expr {$stop - 1}]]
set added {}
foreach layer {M1 M2 M3 M4 M5} {
  if {![regexp "LAYER $layer ;" $obstructions]} {
    append obstructions "    LAYER $layer ;\n     RECT  $outline ;\n"
    lappend added $layer
  }
}
set text "[string range $text 0 [expr {$start - 1}]]$obstructions[string range $text $stop end]"
set lef [open $out/mre_slice.lef w]
puts -nonewline $lef $text
close $lef
puts "slice views: outline $outline, obstruction added on [expr {[llength $added] ? $added : {no layer}}]"

puts "slice views: $out/mre_slice_$corner.lib and $out/mre_slice.raw.lef from $::env(SLICE_DB)"
