# Spacing of the top's static runs
#
# The static and quasi-static runs that the coupling screen judges take
# twice the spacing of their layers: the reset ports, the reset block's
# outputs, scan_en and test_mode, and the CSR lines from the APB block into
# the slices. In release 1.0 the screen failed 182 of them, beside
# switching buses for up to a few hundred microns (run r12). Each run is
# followed through buffers and inverters, and nets that a repair adds to a
# run take the rule when this is sourced again.
source $::env(COMMON_FLOW)/spacing.tcl

set block [ord::get_db_block]
set nets {}

# Reset, scan enable and test mode ports, forward
foreach name {rst_n presetn scan_en test_mode} {
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} { lappend nets {*}[spacing_run_nets [$bterm getNet] 1] }
}

# The reset block's register outputs, forward; back from the slices' reset
# and CSR inputs, and from the core reset port
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match u_reset.* [$inst getName]] && [$master isSequential]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { lappend nets {*}[spacing_run_nets [$iterm getNet] 1] }
    }
  }
  if {[$master getName] ne "mre_slice"} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "rst_n" || [regexp {^csr_(valid|write|sel|addr|wdata)} $pin]} {
      lappend nets {*}[spacing_run_nets [$iterm getNet] 0]
    }
  }
}
set bterm [$block findBTerm core_rst_n]
if {$bterm ne "NULL"} { lappend nets {*}[spacing_run_nets [$bterm getNet] 0] }

spacing_assign "static runs" $nets
