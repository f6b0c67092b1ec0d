# Spacing of the slice's static runs
#
# The clock-gate enables, scan_en and the CSR input ports' runs, which the
# coupling screen judges, take twice the spacing of their layers where their
# pins span 5 um or more. In release 1.0 the screen failed 19 enables and
# two scan_en nets, each beside a switching neighbour for more than its
# length limit (run r12). Nets that a repair adds take the rule when this is
# sourced again.
#
# The group table's write-side lines stay as they are: the screen failed 30
# of them, but spacing those that span 5 or 10 um left edges short of tracks
# in the pocket below the payload column, where they reach the RAM.
source $::env(COMMON_FLOW)/spacing.tcl

set block [ord::get_db_block]
set gates {}
set ports {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[string match ICG* $master] && $pin in {ENA SE}} {
      lappend gates {*}[spacing_run_nets [$iterm getNet] 0]
    }
  }
}
lappend gates {*}[spacing_run_nets [[$block findBTerm scan_en] getNet] 1]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^csr_(valid|write|sel|addr|wdata)} $name]} {
    lappend ports {*}[spacing_run_nets [$bterm getNet] 1]
  }
}
spacing_assign "clock-gate enables and scan_en spanning 5 um or more" $gates 5.0
spacing_assign "CSR input runs spanning 5 um or more" $ports 5.0
