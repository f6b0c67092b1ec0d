# Top hold paths per bus at one corner

source [file join [file dirname [info script]] ../common/read_final.tcl]

# Buses by the slice pins they end or start at: paths into a slice end at
# its pin, paths out of it pass its pin
set buses {
  arb_gnt into {arb_gnt*}
  xbo into {xbo_beat* xbo_valid}
  slot_start into {slot_start}
  rst_n into {rst_n}
  csr_to_slice into {csr_valid csr_write csr_sel* csr_addr* csr_wdata*}
  arb_req out {arb_req*}
  arb_credit out {arb_credit}
  xbi_beat out {xbi_beat*}
  csr_rdata out {csr_rdata*}
  ingress_port into {ing_beat* ing_gid* ing_valid}
  ingress_credit out {ing_credit}
  egress_port out {egr_beat* egr_valid}
  egress_credit into {egr_credit}
}

set report [open $::env(REPORT) w]
foreach {bus direction patterns} $buses {
  set pins {}
  foreach pattern $patterns {
    set pins [concat $pins [get_pins -quiet u_slice*/$pattern]]
  }
  if {![llength $pins]} { error "hold_report: no slice pin for $bus" }

  # Spread of the worst hold slack over the bus's pins
  set slacks {}
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && abs($slack) < 1e6} { lappend slacks $slack }
  }
  if {[llength $slacks] != [llength $pins]} {
    error "hold_report: $bus has [expr {[llength $pins] - [llength $slacks]}] pins without a hold slack"
  }
  set slacks [lsort -real $slacks]
  set count [llength $slacks]
  set side [expr {$direction eq "into" ? "into" : "out of"}]
  set line [format "hold_report: %s %s %s, %s the slices, %d pins, slack worst %.1f, median %.1f, best %.1f ps" \
    $::env(MODE) $::env(CORNER) $bus $side $count [lindex $slacks 0] [lindex $slacks [expr {$count / 2}]] [lindex $slacks end]]
  puts $line
  puts $report $line

  # Worst path with both clock paths in full
  if {$direction eq "into"} {
    set through [list -to $pins]
  } else {
    set through [list -through $pins]
  }
  with_output_to_variable path {
    report_checks -path_delay min {*}$through -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
  }
  puts $report $path
}
close $report
