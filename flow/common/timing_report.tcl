# Placed timing report

foreach lib $::env(TIMING_LIBS) { read_liberty $lib }
read_db $::env(LAYOUT)
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORT)
puts "timing_report: $::env(LAYOUT) with $::env(TIMING_SDC), placement parasitics"
report_wns -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout input_pins} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
set file [open $report]
puts "timing_report: [join [lrange [split [read $file] \n] 0 3] {, }]"
close $file
