# Layout checks after a stage

foreach lib $::env(TIMING_LIBS) { read_liberty $lib }
read_db $::env(LAYOUT)
read_sdc $::env(TIMING_SDC)
set out $::env(CHECK_DIR)
set stage $::env(STAGE)
set block [ord::get_db_block]
set faults {}

# Check the constraints for gaps and unconstrained endpoints
check_setup -verbose > $out/check_setup.rpt
set file [open $out/check_setup.rpt]
set text [read $file]
close $file

# Spare flops wait for the clock tree before their clocks are connected
set lines [split $text \n]
if {$stage in {floorplan place}} {
  set spare_clocks [lsearch -all -inline -regexp $lines {^\s+spare_\S+/CLK$}]
  set lines [lsearch -all -inline -not -regexp $lines {^\s+spare_\S+/CLK$}]
  set unclocked [lsearch -regexp $lines {unclocked register/latch pins}]
  if {[llength $spare_clocks] && $unclocked >= 0 && ![regexp {^\s+\S} [lindex $lines [expr {$unclocked + 1}]]]} {
    set lines [lreplace $lines $unclocked $unclocked]
    puts "check_layout: [llength $spare_clocks] spare flops wait for the clock tree"
  }
  set text [join $lines \n]
}

# Before the stitch the flops' scan inputs are open, and only those may stay untimed
set warnings [lsearch -all -inline -regexp $lines {^Warning}]
set items [lsearch -all -inline -regexp $lines {^\s+\S}]
set open_scan [lsearch -all -inline -regexp $items {/SI$}]
set unstitched [expr {$stage eq "floorplan" && [llength $warnings] == 1
  && [string match "*unconstrained endpoints*" [lindex $warnings 0]] && [llength $open_scan] == [llength $items]}]
if {$unstitched} {
  puts "check_layout: [llength $open_scan] open scan inputs wait for the stitch"
} elseif {[string trim $text] ne ""} {
  lappend faults "check_setup: see $out/check_setup.rpt"
}
report_checks -unconstrained -path_delay max -group_path_count 1 -format end > $out/unconstrained.rpt

# Check the macros: fixed, inside the core, apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "macro $name is [$inst getPlacementStatus], not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  foreach other $macros {
    set shape [$other getBBox]
    if {[$box xMin] < [$shape xMax] && [$shape xMin] < [$box xMax] && [$box yMin] < [$shape yMax] && [$shape yMin] < [$box yMax]} {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {![llength $macros]} { lappend faults "no macro found" }

# Check that every supply pin has a net and that each grid is joined
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  set arguments [expr {$stage eq "floorplan" ? "-floorplanning" : ""}]
  if {[catch {check_power_grid -net $net {*}$arguments -error_file $out/$net.grid.rpt} message]} {
    lappend faults "check_power_grid $net: $message"
  }
}

# Check the cell placement once it is legalized
if {$stage eq "place"} {
  if {[catch {check_placement -verbose -report_file_name $out/placement.rpt} message]} {
    lappend faults "check_placement: $message"
  }
}

write_def $out/$::env(DESIGN).def
foreach fault $faults { puts "check_layout: FAIL $fault" }
puts "check_layout: $stage [expr {[llength $faults] ? "FAILED" : "passed"}], [llength $macros] macros"
if {[llength $faults]} { exit 1 }
