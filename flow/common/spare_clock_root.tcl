# Spare flop clocks before the tree

# Between detailed placement and the clock tree, the spare flops hang on
# the clock root, so that the placed block has no unclocked register. This
# runs after every placement step, which therefore never sees these pins.
# The tree's pre-build hook takes them off again (::spare_clock_root detach),
# and spare_clocks.tcl hangs each one on its nearest leaf once the tree is
# built.
set block [ord::get_db_block]
set root [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
set mode [expr {[info exists ::spare_clock_root] ? $::spare_clock_root : "attach"}]
set count 0
foreach inst [$block getInsts] {
  if {![string match spare_*_flop_* [$inst getName]]} continue
  set clock [$inst findITerm CLK]
  if {$mode eq "attach"} {
    if {[$clock getNet] ne "NULL"} { error "spare clock root: [$inst getName]/CLK is already on [[$clock getNet] getName]" }
    $clock connect $root
  } else {
    if {[$clock getNet] ne $root} { error "spare clock root: [$inst getName]/CLK is not on [$root getName]" }
    $clock disconnect
  }
  incr count
}
puts "spare_clock_root: $count spare flop clocks [expr {$mode eq "attach" ? "joined to" : "taken off"}] [$root getName]"
