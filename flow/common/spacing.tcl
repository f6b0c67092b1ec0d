# Twice the spacing on chosen runs
#
# A run is followed from a net through buffers and inverters, clock
# inverters included, which repair puts on long nets, forward from a driver
# or back from a load. The rule is created once per database.

proc spacing_rule {} {
  if {[[ord::get_db_block] findNonDefaultRule wide_spacing] eq "NULL"} {
    create_ndr -name wide_spacing -spacing *2
  }
}

proc spacing_run_nets {net forward} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [lsearch -exact $found $net] >= 0} continue
    lappend found $net
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} continue
      if {$forward && [$iterm isInputSignal]} {
        foreach other [[$iterm getInst] getITerms] {
          if {[$other isOutputSignal]} { lappend pending [$other getNet] }
        }
      } elseif {!$forward && [$iterm isOutputSignal]} {
        foreach other [[$iterm getInst] getITerms] {
          if {[$other isInputSignal]} { lappend pending [$other getNet] }
        }
      }
    }
  }
  return $found
}

# Half the perimeter of a net's pins' box, in um
proc spacing_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} { return 0.0 }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $units}]
}

# Give the signal nets of a list the rule, those whose pins span at least
# min_span um, and say how many
proc spacing_assign {label nets {min_span 0}} {
  spacing_rule
  set assigned 0
  foreach net [lsort -unique $nets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    if {[spacing_span $net] < $min_span} continue
    assign_ndr -ndr wide_spacing -net [$net getName]
    incr assigned
  }
  puts "spacing: $label, $assigned nets at twice the spacing"
}
