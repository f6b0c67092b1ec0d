# Placed timing of the top

set platform $::env(PLATFORM_DIR)
set out $::env(REPORT_DIR)

# Read the placed top, the SS libraries and the slice's timing view
read_db $::env(DB)
write_def $::env(REPORT_DIR)/mre_top.def
foreach lib [concat $::env(LIB_FILES)] {
  read_liberty $lib
}
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Group the paths: launched in a slice, captured in a slice, or the top's own
set slice_cells [get_cells u_slice*]
group_path -name from_slice -from $slice_cells
group_path -name to_slice -to $slice_cells

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/paths.rpt
report_checks -path_delay max -group_path_count 100000 -format end -digits 1 > $out/endpoints.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

# Sum each group from the endpoint report
set groups {}
set rpt [open $out/endpoints.rpt]
set group ""
while {[gets $rpt line] >= 0} {
  if {[regexp {^max_delay/setup group (.+)$} $line -> name]} {
    set group [string trim $name]
  } elseif {$group ne "" && [regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
    dict lappend groups $group $slack
  }
}
close $rpt
dict for {group slacks} $groups {
  set failing [lsearch -all -inline -not [lmap slack $slacks { expr {$slack < 0 ? $slack : "met"} }] met]
  set total [expr {[llength $failing] ? [tcl::mathop::+ {*}$failing] : 0.0}]
  puts [format "placed: group %-10s worst %8.1f ps, %5d failing of %5d endpoints, TNS %10.1f ps" \
    $group [tcl::mathfunc::min {*}$slacks] [llength $failing] [llength $slacks] $total]
}

# Worst setup slack through each kind of slice pin, for the bus plan
proc worst_through {pins} {
  with_output_to_variable text {report_checks -path_delay max -through $pins -format end -digits 1}
  set slacks [regexp -all -inline -- {-?[0-9.]+(?= \((?:MET|VIOLATED)\))} $text]
  if {![llength $slacks]} { return "none" }
  format %.1f [tcl::mathfunc::min {*}$slacks]
}
foreach bus {xbi_beat xbo_beat xbo_valid arb_req arb_gnt arb_credit slot_start rst_n csr_valid csr_write
             csr_sel csr_addr csr_wdata csr_rdata ing_beat ing_gid ing_valid ing_credit egr_beat egr_valid
             egr_credit scan_in scan_out} {
  puts [format "placed: slice pins %-10s worst %8s ps" $bus [worst_through [get_pins u_slice*/$bus*]]]
}

# Check constraints, limits, legality and the supply grid
proc lines_in {name} {
  set file [open $name]
  set count [llength [lsearch -all -inline -regexp [split [read $file] \n] {\S}]]
  close $file
  return $count
}
check_setup -verbose > $out/check_setup.rpt
set setup_lines [lines_in $out/check_setup.rpt]
set limit_lines [lines_in $out/electrical.rpt]
set placement [expr {[catch {check_placement -verbose -report_file_name $out/placement.rpt} message] ? "failed: $message" : "legal"}]
set grid {}
foreach net {VDD VSS} {
  lappend grid $net [expr {[catch {check_power_grid -net $net -error_file $out/$net.grid.rpt} message] ? "open" : "joined"}]
}
puts "placed: check_setup [expr {$setup_lines ? "$setup_lines lines, see check_setup.rpt" : "clean"}],\
 slew, load and fanout [expr {$limit_lines ? "$limit_lines lines, see electrical.rpt" : "clean"}], placement $placement, grid $grid"

# Count the top's cells by threshold, without taps and the slices
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
  dict incr counts $flavour
}
set total [tcl::mathop::+ {*}[dict values $counts]]
puts "placed: $total cells, [join [lmap {flavour count} $counts {format "%s %d (%.1f%%)" $flavour $count [expr {100.0 * $count / $total}]}] {, }]"
puts [format "placed: WNS %.1f ps, TNS %.1f ps (setup, SS, placement parasitics)" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts [format "placed: hold WNS %.1f ps (ideal clocks)" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
